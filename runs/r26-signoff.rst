r26: clean make signoff with the tree, chain and ECO changes
============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at commit e3e8ef5, in a fresh clone with an empty
``build/`` (started 23:32 UTC). The RTL is that of 77db24d with the assertions gated in simulation
only; synthesis gave the same netlist (85,193 cells, the file's checksum equals r25's).

Flow
----

=========================  ==============================================================================
stage                      result
=========================  ==============================================================================
synthesis                  85,193 cells, 334 s
floorplan, placement       die 322.368 x 201.48 um; pins from the pin-order file; setup +2.08 ps after
                           placement repair, 34,368 um2; 576 s
clock tree                 2,615 core leaves 428.9 to 510.9 ps before balancing, target 500.8 ps (97th
                           percentile), 2,552 + 112 stages, leaves 486.4 to 508.4 ps after sizing;
                           chains stitched along the tree (16 of 1,229 or 1,230 flops); 3,408 hold
                           endpoints and 7,899 hold buffers; setup +0.05 ps, hold +8.81 ps; 1,632 s
shift-mode hold            623 endpoints, worst -29.1 ps, 232 buffers; 117 s
global route               0 overflow; ``Found 43 slew violations``, ``Inserted 75 buffers in 40 nets``
                           at the 20% margin; setup -63.7 to +1.19 ps, 305 hold buffers, hold +4.02 ps;
                           35,707 um2; 739 s
detailed route             0 violations, 3,225 s at 12 threads, router peak 41,165 MB
electrical ECO             ``Found 4 slew violations``, ``Inserted 3 buffers in 4 nets`` on the
                           extracted wires at the 5% margin, so every signal net was routed again
=========================  ==============================================================================

The 20% slew margin at global route did not leave the electrical ECO without work: four nets were
still over 0.304 ns on the extracted wires, and their three buffers cost a full detailed route again.
threshold swaps            functional: setup -25.5 to +5.91 ps, 34 swaps; shift mode: 47 cells in all,
                           and the check of both modes undid none (``ECO round 1: 0 cells changed``)
fill, GDS, views           the LEF check passes (1,679 reserved M7 tracks open, 752 pins on their edge
                           and layer); every view is read back in a fresh session
=========================  ==============================================================================

The ECO's last lines, after the check of both modes on the same SPEF::

    ECO final func setup slow +5.91 ps u_bank_1.merge_valid$_SDFF_PN0_/D
    ECO final func hold fast +3.37 ps u_scheduler.g_launch[6].held_requester[5]$_DFF_P_/SI
    ECO final shift hold slow +12.26 ps u_bank_4.g_entry[0].entry_vectors[31]$_DFF_P_/SI
    ECO final shift hold fast +3.08 ps u_scheduler.g_launch[6].held_requester[5]$_DFF_P_/SI

Sign-off
--------

``SIGNOFF FAIL saffron_dir (not signed off): 27 passed; failed: clocks; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (the tool's lines are in ``r26-signoff.txt``)::

    fail slew/func/TT: 67.297 ps (at most 60), u_bank_2.g_entry[2].entry_vectors[71]$_DFF_P_/CLK; 1 of 19673 pins over

The pin's leaf is ``clock_balance_net_152117027``: a balancing stage that the sizing made a BUFx4,
driving three flops 23 um apart. The estimate read it under the 50 ps limit of the sizing at SS. The
flow now keeps stages smaller than BUFx8 to leaves within 10 um (commit after e3e8ef5); that is not
yet through layout, and the row stands in ``signoff/pending``. ``rebuilt`` was not applicable because
the views were committed only after this run.

Own checks: ``OWN CHECKS PASS: slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift
reset-xsim reset-xsim-rtl``.

Before and after
----------------

=====================================  ======================  ======================
figure                                 r23 (r19 to r23 flow)   r26
=====================================  ======================  ======================
die, um                                322.368 x 203.04        322.368 x 201.48 (1.6:1)
die area, um2                          65,454                  64,951
clk skew at SS, own check, ps          64.84 (278 to 343)      49.25 (291.2 to 340.4)
clk skew at FF, own check, ps          37.6 (160.5 to 198.1)   29.49 (167.9 to 197.4)
scan_clk skew at SS, ps                131.8                   138.4
hold buffers, tree / shift / global    12,721 / 410 / 602      7,899 / 232 / 305
placed cells                           102,098                 98,034
setup at SS, ps                        +5.4                    +5.9
hold in shift mode at FF, ps           +0.08                   +1.87
hold in functional mode at FF, ps      +7.1                    +7.36
clock slew at TT, ps                   55.6                    67.3 (one pin)
port-register skew, ps                 20.6                    20.9
IR drop VDD                            1.42%                   1.42%
power, mW                              96.19                   97.07
wire, um                               929,599                 948,924
collector carry rate                   0.206                   0.206 (RTL unchanged)
=====================================  ======================  ======================

The r23 hold-buffer counts are those of r19's tree, which r21 to r23 reused. The sign-off skew of
``clk`` (its own measure, at the port registers) is 41.5 ps.

Not run: ``signoff run --release``. It cannot pass while rows stand in ``signoff/pending``, and the
session's time did not allow a second whole run.
