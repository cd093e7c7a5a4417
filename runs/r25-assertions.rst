r25-assertions: RTL assertions from a random start
==================================================

Every RTL assertion sits in a process of the core clock under ``if (!rst)``. ``rst`` is the output of
the two further flops of ``u_core_reset_sync``, so from a random start it can be low for the first
edges while the design holds a random state, and the bench holds ``rst_n`` high through its first 40
to 80 cycles of random inputs. Sign-off's RTL bench starts from zeros, where ``rst`` is high at the
first edge, and gatesim's random starts run on netlists, which have no assertions. No sign-off check
therefore saw the problem.

The bench was run as sign-off builds it (``--x-initial unique``) at commit a23e3d8, with Verilator's
``+verilator+rand+reset+1`` (every bit at one) or ``+verilator+rand+reset+2`` (random) and
``+verilator+seed+N``. The first edge already fails::

    bench +verilator+rand+reset+2 +verilator+seed+1 +test=latency +period_ns=1.25
    [1000] %Error: dir_port.sv:380: Assertion failed in saffron_dir_tb.dut.u_port_0: 'assert' failed.
    bench +verilator+rand+reset+1 +verilator+seed+1 +test=latency +period_ns=1.25
    [1000] %Error: dir_completion.sv:138: Assertion failed in saffron_dir_tb.dut.u_completion.g_port[0]: 'assert' failed.

A run stops at its first failure, so only those two assertions were seen at first. With
``+verilator+error+limit+100000`` and the latency test cut at 3 us, 19 of the 30 assertions fired, in
the banks, ports, issue queues, completion queues, collectors and scheduler. The last
failure came at 58 ns, before the bench's first core reset.

Fix
---

Each assertion group now waits for the first synchronized reset of its own clock domain. A flag
(``reset_seen``, zero at time 0) is set at an edge where ``rst`` is high, and the assertions are judged
only while ``rst`` is low and the flag is set. Every assertion is in the ``clk`` domain (ports,
scheduler, banks, issue, collectors, completion), and ``dir_registers``, the only unit in ``cfg_clk``,
has none. So every flag follows ``rst``. After the first reset the checks are as strict as before.

The flag and the gate are simulation only, and the synthesized netlist must stay the same. Two
earlier forms did not:

- The flag and the checks in a process of their own under ```ifndef SYNTHESIS``. Synthesis then no
  longer read the empty ``if (!rst)`` processes, Yosys numbered its internal cells differently, and
  ABC mapped 85,064 cells instead of 85,193.
- The old processes kept, with the flag declared outside the guard, because sign-off's design check
  (``rtl/tool_switches``) rejects a guard that holds no assertion. The eight undriven flag wires alone
  gave 85,110 cells. Which pass reorders the logic was not traced.

The final form keeps each process as it was for synthesis. The ``if (!rst)`` branch is named
``checks``, and its guarded part declares the flag as a static variable, holds the gated assertions and
an ``else`` branch that sets ``checks.reset_seen``. Synthesis reads the same RTLIL as at a23e3d8 apart
from source lines, and a copy with only the lines shifted gave the same netlist. After the change,
``make synth`` writes ``1_synth/saffron_dir.v`` with the same sha256 as the one synthesized from
a23e3d8 (``ad48a5153e7fd764f4ec3e9c077312ca765b1c5eb5fdcc98b78e64f2b28109e0``).

Results
-------

==========================================================  ======================  ======================
run                                                         a23e3d8                 after the change
==========================================================  ======================  ======================
latency test, seeds 1 to 200, every bit at one              200 of 200 fire         0 fire
latency test, seeds 1 to 200, random                        116 of 200 fire         0 fire
all 12 bench runs, seeds 1 to 3, at one and random (72)     24 pass, 48 fail        72 pass
sign-off lock, design, bench                                pass                    pass
synthesized netlist, cells                                  85,193                  85,193, the same file
==========================================================  ======================  ======================

The gate hides no failure after reset. Two broken copies of ``dir_port`` (in the build folder only)
fail sign-off's bench with the assertion still firing:

- Lane credits returned twice: ``lane_credits <= LANE_CREDITS`` fires at 731 ns in the latency run,
  when traffic starts, and 10 of the 12 runs fail. From a random start it fires at the same time.
- Completion credits reset to one over the limit: ``completion_credits <= COMPLETION_CREDITS`` fires
  at the first edge after ``rst`` falls (6 ns from zeros, 82 ns from every bit at one), and all 12
  runs fail.

Sign-off's function checks
--------------------------

``signoff run signoff/saffron_dir.toml --only lock,design,bench`` and ``--only coverage,mutants -j 3``
at commit 04b2d6c::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 601 s
        note: survivor 104 (control): rtl/dir_collectors.sv:393: u_collectors.u_addresses.read stuck at 1 as the condition of 'priority_mask <= grant_above;', in the logic of u_collectors.priority_mask
        note: survivor 112 (control): rtl/dir_bank.sv:423: u_bank_0.drain_now stuck at 0 as the condition of 'drain_pointer <= drain_index + 2'd1;', in the logic of u_bank_0.drain_pointer

=====================  ==========  =========================  =========================
figure                 bound       r02                        after the change
=====================  ==========  =========================  =========================
line coverage          90% min     99.37% (942 of 948)        99.39% (974 of 980)
branch coverage        90% min     99.04% (308 of 311)        96.64% (316 of 327)
mutants, all modules   85% min     30 of 30                   30 of 30
mutants, control       70% min     18 of 20                   18 of 20, survivors 104, 112
=====================  ==========  =========================  =========================

The bench figures are unchanged. The eight new uncovered branches are the closed arm of each gate
(``if (reset_seen)``). The two survivors are the same as in r02 and keep their reasons there.

Not covered
-----------

- The closed arm of each gate is reached only from a random start, which sign-off's RTL bench does not
  use, so sign-off's coverage misses those eight branches.
- The flag is set by any edge with ``rst`` high, including a one-edge pulse that a random synchronizer
  state can give. The specification's minimum reset is longer, but no check holds the first reset to
  it. No random start above fired an assertion after its first reset.
- gatesim runs on netlists and is not affected.
