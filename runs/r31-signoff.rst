r31: one clean make signoff at the release commit; SIGNOFF PASS and own checks pass
==================================================================================

``make signoff THREADS=12`` in a fresh clone of commit 6661582 with an empty ``build/``, the clone
standing beside the locked limits so that ``lock`` is judged, started 20:40 UTC and run without a
break to 23:39 UTC (2 h 59 min wall clock, sign-off and own checks included). Commit 6661582 holds
the flow of 1ab1668 and the views of r30 (a2d67f6); no file of the design, the constraints or the
flow changed after r30. For its first hour a 3-thread replay of the global-route stage (trial t31,
below) ran beside it, which is why the tree and global-route stages took 1,314 s and 702 s against
about 1,260 s and 540 s in r30.

Sign-off
--------

``SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record``
(the tool's lines are in ``r31-signoff.txt``). ``lock`` passed (2 of 2) and ``rebuilt`` passed
(6 of 6): the views that this run wrote equal the committed ones. ``record`` is not applicable in a
``--record`` run, which writes its 26 figures to ``runs/signoff.csv`` instead of comparing them;
the file came out unchanged, so r30's committed figures and r31's are the same.

The release bars on this build, in the same clone at 6661582 (``signoff run
signoff/saffron_dir.toml --release -j 12``, 26 minutes), gave:

    SIGNOFF PASS saffron_dir: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` and the record's 28 items passing (the tool's lines are in
``r31-release.txt``).

Own checks
----------

``OWN CHECKS PASS: slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim
reset-xsim-rtl``, with the figures of r30: ``clk`` 374.78 to 419.47 ps at SS (skew 44.70 ps; limits
60 and 450 ps) and 241.61 to 272.32 ps at FF (30.71 ps), memories 350.34 to 373.12 ps at SS,
``cfg_clk`` 406.94 to 414.25 ps, ``scan_clk`` 462.76 to 507.45 ps at SS; SLVT 9,264 of 91,667
cells (10.11%, limit 28%); no shape on any of the 1,679 reserved M7 tracks; every chain shifts its
pattern after exactly its length.

Repeatability
-------------

At the same thread count the run rebuilt r30 exactly. Compared with r30's build (fresh clone of
1ab1668): the final DEF, the final netlist, both timing models and the LEF are byte for byte equal;
the SPEF differs only in its ``*DATE`` line, and the GDS in the date fields of its library and
structure records (16,566,052 records each, equal once those dates are set aside). The stage
figures that were compared read the same: 80 hold buffers and -24.70 ps at global route, -43.5 ps before the 53
threshold swaps, +7.106 ps after them.

Figures of the sign-off
-----------------------

==========================================  ================================================
figure                                      r31 (6661582), equal to r30 (1ab1668)
==========================================  ================================================
setup, worst over modes and corners         +7.106 ps (func, SS; bank 5, merge_valid)
hold, functional, SS / TT / FF              +24.4 / +16.2 / +8.04 ps
hold, shift, SS / TT / FF                   +15.3 / +12.8 / +4.66 ps
clock slew, worst pin at TT                 40.3 ps (0 of 19,673 pins over 60 ps)
skew at the port registers, clk, SS         16.9 ps (limit 62.5 ps)
power on the workload                       98.25 mW
static IR drop, VDD / VSS                   1.42% / 0.87%
wire length                                 9.3775e+05 um in the report (937,746 um, r30)
cells after routing                         91,667 (85,171 synthesized)
hold buffers: tree / shift / global route   1,827 / 182 / 80
==========================================  ================================================

Trial t31: the drop at global route
-----------------------------------

r30 listed a drop at global route, from +1.4 ps after the setup repair to -24.7 ps after the
incremental route, as not traced. t31 replayed the global-route stage on r30's tree database with
3 threads and a timing report after each step; it gave the same figures as the flow at 12 threads.
The worst setup slack read +1.40 ps after the setup repair, after the hold repair, after the second
slew repair and after legalisation (up to 20.3 um of displacement), and -24.70 ps only once
``global_route -end_incremental`` had rerouted the changed nets. On ``u_bank_6.merge_valid`` the
wire of a 62-load BUFx10 net to one OA222x2 input went from 41.6 to 72.2 ps, and the slew at that
pin from 149.6 to 227.0 ps. The estimate during the incremental route did not move through
legalisation, so the repair judged that net on a wire it no longer had after the reroute. Which
change made the net dirty, a moved load or a repair on it, was not identified. A second setup repair
after the reroute, in the same replay, stopped with EST-0104 (inconsistent parasitics state). The
flow is unchanged; the threshold-swap ECO closes the path after detailed routing.

Not run or open
---------------

- The collector carry rate is 0.206 against 0.4 (row in ``signoff/pending``).
- The drop at global route is traced to the reroute, not fixed.
