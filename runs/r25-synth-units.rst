r25-synth-units: cells per unit
===============================

``make synth-units`` (``scripts/synth_units.tcl``, commit 5938264) on the frozen RTL of 77db24d at
``COLLECTORS = 16``: the flow's synthesis steps, with ``read_slang --keep-hierarchy`` and
``keep_hierarchy`` on the eight unit modules, so that each unit keeps its boundary and its wrappers,
clock gates and synchronizers are flattened into it. ``scripts/unit_cells.py`` sums the standard cells
of each module from the Yosys statistics, macros left out. It took 4 minutes 54 s.

::

    unit             copies    cells each   cells  flops gates  area um2
    dir_port              4 1,768 to 1,769   7,075  1,804    28    1023.9
    dir_scheduler         1         4,667   4,667  1,022    16     656.8
    dir_walk              1            46      46      9     0       5.8
    dir_bank              8 5,694 to 5,866  46,756  9,752    56    6299.3
    dir_issue             1        17,750  17,750  4,256    34    2583.4
    dir_collectors        1        10,386  10,386  1,943    38    1399.2
    dir_completion        1         2,675   2,675    499     0     354.1
    dir_registers         1         2,039   2,039    390     0     282.8
    saffron_dir           1            46      46     12     0       6.4
    total                                  91,440 19,687   172   12611.7

The flow's flat synthesis of the same RTL gives 85,193 cells (runs r19 and r24), 7.3% fewer, because
it optimizes across unit boundaries. The per-unit figures therefore show where the cells are, not the
exact count of the block. The flop total is within 14 of the flat netlist's 19,673. Bank 7 has 172 fewer
cells than the others, which differ only in their ``BANK`` parameter.
