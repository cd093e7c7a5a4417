r21: test nets repaired at global route, electrical ECO with a full reroute, make signoff
======================================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at commit c0618a8 (RTL of 77db24d, frozen), from global
route on; the stages before it are r19's, with the same inputs. A first pass at 90b0536/01ea0ab ran the
electrical ECO after the threshold swaps; it was stopped once that ECO had changed cells, and the
flow put the electrical ECO first (c0618a8), since a reroute moves the slack that the swaps settle.

Flow
----

=============================  =======================================================================
stage                          result
=============================  =======================================================================
global route                   test_mode and scan_en freed for repair_design at a 10% slew margin:
                               ``Found 19 slew violations``, ``Inserted 30 buffers in 19 nets``;
                               after repair setup +0.25 ps, hold +9.45 ps; no slew, capacitance or
                               fanout violator with the test nets free (``repaired_electrical.rpt``
                               empty); 699 s
detailed route                 0 violations, 2,809 s
electrical ECO                 on extracted wires at a 5% margin: ``Found 6 slew violations``,
                               ``Inserted 7 buffers in 6 nets``; every signal wire taken out and
                               routed again from the guides: 0 violations, 2,931 s, router peak
                               42,446 MB; no slew, capacitance or fanout violator afterwards
threshold swaps                setup -40.16 ps before, +5.37 ps after; hold +5.00 ps; 57 swaps
=============================  =======================================================================

Sign-off
--------

``SIGNOFF FAIL saffron_dir (not signed off): 26 passed; failed: slack, electrical``.

- electrical: every slew and capacitance item passes in both modes and all corners (worst slew
  ``_090960_/A1 0.2942 ns (at most 0.32)`` at SS); it failed only on ``nothing fails under the
  pending row saffron_dir:electrical: remove the row``. The row is taken out.
- slack: ``fail hold/shift/SS: -0.002082 ns (at least 0), u_registers.read_data[21]$_SDFFE_PN0P_/QN
  to u_registers.cfg_rdata[16]$_SDFFE_PN0P_/SI; 1 of 43730 endpoints miss``. The launching flop
  hangs on the core tree (leaf at 0.501 ns), the capturing one on the register tree (0.565 ns), and
  the data is a direct QN to SI wire of 64 ps. Shift TT +0.9 ps, shift FF +0.2 ps; functional hold
  +5.0 ps at FF.
- Other figures: setup +5.4 ps (functional SS), IR drop 1.42%, clock slew 55.6 ps, port skew
  20.6 ps, power 96.19 mW, 102,098 placed cells, cell area 15,675 um2, wire 929,599 um, 0 DRC.

Own checks: scan shift, reset simulation (netlist and RTL), SLVT share, reserved tracks and the
shift-mode clock tree pass; the functional clock tree fails as in r19 (clk skew 64.84 ps at SS).

Diagnosis and fix (commit 2d807ad): shift-mode hold is repaired with buffers after the tree, on
placement estimates, and the routed wires were never judged in shift mode by the flow. The ECO now
has a shift-mode pass (``flow/eco_shift.tcl``): the shift constraints alone, the functional ECO's
extraction, threshold swaps on endpoints within 8 ps, each swap limited by the functional setup
slack that the functional ECO writes for every cell output.
