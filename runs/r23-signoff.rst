r23: shift-mode swaps limited by functional slack, make signoff: SIGNOFF PASS
=============================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at commit b3500b6, from the threshold-swap ECO on; the
stages before it are r21's, with the same inputs (RTL of 77db24d, frozen).

ECO
---

- Functional swaps as in r21 and r22: setup +5.37 ps, hold +5.00 ps, 57 swaps.
- Shift-mode pass with a 40 ps floor of functional slack: ``hold swaps pass 1: 44 short endpoints,
  39 drivers made slower``; worst shift hold -2.08 ps before, +3.28 ps after in its own reading; 39
  swaps (r22's 40 without ``u_bank_5.lookup_addr[14]``).

Sign-off
--------

``SIGNOFF PASS saffron_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``.

==========================  ==================================================================
item                        figure
==========================  ==================================================================
setup/func/SS               +5.375 ps, u_bank_2.lookup_addr[13] to u_bank_2.merge_valid
hold/shift/SS               +1.457 ps, scan_in[2] to u_registers.cfg_rdata[21]/SI
hold/shift/FF               +0.081 ps, the same path
hold/func/FF                +7.101 ps, u_bank_5.lookup_addr[14] to a bank entry's SI
removal/shift/SS            +913 ps, rst_n to the core reset synchronizer
slew/func/SS                worst 0.2942 ns at _090960_/A1 (at most 0.32)
IR drop                     VDD 1.42%, VSS 0.88%, at the collectors' address register file
clock slew, port skew       55.6 ps, 20.6 ps
power                       96.19 mW on the workload
cells, area, wire           102,098 placed; 15,675 um2 of cells; 929,599 um; 0 DRC
==========================  ==================================================================

Own checks: SLVT share 7.88% and reserved tracks pass; the shift-mode clock tree passes (scan_clk
skew 131.8 ps against 150); the functional clock tree fails as before (clk skew 64.84 ps at SS
against the project's 60 ps), and stays in signoff/pending. The scan shift through all 16 chains
and the reset simulations (final netlist and RTL) pass. `make signoff` ends with `OWN CHECKS FAIL:
clock-tree-func`.
