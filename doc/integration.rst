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

The block's supply pins are its M9 straps, VDD and VSS. The top's M9 grid must meet them. There are no
supply pins on other layers and no second supply.

The specification allows a static IR drop of 2% per rail, and the block is signed off at that figure,
measured from its M9 pins with every macro active. The drop in the top's grid down to those pins adds to
the block's own, so the top must budget its share on top of the block's 2%.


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
in use and during its resets. The port budgets that the top must meet are those of the interface note.
In functional operation ``test_mode`` and ``scan_en`` are held at 0. In scan shift both are 1 and
``scan_clk`` drives every flop through the block's own clock muxes.


Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous and active low. Either can be
asserted and released alone, in any order, and each has the minimum length given in the interface
note. The block synchronizes both, so the top needs no reset synchronizer of its own for them.

The top must provide:

* the mesh stop reset together with the core, from the same ``rst_n``, so that no ack of a multicast
  sent before a core reset reaches the block after it,
* ``ack<a>_valid`` held low while ``rst_n`` is low, since the ack ports have no ready,
* ``clk`` running throughout a core reset, and both clocks throughout a register reset.

After a core reset the block clears its predictors in 256 cycles and then raises ``req<p>_ready``. The
register port stays usable during a core reset and answers the accesses once the core is out of reset.


Register port
-------------

The register port is a four-phase request and acknowledge handshake in ``cfg_clk``, with a 16-bit byte
address and 32-bit data. The master sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raises
``cfg_req``, holds everything stable until ``cfg_ack`` rises, and lowers ``cfg_req``. It raises
``cfg_req`` again only after ``cfg_ack`` has fallen. The register map is in the interface note.


Hand-off views
--------------

The Makefile builds every view from a clean checkout:

==================  ====================================================================
view                content
==================  ====================================================================
GDS                 full layout, macros included
LEF                 abstract with pins, M9 supply pins and obstructions, reserved M7
                    tracks left open
Liberty             timing model of the block at SS and at FF
netlist             final netlist after scan insertion and ECOs
SPEF                parasitics of the final routing
SDC                 constraints by mode, ``func`` and ``shift``
pin-order file      edge, layer, group and order of every pin, with the group table
placed pins         edge, layer, centre, width and depth of every pin shape, read from the
                    final database (``saffron_dir.pins.csv``)
==================  ====================================================================

The views stage checks the abstract against the pin-order file, the technology's M7 rules and the
reserved-track pitch, and fails if a reserved track or its spacing is obstructed, any other part of
M7 is open, a pin is not on its edge and layer, or a supply pin is not on M9 alone.

Each Liberty view is written in a session that loads only its own corner's libraries, so the FF view
never takes the SS clock-to-output. The memories have one typical view, which the FF session reads
under another library name. On the floorplanned netlist of the 201.48 um die, ``report_checks`` in
``func`` mode finds no path from an input port to a memory pin, or from a memory pin to an output port,
without a register between them. The Liberty's port arcs therefore rest on standard cells alone, and
the typical memory view enters only the block's internal timing, whose figures are estimates
(Saffron-DIR specification and plan, Memories).

Until the block is signed off, the README lists what is still open, and the views come from the best
routed database.
