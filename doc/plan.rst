Saffron-DIR specification and plan
==================================

Saffron-DIR is one invalidation directory slice of a 128-core server processor. The processor has 16
slices, one for each cluster of four LLC slices, and 64 two-core caching agents on the mesh. The LLC tags
keep only a sharer count, so the slice predicts which agents hold a line, invalidates that set, counts
the acks that say "was a sharer", and falls back to the agents it did not target when the count is not
reached. Correctness never rests on a prediction. A wrong prediction costs a broadcast.

The block is one flat level, ``saffron_dir``, on ASAP7 at 800 MHz, with about 50,000 standard cells and
22 macros. What is seen at its pins, and every rule that verification needs, is in the Saffron-DIR
interface note. This plan gives the structure behind it, the floorplan and clocking, and the budgets.
RTL freeze is declared at commit 77db24d. From then on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The only one so far gates the assertions
(record r25-assertions) and leaves the synthesized netlist the same. The outline below is sized from
the frozen netlist (see Floorplan).


Units and data flow
-------------------

Requests enter on the west edge, look up one of eight banks, and leave as multicasts on the north edge.
Acks come back on the north edge and completions leave on the west edge.

==============  ==================  ======  =============================================================  ================
unit            module              copies  job                                                            planned cells
==============  ==================  ======  =============================================================  ================
request port    ``dir_port``        4       input queue, requester history, coarse hash, coarse table       4 x 1,500
                                            and its training read-modify-write
scheduler       ``dir_scheduler``   1       per-bank round robin over four ports and one training entry,    3,500
                                            request crossbar launch
walk            ``dir_walk``        1       initialization walk after core reset                            small
bank            ``dir_bank``        8       two-way exact predictor, read-modify-write, four-entry write    8 x 3,000
                                            buffer with bypass, training entry
issue           ``dir_issue``       1       result capture, source choice, lane queues, two multicast       5,500
                                            lanes, collector allocation
collectors      ``dir_collectors``  1       records, ack decode and count, fallback, training launch,       24 x 500 + 1,500
                                            targeted-vector and address stores
completion      ``dir_completion``  1       per-port completion queues and credits                          1,500
registers       ``dir_registers``   1       register port in ``cfg_clk``, handshake into ``clk``,           1,500
                                            configuration and counters
==============  ==================  ======  =============================================================  ================

The plan adds up to about 55,000 cells at 24 collectors, and most of the excess over 50,000 is the banks'
write buffers. ``COLLECTORS`` is set at the first synthesis, within 16 to 32, to come nearest 50,000
cells, and is 16 (run r01).

The build came out far larger than planned. The flow synthesizes flat, to 85,193 cells at 16 collectors
(runs r19 and r24), so its report has no count per unit. For the count per unit, the flow's synthesis steps run
on the same RTL with each unit kept as a module and its wrappers flattened into it
(``make synth-units``, run r25-synth-units). No logic is optimized across a unit boundary there, so the
total is 7.3% above the flat figure:

==============  ======  ================  ===================================  ======
unit            copies  planned cells     synthesized, r25-synth-units         flops
==============  ======  ================  ===================================  ======
request port    4       4 x 1,500         4 x 1,768 to 1,769 (7,075)           1,804
scheduler       1       3,500             4,667                                1,022
walk            1       small             46                                   9
bank            8       8 x 3,000         8 x 5,694 to 5,866 (46,756)          9,752
issue           1       5,500             17,750                               4,256
collectors      1       24 x 500 + 1,500  10,386 at 16 collectors              1,943
completion      1       1,500             2,675                                499
registers       1       1,500             2,039                                390
top             1                         46 (reset synchronizers, clock       12
                                          muxes)
total                   about 55,000      91,440                               19,687
==============  ======  ================  ===================================  ======

The counts leave out the 22 macros. The banks hold half of the cells. Each has 1,219 flops, of which
the four-entry write buffer takes 800 (set, two vectors and the tag entries of each entry) and the
merge register 201, against the plan's 3,000 cells for the whole bank. The issue unit is the other large
excess, with its eight capture registers of 137 bits, its lane queues and its S-stage selects.

Every SRAM, clock gate, clock mux and synchronizer sits behind its own wrapper module
(``dir_sram_256x128``, ``dir_sram_256x64``, ``dir_regfile_64x64``, ``dir_regfile_32x46``,
``dir_clock_gate``, ``dir_clock_mux``, ``dir_sync``, ``dir_reset_sync``). Widths, opcodes and register
addresses are localparams in ``dir_pkg``.

The front half (ports, scheduler, walk, banks and the wrappers) and the back half (issue, collectors,
completion, registers and the top) meet at a fixed set of signals. Every unit runs on ``clk`` after its
clock mux and takes ``rst`` (active high, synchronous), ``outputs_enable`` and ``scan_en``.


Lookup pipeline
---------------

==== ====== ========= ==========================================================================================
edge stage  place     work
==== ====== ========= ==========================================================================================
0    accept port      ``req<p>_valid`` and ``req<p>_ready`` sampled high, request written into the input queue
1    P      west      head decoded to a bank, per-bank arbitration, winner in a launch register, coarse address
                      to the port's macro (not for NOTE), reserved opcodes dropped and counted
2    X1     crossbar  launch register drives the wire to the bank, both bank macros capture the set, coarse
                      entry and its 10-bit index registered
3    B      bank      tag compare on two ways, confidence, way mux, write-buffer bypass, result register, coarse
                      bits and index cross north
4    X2     crossbar  bank result (vector, hit, confidence, request fields) captured by the issue unit
5    S      issue     exact, coarse or broadcast chosen, requester masked for INV, result written to the port's
                      lane queue, count-zero requests sent to completion
6    A      issue     up to two lane picks, collector allocated, record loaded, store writes queued
7    M      north     multicast output register loaded, ``mc<m>_valid`` high
8    launch north     ``mc<m>_valid`` and ``mc<m>_ready`` sampled high
==== ====== ========= ==========================================================================================

Without contention the latency is 8 cycles at every bank, exactly the bound, so no stage is spare and
both crossbar stages (X1 and X2) must close in one cycle each with no logic. ``req<p>_valid`` passes
only the port's accept gate (an AND with the ready register), which drives the requester history, the
clock-gate enables and valid bits of the queue entries, the write pointer and the credit logic. The
other port inputs, apart from the ready inputs below, go straight into a register, and every output
comes from one (the handshake outputs through the gate that forces them low in reset). ``mc<m>_ready``
and ``cpl<p>_ready`` drive the loads of their own output register, which has a one-entry skid buffer
behind it, and the registers that record each handshake.

The pipeline from P to S never stalls, because the port reserves what the request will need when it is
accepted. An invalidating request takes a completion credit (8 per port) and a lane credit (4 per port).
Lane credits come back over a two-cycle path as entries leave the lane queue at A, and a count-zero
request gives its lane credit back at S. ``req<p>_ready`` comes from a register that looks at the input
queue, both credit counts, the walk and the reset.

Every predictor change is a read-modify-write of a whole set, since the macros have no write mask. A
bank writes both of its macros together, at the same set and in the same cycle. Write-backs from NOTE and
from training go into a four-entry write buffer that merges by set, bypasses to reads, and drains in
cycles in which the bank has no read. A write-back that would not change the set is skipped. When the
buffer is full and the set is not in it, the write-back is dropped and counted. Each bank has one
training entry, which takes its turn in the round robin with the four ports.

Stage B takes the newest copy of its set: the merge register first, then the write buffer, then the
macro read data. Fullness is judged before the edge's drain, so an entry that drains at that edge makes
no room. A write-back that merges into an entry draining at the same edge keeps the entry valid with the
merged row, which drains again later. The pipeline model found that freeing the entry there loses the
merge. A dropped write-back can still reach the macro inside a later write-back of the same set that read
it through the bypass, so DROPPED_WRITEBACKS counts dropped writes, not lost updates.

At A the broadcast queue (fallbacks) is served first, then the port lane queues in round robin. A new
issue needs a free collector and room in both store write queues, so lanes are never held by work that
waits for a collector.


Collectors
----------

A collector's record is kept in flops: requester, tag, port, opcode, count, source, coarse index, expected
acks, acks seen, sharer acks seen, first-round sharer acks, the fallback flags, and the 64-bit observed
sharer vector. The two-port files hold what is needed only at the fallback and at training: the targeted
vector in ``fakeregfile_64x64`` (row = collector ID, rows 32 to 63 unused) and the line address in
``fakeregfile_32x46``. Each file has one write port and a two-entry write queue. Stage A allocates only
as many collectors in a cycle as both queues can take after this cycle's drain, so two allocations in
one cycle are taken from idle and one a cycle after that. A landed flag per collector is set when its
rows are written, and a read before it is an assertion failure.

Ack inputs are registered at the port (edge 1), decoded to one-hot hit vectors for every collector
(edge 2) and counted (edge 3). A collector decodes and counts acks only while its issued flag is set.
The flag rises one edge after the collector's first multicast handshake and falls at allocation and
release, so an extra ack of an earlier owner sampled before the new owner's multicast is stray. Each
lane carries a bit that marks a fallback, and only a first round's handshake sets the flag. The
collector decides once it has counted at least as many acks as agents targeted, so an extra ack cannot
hold it for good. The ack and sharer counts are 7 bits wide and saturate at 127, above the 64 agents
that any request can target, so extra acks cannot wrap them. One service a cycle is granted to a
collector that must read its stores, either for a fallback or for its completion and training. The
fallback goes into a two-entry broadcast queue, and a collector is picked for a fallback only when
that queue has room. A collector whose fallback is queued decides again only after that fallback's
handshake, so its ID is never given out while a multicast of its own still waits.


Memories
--------

All 22 macros are the kit's fake macros, with pins on one edge (M4). Their typical-only views are used
with a 10% derate, so the timing figures that rest on them are estimates. The kit's models of the
two-port files have the wrong ports, so the project has its own models of all four macros, written from
the LEF pins.

======================================================  =====================  ============  =====  ==========================
use                                                     macro                  size (um)     count  place
======================================================  =====================  ============  =====  ==========================
sharer vectors, two ways of 64 bits, 256 sets           ``fakeram_256x128``    16.72 x 84    8      bank columns, north end
tags, valid and confidence, two ways of 32 bits         ``fakeram_256x64``     16.72 x 42    8      bank columns, south end
coarse table, four entries of 16 group bits a row       ``fakeram_256x64``     16.72 x 42    4      west band, beside each port
targeted vector of each collector                       ``fakeregfile_64x64``  8.36 x 28     1      north band, by the collectors
line address of each collector                          ``fakeregfile_32x46``  6.08 x 16.8   1      north band, by the collectors
======================================================  =====================  ============  =====  ==========================

The macros cover 8 x 1,404.5 + 12 x 702.2 + 234.1 + 102.1, about 20,000 um\ :sup:`2`. The bank is
``addr[8:6]``, the set ``addr[16:9]`` and the stored tag ``addr[45:17]``, because the processor uses
``addr[5:0]`` to select the LLC slice and the cluster.


Collector sizing
----------------

A collector is held from its allocation to its completion decision:

=====================================================  ======
step                                                   cycles
=====================================================  ======
allocation (edge 6) to multicast handshake (edge 8)    2
mesh round trip, multicast to last ack                 60
ack register, decode and count                         3
completion decision                                    1
total                                                  66
=====================================================  ======

So ``COLLECTORS`` collectors carry ``COLLECTORS / 66`` invalidating requests a cycle when no fallback is
needed: 0.24 at 16, 0.36 at 24, 0.48 at 32. The specification's 0.4 a cycle at 24 collectors needs 27.
A request that needs a fallback holds its collector for a second round trip. The saturation run measures
the carry rate of the chosen count: 0.206 a cycle at 16 collectors (run r23).

In run r24 (collector occupancy, RTL simulation) a monitor bound into the design (``make occupancy``)
followed every collector of the saturation run from allocation to release and gave each held cycle to
a phase. The 619 collectors released in the run's 3,000-cycle window compare with the derivation as
follows (mean cycles per collector, rounded):

======================================================  ==========  =====
phase                                                   derivation  r24
======================================================  ==========  =====
allocation to multicast handshake                       2           2.00
multicast to first ack at the ack ports                 60          62.60
first to last ack                                       0           0.03
ack register, decode and count                          3           2.00
count to store-read grant (demand register, grant)      1           2.00
waiting for the store-read service                      0           0.65
store read to release (action stage)                    0           1.00
fallback rounds (7.3% of collectors, 85.7 cycles each)  0           6.23
held, allocation to release                             66          76.50
free, release to the next allocation                    0           1.00
======================================================  ==========  =====

The phases add up to the held time of each collector, and the rates agree with the count: 0.2063
releases a cycle times 76.50 cycles gives 15.79 collectors, the measured mean of busy ones, and with
the free cycle added it gives 15.99 of 16. A collector that meets no contention is held 67 cycles and
given out again after 68, against the 66 derived. The derivation counted the edge that registers the
last ack both in the round trip and in the ack pipeline. It also left out the demand register ahead of
the service arbiter, the action stage before the release and the free cycle before the next
allocation.

Most of the difference is the fallbacks, and all 45 of them followed a dropped bank training. The
collectors finish in bursts of one a cycle, a bank's training entry takes one training every two
cycles, and 97 of 619 bank trainings were dropped. The exact predictor then keeps the line's old
sharer, the next request on the line targets it, and the count falls short. Each fallback's 63 acks
hold all four ack ports for 16 cycles, which is where the 2.6 cycles above 60 in the mesh trip come
from. The completion queues and the trainings cost a collector nothing, because it is released when
its completion is written and it sends its trainings in that cycle. Run r24's record judges each phase
and gives two prototyped changes, which together carry 0.238 a cycle: holding a finish while its
bank's training entry cannot take the training, and releasing a collector at its store-read grant.


Throughput
----------

The peak is four lookups a cycle, when the four ports address four different banks. For the sustained
figure the scheduler is modelled as four ports with in-order heads and eight banks, on the workload of the
interface note (95% NOTE). Because each NOTE needs a write-back slot in its bank, lookups and write-backs
compete for the single-port macros:

===========================================================  ==================  ====================
policy                                                       lookups per cycle   NOTE updates dropped
===========================================================  ==================  ====================
drop a write-back when the four-entry buffer is full         3.27                11%
hold the lookup until the buffer has room                    2.72                0
===========================================================  ==================  ====================

Holding falls short of the specification's 3.0, so the slice drops. Predictor updates are best effort and no
lookup waits for one. The workload keeps invalidations at 5%, about 0.16 a cycle, inside what even 16
collectors carry, so that its figure measures the lookup path. The bench reports the drop share.

The model leaves out the collectors, and on the workload they bind. The slice makes 3.1 lookups a
cycle over the first 5,500 cycles after reset but 2.46 over cycles 20,000 to 40,000 (run r37),
against the specification's 3.0, which is missed. As the exact vectors gather the NOTEs' requesters,
the first rounds grow from about 5 agents to about 10 and about a third of the invalidating requests
need a fallback, so the acks come near the four a cycle that the ack ports take and the collectors
are held longer.

With the share raised and the workload otherwise kept, run r34 measured over the first 5,500 cycles
2.7 lookups a cycle at 7%, 2.0 at 10% and 1.5 to 1.6 at 13%, the share at which
the specification's 0.4 invalidating requests a cycle meet three lookups. From 10% on all 16 collectors
are busy, and the requests that wait for one keep their port's credits, so the port is not ready for
NOTEs either. A build with 32 collectors reached 2.1 at 13%, because a port with all eight completion
credits taken is held just the same.


Clocks, resets and modes
------------------------

=============  ==========  ====================  ===================================================
clock          period      relation              domain
=============  ==========  ====================  ===================================================
``clk``        1.25 ns     mesh clock            everything except the cfg side of the register port
``cfg_clk``    10 ns       asynchronous          cfg side of the register handshake
``scan_clk``   10 ns       asynchronous          every flop in shift mode
=============  ==========  ====================  ===================================================

A clock mux (``dir_clock_mux``) at each domain's root selects ``scan_clk`` when ``test_mode`` is 1. The
configuration registers and counters live in ``clk``. A register access crosses by a four-phase
handshake: a request flop in ``cfg_clk``, a two-flop synchronizer into ``clk``, the core's access and its
acknowledge flop, and a two-flop synchronizer back into ``cfg_clk``. The address and data capture
registers (``cfg_clk``, no reset) load when a request starts and stay stable while it crosses, and the
read-data register (``clk``) holds while the acknowledge is high. These are qualified crossings.

Each reset pin enters a ``dir_reset_sync``: an asynchronously asserted, synchronously released pair of
kit flops (``DFFASRHQNx1``). Its output is used only to force the port handshake outputs low, so that no
port completes a transfer at the edge that starts a reset. Logic takes that output through two further
plain flops of the same clock, so that its reset is synchronous in both directions and no running flop
sees a reset edge inside its setup window. The logic's flops reset synchronously because ASAP7's scan
flop has no asynchronous reset.

There are three synchronizers: ``rst_n`` into ``clk`` for the core, ``cfg_rst_n`` into ``cfg_clk`` for
the cfg side, and ``cfg_rst_n`` into ``clk`` for the core side of the register handshake. A core reset
alone therefore never breaks a register transfer. The minimum reset lengths, and what each reset does
alone, are given in the interface note. A flop that needs a reset is never behind a clock gate, or the
gate's enable is held on while ``rst`` is high, so that the reset reaches it.

The two modes are ``func`` (``test_mode`` and ``scan_en`` at 0, clocks ``clk`` and ``cfg_clk``) and
``shift`` (both at 1, only ``scan_clk`` defined). In ``test_mode`` the reset pins bypass their
synchronizers, so the tester drives the resets directly.


Scan and clock gating
---------------------

The flow inserts full scan after synthesis and stitches 16 chains, balanced to within one flop.
Placement needs a chain, so the first stitching orders the flops by location. After the clock tree the
chains are stitched again in the order of a depth-first walk of each tree, the core clock's first, so
that chain neighbours share a clock leaf or hang on the same parent. Hold between neighbours on
different leaves, where the derates beyond the common point outweigh a flop's clock-to-output, took
most of the hold buffers otherwise. A chain's two ends then lie anywhere in the core, and the scan
ports on the south edge reach them over wires of a few hundred microns, which the 10 ns shift period
allows. The chains invert, because ASAP7's scan flop has only a QN output. The
asynchronous flops of the three reset synchronizers are the only flops left out. ``scan_out`` is tied
low in the RTL; after stitching, an AND2 with ``scan_en`` in front of each scan-out port buffer keeps
it at 0 outside shift, as the interface note states.

Clock gates (``dir_clock_gate`` on the kit's ``ICGx1``) sit in front of wide data registers that load
rarely: the collector records and observed vectors, the write-buffer entries, and the queue entries.
``scan_en`` drives every gate's test enable.

A gate of the RTL drives a whole wide register, up to 250 flops across a bank. Behind one cell the tree
builder put three or four buffer levels, and gated registers reached the clock 100 to 250 ps after the
free ones at the slow corner (runs r06 to r09). The flow therefore clones each gate after global
placement into copies that each drive at most 16 neighbouring flops, with the gate's own enable and
test enable, so that every gated register sits one gate behind a tree leaf. After the tree is built,
every leaf of ``clk`` that arrives early against a high percentile of all leaves gets buffers in front of
its registers until it is within half a buffer's delay; the gates' own clock pins keep the early clock,
which their enables need.

The register port's leaves are brought to the core's target as well, since in shift mode ``scan_clk``
drives both trees and the chains cross between them.

The memories' clock pins have a target of their own, 50 ps at SS before the registers' target (about
29 ps at FF). On the registers' target, 1,105 of the 2,238 memory inputs missed hold at FF on the
tree's estimate, by up to 24.1 ps, from the memories' 50 ps library hold and the derates beyond the
common point, and they took most of the 7,899 hold buffers after the tree; their worst setup slack was
119.8 ps (tree of run r26). Each memory clock pin hangs first on the leaf of its nearest free flop. It
is then moved up the tree, one level at a time, until it is early enough, and balanced to its target
with stages of its own. On the placement of r26 this left the 24 pins 440 to 464 ps at SS against
registers at 487 to 512 ps, and 1,871 hold buffers after the tree (trial tree r27a).

A memory clock pin loads its net with 25 fF, as much as some 50 flop clock pins. Moved up the tree as
it stands, three pins came onto one level-4 net in run r33, whose next level then took 107 ps in place
of about 40, and the leaves below it arrived up to 90 ps after the rest: 484 to 602 ps after
balancing, and 98 ps of skew at SS on the routed wires. The pin therefore leaves its leaf for a
buffer of its own (BUFx12, LVT) whose input hangs on the net above, and each later move takes that
buffer's input one net further up. The buffer stands beside the driver of the net that it hangs on,
so that the tree's net carries one buffer input and next to no wire. Replayed on r33's placement,
the leaves spread over 484 to 515 ps after balancing and 401 to 430 ps after the SLVT swap below,
with the memory pins at 436 to 458 ps against their target of 447 ps.

The tree builder's buffers and the two clock muxes are SLVT. With LVT buffers and the RVT AO22x1 mux
of the RTL's wrapper, ``clk`` reached its latest register 512.3 ps after its pin at SS against the
450 ps limit below: about 290 ps in eight H-tree levels of BUFx12, 57 ps in the mux, 42 ps on the port
wire from the south edge to the mux at the die's centre, and 95 ps in the leaf and two balancing
stages (run r28). The flow swaps each of the 1,270 builder buffers to the SLVT cell of its size, and
each mux to the SLVT AO22x2, once the memories' pins have been lifted and the leaves balanced on the
LVT tree, and then sizes the balancing stages to the percentile of the new arrivals. The balancing
stages stay LVT, since they are there to add delay. The swap keeps the tree's topology. In run r30
``clk`` reached its registers at 374.8 to 419.5 ps at SS (skew 44.7 ps) and ``scan_clk`` at up to
507.5 ps, with 9,264 SLVT cells (10.11%, limit 28%) against r28's 8,004, and 98.25 mW on the
workload against 97.15 mW. Swapped before the lifts, the faster levels needed up to three lifts per
memory pin, two memory pins and 160 um of wire came onto one level-3 net, and the leaves spread to
405 to 591 ps (trial tree r30a).

After routing, the threshold-swap ECO works on the tree's last cells by flavour alone, so that no wire
moves. The last clock cell in front of registers that all arrive above the 99th percentile at SS goes
one flavour faster, and below the 1st percentile one slower, while the spread falls and neither
worst slack drops below zero. Where setup is still missed after the data swaps, the clock cell in
front of the capturing register goes one flavour slower, as long as ``clk``'s registers stay within
50 ps of one another. In run r36 the first took the spread from 56.08 to 46.11 ps at SS, and the
second took bank 6's merge register from -4.18 to +3.08 ps with one balancing stage made RVT.

The project's own limits on the trees are measured at the clock pins of flops, latches and macros, the
gates' pins left out. Skew is the spread of the late arrivals at each corner, since the derate between
early and late paths is the timing checks' margin and not the tree's. Where a clock has a memory lead,
skew is the registers', and each memory clock pin must arrive no later than the latest register and
no more than the lead before the earliest one:

============  ==========  ==============  ===========  ====================================================
clock         skew (ps)   insertion (ps)  memory lead  reason
                                          (ps)
============  ==========  ==============  ===========  ====================================================
``clk``       60          450             100          about 5% of the period; the port budgets assume the
                                                       mean; the lead is twice the memories' target
``cfg_clk``   100         600             none         a 10 ns clock with 63 registers and no memory
``scan_clk``  150         600             100          shift has 10 ns, and skew sets the chains' hold
                                                       buffers; the memories keep the lead of ``clk``
============  ==========  ==============  ===========  ====================================================


Floorplan
---------

The outline is a 1.6:1 rectangle with the wide edges north and south, sized at RTL freeze for 53%
starting utilization. Utilization counts the standard-cell area of the scan-inserted netlist plus
the macro area, over the core area. With 20,000 um\ :sup:`2` of macros and about 8,000 um\ :sup:`2` of
logic (55,000 cells before scan), the core needs 28,000 / 0.53 = 52,830 um\ :sup:`2`. At 1.6:1 that is a
height of sqrt(52,830 / 1.6) = 181.7 um and a width of 290.7 um, so the trial core is 291 x 182 um. The arrangement is::

    north edge:  ack pins (west half)                 multicast pins (east half)
   +---------+-----------------------------------------------------------------+
   | port 0  | collectors, stores            |  issue unit and lanes            |
   |  coarse |-----------------------------------------------------------------|
   | port 1  | V0 |ch| V1  V2 |ch| V3  V4 |ch| V5  V6 |ch| V7                   |
   |  coarse |    |  |        |  |        |  |        |  |      V  vectors      |
   | port 2  | T0 |ch| T1  T2 |ch| T3  T4 |ch| T5  T6 |ch| T7     T  tags         |
   |  coarse |                                                                 |
   | port 3  |   scheduler at the west band's east side, mid height           |
   |  coarse |                                                                 |
   |registers|                                                                 |
   +---------+-----------------------------------------------------------------+
    south edge:  register port, resets, scan (west third)   clocks (middle)

The arrangement is sized from the macros:

==========================================================  ======================================
dimension                                                   derivation
==========================================================  ======================================
bank pair width                                             2 x 16.72 + 20 channel = 53.44 um
bank array width                                            4 x 53.44 + 3 x 2 halo = 219.8 um
core width needed                                           55 west band + 219.8 = 274.8 um
width left for edge keep-outs                               291 - 274.8 = 16.2 um
core height needed                                          50 north band + 84 + 42 = 176 um
height left for edge keep-outs                              182 - 176 = 6 um
west band macro stack                                       4 x 42 = 168 um, 14 um left for registers
==========================================================  ======================================

* The west band (about 55 um) stacks the four port slices in port order from the north, next to their
  pins. Each port's coarse macro stands east of its port logic, pins facing west. The scheduler is a
  column at the band's east side, and the registers take the band's south end.
* The bank array holds four bank pairs. A pair is two macro columns, vectors above tags, with a 20 um
  logic channel between them and the pins of both columns facing it. Back-to-back columns of
  neighbouring pairs keep a 2 um halo.
* The north band (about 50 um) holds the collectors and their stores in its west half, near the ack pins
  and the completion path, and the issue unit east of centre under the multicast pins.
* The request crossbar runs east on M6 over the macro columns, with repeaters only in the channels. Bank
  results run north up each channel and then east on M6 over the north ends of the vector macros into
  the issue unit, which leaves the north band's lower layers to the collectors.
* The die width is a whole number of 0.192 um (three M7 pitches of 0.064 um). The floorplan script
  rounds the die width up to that grid and lets the core margin take the difference.

If the logic comes out larger at RTL freeze, the outline is recomputed from the measured area and the
north and west bands grow with it. The frozen RTL (commit 77db24d) synthesizes to 85,318 cells and
19,679 flip-flops (run r12), 16 um\ :sup:`2` more standard-cell area than the netlist of run r03, so the
scan-inserted netlist holds about 13,468 um\ :sup:`2` and the core below starts at 52.99%: the outline
stands as sized.

The first synthesis came out far larger than the estimate (run r01), so the outline was sized from it
before freeze (run r03). At 16 collectors the scan-inserted netlist holds 13,451 um\ :sup:`2` of
standard cells, and with the macros the core needs 33,450 / 0.53 = 63,114 um\ :sup:`2`, and the
core is rounded to whole rows and sites:

=====================  =====================  =====================
outline                trial                  from the first synthesis
=====================  =====================  =====================
core, um               291.06 x 182.25        317.844 x 198.72
die, um                295.296 x 186.57       322.368 x 201.48
die area, um2          55,094                 64,951
north band, um         56.25                  72.72
bank channel, um       20                     24
west band, um          71.3                   82.1
=====================  =====================  =====================

The die is 1,679 x 0.192 um wide and 201.48 um high, exactly 1.6:1. Rows and M4 tracks line up every
2.16 um from the die's origin, so the core keeps a 2.16 um margin on the west and south, the east margin
takes the width's rounding (2.364 um) and the north margin the rest of the height (0.6 um). Up to run
r23 the die was 203.04 um high (65,454 um\ :sup:`2`) with 2.16 um at the north. The bank array stays
flush east and south, so the north band takes the added height, and the channels go back to 24 um
because each carries the logic of two banks.


Pins
----

====== ==================================================== ===== ============== ================================================
edge   ports                                                pins  layers         order
====== ==================================================== ===== ============== ================================================
west   ``req<p>_*``, ``cpl<p>_*``                           344   M4, M6         port 0 at the north, each port's pins by its slice
north  ``ack<a>_*`` (west half), ``mc<m>_*`` (east half)    286   M5             ack ports from the west, then lane 0 and lane 1
south  register port, resets, scan (west third), clocks     122   M5             register port, resets, scan, then clocks mid edge
====== ==================================================== ===== ============== ================================================

The counts follow the port widths: 4 x 70 + 4 x 16 on the west, 2 x 117 + 4 x 13 on the north, and
83 + 5 + 34 on the south. The densest stretch, 234 multicast pins in the east half of the north edge,
leaves about 0.6 um a pin against the 0.048 um M5 pitch. The team's pin-order file gives every pin's
edge, layer, group and order, and a group table gives each group's span along its edge. The floorplan
script places the pins from them, and the floorplan check holds the placed pins to them.


Power grid and reserved M7 tracks
---------------------------------

The top reserves every third M7 track for mesh links that cross the tile. M7 tracks run at
x = 0.016 + 0.064 i um from the die's west edge, and tracks 0, 3, 6 and so on (x = 0.016 + 0.192 k um)
are reserved. They carry no block shape of any net, and the floorplan script puts a routing blockage on
each. Because the die width is a whole number of 0.192 um, the pattern continues without a break into
the next tile. The block keeps two thirds of M7.

* M1 and M2 rails on the cell rows, and M5 and M6 straps at a 5.4 um pitch.
* Single-track M7 straps, on unreserved tracks only, one VDD and one VSS in every 42 tracks
  (2.688 um), joining M6 to M8. M7 carries no wide strap.
* M8 straps 1.0 um wide at a 5.4 um pitch, and M9 straps 1.6 um wide at 21.5 um. The block's supply
  pins are its M9 straps.
* The macros' M4 supply pins join M5 straps in macro grids, at a 2.7 um pitch over the SRAMs and
  0.54 um over the two register files.

The narrow M7 straps carry the current from M8 down to M6, so their length between M8 straps sets most
of the drop. On run r17's layout, an own estimate (OpenSTA power at the slow corner) gave 3.0% under
the collectors with M8 at 21.6 um and M7 every 84 tracks, and 1.3% with the grid above.

Signal routing stays on M2 to M7.


IR budget
---------

The specification allows a static drop of 2% per rail (VDD and VSS each), measured from the block's M9
supply pins. For the analysis every macro counts as active:

===========================  =====  =========  ==========
macro                        count  each (mW)  total (mW)
===========================  =====  =========  ==========
``fakeram_256x128``          8      1.2        9.6
``fakeram_256x64``           12     0.8        9.6
``fakeregfile_64x64``        1      0.3        0.3
``fakeregfile_32x46``        1      0.3        0.3
total                                          19.8
===========================  =====  =========  ==========

The register files were planned at 0.3 mW, but sign-off's power analysis gives the address file
4.7 mW on the workload (run r17), the most power per area in the block, hence their denser macro grid.

The standard-cell power comes from the activity of the workload run. The drop in the top's grid up to
the block's pins adds to the block's own, so the block's 2% is its share of the chip's budget. Run r27
gave 1.42% on VDD and 0.87% on VSS, both worst at the collectors' address register file.


Protocol models
---------------

Two Murphi models run under ``make model`` outside CI. The message model (request, invalidate, ack,
fallback, completion) runs at two lines, three agents and two collectors and checks ownership, data,
order and deadlock, and a message that a state does not expect is an error. The pipeline model runs the
bank's read-modify-write cycle by cycle with its write buffer, bypass and training entry.

Each model also runs once with a rule that the design dropped brought back, and must then fail on the
property named. In run r25-model (rumur 2025.02.02, three threads) all five runs ended as required:

==================================================  ===========  ============  =======  ==========================================
run                                                 states       rules fired   time     result
==================================================  ===========  ============  =======  ==========================================
message model                                       6,723,877    23,865,948    131 s    no error
message model, the first plan's UPGRADE             65,141       207,363       0 s      fails: two exclusive owners
message model, a full first round not a broadcast   3,958        10,640        0 s      fails: empty fallback
pipeline model                                      1,869,150    43,107,335    153 s    no error
pipeline model, a merge frees its draining entry    787          2,931         0 s      fails: stored row differs from the newest
                                                                                        write-back
==================================================  ===========  ============  =======  ==========================================

What the models found is in the specification: UPGRADE targets its requester and needs the full count
(the first plan's UPGRADE left a stale requester untargeted and two owners), a first round that reaches
every agent of ``keep`` counts as a broadcast so that no empty fallback follows it (interface note,
First-round destination), and a write-back that merges into an entry draining at the same edge keeps the
entry valid (Lookup pipeline). The design review lists the bench cases that cover them (C1, R2 and R3).

What each model leaves out to stay under five minutes:

* The message model makes the predictor abstract, so a lookup may return any subset of the agents and
  any invalidating request may go out as a broadcast. It leaves out the bank pipeline, the lane and
  collector-store queues, training, the register port, resets and stray acks, and allocates any free
  collector. Acks form an unordered network with one slot per agent and collector.
* The pipeline model has two sets, two agents and one tag, with confidence saturating at 1, and folds
  INV, UPGRADE and EVICT into one read-only kind. With one tag the second way stays invalid, so way
  selection and the victim choice are left to the reference model. Two tags gave more than 12 million
  states and ran past five minutes. Collectors, the scheduler's round robin and the coarse table are
  left out, and the arbiter may pick a port request, the training entry or nothing in any cycle.


Sign-off set-up
---------------

``signoff/saffron_dir.toml`` includes the locked limits ``signoff/saffron_dir.limits.toml``. The modes
are ``func`` and ``shift``, and the corners are SS (0.63 V, 100 C), TT and FF. Set-up is held at SS with
5% OCV and hold at SS and FF, with an uncertainty of 35 ps for set-up and 8 ps for hold. The port budgets
are those of the interface note. The crossings between ``clk`` and ``cfg_clk`` are the two handshake
synchronizers, the qualified address, data and read-data paths, and the reset synchronizers.

The bench prints these figures, and the limits hold those with a bound as goals:

=====================================  ==========================================================  =============
figure                                 run                                                         bound
=====================================  ==========================================================  =============
``peak_lookups_per_cycle``             four ports to four different banks every cycle              at least 4.0
``sustained_lookups_per_cycle``        workload run (interface note, Latency and throughput)       at least 3.0
``latency_bank<b>_cycles``             worst latency to bank b over all four ports, no contention  at most 8
``invalidations_per_cycle``            saturation run, invalidating requests only, 60-cycle trip   recorded
``dropped_updates_pct``                share of predictor write-backs dropped in the workload run  recorded
=====================================  ==========================================================  =============

The RTL's assertions are judged from the first synchronized reset of their own clock domain on, since
from a random start ``rst`` can stay low for a few edges before the reset pin reaches the two further
flops. All of them are in ``clk``. The flag that opens them is simulation only.

Project scripts measure what ``signoff`` does not: the SLVT share (at most 28% of cells), reserved-track
occupancy on M7 (none allowed), the LEF abstract (every reserved M7 track open with its spacing, every
pin on the edge and layer of the pin-order file), utilization, clock skew and insertion delay, a scan
shift simulation through every chain, and a four-state reset simulation.


Measured figures
----------------

The measured figures are kept in the table of targets against results in the project overview, each
with the run and commit that made it, and the runs are recorded under ``runs/``. The Saffron-DIR
floorplan note gives those that the floorplan answers for, bank by bank. The two that the
specification names are these:

=====================================  ==============================  ================================
figure                                 measured                        run
=====================================  ==============================  ================================
lookup latency, banks 0 to 7           8 cycles at every bank           r27, bench on RTL and on the
                                                                        final netlist
block shapes on reserved M7 tracks     none on any of 1,679 tracks      r27, routed design
=====================================  ==============================  ================================


Risks
-----

* The farthest bank pairs set both crossbars, pair 3 for X1 (about 270 um from the scheduler) and pair 0
  for X2. On the clock-tree database of run r25a the longest X1 bit runs 298.8 um to bank 7, and the
  floorplan note gives each stage's wire and slack. Each crossbar has a full stage with no logic, and the 8-cycle bound leaves no spare stage to
  add.
* Losing a third of M7 moves the buses down. The request crossbar is on M6 and the results run on M5
  and M7 up the channels, which keeps the M4 pin layer free over the macro edges.
* The ack decode fans out to every collector. The ack inputs are registered at the port and decoded to
  one-hot hit vectors a cycle before they are counted.
* The first synthesis gave 88,309 cells at 24 collectors (run r01), against about 55,000 planned. The issue
  unit's lane queues and S-stage selects and the banks' write buffers hold most of the excess, and no
  collector count within 16 to 32 reaches 50,000, and 16 is the nearest. The saturation run then
  carries 0.206 invalidating requests a cycle (run r23), short of the specification's 0.4 for 24.
* The macro views are typical only. Timing through the macros is an estimate with a 10% derate.
* Four lines, one from each LLC slice of the cluster, share each predictor entry because the slice
  ignores ``addr[5:0]``. This costs prediction accuracy on workloads that share pages across slices,
  never correctness.
