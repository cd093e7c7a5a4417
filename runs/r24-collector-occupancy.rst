r24: collector occupancy, RTL simulation
========================================

The sign-off bench's saturation run carries 0.206 invalidating requests a cycle with 16 collectors
(r23 bench), about 78 cycles a collector against the 66 derived in the plan, Collector sizing. This run
finds where those cycles go.

``make occupancy`` at commit 59f295b (RTL of 77db24d, bench of 59f295b) builds the bench with Verilator
5.046 and a monitor, ``tb/collector_occupancy.sv``, bound into ``saffron_dir``. The monitor reads the
pins and the collectors' own signals and writes nothing into the design. It follows each collector from
the allocation edge to the release edge and gives every held cycle to one phase. It stops with
OCCUPANCY FAIL when the phases of a collector do not add up to its held time, when an event comes in a
phase that does not expect it, or when the service request does not rise exactly one edge after the
count. The saturation run is the bench's own (``+verilator+seed+1``, default bench seed) and gives
the same figure as the sign-off bench, 0.206. The window is the bench's 3,000 cycles after 1,500 of
traffic. The monitor's lines::

    OCCUPANCY window edges 2380 to 5380 (3000 cycles), 619 collectors released, 45 with a fallback (7.3%)
    OCCUPANCY sum of phases                                   76.50
    OCCUPANCY held, allocation to release                     76.50 47356    619    67     179
    OCCUPANCY free, release to next allocation                 1.00 618      618
    OCCUPANCY releases per cycle 0.2063, busy collectors 15.79, released x held 15.79
    OCCUPANCY free collectors 0.21, released x (held + free) 15.99 of 16
    OCCUPANCY dropped trainings in the window: 97 bank, 57 coarse
    OCCUPANCY first rounds on a line whose last bank training was dropped: 96, of which 45 took a fallback
    OCCUPANCY PASS: every held cycle of 619 collectors attributed

Breakdown
---------

Mean cycles per collector over the 619 collectors (a fallback phase is averaged over all of them):

===========================================  ======  =====  =====
phase                                        mean    min    max
===========================================  ======  =====  =====
allocation to first-round multicast          2.00    2      2
mesh trip, multicast to first ack            62.60   60     88
first to last ack at the ack ports           0.03    0      15
ack register, decode and count               2.00    2      2
count to store-read grant                    2.00    2      2
store-read service wait                      0.65    0      7
store read to release or fallback push       1.00    1      1
fallback: broadcast queue                    0.07    1      1
fallback: lane register to multicast         0.15    2      2
fallback: mesh trip to first ack             4.55    60     74
fallback: first to last ack                  1.10    14     16
fallback: ack register, decode and count     0.15    2      2
fallback: count to store-read grant          0.15    2      2
fallback: store-read service wait            0.00    0      0
fallback: store read to release              0.07    1      1
held, allocation to release                  76.50   67     179
free, release to the next allocation         1.00    1      1
===========================================  ======  =====  =====

The phases add up to 76.50, the measured mean held time. By Little's law 0.2063 releases a cycle times
76.50 cycles is 15.79 collectors, and the monitor measured 15.79 busy on average. The free cycle that
every collector spends between release and reallocation accounts for the other 0.21, and 0.2063 x
77.50 gives 15.99 of 16. Over twelve bench seeds (the default and ``+seed=1`` to ``+seed=11``) the
frozen RTL carries 0.205 to 0.215 a cycle, 0.2094 on average, with 75.43 cycles held and 6.5%
fallbacks.

The directed run (``+test=occupancy``) teaches the exact predictor one holder per line, then sends
one INV alone and then 17 INVs at once, so that one request waits for a collector. A collector that
does not wait for its store read is held 67 cycles, and the pins show 8 cycles from the last ack to the completion handshake, 8 from the
last ack to the next multicast on the same collector ID, and 68 from multicast to multicast on one ID.
One collector waited 15 cycles for its store read there, because it became ready together with
collector 1 while the arbiter's priority stood above collector 0.

Judgement by phase
------------------

- Allocation to multicast (2): the stage register and the output register. The latency bound leaves
  no stage spare, and the output must come from a register. Needed.
- Mesh trip (62.60): the bench returns every ack 60 cycles after its multicast. The 2.60 above that is
  queueing at the four ack ports behind fallback broadcasts (63 acks take 16 cycles of all four
  ports). With no fallback it is exactly 60.00 (prototype below). Not the collectors' cycles.
- Ack register, decode and count (2 after the pin register): the plan's edges 1 to 3. The decode is
  registered because it fans out to every collector's hit vector in one cycle. Needed.
- Count to store-read grant (2): the demand register and the grant. The register is not in the
  specification. Taking it out was tried and gives the grant one edge after the count, but on the
  current clock-tree database (placement parasitics, SS) the path from the counters to the demand
  register has 454 ps of logic after the flop (the 7-bit comparison of sharer acks with the count
  maps to a carry chain), and the path from the demand register to the targeted-vector store's read
  enable has 265.9 ps of slack. Joined, the path misses by about 230 ps, so the register stays.
- Store-read service wait (0.65): one store read a cycle is the specification's rate of collector
  decisions, and collectors allocated one a cycle finish one a cycle, in bursts. With equal one-cycle
  services the total wait does not depend on the order of grants, so a different arbiter would only
  move it between collectors. Not removable without a second read port.
- Store read to release (1): the collector is freed an edge after its store read. The action stage
  reads the record and counters in the cycle after the grant, and an allocation at the next edge loads
  them only at the end of that cycle, so the collector can be freed at the grant edge. One cycle that
  the specification does not need (prototype 1).
- Free before reallocation (1): the free vector is taken from the busy register, so a released
  collector is allocated one edge later. Allocating in the release cycle would put the service arbiter
  on stage A's allocation path. Left as it is.
- Fallback rounds (6.23, 7.3% of collectors, 85.7 cycles each): all 45 fallbacks followed a dropped
  bank training on their line. A bank's training entry takes a training every two cycles, since the
  training in flight is counted as full, and a burst of finishes drops one bank training in six. The
  exact predictor then keeps the old sharer. The specification allows the drop, but the collector
  could wait for the entry instead, since no rule bounds the time from last ack to decision
  (prototype 2). Inside the fallback round the broadcast queue costs one cycle more than a new issue,
  0.07 a collector, not worth a bypass.
- Completion queue and training (0): the collector is released when its completion is written, and
  the queue always has room because of the credits. Both trainings are sent in the release cycle and
  dropped if full. Nothing waits.

Prototypes
----------

Both are in ``rtl/dir_collectors.sv`` only, with ``COLLECTORS`` at 16, and both pass ``signoff run
signoff/saffron_dir.toml --only lock,design,bench`` (17 of 17 bench items) and every bench run with
Verilator's assertions on. They are not part of the frozen RTL.

1. Release at the store-read grant: the busy flag of a collector clears on ``grant & need_finish``
   instead of in the action stage. The busy flops then take the arbiter's output, as the priority
   mask already does (398 ps slack at CTS). It saves one held cycle.
2. Training room: each collector record gains a one-hot bank (8 flops), and a finish is not offered to
   the arbiter while its bank might not take the training in the action cycle: the entry's ready flag,
   registered in the collectors to keep the scheduler's wire off the arbiter path, or a training sent
   in any of the last three action cycles to that bank. The blocking logic starts at local flops and
   adds about four gates in front of the arbiter, about 110 ps against the 265.9 ps of slack. This is
   an estimate from the existing path, not a synthesis of the change. A bank training is then never
   dropped, and the action stage's bank check never fires (an assertion holds it), so a real change
   would remove it. The interface note's Collection and completion text, the row "two trainings for one
   bank or port" and the DROPPED_TRAININGS description would change, which is a change of the
   specification and needs the design review.

==========================================  =======  =============  ================  ===========
saturation run                              frozen   prototype 1    prototype 2 only  both
==========================================  =======  =============  ================  ===========
invalidating requests a cycle, bench seed   0.206    0.211          0.235             0.238
mean over 12 bench seeds                    0.2094   0.2104         0.2350            0.2387
held cycles, bench seed                     76.50    75.19          67.21             66.19
fallbacks, bench seed                       7.3%     6.4%           0                 0
bank trainings dropped in the window        97       89             0                 0
held cycles in the directed run, least      67       66             67                66
last ack to next multicast on one ID        8        7              8                 7
sustained lookups a cycle (workload run)    3.104    3.123          not run           3.058
==========================================  =======  =============  ================  ===========

Prototype 1 alone gains little in saturation, because the bursts and the dropped trainings stay. With
prototype 2 the collectors are held 66.19 cycles, 0.19 of them waiting for the service, and 16
collectors carry 0.238 a cycle (0.2387 over the twelve seeds), close to the 0.24 that the plan's
derivation gave for 16.

Not checked, and weaknesses found
---------------------------------

- Coverage, mutants and the netlist simulations were not run on either prototype, and neither was
  synthesized. Their timing figures are estimates from the frozen design's clock-tree database.
- The workload run's sustained figure moves with the bench seed by more than the prototypes move it:
  over six seeds the frozen RTL gives 3.067 to 3.148 and prototype 1 gives 3.001 to 3.123 lookups a
  cycle. The margin over the specification's 3.0 is thin whichever RTL is used.
- The saturation run returns every ack after exactly 60 cycles, and the collectors run in lockstep
  bursts. Jitter in the round trip would spread the finishes and change the drop and wait figures.
- The monitor reads the collectors' internal signal names, so a renamed signal stops its build.
