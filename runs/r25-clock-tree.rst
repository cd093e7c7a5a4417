r25: clock leaves balanced at their cause, scan chains stitched along the tree
==============================================================================

``make cts THREADS=8`` at commit a23e3d8 (r25a, the flow of r23 on the 1.6:1 die), then the leaf
balancing tried on r25a's databases in sessions of their own (``make run-tcl``), and ``make cts
THREADS=6`` with the chosen balancing and the new chain stitching (r25b, flow of commit 4a452b4 with
the stitching proc of 424c1f2). Arrivals are late rise arrivals at SS on placement estimates, with the
clock wires at M5's resistance.

Why leaves are late or early
----------------------------

In r25a the 2,615 core leaves arrived at 428.9 to 520.7 ps before balancing and 475.8 to 520.7 ps
after it, with the target at the 75th percentile (488.3 ps). Of the 193 leaves above 498 ps, 126 sit
behind a clone of a clock gate (ICGx3) that drives 9 to 13 flops, and most of the rest below tree
buffers whose nets also carry several clones' clock pins, with up to 90 ps of slew. Distance from the
root and depth did not set them apart (mean 131 um and depth 10 for the late leaves, 118 um and depth
10 for the rest). The early leaves were those within half a balancing stage (12.5 ps) of the target,
which the stage of 25 ps could not move without overshooting. The register-block counters that were
earliest after routing in r23 are among them.

Trials
------

==============================================================  ====================  ==================
balancing on r25a's unbalanced tree                              leaves, ps            1% to 99%, ps
==============================================================  ====================  ==================
r23's flow: stages to the 75th percentile                        475.8 to 520.7        476 to 507
every leaf driver resized up or down to its target               457.7 to 513.8        470.0 to 502.8
larger drivers for late leaves and loaded nets, 75th, stages     472.0 to 508.4        475.3 to 503.2
sized
the same at the 97th percentile (taken)                          486.4 to 508.4        488.6 to 505.1
==============================================================  ====================  ==================

Resizing every leaf driver moved the other leaves on its input net: a smaller clone or buffer sped
up its siblings, and the spread grew. The flow now only makes drivers larger (a tree buffer whose net
has more than 50 ps of slew, or the driver of a leaf still above the percentile), inserts the
balancing stages up to the 97th percentile, and then sizes each balancing stage, which is alone on
its input net, to the target (BUFx4 to BUFx16f), twice on fresh estimates. Over every flop and
memory clock pin on a fresh estimate:

==========================  ====================  ====================
figure                       r25a                  r25b balancing
==========================  ====================  ====================
sinks, ps                    460.0 to 520.7        477.9 to 519.9
0.5% to 99.5%, ps            475.7 to 509.7        488.1 to 506.2
memory clock pins, ps        476.0 to 503.4        488.7 to 509.4
worst clock slew, ps         90.3                  65.0
balancing stages             1,101 + 104           2,552 + 112
==========================  ====================  ====================

The two outliers left are single leaves (``u_bank_5.lookup_valid`` at 477.9 ps and
``u_bank_6.lookup_good`` at 519.9 ps). The routed spread is measured by the own clock check in r26.

Scan chains along the tree
--------------------------

The chains were stitched in placement stripes, so 17,400 of 19,651 links joined flops on different
leaves, where the 5% derates beyond the common point and the 10 ps repair margin exceed a flop's
clock-to-output. ``restitch_scan_chains`` walks each tree depth first after balancing, nearest
subtree first, and cuts the walk into 16 chains of 1,229 or 1,230 flops. 17,035 links then share a
leaf and 949 join sibling leaves. The scan port wires grow from 3,587 to 6,297 um (Manhattan, 32
ports) and the SI wires from 111,895 to 129,829 um (half perimeter).

=================================  ==========  ==========
after the tree, functional mode     r25a        r25b
=================================  ==========  ==========
hold endpoints found by repair      8,774       3,408
hold buffers                        13,201      7,899
setup after repair, ps              +0.31       +0.05
hold after repair, ps               +8.90       +8.81
design area, um2                    35,834      35,648
=================================  ==========  ==========

Memory inputs
-------------

Of the memories' 2,238 input pins, 1,640 are within the repair's target on r25a's tree (1,073 below
0 ps with the flow's 18 ps of hold uncertainty at their clock pins). The memory clock arrives within
a few ps of the launching flops, but the check takes the derated late capture against the early
launch, and with the library's 50 ps hold the 71 to 97 ps data paths at FF fall short. Clocking the
memories 40 ps earlier at FF would clear every pin, and their input setup (116.6 ps at worst, at the
collectors' target store) would allow about 80 ps at SS. That is not done: the project's clock check
counts the memory clock pins in the 60 ps skew of ``clk``, so the offset needs a per-sink target in
the plan's clock section first. It stays open.

A fault found on the way: ``add_memory_hold_margin`` set a hold uncertainty on the memory clock pins
that also dropped the clock's 35 ps of setup uncertainty there, so repair read the memory inputs'
setup 35 ps better than constrained (734.0 ps against 769.0 ps at ``u_collectors.u_targets`` wdata_in[9]).
Commit d299950 sets the setup uncertainty again.
