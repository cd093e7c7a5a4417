r30: SLVT clock tree; insertion within the project's limits, own checks pass
===========================================================================

``make signoff THREADS=12`` in a fresh clone of commit 1ab1668 with an empty ``build/``, started
16:06 UTC and run without a break: 2 h 40 min wall clock (``real 159m33s``), sign-off and own
checks included. Commit 1ab1668 changes the tree stage only (``flow/clock.tcl``,
``flow/balance_leaves.tcl``): once the memories' clock pins are lifted and the leaves balanced on the
LVT tree, the 1,270 buffers of the tree builder become the SLVT cells of their sizes and both clock
muxes the SLVT AO22x2, and the balancing stages are sized to the percentile of the new arrivals.

Sign-off
--------

``SIGNOFF FAIL saffron_dir (not signed off): 27 passed; failed: rebuilt; not applicable: lock,
frozen, antenna, levels, faults, record`` (the tool's lines are in ``r30-signoff.txt``). ``rebuilt``
failed because the committed timing models were still r27's, while the faster tree moves every
port arc (for example ``ack0_sharer`` setup at SS 279.0 ps in the old model against 203.9 ps in the
new). ``lock`` was not applicable because the clone had no locked limits beside it. Every other
check passed. The views of this build were then committed (a2d67f6), and the release bars on this
same build, in a checkout of a2d67f6 with this record's documents and ``runs/signoff.csv`` (r30's
figures) already in place, gave:

    SIGNOFF PASS saffron_dir: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` and the record's 28 items passing (the tool's lines are in
``r30-release.txt``).

Figures of the sign-off, against r28's (the flow before this change):

==========================================  ========================  ========================
figure                                      r28 (cdc4693)             r30 (1ab1668)
==========================================  ========================  ========================
setup, worst over modes and corners         +5.886 ps (func, SS)      +7.106 ps (func, SS)
hold, functional, SS / FF                   +24.6 / +7.26 ps          +24.4 / +8.04 ps
hold, shift, SS / FF                        +19.4 / +1.10 ps          +15.3 / +4.66 ps
clock slew, worst pin at TT                 39.2 ps                   40.3 ps
skew at the port registers, clk, SS         17.1 ps                   16.9 ps
power on the workload                       97.15 mW                  98.25 mW
static IR drop, VDD / VSS                   1.42% / 0.87%             1.42% / 0.87%
wire length                                 943,741 um                937,746 um
cells after routing                         91,821                    91,667
SLVT cells                                  8,004 (8.72%)             9,264 (10.11%)
hold buffers: tree / shift / global route   1,871 / 230 / 91          1,827 / 182 / 80
setup before the threshold-swap ECO         -22.0 ps, 30 swaps        -43.5 ps, 53 swaps
==========================================  ========================  ========================

Own checks
----------

``OWN CHECKS PASS: slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim
reset-xsim-rtl``. The clock check reads the extracted wires back (since 0b4fd3c). Late rise
latency at the clock pins of flops, latches and memories, clock gates left out:

==========  =====  ======  ======================  ==============  =======================
clock       mode   corner  registers (ps)          skew (ps)       memories (ps)
==========  =====  ======  ======================  ==============  =======================
clk         func   SS      374.78 to 419.47        44.70 (60)      350.34 to 373.12
clk         func   FF      241.61 to 272.32        30.71 (60)      226.58 to 239.41
cfg_clk     func   SS      406.94 to 414.25        7.31 (100)      none
scan_clk    shift  SS      462.76 to 507.45        44.70 (150)     438.32 to 461.10
scan_clk    shift  FF      285.59 to 321.31        35.72 (150)     275.57 to 288.40
==========  =====  ======  ======================  ==============  =======================

In r28 the same check gave ``clk`` 455.60 to 512.30 ps at SS (skew 56.70 ps) and ``scan_clk`` up to
610.12 ps, over the insertion limits of 450 and 600 ps. The tree stage's estimate agreed: after the
swap the register leaves read 403.5 to 433.0 ps, and 394.9 to 431.8 ps once the stages were sized
(target 429.2 ps). The floorplan figures on the final SPEF put the 1,424 port registers of ``clk`` at
377.7 to 406.2 ps (mean 389.9 ps) and the 32 of ``cfg_clk`` at 406.9 to 410.7 ps at SS.

Trials
------

r30a swapped the tree to SLVT right after the builder, before the memories' pins were lifted. With
faster levels a memory pin needed up to three lifts to lead the registers by 50 ps; two memory pins
and 160 um of wire came onto one level-3 net, whose leaves reached 590.7 ps after balancing, and
setup read -96.8 ps in the repair after the tree. r30b swapped after lifting and balancing, then
balanced again with stages to the new percentile; the first pass put 1,500 stages on leaves that
were 12.5 to 26 ps early, each of which would end later than the target by its own delay. Both were
stopped; the flow sizes the existing stages only.

What is weaker than in r28
--------------------------

- Setup before the threshold swaps was -43.5 ps against r28's -22.0 ps, and the ECO needed 53 swaps
  against 30. At global route the setup repair ended at +1.4 ps, and the incremental route after the
  hold repair left -24.7 ps on ``u_bank_6.merge_valid`` (r28: +1.1 ps). Those paths cross a net of
  62 loads behind three buffers; the cause of the drop was not traced.
- The SLVT tree adds 1,260 SLVT cells and 1.1 mW on the workload.
- The stages were sized to the 97th percentile of the leaves after the swap, so the latest leaf
  (419.5 ps routed) sets the insertion, 30.5 ps within the limit.

Not run
-------

No second uninterrupted ``make signoff`` at a2d67f6 from an empty ``build/``; the release bars at
a2d67f6 reused this build, whose stages have the same inputs by content.

After the release bars, a dry run of ``make signoff`` in r30's clone at 1ab1668 ran the sign-off
recipe (its line calls ``$(MAKE)``, which make runs even with ``-n``) into the same output folder,
and was stopped. That folder therefore no longer holds the report quoted here; the tool's lines in
``r30-signoff.txt`` and the figures above were taken from it before.
