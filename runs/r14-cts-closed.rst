r14: clock tree with compact clones; setup and hold met after the tree
======================================================================

``make cts`` at commit b61495d, RTL of 77db24d (frozen). Each clone's flops lie within 30 um (width
plus height), so more clones were made::

    clock gates: 172 in the netlist, 2215 clones added, at most 16 flops within 30 um each
    Design area 34429 um^2 55% utilization.
    worst slack max 2.04
    [INFO CTS-0010]  Clock net "core_clk" has 4109 sinks.
    [INFO CTS-0018]     Created 1288 clock buffers.
    leaf balancing: 2732 leaves, arrival 426.3 to 519.8 ps, median 477.2, target 485.2
    leaf balancing pass 1: 987 stages added, earliest leaf 58.9 ps before the target
    leaf balancing pass 2: 107 stages added, earliest leaf 30.3 ps before the target
    leaf balancing pass 3: 0 stages added, earliest leaf 12.5 ps before the target
    leaf balancing: 1094 stages in all; arrival now 472.7 to 519.8 ps
    [INFO RSZ-0046] Found 8555 endpoints with hold violations.
        0 | ... | -84.988 | -43758.941 | u_collectors.ack_collector_in[0][2]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 12697 hold buffers.
    Design area 35767 um^2 57% utilization.
    worst slack max 3.09
    worst slack min 8.83
    tns max 0.00

The latest leaf is now 47 ps after the earliest at SS (r13: 140 ps; r09: about 450), and hold repair
finished inside its budget. The gates' own clock pins stay about 120 ps ahead of their flops, which
is what their enables see.

=====================  ===========  ===========  ===========
figure                  r09          r13          r14
=====================  ===========  ===========  ===========
leaf arrival at SS, ps  231 to 677   463 to 603   473 to 520
WNS at SS, ps           +0.4         -1.2         +3.1
worst hold, ps          -108.9       -100.0       +8.8
hold buffers            12,160       12,932       12,697
area, um2               36,107       35,470       35,767
=====================  ===========  ===========  ===========

The hold buffers are still many: most of the 8,555 endpoints are scan inputs between chain
neighbours on different leaves, where the 5% derates on the clock path beyond the common point and
the 10 ps margin exceed a flop's clock-to-output. Stitching chains along clock leaves would cut them;
that is not done.
