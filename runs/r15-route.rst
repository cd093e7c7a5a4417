r15: global and detailed routing
================================

``make global-route`` and ``make route`` on the r14 tree (commit b61495d; detailed routing at
``THREADS=12``). The global-route stage first puts an AND2 with ``scan_en`` in front of each of the 16
scan-out port buffers, so that the scan outputs read 0 outside shift. Global routing found no overflow
on any layer::

    M2             1155216        363185           31.44%             0 /  0 /  0
    M3             1567597        560593           35.76%             0 /  0 /  0
    M7              747959          6547            0.88%             0 /  0 /  0
    Total          7100041       1603742           22.59%             0 /  0 /  0
    worst slack max -71.65
    worst slack min -26.64

The 238 setup misses start at the bank's lookup address and end in the merge registers of bank 2,
the bypass compare path that the plan names as the longest. Repair with the routes' parasitics then
left::

    [INFO RSZ-0032] Inserted 1330 hold buffers.
    Design area 35873 um^2 57% utilization.
    worst slack max -1.30
    worst slack min 4.16
    tns max -1.95

Detailed routing (M2 to M7, every third M7 track blocked) took 53 minutes and about 40 GB, and ended
clean after six passes::

    [INFO DRT-0199]   Number of violations = 37771.
    [INFO DRT-0199]   Number of violations = 6068.
    [INFO DRT-0199]   Number of violations = 4319.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 932853 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 156589 filler instances.

=====================  ===============  ===============  ===============
figure                  after the tree   global route     detailed route
=====================  ===============  ===============  ===============
WNS at SS, ps           +3.1             -1.3 (repaired)  see r16
worst hold, ps          +8.8             +4.2             see r16
overflow / DRC                           0                0
area, um2               35,767           35,873           35,873
=====================  ===============  ===============  ===============

The kit's technology LEF has no antenna rules, so the antenna count of 0 says little. M7 carries
3,744 um of wire, against 177,000 to 333,000 um on M2 and M3.
