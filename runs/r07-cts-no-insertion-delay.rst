r07: clock tree without insertion delay, stopped
================================================

The second tree took the fixes of r06: ``-no_insertion_delay``, and each memory clock pin on the
leaf of the flop nearest to the pin, one memory a leaf. The memories now arrive between 373 and
488 ps, inside the registers' range. Repair began at::

    [INFO RSZ-0094] Found 124 endpoints with setup violations.
           0* | ... | -171.388 |  -142133.7 |    -1934.1 |    124 | u_bank_2.merge_valid$_SDFF_PN0_/D
    worst slack min -212.22

and had not finished its first pass after seven minutes, so it was stopped. Without insertion delay
the builder makes no separate tree for the clock gates: they hang on the same leaves as the free
registers, and every gated register arrives one gate and two or three subtree levels later. The
latencies at SS (mean of early and late, from the saved tree):

=========================  ==========  ===================
registers (unit)            count       latency, ps
=========================  ==========  ===================
completion                  499         350 to 379
register port               331         361 to 380
ports 0 to 3                1,808       346 to 469
banks 0 to 7                9,760       350 to 618
issue unit                  4,250       351 to 567
memory clock pins           22          373 to 488
=========================  ==========  ===================

Inside each unit the lower figures are its free registers and the upper ones its gated registers.

The worst path (``r07-cts-paths.txt``) starts at ``u_bank_2.lookup_addr[9]`` behind the bank's lookup
gate (526 ps) and ends at ``u_bank_2.merge_valid``, a free register (329 ps): 197 ps of skew against
a path of 25 levels that met timing with ideal clocks by 9 ps.

Both trees bracket the right answer. In r06 the gates' own tree arrived at the gates at about
330 ps, the gated registers at 490 ps, and the seven delay buffers (220 ps) put the free registers
at 680 ps. Without those buffers the free registers would arrive at about 460 ps. The next run
keeps the gates' tree and inserts a fifth of the delay (``-delay_buffer_derate 0.2``, about 45 ps).
