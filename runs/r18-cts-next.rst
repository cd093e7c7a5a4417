r18: clock tree with the fixes for the next run (partial)
=========================================================

The flow of commit dac918d (merged into the main line as 5b921ca) run from synthesis through the
clock tree, at ``THREADS=4``, in a second checkout while r17's sign-off ran. Synthesis now maps the
register arrays a word at a time (85,193 cells), and the grid keeps all 60 VSS straps on M7.

The register port's clock leaves are balanced to the core clock's target, so that the two trees meet
in shift mode::

    leaf balancing: 2640 leaves, arrival 433.8 to 533.9 ps, median 481.4, target 489.8
    leaf balancing: 1114 stages in all; arrival now 477.3 to 533.9 ps
    leaf balancing: 8 leaves, arrival 172.5 to 174.2 ps, median 172.9, target 489.8
    leaf balancing: 104 stages in all; arrival now 485.4 to 486.9 ps
    [INFO RSZ-0046] Found 8358 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10581 hold buffers.
    Design area 35657 um^2 56% utilization.
    worst slack max 0.15
    worst slack min 9.82

=====================  ===========  ===========
figure                  r14          r18
=====================  ===========  ===========
register leaves, ps     83 to 173    485 to 487
core leaves, ps         473 to 520   477 to 534
WNS at SS, ps           +3.1         +0.2
worst hold, ps          +8.8         +9.8
hold buffers            12,697       10,581
=====================  ===========  ===========

The sign-off run on the same flow's global placement (``--early``) passes lock, placement, sdc,
constrained and exceptions, and the floorplan check passes with 16 chains of 1,229 to 1,230 flops.
Global and detailed routing, the ECO, the GDS and the sign-off run were not made with this flow
before the session ended; hold in shift mode was not timed here, since the flow repairs in
functional mode only.
