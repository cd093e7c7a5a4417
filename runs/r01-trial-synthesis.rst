r01: first synthesis at full size and the collector count
=========================================================

The first synthesis of the whole slice (commit 427bdc7, ``make synth``, slow-corner libraries, LVT, RVT
and SLVT allowed, scan flops mapped) gave far more cells than the plan's estimate of about 50,000:

==========================  ===============  ============
figure                      COLLECTORS = 24  plan
==========================  ===============  ============
cells                       88,309           about 55,000
flip-flops                  20,334           (not planned)
clock gates                 188
area, cells and macros      32,076 um2       28,000 um2
==========================  ===============  ============

Generic synthesis of each unit alone (Yosys ``synth -flatten``, unmapped gates, assertions removed)
shows where the cells went:

==============  ==================  ============
unit            cells (generic)     planned
==============  ==================  ============
issue           21,057              5,500
collectors      15,143              24 x 500 + 1,500
bank (each)     6,841               3,000
scheduler       6,653               3,500
port (each)     1,400               1,500
completion      1,558               1,500
registers       1,656               1,500
==============  ==================  ============

The issue unit holds four 4-entry lane queues of 141 bits and an 8-to-1 select of about 140 bits per
port at stage S. Each bank's four-entry write buffer is 4 x 200 flip-flops. Neither depends on the
collector count, so no count within 16 to 32 reaches 50,000.

``COLLECTORS`` is set to 16, the count in the accepted range that comes nearest 50,000 cells, and its
cost is recorded: the saturation run gives 0.206 invalidating requests a cycle (run r02), short of the
0.4 that 24 collectors were planned to carry. The cell count stays inside the limit of 100,000 cells.

Not done: the lane queues and write buffers were not resized. Shrinking them would change the credit
and drop figures that the throughput runs measure.
