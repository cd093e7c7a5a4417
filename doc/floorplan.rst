Saffron-DIR floorplan note
==========================

``saffron_dir`` is one flat hard block of 322.368 x 201.48 um with 22 SRAM macros. Requests from the
cluster's four LLC slices enter on the west edge, cross a 4x8 crossbar (stage X1) to one of eight
address-interleaved banks, and the bank results cross a second time (stage X2) to the issue unit, which
sends multicasts north to the mesh stop. Acks come back on the north edge and completions leave on the
west edge. The floorplan follows that flow, and this note gives the outline, the macro and pin places,
and the figures that chip integration needs from them. Each figure names the run that measured it.

The layout figures come from ``make floorplan-figures`` on a routed database. That target prints the
crossbar buses of every bank with their wire by layer and their worst setup slack at SS, the use of
M7, and the clock at the port registers, then the latency, IR-drop and port-skew figures of the
sign-off run's report.


Outline
-------

==========================  ===================================  =========================================
item                        value                                derivation
==========================  ===================================  =========================================
core                        317.844 x 198.72 um, 63,162 um2      5,886 sites of 0.054 um, 736 rows of 0.27 um
core origin                 (2.16, 2.16) um                      rows and M4 tracks coincide every 2.16 um
die width                   322.368 um                           1,679 x 0.192 um (three M7 pitches each)
die height                  201.48 um                            die width / 1.6
die area                    64,951 um2
margins                     west 2.16, south 2.16, east 2.364,   what the die leaves around the core
                            north 0.6 um
utilization                 52.99% at the start, 55.9% routed    run r26 at the start, r27 routed
==========================  ===================================  =========================================

The core is sized from the first synthesis (Saffron-DIR specification and plan, Floorplan). The
scan-inserted netlist holds 13,451 um\ :sup:`2` of standard cells and the macros 19,999 um\ :sup:`2`,
so 53% needs 63,114 um\ :sup:`2`. Rounded to whole sites and rows at 1.6:1, that gives
317.844 x 198.72 um.

The die width is a whole number of 0.192 um, 1,679 x 0.192 um (run r03), which leaves at least
2.16 um on either side of the core. Every third M7 track is reserved for the top, so with that width
the reserved pattern runs on unbroken into the next tile. The widest core that fits, 317.952 um, left
the grid an unrepaired channel (run r04), so the core is 317.844 um. The die height is the width over
1.6, so the die itself is the specification's 1.6:1 rectangle.

Rows and M4 tracks line up every 2.16 um from the die's origin, and the macros snap to that grid in y,
so the core starts at (2.16, 2.16) um. The west and south margins are therefore 2.16 um. The east
margin is what the width leaves (2.364 um), and the north margin the rest of the height (0.6 um). Up to
run r23 the die was 203.04 um high, with 2.16 um at the north as well, and 1.59:1.


Macro placement
---------------

All macros are fixed by the floorplan script, which finds them by master and by the bank or port in
their instance name. Places are the lower-left corners in die coordinates.

=============================  =====================  =====  ======================================  ===============
macros                         master                 count  place                                   orientation
=============================  =====================  =====  ======================================  ===============
bank tags (banks 0 to 7)       ``fakeram_256x64``     8      y = 2.16 um, bank columns               MY even, R0 odd
bank vectors (banks 0 to 7)    ``fakeram_256x128``    8      y = 45.36 um, above the tags            MY even, R0 odd
coarse tables (ports 0 to 3)   ``fakeram_256x64``     4      x = 43.524 um, y = 155.52, 105.84,      R0
                                                             56.16 and 6.48 um
targeted vectors               ``fakeregfile_64x64``  1      (84.24, 172.8) um                       MY
collector line addresses       ``fakeregfile_32x46``  1      (84.24, 151.2) um                       MY
=============================  =====================  =====  ======================================  ===============

The bank array holds four pairs of bank columns, flush with the core's east and south edges. A pair is
two columns, tags at the south and vectors above, that face a 24 um logic channel with their pins. The
even bank of a pair is mirrored (MY) so that its pins face east into the channel. Neighbouring pairs
stand back to back, 2 um apart. The columns of banks 0 to 7 start at x = 84.24, 124.956, 143.694,
184.41, 203.148, 243.864, 262.548 and 303.264 um, so the array is 235.76 um wide and 127.2 um high.

* The west band (82.08 um of core) stacks the four port slices from port 0 at the north to port 3 at the
  south, each in its own quarter of the height and beside its own pins. Each coarse table stands east of
  its port logic, with its pins facing west towards it.
* Between the coarse tables and the bank array a 24 um column holds the scheduler, whose launch
  registers drive X1. X1 runs east from there over the bank columns to each pair's channel.
* The vector macros sit at the north end of the columns, because their 64-bit read data goes north to
  the issue unit in X2. The tags, which stay inside the bank, take the south end.
* The north band (71.52 um) holds the collectors and their two register files in its west half, under
  the ack pins. The register files sit in the band's north-west corner with their pins facing east into
  the collectors. The issue unit and its lanes take the east half under the multicast pins.
* The north mouth of each channel, where the bank results turn east, carries a soft placement blockage
  6 um deep, so that global placement leaves room for the result wires there.


Pins
----

The pins are placed from the team's pin-order file, which gives each pin its edge, layer, order and
spacing group. The groups keep each port's pins beside the logic that takes them:

======================================  ======  =====  ======  ==========================================
group                                   edge    pins   layers  beside
======================================  ======  =====  ======  ==========================================
``req<p>_*`` and ``cpl<p>_*``, a group  west    344    M4, M6  port p's slice, port 0 at the north
per port
``ack<a>_*``                            north   52     M5      the collectors
``mc<m>_*``                             north   234    M5      the issue unit and its lanes
register port, resets, scan             south   119    M5      the registers at the west band's south end
``cfg_clk``, ``clk`` and ``scan_clk``   south   3      M5      the mouths of the first and second channel
======================================  ======  =====  ======  ==========================================

The core clock enters at the mouth of the second bank channel, near the middle of the die, so that its
tree starts from the centre. The register clock enters at the first channel, nearer its logic.


Lookup latency per bank
-----------------------

The bench's latency run sends an invalidating request from every port to every bank without
contention and fails if any of them takes other than 8 cycles from the request handshake to the
multicast handshake. It prints the worst latency of each bank.

=====  ============  ==========================  ======
bank   bench on RTL  bench on the final netlist  run
=====  ============  ==========================  ======
0      8 cycles      8 cycles                    r27
1      8 cycles      8 cycles                    r27
2      8 cycles      8 cycles                    r27
3      8 cycles      8 cycles                    r27
4      8 cycles      8 cycles                    r27
5      8 cycles      8 cycles                    r27
6      8 cycles      8 cycles                    r27
7      8 cycles      8 cycles                    r27
=====  ============  ==========================  ======

The RTL figures are the bench's own lines. On the final netlist sign-off runs the bench from four
starts, and the latency run passed from each, so every bank and port took exactly 8 cycles there too.
The specification's bound is 8 cycles at every bank, so no stage is spare.


Crossbar stages
---------------

X1 runs from the scheduler's launch registers (``u_scheduler.g_launch[b].held_*`` and
``u_scheduler.launch_valid[b]``, 73 flops a bank) to bank b. X2 runs from the bank's result registers
(``u_bank_<b>.bank_result_*``, 137 flops) to the issue unit's capture registers
(``u_issue.g_capture[b]``). The figures script follows each bit from its register through buffers and
inverters to the first other cell. A net's wire includes its scan branch to the next flop of the chain,
which is short because the chains are ordered by place.

The table gives the farthest bank of each stage: bank pair 3 for X1, at the east end of the array and
farthest from the scheduler, and pair 0 for X2, at the west end and farthest from the issue unit east
of centre.

=====  ============  ===========  ==========  ==================  ======
stage  farthest      longest bit  wire of     worst setup slack   run
       bank          (um)         the bank    at SS (ps)
=====  ============  ===========  ==========  ==================  ======
X1     6 (pair 3)    244.8        10,803      +551.6              r27
X2     0 (pair 0)    138.0        10,106      +698.6              r27
=====  ============  ===========  ==========  ==================  ======

The farthest bank is the one whose bits travel furthest on average. Bank 7, the other bank of pair 3,
has the single longest X1 bit (298.8 um). The worst slack is not at the farthest bank in either stage.
It is at bank 1 for X1 (+514.5 ps) and at bank 6 for X2 (+635.8 ps). The wire is that of the routed
nets in run r27, read at SS with the run's SPEF. The worst path of X1 to bank 6 ends at its lookup
clock gate enable and that of X2 from bank 0 at a capture clock gate of the issue unit. The block's
worst setup path in run r27 was +5.9 ps at SS inside bank 0 (its merge register), so neither crossbar
stage sets the block's slack.

=====  =====================================================================================
stage  share of the routed wire by layer over all eight banks (run r27)
=====  =====================================================================================
X1     M2 7.6%, M3 12.6%, M4 16.1%, M5 9.7%, M6 53.7%, M7 0.2%
X2     M2 6.5%, M3 20.2%, M4 16.8%, M5 32.7%, M6 19.5%, M7 4.3%
=====  =====================================================================================

As planned, X1 runs east mostly on M6, and the bank results climb the channels on M5 before turning
east. Both keep almost wholly below M7.


Reserved M7 tracks
------------------

=================================================  =================================  ==================
figure                                             value                              run
=================================================  =================================  ==================
M7 tracks, pitch 0.064 um from x = 0.016 um        5,037                              r27
reserved tracks (every third from the west edge)   1,679                              r27
routing obstructions on reserved tracks            1,679, one a track                 r27
block shapes on reserved tracks                    none                               r27 own check
power straps on free tracks                        238 single-track straps, 119 VDD   r27
                                                   and 119 VSS, 6.92% of the free
                                                   track length
signal wire on free M7 tracks                      4,112 um on 117 tracks, 0.608% of  r27
                                                   the free track length
=================================================  =================================  ==================

The free track length is 3,358 free tracks times the die height. No block shape of any net, power
included, is allowed on a reserved track. The own reserved-track check reads the final DEF and fails on
any shape, and the figures script counts the shapes on reserved tracks again from the database by kind
(signal, supply, pin, fill and macro obstruction, vias included). The LEF abstract leaves each reserved
track open with its spacing, and the views stage's LEF check fails otherwise.


IR drop
-------

Sign-off computes the static drop on each rail at the workload's power, with every macro active at the
specification's figure, fed from the block's M9 supply pins.

======  ======  =====  ============================================  ======
rail    drop    limit  worst place                                   run
======  ======  =====  ============================================  ======
VDD     1.42%   2%     the collectors' address register file         r27
VSS     0.87%   2%     the collectors' address register file         r27
======  ======  =====  ============================================  ======

The address register file draws the most power per area in the block (4.7 mW on the workload, run
r17), so its macro grid has M5 straps at 0.54 um, five times as dense as over the SRAMs. An own
estimate on run r17's layout placed most of the drop in the single-track M7 straps between M8 straps,
which are therefore 5.4 um apart (Saffron-DIR specification and plan, Power grid and reserved M7
tracks).
