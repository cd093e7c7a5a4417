r02: function checks of the sign-off command
============================================

``signoff run signoff/saffron_dir.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
79826d2 (RTL of 77db24d, bench of 79826d2). Every group passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 468 s

===================================  =========  ========================
figure                               bound      measured
===================================  =========  ========================
peak lookups per cycle               4.0 min    4.000
sustained lookups per cycle          3.0 min    3.104
latency, banks 0 to 7                8 max      8 at every bank
dropped predictor updates            recorded   11.07%
invalidations per cycle, saturation  recorded   0.206
line coverage                        90% min    99.37% (942 of 948)
branch coverage                      90% min    99.04% (308 of 311)
mutants, all modules                 85% min    30 of 30
mutants, control logic               70% min    18 of 20
===================================  =========  ========================

How the figures were reached:

- The first workload run gave 1.35 lookups a cycle. With EXACT_MIN_CONF at 1, a vector built by NOTEs
  (confidence 0) was never trusted, every invalidation went out as a broadcast of 63 or 64 agents, and
  the four ack ports (four acks a cycle) saturated, so the completion credits ran out. EXACT_MIN_CONF
  now resets to 0, and the run gives 3.10 with 11% of write-backs dropped, close to the queue model's
  3.27 and 11%.
- The first mutant run stopped before drawing: the directed run failed on the RTL as Yosys writes it.
  A variable part-select of the coarse row (``row[index*16 +: 16]``) is written by Yosys as an
  out-of-range select that Verilator reads differently. The select now uses constant part-selects.
- The second mutant run caught 25 of 30 (bar 26). The bench gained a test-mode clocking check, an
  exact-predictor sweep over every bank, set bit and tag bit with drains in read cycles, and a case
  where a count-zero completion and a collector completion meet in one queue cycle. That caught all 30.

Two control mutants survive, and both change only an order that the specification leaves free: the
collectors' service arbiter restarting its round robin from collector 0 after an idle cycle (mutant
104), and a bank's write buffer draining its lowest entry first instead of in rotation (mutant 112).
No output rule of the specification tells these apart, so a check for them would test the
implementation and not the specification. They are listed as open weaknesses.

The six uncovered lines and three branches all need two fallbacks queued at once: the fallback queue
moving its second entry forward, stage A taking two fallbacks in one cycle, and the targets' write
queue holding less room than the addresses' queue.
