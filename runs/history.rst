Saffron-DIR history of changes
==============================

The changes that moved the block from one sign-off run to the next, each with what it gained. The run
records in this folder give the tool's lines and the figures before and after.


Since r36
---------

- The collectors' ack and sharer counts saturate at 127, a collector with a queued fallback decides
  only after that fallback's handshake, and only a first round's handshake sets the issued flag,
  which each lane's new fallback bit tells apart (daf6dcf). Before, 126 extra acks wrapped the ack
  count and the request never completed, and a request that completed with its fallback still queued
  lent its collector ID to the next owner, which then counted acks sampled before its own first
  multicast. Three cases in the stray_acks run fail on the old RTL and pass on the new (e3e0065).
  Lookup latency, peak lookups and the carry rate are unchanged.
- The workload run takes its sustained figure over cycles 20,000 to 40,000 instead of 1,500 to 5,500
  and fails below 3.0 (e3e0065). It reads 2.460 there against 3.104 at start-up, so the
  specification's 3.0 on the interface note's workload is now listed as missed. Coverage and mutants
  are judged on a design file whose workload run leaves that one check out (make
  function-rate-unchecked).


Since r35
---------

- A memory clock pin moved up the tree goes behind a BUFx12 of its own, which stands beside the
  driver of the tree net that it hangs on (6bd4632). In r33 three memory pins, 25 fF each, had come
  straight onto one level-4 net, and the registers below it arrived up to 90 ps after the rest.
  Replayed on r33's tree, the leaves spread over 484 to 515 ps after balancing instead of 484 to
  602 ps, and r36's first detailed route gave ``clk`` a skew of 59.26 ps at SS instead of 97.95.
- The threshold-swap ECO first trims the core clock's tails: the last clock cell in front of
  registers that all lie above the 99th percentile of the arrivals takes a faster flavour, and below
  the 1st a slower one (230d319). In r36, 111 flavour steps took the spread on the rerouted wires
  from 56.08 to 46.11 ps at SS, with no wire moved.
- Where setup is still missed after the data swaps, the clock cell in front of the capturing
  register takes a slower flavour, within a 50 ps spread (65dab23). In r36 one balancing stage in
  front of bank 6's merge register took setup from -4.18 to +3.08 ps.


Since r31
---------

- Collectors take an ack only after the first multicast handshake of their current owner: a flag per
  collector, set one edge after that handshake and cleared at allocation and at release, qualifies
  the decode and the count. They decide once the count reaches the number of agents targeted, also
  when an extra ack takes it past. An extra ack no longer counts for the next owner of its ID, nor
  stalls a collector and its port's completion credit (0939631; bench cases in the stray_acks run,
  4c70318). Lookup latency, peak and sustained lookups and the carry rate are unchanged.
- The request ports accept on ``req<p>_valid`` and the ready register alone; only the handshake
  outputs see the reset synchronizer's asynchronous output (0939631). An own check traces that output
  through the RTL (a5ab9e0).
- The threshold-swap ECO keeps to flavour swaps: pin swaps are left out, a size change by the
  repair's last pass is taken back, and the swap list refuses one. In r33 three cells sized on the
  routed database left 16 nets open. Sizing for setup and hold buffers come in the electrical ECO,
  before the last route, where any change already sends every net to the router (1b0a1e3). The
  layout of the repaired RTL (r33 through detailed routing, r35 from the ECO on) gives SIGNOFF PASS at
  +3.8 ps setup, but ``clk`` skew was 100.22 ps at SS, over the project's 60 ps (44.70 ps in r31). It
  was 97.95 ps already on r33's first detailed route: the cause lay in the tree (below), not in the
  second route, as r35's record had presumed.


Since r30
---------

- No change to the design, the constraints or the flow. r31 is one uninterrupted ``make signoff`` in
  a fresh clone of 6661582, which holds r30's views (a2d67f6): SIGNOFF PASS with ``lock`` and
  ``rebuilt``, and every own script passes. At 12 threads it rebuilt r30 exactly (DEF, netlist,
  timing models and LEF byte for byte).
- The drop at global route that r30 left untraced (+1.4 to -24.7 ps) comes from the incremental
  reroute after legalisation: one 62-load net's wire to an OA222x2 input grew from 41.6 to 72.2 ps
  (trial t31). Not fixed. A second incremental round, estimated on the rerouted guides, took it to
  -2.38 ps at global route (trial t32, at 0d62dac). It is not in the flow.


Since r28
---------

- The own clock check reads the extracted wires back before timing (0b4fd3c). Before that it read
  every arrival without wires, and r28's ``clk`` read 289.2 to 340.4 ps at SS where the wires give
  455.6 to 512.3 ps, over the project's 450 ps.
- The tree builder's 1,270 buffers and both clock muxes are SLVT, swapped once the memories' pins are
  lifted and the leaves balanced on the LVT tree, and the balancing stages are sized to the new
  arrivals. ``clk`` went from 455.6-512.3 to 374.8-419.5 ps at SS (skew 56.70 to 44.70 ps) and
  ``scan_clk`` from 610.1 to 507.5 ps at its latest; shift hold at FF from +1.10 to +4.66 ps; SLVT
  cells from 8,004 to 9,264; power on the workload from 97.15 to 98.25 mW (r30; trials r30a, r30b).


Since r26
---------

- The memories' clock pins have their own target, 50 ps at SS before the registers'. Each pin is moved
  up the tree until it is early enough and then balanced with stages of its own. Hold buffers fell from
  8,436 to 2,192 (1,871 after the tree, 230 in shift mode, 91 at global route) and the cells from
  98,034 to 91,821 (r27a, r27). The own clock check holds the registers to the skew limit and the
  memories within a lead of 100 ps.
- Balancing stages smaller than BUFx8 drive only leaves within 10 um. Every clock pin passes sign-off's
  60 ps slew limit in r27, against one pin at 67.3 ps in r26.
- Global routing repairs slew at a 30% margin, and once more after the timing repairs. In r27 the
  electrical ECO changed no cell, so the block was not routed a second time.
- Where the electrical ECO changes nothing, the routed database goes on as it stands. The repair's own
  copy, written after extraction, had lost the router's patches, and r27's first sign-off found 14
  wires missing from the GDS and 26,846 V1 enclosure markers.


Since r23
---------

- The clock leaves are balanced to the 97th percentile after the late leaves' drivers are made larger,
  and the balancing stages are sized to the target. ``clk`` skew at SS went from 64.84 to 49.25 ps
  (r25, r26).
- The scan chains are stitched again after the tree, in the order of a walk of the tree. Hold buffers
  went from 13,733 to 8,436 (r26).
- After the shift-mode swaps, the ECO times both modes again on the same parasitics and undoes a swap
  that leaves negative slack in the other mode (r26).

- The die is 322.368 x 201.48 um (64,951 um\ :sup:`2`), exactly 1.6:1, with the same core. The north
  margin is 0.6 um, and the west and south margins stay 2.16 um, where rows and M4 tracks line up.
- The pins are placed from the team's pin-order file and its group table, kept by hand, and the
  floorplan check holds the placed pins to them.
- The LEF abstract keeps each reserved M7 track open with its spacing, and the views stage checks it.


Since r19
---------

- Global routing's repair frees ``test_mode`` and ``scan_en`` for ``repair_design``, at a 10% slew
  margin. Both modes hold them constant, and repair leaves a constant net alone, so r19 had 0.49 ns of
  slew at the clock muxes' select and 0.39 ns at bank 2's scan enables. At global route 19 nets got 30
  buffers, and no violator was left (r21).
- The electrical ECO (``flow/eco_electrical.tcl``, ``flow/eco_electrical_route.tcl``) repairs slew on
  the extracted wires at a 5% margin, before the threshold swaps. Where it changes cells, every signal
  wire is taken out and the nets are routed again from their guides, in a session of its own. r20's
  attempts to route around the existing wires stopped twice on a pin without access point (DRT-1231)
  and once for lack of memory (43 GB a fifth into the first pass). In r21 it added 7 buffers and routed
  clean in 2,931 s, and sign-off's electrical check passes every item.
- The threshold-swap ECO has a shift-mode pass (``flow/eco_shift.tcl``). Shift hold was repaired only
  on placement estimates, and r21 missed it by 2.1 ps at one scan input. The pass took it to +3.3 ps
  in its own reading, and sign-off's shift hold passed at every corner in r22. A swap there needs
  40 ps of functional setup slack: in r22 a scan flop made RVT cost its functional path 28.6 ps, and
  setup missed by 0.39 ps. With that floor, r23 passed.


For r19
-------

A denser grid (M8 every 5.4 um, M7 every 42 tracks, M5 over the register files; IR 3.1% to 1.42%),
hold repair in shift mode after the tree with ``scan_en`` free, 10 ps more hold margin at the memories'
clock pins in the flow's repairs, register arrays mapped a word at a time, and the own clock check's
skew taken as the spread of late arrivals (records r17 to r19).
