Saffron-DIR integration notes
=============================

``saffron_dir`` is a flat hard block for one cluster tile. It takes requests and returns completions to
the cluster's four LLC slices on its west edge, talks to the mesh stop on its north edge, and has its
register port, resets, clocks and scan on its south edge. Its ports, handshakes, register map and reset
behaviour are specified in the Saffron-DIR interface note, and its floorplan in the Saffron-DIR
specification and plan. This note lists what the top has to know and to provide.


Pins
----

====== ================================================ ============== ===============================
edge   ports                                            layers         neighbour
====== ================================================ ============== ===============================
west   ``req<p>_*``, ``cpl<p>_*``, port 0 at the north   M4, M6         LLC slices of the cluster
north  ``ack<a>_*`` in the west half, ``mc<m>_*`` in     M5             mesh stop
       the east half
south  register port, resets and scan in the west       M5             register master, clock and
       third, clocks in the middle                                     reset sources, scan controller
====== ================================================ ============== ===============================

The team's pin-order file (``flow/saffron_dir.pin_order.csv``) gives every pin's edge, layer, group and
order, and its group table (``flow/saffron_dir.pin_groups.csv``) gives each group's span along its edge.
Both are kept by hand, and the floorplan script places the pins from them. The order counts north to
south on the west edge and west to east on the north and south edges. A group's pins are spread evenly
over its span, each centred on a track of its layer (M4 and M5 at 0.048 um, M6 at 0.064 um). The top
should route to the pins in that order to avoid crossing buses at the block edge.

The block routes its signals on M2 to M7 and has no signal shape on M8 or M9.


Reserved M7 tracks
------------------

The block leaves every third M7 track free for the top's mesh links that cross the tile. The M7 tracks
are at x = 0.016 + 0.064 i um from the die's west edge, and the reserved ones are i = 0, 3, 6 and so on
(x = 0.016 + 0.192 k um). No block shape of any net, power included, lies on a reserved track. The die
width is a whole number of 0.192 um, so the pattern continues unbroken across tiles placed side by
side.

The LEF abstract obstructs M1 to M6 over the whole die and M8 over the block's grid. On M7 it leaves a
band of 0.096 um open on each of the 1,679 reserved tracks, the 0.032 um wire and the technology's
0.032 um spacing on either side, and obstructs the rest. The M7 obstructions carry a design-rule width
of 0.032 um, so the top's router applies the minimum spacing and not the wide-metal spacing of the
technology's table. M9 holds only the supply pins.


Power
-----

The block has one supply, VDD and VSS, and its supply pins are its M9 straps. There are no supply pins
on other layers. The grid below them, as built on the routed database of run r27:

=====  =====  ======  ========  ========  ==========  =========================  ========================
layer  net    straps  width     pitch     direction   centres                    extent
=====  =====  ======  ========  ========  ==========  =========================  ========================
M9     VSS    15      1.6 um    21.504    vertical    x = 6.16 + 21.504 k um     y = 2.151 to 200.889 um
M9     VDD    15      1.6 um    21.504    vertical    x = 9.76 + 21.504 k um     y = 2.151 to 200.889 um
M8     VSS    37      1.0 um    5.4       horizontal  y = 3.16 + 5.4 k um        x = 2.229 to 319.467 um
M8     VDD    37      1.0 um    5.4       horizontal  y = 5.86 + 5.4 k um        x = 2.165 to 319.403 um
M7     VSS    119     0.032 um  2.688     vertical    x = 2.256 + 2.688 k um     the core
M7     VDD    119     0.032 um  2.688     vertical    x = 2.192 + 2.688 k um     the core
=====  =====  ======  ========  ========  ==========  =========================  ========================

Pitches are in um and per net, and k counts from 0. The M7 straps are single-track wires on free
tracks, two in every 42 tracks. The top's grid must connect to every M9 strap. M8 carries no pin, and
the abstract obstructs it over the grid's extent. Below M7 the grid has M5 and M6 straps at 5.4 um, M1
and M2 rails on the rows, and M5 macro grids over the memories.

The specification allows a static IR drop of 2% per rail, measured from the block's M9 pins with every
macro active. Run r27 gave 1.42% on VDD and 0.87% on VSS, both worst at the collectors' address register
file. The drop in the top's grid down to the block's pins adds to the block's own, so the top must
budget its share on top of the block's drop.


Clocks
------

=============  ==========  ======================================================================
clock          period      relation
=============  ==========  ======================================================================
``clk``        1.25 ns     the mesh clock, which also clocks the mesh stop and the LLC ports
``cfg_clk``    10 ns       asynchronous to ``clk``, clock of the register master
``scan_clk``   10 ns       asynchronous to both, used only in scan shift
=============  ==========  ======================================================================

The block crosses between ``clk`` and ``cfg_clk`` only inside its register handshake, so the top needs
no timing between the two clocks at this block. ``clk`` and ``cfg_clk`` must both run while the block is
in use and during its resets. In functional operation ``test_mode`` and ``scan_en`` are held at 0. In
scan shift both are 1 and ``scan_clk`` drives every flop through the block's own clock muxes.

Each clock has its own tree inside the block, from its pin to the registers. The top balances its own
clock against the block's insertion delay at the port registers:

=====================================================  =====================================  ======
figure                                                 value                                  run
=====================================================  =====================================  ======
``clk`` skew between the port registers (sign-off)     30.6 ps                                r37
``clk`` insertion at every register, SS                365.3 to 410.4 ps                      r37
``clk`` insertion at the memories, SS                  333.5 to 361.0 ps                      r37
``clk`` insertion at the port registers, SS            382.3 to 412.6 ps, mean 391.7 ps,      r36
                                                       over 1,424 registers
``cfg_clk`` insertion at the port registers, SS        407.7 to 415.7 ps over 32 registers    r36
=====================================================  =====================================  ======

In r37 the skew over all registers is 45.09 ps at SS and 40.42 ps at FF, within the project's own
limit of 60 ps, and the latest insertion, 410.4 ps, within its 450 ps (README, Targets). The
insertion at the port registers was last measured on r36's layout. The insertion figures at the port registers come from the routed database with its extracted
parasitics, and count the registers that a port reaches through buffers and inverters alone. The timing models carry
the insertion in their arcs.


Port budgets
------------

A budget is the part of the cycle that the outside world uses, for inputs and outputs alike, counted from
the mean arrival of the block's clock at its port registers. The top must meet these:

=======================================================  ============  ======  ==========================
ports                                                    clock         mode    budget
=======================================================  ============  ======  ==========================
``req<p>_*``, ``cpl<p>_*``                               ``clk``       func    500 ps
``mc<m>_*``                                              ``clk``       func    560 ps
``ack<a>_*`` (inputs)                                    ``clk``       func    625 ps
register port (``cfg_*`` but the reset)                  ``cfg_clk``   func    4 ns
``scan_in``, ``scan_out``                                ``clk``       func    500 ps
``scan_in``, ``scan_out``, ``scan_en`` and every other   ``scan_clk``  shift   4 ns
data port
``rst_n``, ``cfg_rst_n``                                 ``scan_clk``  shift   1 to 4 ns after the edge
=======================================================  ============  ======  ==========================

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. Inside
the block the ports see little logic:

* ``req<p>_valid`` passes the port's accept gate (an AND with the ready register), which drives the
  requester history, the clock-gate enables and valid bits of the queue entries, the write pointer and
  the credit logic,
* ``mc<m>_ready`` and ``cpl<p>_ready`` drive the loads of their output register and skid buffer and the
  registers that record each handshake,
* the other inputs of the request, ack and register ports go straight into a register,
* every functional output comes from a register, and the handshake outputs pass the gate that forces
  them low in reset.

Sign-off's port-budget check passes on these in both modes (run r27).


Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous and active low. Either can be
asserted and released alone, in any order, or together. The block synchronizes both, so the top needs
no reset synchronizer of its own for them.

=========================  ============================================  ============================================
                           ``rst_n``                                     ``cfg_rst_n``
=========================  ============================================  ============================================
minimum low time           16 ``clk`` cycles                             8 ``cfg_clk`` cycles (80 ns)
clocks that must run       ``clk``                                       ``cfg_clk`` and ``clk``
after release              ``req<p>_ready`` rises 260 to 264 ``clk``     a held ``cfg_req`` is served, ``cfg_ack``
                           cycles later, after the 256-cycle walk        within 10 ``cfg_clk`` cycles
=========================  ============================================  ============================================

The top must provide:

* the mesh stop reset together with the core, from the same ``rst_n``, so that no ack of a multicast
  sent before a core reset reaches the block after it,
* ``ack<a>_valid`` held low while ``rst_n`` is low, since the ack ports have no ready,
* the clocks of the table throughout each reset.

The 16 cycles of the core reset include room for the mesh stop. The register port stays usable during a
core reset and answers its accesses once the core is out of reset. In ``test_mode`` both resets bypass
their synchronizers, and the tester changes them 1 to 4 ns after ``scan_clk`` rises.


Register port
-------------

The register port is a four-phase request and acknowledge handshake in ``cfg_clk``, with a 16-bit byte
address and 32-bit data. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` (which may change in the cycle in which ``cfg_req`` rises), holds everything stable from
the next cycle until ``cfg_ack`` rises, and lowers ``cfg_req``. It raises ``cfg_req`` again only after
``cfg_ack`` has fallen. The register map is in the interface note. The writable registers come out of a
core reset as follows, and a register reset changes none of them:

======================  =======  =====  ===========================================================
register                address  reset  meaning at reset
======================  =======  =====  ===========================================================
CONTROL                 0x0000   0      force-broadcast off
EXACT_MIN_CONF          0x0004   0      an exact hit is used at any confidence
COARSE_MAX_GROUPS       0x0008   8      a coarse entry is used when at most 8 group bits are set
======================  =======  =====  ===========================================================

The counters (0x0010 to 0x0030) read 0 after a core reset. STATUS reads ``COLLECTORS`` (16) in bits 5
to 0, and its walk-done and core-out-of-reset bits show when requests can be sent.


Scan
----

The block has full scan in 16 chains, balanced to within one flop (1,229 or 1,230 flops each in run
r27). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The six asynchronous flops of the reset
synchronizers are the only flops left out.

* ``test_mode`` at 1 selects ``scan_clk`` at every clock mux and makes both reset pins act directly.
  It is held for the whole test.
* ``scan_en`` at 1 shifts, and it also enables every clock gate so that ``scan_clk`` reaches every flop.
  ``scan_out[i]`` is the AND of its chain's last flop and ``scan_en``, so it reads 0 when ``scan_en`` is
  0.
* ``scan_clk`` shifts at up to 100 MHz, with the 4 ns budgets of the port table on ``scan_in``,
  ``scan_en`` and ``scan_out``.

The kit's scan flop (``SDFHx1``) has only a QN output, and each flop passes QN to the next flop's scan
input. A flop therefore holds the bit that it took in, and the bit reaching flop k of a chain has been
inverted k - 1 times. A chain of odd length delivers the complement of what was shifted in, and one of
even length the true value. The chain file (``build/saffron_dir/6_final/scan_chains.txt``, written by
the final stage) gives each chain as a header line with its ports, length and polarity, followed by its
flops in order from ``scan_in``. The project's own shift simulation of the final netlist passes a
pattern through every chain (run r27).

Only shift is a timed test mode. A capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) is not a
mode of the constraints, so its hold between the register port's tree and the core's tree under one
``scan_clk`` is not signed off.


Hand-off views
--------------

The Makefile builds every view from a clean checkout into ``build/saffron_dir/views/``:

==================  ========================================================================
view                content
==================  ========================================================================
GDS                 standard cells, wires and vias of the whole block; the 22 memories are
                    empty cells named after their masters, because the kit's fake memories
                    have no layout, and the top merges its memory layouts into them
LEF                 abstract with pins, M9 supply pins and obstructions, reserved M7
                    tracks left open
Liberty             timing model of the block in ``func`` mode, at SS and at FF
netlist             final netlist after scan insertion and ECOs
SPEF                parasitics of the final routing
SDC                 constraints by mode, ``func`` and ``shift``, and the common file
pin-order file      edge, layer, group and order of every pin, with the group table
placed pins         edge, layer, centre, width and depth of every pin shape, read from the
                    final database (``saffron_dir.pins.csv``)
==================  ========================================================================

The views stage checks the abstract against the pin-order file, the technology's M7 rules and the
reserved-track pitch, and fails if a reserved track or its spacing is obstructed, any other part of
M7 is open, a pin is not on its edge and layer, or a supply pin is not on M9 alone.

Each Liberty view is written in a session that loads only its own corner's libraries, so the FF view
never takes the SS clock-to-output. The memories have one typical view, which the FF session reads
under another library name. On the floorplanned netlist of the 201.48 um die, ``report_checks`` in
``func`` mode finds no path from an input port to a memory pin, or from a memory pin to an output port,
without a register between them. The Liberty's port arcs therefore rest on standard cells alone, and
the typical memory view enters only the block's internal timing, whose figures are estimates
(Saffron-DIR specification and plan, Memories). The timing models hold no shift-mode arcs.

The mode files source the common file by its path in the repository and the sign-off command's
``sdc.tcl``, whose ``at_mean_arrival`` sets the budgets against the mean clock arrival at the port
registers. They are therefore read from the repository's root, on a machine with that command.

Each view is read back once in a fresh session of its own tool by ``make read-back-views``: the LEF,
both Liberty files, the netlist (linked against the kit), the SPEF on that netlist, each mode's SDC
and the pin-order file against the placed pins in OpenROAD, and the GDS in KLayout in batch mode. The
read-back fails on a missing view, a read error, a reserved M7 track under an obstruction, or a pin
placed off the edge and layer of the pin-order file. On the views of run r37 every view read back:

=========  ==================================================================================
view       read back (run r37)
=========  ==================================================================================
LEF        322.368 x 201.480 um, class BLOCK, 752 signal pins, VDD and VSS on M9, obstructions
           on M1 to M8, 0 of 1,679 reserved M7 tracks under an obstruction
Liberty    slow and fast, cell ``saffron_dir``, 805 pins, clock pins ``cfg_clk`` and ``clk``
netlist    255,122 instances with fill and taps, 22 macros, 752 ports
SPEF       641 drivers without parasitics (constant and unloaded nets), none partial
SDC        func: ``clk`` 1,250 ps and ``cfg_clk`` 10,000 ps; shift: ``scan_clk`` 10,000 ps
pins       752 signal pins as in the pin-order file (north 286, south 122, west 344)
GDS        322.368 x 201.480 um, 242 cells, 45 layers; the four memory cells have no shapes
=========  ==================================================================================

The views come from run r37, the layout of the present RTL. Its sign-off is open: the specification's
sustained lookups on the interface note's workload are missed, and the checks that need the
workload run to pass are open with it (README, Status). Their LEF and pin files equal those of r30
(release 1.1, the RTL before the collector repairs), and their timing models are new. The README
lists what is still open.
