r36: layout of the repaired RTL with the memory clock pins behind their own stages
==================================================================================

The RTL is that of r33 and r35 (0939631: the collectors' issued flag and count decision, and the
request ports' accept). No file of the constraints changed.

Cause of r35's clock skew
-------------------------

r35 failed the project's own clock check (``clk`` skew 100.22 ps at SS against 60, latest register
474.63 ps against 450). Its record presumed that the electrical ECO's second full route had moved
the clock's wires. The own check run on r33's first detailed route (``5_route/detailed.odb``, before
any ECO) reads the same: 376.56 to 474.51 ps at SS, a skew of 97.95 ps. The second route had added
about 2 ps.

The tree stage's log of r33 gives the leaves 428.3 to 510.9 ps before balancing and 484.2 to
601.5 ps after it. A session on r33's tree database (``4_cts/unbalanced.odb``, the balancing
replayed) listed the latest leaves after balancing: all lay below one level-4 net of the tree,
``clkbuf_4_7_0_core_clk``, which carried three memory clock pins among its seven loads. The memory
pins had been moved up the tree onto it to meet their own target (plan, "Clock tree"). A memory
clock pin loads its net with 25 fF (the kit's fake memories), as much as some 50 flop clock pins:
the next level below that net took 107 ps (354.8 to 462.3 ps at the buffer outputs) in place of
about 40, and the port, issue and collector registers below it arrived up to 90 ps after the rest.
The balancing only adds delay to early leaves, so it could not mend them. r31's tree database (the
RTL before the repair, 44.70 ps of skew) was not kept, so where its memory pins went was not read.

Flow changes
------------

- 6bd4632 (``flow/balance_leaves.tcl``): a memory clock pin is moved up the tree behind a BUFx12 of
  its own. On its first move the pin leaves its leaf for the new buffer, whose input hangs on the net
  above; each later move takes that buffer's input one net further up, and the buffer stands beside
  the driver of the net that it hangs on. The tree's nets then carry one buffer input each. Replayed
  on r33's tree database, the leaves spread over 484.2 to 514.9 ps after balancing (against 484.2 to
  601.5) and over 400.6 to 430.3 ps after the SLVT swap and the sizing of the stages, with the 24
  memory pins at 435.8 to 457.6 ps against their target of 446.7 ps. The own clock check on that
  database, which estimates the clock wires at the kit's 51 ohm/um, read 65.46 ps of skew at SS,
  against 115.52 ps on r33's tree.
- 230d319 (``flow/eco.tcl``, ``flow/eco_modes.tcl``): before the threshold-swap ECO's data swaps, the
  last clock cell in front of the core clock's registers takes one flavour faster where every
  register that it clocks lies above the 99th percentile of the arrivals at SS, and one flavour
  slower where every one lies below the 1st (``trim_clock_tails``). A pass is kept only where the
  spread falls and neither worst slack drops below zero, or below its value where it was already
  negative. The swaps go into the ECO's swap list with the others and keep every wire.

Run r36
-------

``make final views THREADS=12`` in a fresh clone of 6bd4632 with an empty ``build/``, beside the
locked limits, from 19:31 UTC. During the electrical ECO's route the clone was pulled to 230d319,
which changes only the threshold-swap ECO's scripts; the stages before it have the same inputs at
both commits.

==========================================  ==============================  ==========================
stage figure                                r36                             r33 (839e35d)
==========================================  ==============================  ==========================
cells synthesized                           86,001                          86,001
memory clock pins after the tree's lifts    395.7 to 432.0 ps (58 moves,    356.1 to 494.7 ps (47
                                            24 own stages)                  moves)
leaves after balancing (estimate, SS)       484.2 to 514.9 ps               484.2 to 601.5 ps
leaves after the SLVT swap and sizing       397.4 to 429.4 ps               392.4 to 504.5 ps
hold buffers: tree / shift / global route   1,708 / 525 / 107               2,104 / 425 / 50
setup at global route, after its repair     -7.50 ps                        +1.76 ps
detailed route                              0 violations, 3,234 s           0 violations, 3,121 s
own clock check on the first detailed       clk 375.68 to 434.94 ps at SS   376.56 to 474.51 ps
route                                       (skew 59.26 ps), FF skew        (skew 97.95 ps), FF
                                            46.39 ps                        skew 75.67 ps
setup on the extracted wires of that route  -49.53 ps                       -41.39 ps
electrical ECO                              95 cells resized (17 larger,    81 resized, 40 hold
                                            78 faster flavour), 200 hold    buffers (r35)
                                            buffers; 289 cells changed
==========================================  ==============================  ==========================

The electrical ECO's route laid every signal wire again (0 violations, 3,516 s). The threshold-swap
ECO then ran twice on that database.

First pass, at 230d319 (its logs were kept outside the repository):

- The clock tails: the core clock's registers at 375.9 to 431.9 ps at SS (spread 56.08 ps) on the
  rerouted wires; three passes made 73, 20 and 18 flavour steps on clock cells, to 381.6 to
  427.7 ps (46.11 ps), with setup at -6.59 ps throughout and hold from +9.44 to +8.94 ps.
- The data swaps took setup to -4.18 ps; one swap on the path was undone in the check of both modes,
  so the flow ended at -4.03 ps in the functional mode at SS (``u_bank_6.merge_valid``), hold
  +8.94 ps (functional, FF) and +8.82 ps (shift, FF). The own clock check on that final database:
  ``clk`` 381.63 to 427.74 ps at SS (skew 46.11 ps) and 243.12 to 283.32 ps at FF (40.19 ps).
- The missed path runs from ``u_bank_6.lookup_addr[13]`` (clock 396.5 ps at SS) to the merge
  register (clock 342.4 ps, early): 54 ps of the period went to the clock.

Second pass, at 65dab23, from the threshold-swap ECO on (``make final views THREADS=12`` in the same
clone): the clock tails as before; after the data swaps (-4.18 ps) the balancing stage in front of
the merge register, ``clock_balance_buf_181717663``, went from BUFx4 LVT to RVT: setup -4.18 to
+3.08 ps, hold +8.94 ps unchanged, spread 46.11 ps unchanged.

==========================================  ================================================
flow figure after the ECO (r36)             value
==========================================  ================================================
clock tails                                 111 flavour steps on clock cells in three passes
                                            (a cell can take two); clk registers
                                            375.9-431.9 ps to 381.6-427.7 ps at SS
swap list                                   118 cells after the functional mode (clock cells
                                            among them), 122 after shift mode
flow's final figures                        func setup +3.08 ps (SS), hold +8.94 ps (FF);
                                            shift hold +22.13 ps (SS), +8.82 ps (FF)
==========================================  ================================================

The views stage wrote a LEF and pin files equal to the committed ones and new timing models, which
were committed (f205adc). Then, in the same clone at f205adc, ``make signoff THREADS=12`` found every
stage up to date and ran the sign-off and the own checks:

    SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record
    OWN CHECKS PASS: slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim reset-xsim-rtl reset-fanout

``lock`` passed (2 of 2) and ``rebuilt`` passed (6 of 6). ``record`` is not applicable in a
``--record`` run, which wrote its 26 figures to ``runs/signoff.csv``. The tool's lines are in
``r36-signoff.txt``. The sign-off took 44 minutes (2,614 s to its routing check).

==========================================  =========================  =========================
figure                                      r36                        r35
==========================================  =========================  =========================
setup, worst over modes and corners         +3.078 ps (func, SS)       +3.805 ps
hold, functional, SS / TT / FF              +24.5 / +15.5 / +8.94 ps   +27.1 / +16.5 / +8.46 ps
hold, shift, SS / TT / FF                   +17.2 / +12.1 / +6.34 ps   +3.92 / +11.7 / +2.87 ps
clock slew, worst pin                       56.3 ps (limit 60)         59.2 ps
skew at the port registers, clk, SS         18.5 ps (limit 62.5)       57.3 ps
sign-off's clock skew figure                63.3 ps                    95.0 ps
power on the workload                       98.43 mW                   97.96 mW
static IR drop, VDD / VSS                   1.43% / 0.88%              1.42% / 0.87%
wire length                                 938,330 um                 941,022 um
cells after routing                         92,453 (85,979 synth.)     92,396 (85,979)
SLVT cells                                  9,153 (9.90%)              9,009 (9.75%)
hold buffers: tree / shift / GR / ECO       1,708 / 525 / 107 / 200    2,104 / 425 / 50 / 40
mutants, all / control                      100% / 90%                 100% / 90%
coverage, lines / branches                  99.40% / 96.69%            99.40% / 96.69%
==========================================  =========================  =========================

The bench figures are unchanged: latency 8 cycles at every bank, peak 4.000, sustained 3.104 on the
interface note's workload with 11.07% of updates dropped, 0.206 invalidating requests a cycle. The
surviving mutants are 104 and 112, as before.

Own checks
----------

All nine scripts pass. SLVT 9,153 of 92,453 cells (9.90%, limit 28%); no shape on any of the 1,679
reserved M7 tracks; the LEF keeps them open; every chain shifts its pattern after exactly its
length; the four-state reset simulation on the netlist and on RTL; the reset synchronizers'
asynchronous outputs reach only handshake outputs. The clock trees:

==========  ======  =========================  ==========  =========================
clock       corner  registers (ps)             skew (ps)   memories (ps)
==========  ======  =========================  ==========  =========================
clk         SS      381.63 to 427.74           46.11       352.42 to 386.65
clk         FF      243.12 to 283.32           40.19       221.20 to 252.64
cfg_clk     SS      407.72 to 415.74           8.02        none
scan_clk    SS      543.93 to 593.28           49.35       517.96 to 552.19
scan_clk    FF      324.35 to 393.77           69.42       331.65 to 363.09
==========  ======  =========================  ==========  =========================

Limits (the project's own): ``clk`` 60 ps of skew and 450 ps of insertion, ``cfg_clk`` 100 and 600,
``scan_clk`` 150 and 600, memories no later than the latest register and no more than 100 ps before
the earliest. ``make floorplan-figures`` on this build: ``clk`` at the 1,424 port registers 382.3 to
412.6 ps, mean 391.7 ps; ``cfg_clk`` at its 32, 407.7 to 415.7 ps. ``make read-back-views`` read every
view back (netlist 255,625 instances, GDS 240 cells).

Open
----

- Nothing else: the release bars, ``signoff run signoff/saffron_dir.toml --release -j 12`` on this
  build at 4ebac0e (after the ``--record`` run's figures were committed), gave ``SIGNOFF PASS
  saffron_dir: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing
  28 of 28 (``r36-release.txt``).
- No single uninterrupted run of one commit: the clone of 6bd4632 was pulled to 230d319 and 65dab23
  for the threshold-swap ECO and the stages after it.
- The clock swaps of the ECO are judged in the functional mode; shift hold is judged after them by
  the ECO's mode check, and passed.
- The collector carry rate (0.206 against 0.4) and the sustained lookups above a 5% share of
  invalidating requests stay open in ``signoff/pending``.
