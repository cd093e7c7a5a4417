r27: SIGNOFF PASS with the memories clocked ahead of the registers
=================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` in a fresh clone of commit 517ba80 with an empty
``build/`` (started 04:30 UTC). The first sign-off of that build failed on the GDS (below). The fix,
commit 00fcf66, changed only the electrical ECO's routing script, so the build was resumed from the
electrical ECO; the stages before it have the same inputs by content and were not run again. The
views stage then wrote new Liberty files, which were committed (63fe15a), and the pending row of the
clock slew, which nothing failed any more, was removed (3b87c7e). ``make signoff`` at 3b87c7e rebuilt
no stage and gave the verdict below. One uninterrupted run from a clean checkout of 3b87c7e has not
been made. The trial r27a and this run built the same tree from the same placement at 12 threads, so
such a run is expected to rebuild the same databases, but that is not checked.

Flow
----

=========================  ==============================================================================
stage                      result
=========================  ==============================================================================
synthesis                  85,193 cells, 331 s (the netlist of r26)
floorplan, placement       setup +2.08 ps after placement repair, 34,368 um2; 462 s (the placement of r26)
clock tree                 2,615 core leaves at 428.9 to 510.9 ps before balancing, target 500.8 ps; 24
                           memory clock pins moved up the tree 38 times and balanced to 450.8 ps (439.9
                           to 468.8 ps); 2,467 + 112 stages; 1,827 hold endpoints and 1,871 hold
                           buffers; setup +0.79 ps, hold +10.01 ps; 1,317 s
shift-mode hold            707 endpoints, worst -29.1 ps, 230 buffers; 101 s
global route               0 overflow; ``Found 109 slew violations``, ``Inserted 186 buffers in 103
                           nets`` at the 30% margin, none in the second pass; setup -59.9 to +1.12 ps;
                           91 hold buffers; 35,310 um2; 710 s
detailed route             0 violations, 3,288 s at 12 threads, router peak 40,980 MB
electrical ECO             ``Found 1 slew violations`` on the extracted wires and no cell changed, so
                           the routed database went on without a second detailed route
threshold swaps            functional: setup -22.0 to +5.89 ps, 30 swaps; shift mode: 18 more, 48 in
                           all; the check of both modes undid none
=========================  ==============================================================================

The ECO's last lines::

    ECO final func setup slow +5.89 ps u_bank_0.merge_valid$_SDFF_PN0_/D
    ECO final func hold fast -0.40 ps u_scheduler.g_launch[6].held_requester[1]$_DFF_P_/SI
    ECO unmet func hold u_scheduler.g_launch[6].held_requester[1]$_DFF_P_/SI -0.40 ps, no swap on its paths
    ECO final shift hold fast +7.71 ps u_scheduler.g_launch[6].held_requester[1]$_DFF_P_/SI

The unmet endpoint is the first flop of chain 3, behind ``scan_in[3]`` and two hold buffers, whose
input delay follows the registers' mean clock arrival. Sign-off read it at +7.26 ps in functional
mode at FF and +1.10 ps in shift mode at FF, the block's worst hold.

First sign-off of the build
---------------------------

With no cell changed, the electrical ECO's routing session had kept the repair's own database, which
was written after extraction and had lost the detailed router's patches. Sign-off found it::

    FAIL  lvs          6 of 7 items passed, 631 s
            fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 42.777 um, ...
    FAIL  drc          2 of 8 items passed, 1167 s
            fail rule/V1.M2.EN.2: 26846 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 3041 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

``rebuilt`` failed there too, on the Liberty files of r26. That run was stopped before its last
checks. The routing session now takes the routed database itself when nothing changed (00fcf66), and
DRC and LVS pass.

Sign-off
--------

``SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record`` at
3b87c7e (the tool's lines are in ``r27-signoff.txt``). Own checks: ``OWN CHECKS PASS: slvt
reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim reset-xsim-rtl``.

Before and after
----------------

=====================================  ======================  ======================
figure                                 r26                     r27
=====================================  ======================  ======================
sign-off                               FAIL (clock slew)       PASS, 29 checks
clock slew at TT, ps                   67.3 (one pin)          39.2
clk skew at SS, own check, ps          49.25 (291.2 to 340.4)  51.22 (289.2 to 340.4)
clk skew at FF, own check, ps          29.49 (167.9 to 197.4)  30.64 (166.8 to 197.4)
memory clock pins at SS, ps            with the registers      258.0 to 290.6
scan_clk skew at SS, ps                138.4                   140.9
hold buffers, tree / shift / global    7,899 / 232 / 305       1,871 / 230 / 91
placed cells                           98,034                  91,821
setup at SS, ps                        +5.9                    +5.9
hold in shift mode at FF, ps           +1.87                   +1.10
hold in functional mode at FF, ps      +7.36                   +7.26
port-register skew, ps                 20.9                    17.1
IR drop VDD                            1.42%                   1.42%
power, mW                              97.07                   97.15
wire, um                               948,924                 943,741
utilization                            56.5%                   55.9%
SLVT share                             8.14%                   8.72%
detailed routes                        2 (electrical ECO)      1
collector carry rate                   0.206                   0.206 (RTL unchanged)
=====================================  ======================  ======================

Hold buffers fell from 13,733 (r23) to 2,192, under the half that was aimed at. The registers' skew
rose by 2 ps, and 8.8 ps remain to the project's 60 ps at SS.

Still open: ``collector_carry_rate`` stands in ``signoff/pending``. ``signoff run
signoff/saffron_dir.toml --release -j 12`` at 3b87c7e on this build gave ``SIGNOFF PASS
saffron_dir: 30 passed; not applicable: frozen, antenna, levels, faults`` (record items 28 of 28):
the row names a target of the specification that no sign-off check judges, and the release verdict
does not count it. The RTL is unchanged.

Erratum
-------

The own clock check's figures above (``clk`` 289.2 to 340.4 ps at SS, ``scan_clk`` skew 140.9 ps)
were read without wires: the check's extraction annotated no net for the timer. The same tree, rebuilt
exactly in run r28 and checked with the fixed check (0b4fd3c), gives ``clk`` 455.6 to 512.3 ps at SS
(skew 56.70 ps), over the project's 450 ps insertion limit (``runs/r28-signoff.rst``).
