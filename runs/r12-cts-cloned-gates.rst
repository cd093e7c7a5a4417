r12: clock tree with cloned gates and leaves balanced by arrival (stopped)
=========================================================================

Placement from the RTL of 77db24d (85,318 cells synthesized), with every clock gate cloned after global
placement so that each copy drives at most 16 neighbouring flops (``flow/clone_gates.tcl``)::

    clock gates: 172 in the netlist, 1500 clones added, at most 16 flops each
    Design area 34159 um^2 54% utilization.
    worst slack max 2.72

The tree was built with ``-no_insertion_delay`` and the leaves were then balanced by their measured
arrival at SS (``flow/balance_leaves.tcl``), to the 75th percentile of all leaves::

    leaf balancing: 3669 leaves, arrival 416.4 to 631.8 ps, median 517.2, target 524.7
    leaf balancing pass 1: 1206 stages added, earliest leaf 108.3 ps before the target
    ...
    leaf balancing pass 5: 0 stages added, earliest leaf 12.5 ps before the target
    leaf balancing: 1863 stages in all; arrival now 512.2 to 631.8 ps
    [INFO RSZ-0046] Found 14676 endpoints with hold violations.
        0 | ... | -116.609 | -58232.656 | u_bank_2.g_entry[2].entry_vectors[13]$_DFF_P_/SI

The early leaves were brought up, but the late ones stayed: the worst hold path (SS, scan input
between two entries of bank 2) has its capture clock through a clone whose output slew was 130 ps
at 8.3 fF, followed by a root buffer and a leaf buffer that the tree builder put behind every clone::

     1    8.3  130.0   78.6  521.4 ^ u_bank_2.g_entry[2].u_entry_gate.u_cell_clone3/GCLK (ICGx1_ASAP7_75t_R)
     2   13.4   28.8   57.5  578.9 ^ clkbuf_0_u_bank_2.g_entry[2].entry_clk_clone3/Y (BUFx12_ASAP7_75t_L)
     7   12.8   22.8   46.9  625.8 ^ clkbuf_1_1__f_u_bank_2.g_entry[2].entry_clk_clone3/Y (BUFx12_ASAP7_75t_L)
                23.2    1.5  627.3 ^ u_bank_2.g_entry[2].entry_vectors[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -116.6   slack (VIOLATED)

The launch side, a clone of the same bank with 1.3 fF on its output, reached its flops at 442 ps.
So the spread that is left comes from the clones' own load and the two buffer levels behind each.
The run was stopped in hold repair.

Fix for the next run (r13): every gate and clone becomes ICGx3 (LVT), and the tree is built only
from the two clock roots (``-clk_nets``), so that each clone drives its flops directly and the leaf
balancing works on gate outputs.
