r10: global route of the tree, probe
====================================

While hold repair of r09 ran, its saved tree (before any repair) was routed globally in a scratch
session with the flow's settings (M2 to M7, adjustment 0.25, reserved M7 tracks blocked), to read
congestion before the flow's own global route. The router's report (``r10-global-route-probe.txt``)::

    M2             1158875        355171           30.65%             0 /  0 /  0
    M3             1567597        545469           34.80%             0 /  0 /  0
    M7              747959          4859            0.65%             0 /  0 /  0
    Total          7103700       1593102           22.43%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:10:00
    worst slack max -115.66
    worst slack min -138.58
    tns max -10376.44

There is no overflow on any layer, and M7 is nearly empty beside the reserved tracks. Setup at SS
reads 53 ps worse than the placement estimate of the same tree (-62 ps), on the same endpoints:
``u_bank_2.merge_valid`` (-116 ps) and the enables of the collectors' count gates (-58 to -108 ps).

The router warned::

    [WARNING GRT-0281] Net scan_en_buffered831 has a large fanout of 19854 terminals.

The scan enable port buffer drives every scan flop and clock gate on one net. Repair leaves it
alone because the functional mode holds ``scan_en`` constant, so it is never buffered. It will fail
sign-off's slew, capacitance and fanout limits, and it took most of the ten minutes of global
routing. It must be buffered as a tree at placement. In a scratch session on the globally placed database,
lifting the case analysis on ``scan_en`` around ``repair_design`` gave::

    BEFORE pins 19852
    [INFO RSZ-0038] Inserted 328 buffers in 15 nets.
    SE nets 306 largest 85

``flow/resize.tcl`` now does this, so the next run starts again from placement repair.
