r05: placement of the 53% outline
=================================

``make place`` ran floorplan, global placement with scan stitching, and repair on the netlist of r03
in the outline of r04 (core 317.844 x 198.72 um). The tool's own lines::

    scan chains: 16, 19679 flops, lengths 1229 to 1230
    Design area 33535 um^2 53% utilization.        (global placement)
    worst slack max -41.01
    tns max -53.26
    check_setup clean in func mode
    macros legal: 22
    Design area 33541 um^2 53% utilization.        (after repair)
    worst slack max 9.46
    tns max 0.00

``make check-floorplan`` passed 3,359 checks on the globally placed DEF (utilization 53.1%, 1,679
reserved M7 tracks with a full-height blockage and no shape on them, 16 chains of 1,229 or 1,230
flops, no chain ending on a synchronizer's first stage). On the legalized DEF the same script passed
3,360 checks at 53.1%, with no cell over a macro.

============================  =====================  =========
figure                        trial, 24 collectors   this run
============================  =====================  =========
WNS at SS, global placement   -73.7 ps               -41.0 ps
WNS at SS, after repair       +3.8 ps                +9.5 ps
TNS after repair              0                      0
utilization                   64%                    53.1%
============================  =====================  =========

The placed design is held to 60% in ``MAX_UTIL_PCT``. Taps, tie cells and the port buffers take the
start from 52.96% to 53.1%, and the tree, hold buffers and repair at later stages usually add five to
eight points more. A placed design above 60% means that repair is growing the netlist to meet timing,
and routing then has little room over the macro columns.

Not checked at this stage: hold (repaired after the tree), shift mode timing, and routing congestion.
