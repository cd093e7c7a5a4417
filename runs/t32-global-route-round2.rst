t32: a second round of incremental repair at global route
=========================================================

Trial t31 traced the drop at global route (+1.40 to -24.70 ps) to the incremental reroute after the
repairs, and a second setup repair after the reroute had stopped with EST-0104 (inconsistent
parasitics state). t32 asks whether a second round, opened again with ``global_route
-start_incremental`` and estimated on the rerouted guides, takes the drop back.

How it was run
--------------

A fresh clone of 0d62dac with an empty ``build/``, ``make global-route THREADS=12``
(2026-12-25, 00:37 to 01:31 UTC). That gave the flow's own figures at global route, equal to r30 and
r31: -44.44 ps before repair, and -24.70 ps setup, +10.02 ps hold and -40.21 ps TNS after the
repair and reroute. Then ``make run-tcl SCRIPT=runs/t32-global-route-round2.tcl THREADS=12``
(01:31 to 01:45) replayed the stage on the saved tree database and added the second round. The
script saves no database, and the flow is unchanged.

Figures (slow corner, functional mode, global-route estimate)
-------------------------------------------------------------

==================================================  =========  ========  =========
step                                                setup, ps  hold, ps  TNS, ps
==================================================  =========  ========  =========
after the first round and its reroute (the flow's)  -24.70     +10.02    -40.21
second round opened, estimate on the new guides     -24.70
after the second setup repair                       +0.52      +10.02
after slew repair, legalisation and the reroute     -2.38      +10.02    -2.54
==================================================  =========  ========  =========

The second setup repair found 3 violating endpoints, all bank merge registers. It inserted 3
buffers and resized 27 cells, 26 of them threshold swaps. The slew repair with the test nets free
then inserted 10 buffers on 7 nets and resized 1 cell. Legalisation moved cells by at most 9.5 um.
Design area went from 35,255 to 35,258 um2. After the first round the report with the test nets free
had 3 pins over the slew limit (up to 369.6 ps against 320). After the second round that report is
empty. Neither reroute printed an overflow. The worst paths after the second reroute run from
``u_bank_2.lookup_addr[13]`` to ``u_bank_2.merge_vectors[71]`` (-2.4 ps) and to
``u_bank_2.merge_valid`` (-0.2 ps), 25 and more levels. That is the bank path that the issue of
closure named for the RTL change, which was not made.

What it says
------------

At global route, a second round takes back 22.3 of the 24.7 ps and all but 2.5 ps of TNS, for
13 buffers and 27 resizes. The reroute after it costs 2.9 ps again, so the loop narrows the drop but
does not end it. The first round's estimate stays stale through legalisation, and this trial does
not change that.

The flow was not changed. r31's database is signed off, with +7.11 ps of setup after the
threshold-swap ECO. A changed global-route stage would change every view. ``rebuilt`` would then
fail until the new views were committed, and the clean run would have to be made again. That did
not fit in this session. The second round is the first candidate for the next release. Its effect on
the ECO's swap count (53 in r30 and r31) and on hold after detailed routing was not measured.
