r37: layout of the collectors' extra-ack repair, and the workload's settled figure
==================================================================================

Two faults in the collectors needed acks that break the ack rule, for which the interface note still
promises that the request counting them completes and that every other request is served as
specified. Both were mended in daf6dcf, and the layout was built again from a clean checkout.

Causes and fixes
----------------

- Each collector's ack count was 7 bits wide and wrapped. With three acks counted and 126 extra ones
  it read 1, below the three agents targeted, so the collector never asked for service again and
  held its collector and its port's completion credit until a core reset. The ack and sharer counts
  now saturate at 127.
- A collector could decide to complete while its own fallback was still queued, because the
  decision asked only whether the count had reached the agents targeted. Its ID was then given out
  again, and when the old fallback left, its handshake set the issued flag of the new owner, which
  then counted acks sampled before its own first multicast. A collector with a queued fallback now
  decides only after that fallback's handshake, and each lane carries a bit that marks a fallback,
  so only a first round's handshake sets the issued flag.

The bench's ``stray_acks`` run gained three cases (e3e0065), each run on both RTLs:

=========================  ===============================================  ==================
case                       on 1a4a036 (before the mend)                     on daf6dcf
=========================  ===============================================  ==================
ack_count_wrap             ``C never completed after 126 extra acks on      pass
                           its collector 8``
sharer_count_wrap          C decides with its fallback queued; a later      pass
                           multicast ``matches no open request``, then an
                           RTL assertion stops the run
id_after_queued_fallback   ``C completed at edge 8771, before its fallback  pass
                           could leave at edge 8793``; ``D: completion
                           status 01, expected 00``; ``STRAY_ACKS rose by
                           46, expected the 60 acks of C's fallback``
=========================  ===============================================  ==================

On the old RTL the three cases were also run one at a time, since the assertion of the second stops
the run before the third. Every other run of the bench passed unchanged on the new RTL: latency 8
cycles at every bank, peak 4.000, 0.206 invalidating requests a cycle.

The workload's figure
---------------------

The workload run counted lookups over cycles 1,500 to 5,500 after reset, where the predictor has not
yet settled. It now takes its figure over cycles 20,000 to 40,000 of the same run and fails below
the specification's 3.0:

    FIGURE sustained_lookups_per_cycle 2.460
    INFO workload: 3.104 lookups per cycle over cycles 1,500 to 5,500, 2.460 over cycles 20,000 to 40,000
    INFO workload: 0.122 collections and 3.694 acks per cycle in the window
    INFO workload: on average 7.44 requests await their first multicast and 14.86 collections their last ack

A scratch build of the same bench that printed every 2,500 cycles (not kept) showed the mean first
round growing from 4.3 to 6.4 agents in the first 7,500 cycles to about 10.5 over cycles 25,000 to
47,500, with 0.33 to 0.43 of the invalidating requests needing a fallback. The rate lay at 2.25 to
2.56 there, and rose again to about 3.0 by cycle 67,500 and 3.1 to 3.2 from 80,000 on. By then the
workload no longer holds its 5% share, because the bench's generator puts a NOTE in place of an
invalidating request when it finds no line with 1 to 4 holders (about 4.2% at 100,000 cycles). So
the rate on this workload does not settle in a window that the bench can run, and the figure is the
trough of a long transient. We list it as missed.

With the workload run failing, sign-off cannot judge coverage or mutants, which need every run to
pass, nor the workload's gate-level runs. ``make function-rate-unchecked`` runs design, bench,
coverage and mutants on a design file whose workload run leaves the rate check out: coverage
99.60% of lines and 97.05% of branches, mutants 100% of all and 90% of control (survivors 104 and
112, as before). The draw held no mutant in the mended logic.

Run r37
-------

``make final views THREADS=12`` in a fresh clone of daf6dcf with an empty ``build/``, beside the
locked limits, from 01:53 UTC. The electrical ECO's route was killed by the kernel (make's
``Error 137``) at 70% of its first pass, when sign-off's function checks ran beside it and the
machine ran out of memory. The same command in the same clone then redid the electrical ECO, which
made the same 189 changes, and every stage after it. The clone was pulled to e3e0065 (bench,
documents, sign-off configuration) during the threshold-swap ECO and to the views commit before
``make signoff``; none of those commits touches a flow input.

==========================================  ==============================  ==========================
stage figure                                r37                             r36
==========================================  ==============================  ==========================
cells synthesized                           85,720                          85,979
memory clock pins after the tree's lifts    369.3 to 435.9 ps (63 moves,    395.7 to 432.0 ps (58
                                            24 own stages)                  moves, 24 own stages)
leaves after balancing (estimate, SS)       487.2 to 514.9 ps               484.2 to 514.9 ps
hold buffers: tree / shift / global route   1,789 / 54 / 142                1,708 / 525 / 107
setup at global route, after its repair     -3.45 ps                        -7.50 ps
detailed route                              0 violations, 3,384 s           0 violations, 3,234 s
setup on the extracted wires of that route  -29.90 ps                       -49.53 ps
electrical ECO                              90 cells resized (15 larger,    95 resized, 200 hold
                                            75 faster flavour), 100 hold    buffers; 289 cells
                                            buffers; 189 cells changed,     changed
                                            every net routed again
                                            (0 violations, 3,929 s)
clock tails                                 79 flavour steps, one pass      111 steps, three passes
                                            kept; clk 365.3 to 410.4 ps     (56.08 to 46.11 ps)
                                            at SS (45.09 ps)
flow's final figures                        func setup +6.49 ps (SS), hold  func setup +3.08 ps, hold
                                            +8.67 ps (FF); shift hold       +8.94 ps; shift hold
                                            +19.14 ps (SS), +8.67 ps (FF)   +22.13, +8.82 ps
==========================================  ==============================  ==========================

No useful-skew swap was needed. The views stage wrote a LEF and pin files equal to the committed ones
and new timing models, which were committed (7fd7cdb). ``make signoff THREADS=12`` at 7fd7cdb found
every stage up to date and gave (tool's lines in ``r37-signoff.txt``):

    SIGNOFF FAIL saffron_dir (not signed off): 22 passed; failed: power, ir; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record

``power`` and ``ir`` failed because the pending rows for them were committed (fc526c0) while the run
went on, after the tool had read the list; their error is the workload run's rate check on the final
netlist. ``signoff run --only power,ir`` at 49b6bb1 on the same build, with the rows in place, gave
``SIGNOFF PARTIAL saffron_dir (not signed off): 0 passed; open: power, ir``. ``lock`` and
``rebuilt`` passed. The ``--record`` run wrote 23 figures to ``runs/signoff.csv``; the workload run's
figures and power's are missing, because the tool keeps no figure of a failing run.

==========================================  =========================  =========================
figure                                      r37                        r36
==========================================  =========================  =========================
setup, worst over modes and corners         +6.494 ps (func, SS)       +3.078 ps
hold, functional, SS / TT / FF              +14.3 / +16.0 / +8.67 ps   +24.5 / +15.5 / +8.94 ps
hold, shift, SS / TT / FF                   +5.63 / +7.20 / +4.31 ps   +17.2 / +12.1 / +6.34 ps
clock slew figure                           38.6 ps (limit 60)         56.3 ps
skew at the port registers, clk, SS         30.6 ps (limit 62.5)       18.5 ps
sign-off's clock skew figure                47.9 ps                    63.3 ps
power on the workload                       99.75 mW (no rate check,   98.43 mW (7,230 cycles)
                                            41,798 cycles)
static IR drop, VDD / VSS                   1.43% / 0.96% (same run)   1.43% / 0.88%
wire length                                 936,938 um                 938,330 um
cells after routing                         91,828 (85,720 synth.)     92,453 (85,979)
SLVT cells                                  8,728 (9.50%)              9,153 (9.90%)
coverage, lines / branches                  99.60% / 97.05% (without   99.40% / 96.69%
                                            the rate check)
mutants, all / control                      100% / 90% (same)          100% / 90%
==========================================  =========================  =========================

Own checks
----------

    OWN CHECKS PASS: slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim reset-xsim-rtl reset-fanout

=====================  =========================================================================
check                  r37
=====================  =========================================================================
clk, func              365.34 to 410.43 ps at SS (skew 45.09 ps, limits 60 and 450), 226.72 to
                       267.14 ps at FF (40.42 ps); memories 333.48 to 361.02 ps at SS
cfg_clk, func          404.99 to 411.46 ps at SS (6.47 ps)
scan_clk, shift        453.53 to 502.13 ps at SS (48.60 ps, limits 150 and 600)
scan shift             16 chains of 1,232 to 1,233 flops, 19,717 in all, each shows its pattern
                       after exactly its length
SLVT                   8,728 of 91,828 standard cells (9.50%, at most 28%)
reserved M7 tracks     no shape on any of 1,679; the LEF leaves every one open
=====================  =========================================================================

``make read-back-views`` read every view back (netlist 255,122 instances with fill and taps, SPEF
with 641 drivers without parasitics, GDS of 242 cells).

Not run: the release bars, since items are open; ``make floorplan-figures``, so the floorplan note's
measured figures are still those of r36; the clock figures at the port registers in the integration
notes, which come from it.
