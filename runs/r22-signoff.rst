r22: shift-mode hold swaps on the routed wires, make signoff
============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at commit 7beeca7, from the threshold-swap ECO on; the
stages before it are r21's, with the same inputs. A first attempt at 2d807ad stopped in
``eco_apply.tcl``: ``ECO: cannot make u_bank_0.bank_result_addr[16]$_DFF_P_ a SDFHx1_ASAP7_75t_R``,
since the swap list was read as a Tcl list, which drops the backslashes of the database's escaped
names. The lists are read as text from 7beeca7 on.

ECO
---

- Functional swaps as in r21: setup +5.37 ps, hold +5.00 ps, 57 swaps.
- Shift-mode pass (shift constraints alone, r21's wires): worst hold ``-2.08`` ps before, the same
  endpoint and figure as sign-off's in r21; ``hold swaps pass 1: 44 short endpoints, 40 drivers made
  slower``; worst hold +3.28 ps after, 40 swaps (97 in all).

Sign-off
--------

``SIGNOFF FAIL saffron_dir (not signed off): 27 passed; failed: slack``.

- slack: ``fail setup/func/SS: -0.00039 ns (at least 0), u_bank_5.lookup_addr[14]$_DFF_P_/QN to
  u_bank_5.merge_valid$_SDFF_PN0_/D; 1 of 43732 endpoints miss``. That flop was one of the shift
  pass's swaps (SDFHx1 from LVT to RVT). Its functional slack at QN had been 28.26 ps, over the 15 ps
  that the swap loop asks of a launching flop, and the swap cost the path 28.6 ps.
- Hold now passes everywhere: shift SS +1.46 ps, TT +0.61 ps, FF +0.08 ps; functional SS +19.8 ps,
  FF +8.0 ps.
- electrical passes every item (worst slew 0.2942 ns at SS against 0.32); the pending row is gone.
- IR drop VDD 1.42%, VSS 0.88%; clock slew 55.6 ps; port skew 20.6 ps; power 96.19 mW; 102,098
  placed cells; 0 DRC.

Own checks: SLVT share (7.88%) and reserved tracks passed; the run was stopped during the functional
clock-tree check to start r23, so the clock-tree, scan-shift and reset checks were not run on this
database (r21's results stand for the same placement and wires).

Fix (commit b3500b6): a shift-mode swap needs 40 ps of functional setup slack at its output, since
that session cannot time the functional mode after a swap. Only lookup_addr[14] among the 40 swaps
had less than 100 ps.
