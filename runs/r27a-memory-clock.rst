r27a: memory clock pins ahead of the registers
==============================================

``make cts`` and ``make global-route`` (THREADS=12 for the tree, 3 for global route) with the flow of
commit 517ba80, started from the placement database of run r26 in a scratch build. Synthesis and
placement are unchanged since r26, so the clean run r27 starts its tree from the same database.
Arrivals are late rise arrivals at SS on placement estimates, with the clock wires at M5's resistance.

Cause
-----

On r26's tree database (after balancing, before hold repair), 1,105 of the 2,238 memory inputs
missed hold at FF by up to 24.1 ps, with the memories' hold uncertainty of the flow (18 ps). Their
clock pins hung on register leaves at 490 to 509 ps, the registers' own target, so the memories'
50 ps library hold and the derates beyond the common point fell on their input paths. Their worst
setup slack was 119.8 ps (the collectors' target register file), and the worst hold slack of their
outputs 143.7 ps.

Fix
---

The memory clock pins get a target of their own, 50 ps at SS before the registers' target (the 97th
percentile of the register leaves). Each pin first sits on the leaf of its nearest free flop, as
before. It is then moved up the tree through one buffer at a time until it is at least half a stage
ahead of its target, and balanced and sized to that target with stages of its own. The register
targets and their percentile are taken from the registers alone.

::

    leaf balancing: 2615 leaves, register arrival 428.9 to 510.9 ps, median 480.4, target 500.8
    memory clock pins: 38 moves up the tree; 24 pins now 401.5 to 437.1 ps, against their target of 450.8
    leaf balancing: 24 memory clock pins now 439.9 to 468.8 ps
    [INFO RSZ-0046] Found 1827 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1871 hold buffers.

The own clock check now measures the registers' skew, and holds every memory clock pin between the
latest register and 100 ps before the earliest (plan, "Scan and clock gating"). Its cases
``own_clock_macro_early.def`` and ``own_clock_macro_late.def`` fail on a lead of 10 ps and on a
memory behind the registers.

Global routing now repairs slew at a 30% margin, and once more after the timing repairs. In r26,
setup repair had removed one buffer of a repaired net and joined its loads (23 to 36, 314 ps on the
global-route estimate), and two select nets of 70 and 85 loads read 252 and 246 ps there and over
304 ps on the extracted wires.

Results
-------

=====================================  ====================  ====================
figure                                  r26                   r27a
=====================================  ====================  ====================
register leaves after sizing, ps        488.3 to 519.4        487.4 to 512.4
1% to 99% of register leaves, ps        488.7 to 505.9        488.6 to 508.4
memory clock pins, ps                   489.7 to 509.3        440.1 to 464.0
worst clock slew on the estimate, ps    65.1                  50.5
hold endpoints after the tree           3,408                 1,827
hold buffers after the tree             7,899                 1,871
hold buffers in shift mode              232                   230
slew repair at global route             75 buffers, 40 nets   186 buffers, 103 nets; none after
hold buffers at global route            305                   91
setup after global-route repair, ps     +1.19                 +1.12
design area at global route, um2        35,707                35,310
=====================================  ====================  ====================

The leaf figures come from a fresh estimate of each saved tree database; the sizing pass itself read
476.6 ps for the earliest leaf before the detailed placement.

On the platform's own wire estimate, the own clock check read the registers' skew at 45.96 ps (SS)
and 49.26 ps (FF) on r26's tree database and 53.93 and 54.17 ps on r27a's, with the memories 485.6
to 502.9 ps against registers from 515.2 ps. The two estimates disagree on the spread, and only the
routed figure of r27 counts against the limit. The trial was not detailed-routed.
