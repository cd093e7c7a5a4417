r26: clean make signoff with the tree, chain and ECO changes
============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at commit e3e8ef5, in a fresh clone with an empty
``build/`` (started 23:32 UTC). The RTL is that of 77db24d with the assertions gated in simulation
only; synthesis gave the same netlist (85,193 cells, the file's checksum equals r25's).

Flow
----

=========================  ==============================================================================
stage                      result
=========================  ==============================================================================
synthesis                  85,193 cells, 334 s
floorplan, placement       die 322.368 x 201.48 um; pins from the pin-order file; setup +2.08 ps after
                           placement repair, 34,368 um2; 576 s
clock tree                 2,615 core leaves 428.9 to 510.9 ps before balancing, target 500.8 ps (97th
                           percentile), 2,552 + 112 stages, leaves 486.4 to 508.4 ps after sizing;
                           chains stitched along the tree (16 of 1,229 or 1,230 flops); 3,408 hold
                           endpoints and 7,899 hold buffers; setup +0.05 ps, hold +8.81 ps; 1,632 s
shift-mode hold            623 endpoints, worst -29.1 ps, 232 buffers; 117 s
global route               0 overflow; ``Found 43 slew violations``, ``Inserted 75 buffers in 40 nets``
                           at the 20% margin; setup -63.7 to +1.19 ps, 305 hold buffers, hold +4.02 ps;
                           35,707 um2; 739 s
detailed route             0 violations, 3,225 s at 12 threads, router peak 41,165 MB
electrical ECO             ``Found 4 slew violations``, ``Inserted 3 buffers in 4 nets`` on the
                           extracted wires at the 5% margin, so every signal net was routed again
=========================  ==============================================================================

The 20% slew margin at global route did not leave the electrical ECO without work: four nets were
still over 0.304 ns on the extracted wires, and their three buffers cost a full detailed route again.
