r28: one clean make signoff, SIGNOFF PASS; the own clock check fixed, and failing on insertion
============================================================================================

``make signoff THREADS=12`` in a fresh clone of commit cdc4693 with an empty ``build/``, started
09:18 UTC on a new machine and run without a break: 2 h 37 min wall clock. Commit cdc4693 differs
from r27's sign-off commit 3b87c7e in documents only.

Flow
----

Every stage repeated r27 at 12 threads: 85,171 cells synthesized; 2,467 balancing stages, memory
clock pins 439.9 to 468.8 ps and 1,871 hold buffers after the tree; 230 hold buffers in shift mode;
0 overflow, ``Found 109 slew violations`` and ``Inserted 186 buffers in 103 nets`` at global route,
91 hold buffers; detailed route 0 violations in 3,014 s; no cell changed by the electrical ECO; the
ECO's last lines as in r27 (``ECO final func setup slow +5.89 ps``, ``ECO unmet func hold
u_scheduler.g_launch[6].held_requester[1]$_DFF_P_/SI -0.40 ps``, ``ECO final shift hold fast +7.71
ps``).

Sign-off
--------

``SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record``
(the tool's lines are in ``r28-signoff.txt``). Its figures equal r27's: setup +5.886 ps, hold
+1.103 ps, 97.152 mW, 943,740 um of wire. ``rebuilt`` passed, so the committed views equal the
rebuilt ones.

Own checks
----------

The run's own checks printed ``OWN CHECKS PASS``, with ``clk`` at 289.19 to 340.41 ps at SS as in
r27. A probe on the routed database then found that the check's ``extract_parasitics`` had
annotated no net for the timer (``Found 94130 unannotated drivers``): every arrival was read
without wires. The check now writes the extracted wires and reads them back, as the flow's stages
do, and fails when a driver with a load is left without parasitics (0b4fd3c; the unread input ports,
tie cells and the tree's dummy loads drive no load and are left out). Run on r28's build it gives::

    clk        func   SS  19634 sinks  455.60 to 512.30 ps  skew 56.70  memories 414.37 to 447.09
    clk        func   FF  19634 sinks  266.43 to 312.82 ps  skew 46.39  memories 245.9 to 262.83
    CLOCK TREE FAIL: mode func: clk insertion 512.30 ps at SS over 450 ps
    scan_clk   shift  SS  19697 sinks  553.42 to 610.12 ps  skew 56.70
    CLOCK TREE FAIL: mode shift: scan_clk insertion 610.12 ps at SS over 600 ps
    OWN CHECKS FAIL: clock-tree-func clock-tree-shift

The other six own checks pass as before. These figures agree with the tree stage's own estimate
(register leaves 488.3 to 512.2 ps after balancing) and with the floorplan figures at the port
registers (456.4 to 485.6 ps), which read the final SPEF.

Where the insertion goes, on the latest register (``u_collectors.train_addr[9]``, 512.3 ps at SS):
42 ps on the port wire from the clock pin on the south edge to the mux at the die's centre, 57 ps in
the clock mux (AO22x1, RVT), about 290 ps in eight H-tree levels of BUFx12 at 30 to 42 ps each, each
driving 8 to 17 fF, and 95 ps in the leaf buffer and two balancing stages.

Trial r29a
----------

From r28's placement, the tree stage with both clock muxes as AO22x2 (LVT) and larger sink clusters
(``-sink_clustering_size 40 -sink_clustering_max_diameter 60``). The H-tree fell from seven
segment levels to three (103 clustered sinks against 1,039), and the median leaf from 480.4 to
427.8 ps, but the leaves spread from 344.2 to 536.0 ps, the memory clock pins reached 699.3 ps, and
after balancing the register leaves stood at 465.2 to 841.5 ps (estimated parasitics), with setup
at -65.7 ps. The trial was not taken. Not tried yet: clusters of moderate size, the mux at the
clock pin, and a lower balancing target.

Not run
-------

``signoff run --release`` was not run at cdc4693 or later; its last verdict is r27's at 3b87c7e.
