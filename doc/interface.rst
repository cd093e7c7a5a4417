Saffron-DIR interface
=====================

The slice keeps no sharer list. It predicts which of the 64 caching agents hold a line, sends them an
invalidate, counts the acknowledgements that say "was a sharer", and sends a fallback to every agent it
did not target when the count from the LLC is not reached. A prediction only changes which agents are
asked first, so a wrong prediction costs a broadcast and never a wrong result.

This note gives what is seen at the pins of ``saffron_dir``. A testbench that checks these rules and
outcomes checks the design. Every clock edge named here is a rising edge, and a cycle is one ``clk``
period unless another clock is named. ``COLLECTORS`` is the design parameter (default 16, legal 16 to 32),
which the STATUS register reports.


Ports
-----

Indices run over p = 0 to 3 (request and completion ports), m = 0 to 1 (multicast lanes) and
a = 0 to 3 (ack ports). The budget is the external delay that the outside world uses of the cycle,
for inputs and outputs alike.

=========================  =====  =====  ==========  =====  ====================
port                       width  dir    clock       edge   budget
=========================  =====  =====  ==========  =====  ====================
``req<p>_valid``           1      in     clk         west   500 ps
``req<p>_ready``           1      out    clk         west   500 ps
``req<p>_addr``            46     in     clk         west   500 ps
``req<p>_requester``       6      in     clk         west   500 ps
``req<p>_tag``             6      in     clk         west   500 ps
``req<p>_opcode``          3      in     clk         west   500 ps
``req<p>_count``           7      in     clk         west   500 ps
``cpl<p>_valid``           1      out    clk         west   500 ps
``cpl<p>_ready``           1      in     clk         west   500 ps
``cpl<p>_requester``       6      out    clk         west   500 ps
``cpl<p>_tag``             6      out    clk         west   500 ps
``cpl<p>_status``          2      out    clk         west   500 ps
``mc<m>_valid``            1      out    clk         north  560 ps
``mc<m>_ready``            1      in     clk         north  560 ps
``mc<m>_dest``             64     out    clk         north  560 ps
``mc<m>_addr``             46     out    clk         north  560 ps
``mc<m>_collector``        5      out    clk         north  560 ps
``ack<a>_valid``           1      in     clk         north  625 ps
``ack<a>_agent``           6      in     clk         north  625 ps
``ack<a>_collector``       5      in     clk         north  625 ps
``ack<a>_sharer``          1      in     clk         north  625 ps
``cfg_req``                1      in     cfg_clk     south  4 ns
``cfg_write``              1      in     cfg_clk     south  4 ns
``cfg_addr``               16     in     cfg_clk     south  4 ns
``cfg_wdata``              32     in     cfg_clk     south  4 ns
``cfg_ack``                1      out    cfg_clk     south  4 ns
``cfg_rdata``              32     out    cfg_clk     south  4 ns
``clk``                    1      in     (1.25 ns)   south
``rst_n``                  1      in     async       south
``cfg_clk``                1      in     (10 ns)     south
``cfg_rst_n``              1      in     async       south
``scan_clk``               1      in     (10 ns)     south
``scan_en``                1      in     scan_clk    south  4 ns, shift mode
``test_mode``              1      in     static      south
``scan_in``                16     in     scan_clk    south  4 ns, shift mode
``scan_out``               16     out    scan_clk    south  4 ns, shift mode
=========================  =====  =====  ==========  =====  ====================

The three clocks are asynchronous to each other. In functional operation ``test_mode`` and ``scan_en``
are held at 0, and ``scan_out`` reads 0 in the RTL (the chains are stitched after synthesis). In the netlist each
``scan_out`` is the AND of its chain's last flop and ``scan_en``, so it reads 0 whenever ``scan_en`` is 0. Every
functional output is driven from a register, except that the reset synchronizers force the handshake outputs low
(see Resets).


Handshakes
----------

The request, completion and multicast ports use valid and ready. A transfer takes place at a ``clk``
edge that samples both high. The sender must hold valid and its fields stable from the cycle valid rises
until that transfer, and may not withdraw a valid. The receiver may raise or lower ready in any cycle,
whether valid is high or not.

The slice follows these rules as a sender on ``cpl<p>`` and ``mc<m>``. As a receiver it drives
``req<p>_ready`` from a register, so ready never depends on valid or the fields in the same cycle.
``mc<m>_ready`` and ``cpl<p>_ready`` can be held low for any time without loss.

The ack ports have no ready. Every ``clk`` edge that samples ``ack<a>_valid`` high takes one ack, and
all four ports can carry acks for one collector in the same cycle.

The register port uses the four-phase handshake described under Register port.


Requests
--------

A request carries a 46-bit line address, the requester (agent 0 to 63), a tag that the slice returns
unchanged in the completion, an opcode and the sharer count ``c`` that the LLC holds for the line. The
slice does not need tags to be unique.

=======  ========  ========================================================================  ==========
opcode   name      meaning                                                                   completion
=======  ========  ========================================================================  ==========
3'd0     NOTE      the requester took a read copy, and the exact predictor learns it          none
3'd1     INV       write miss, every sharer is invalidated, the requester is never targeted   one
3'd2     UPGRADE   the requester holds a copy and wants it exclusive, it is targeted too      one
3'd3     EVICT     the LLC drops the line, every sharer is invalidated, nothing is masked     one
3'd4-7   reserved  dropped and counted in RESERVED_OPCODES                                   none
=======  ========  ========================================================================  ==========

INV, UPGRADE and EVICT are the invalidating requests. For all three the count ``c`` includes every agent
that holds the line, so for UPGRADE it includes the requester, and the collection needs ``c`` sharer
acks in every case. The count and requester of a NOTE are not used beyond the NOTE's own update. The
requester of an EVICT is used only for the coarse history.

The LLC must hold reads and NOTEs of a line while an invalidating request for it is open, and its
count may be higher than the real number of holders but never lower. After an UPGRADE the requester has
lost its copy like every other holder, so the LLC returns the data as for an INV.

A reserved opcode is accepted like a NOTE. It takes no credit, reaches no bank, gets no completion and
changes no predictor, but it does enter the port's requester history.


Address mapping
---------------

The processor chooses the LLC slice by ``addr[1:0]`` and the cluster, which is this directory slice,
by ``addr[5:2]``. The slice ignores ``addr[5:0]`` for every index:

==============  ================  ======================================
field           bits              use
==============  ================  ======================================
bank            ``addr[8:6]``     one of eight banks
set             ``addr[16:9]``    one of 256 sets in the bank
stored tag      ``addr[45:17]``   29 bits, compared in full
==============  ================  ======================================

Lines that differ only in ``addr[5:0]`` share one predictor entry. In the processor these are the lines
of the four LLC slices of the cluster, one on each port, so four lines with equal ``addr[45:6]`` train
one entry. The multicast carries the full 46-bit address as received.


Exact predictor
---------------

Each bank holds 256 sets of two ways. A way holds a valid bit, a 2-bit confidence, the stored tag and a
64-bit sharer vector. A lookup hits when a way is valid and its tag equals ``addr[45:17]``. Writes keep
the tags of a set unique, so at most one way hits.

On allocation the victim is an invalid way (way 0 first), else the way with lower confidence, and on a
tie the way numbered by ``addr[17]`` of the new line.

Updates of the exact predictor:

=============================  =====================================================  ==============================================
event (requester r)            hit                                                    miss
=============================  =====================================================  ==============================================
NOTE                           vector bit r set, confidence kept                      victim gets tag, vector 1<<r, confidence 0
training after INV, UPGRADE    vector = 1<<r, confidence +1 (to 3) if good,           victim gets tag, vector 1<<r, confidence 0
                               else -1 (down to 0)
training after EVICT           way made invalid                                       no change
=============================  =====================================================  ==============================================

A collection is good when its first round alone found at least ``c`` sharers. An update that would not
change the set as read is skipped and is not counted.

Every update is a read-modify-write of the whole set. The bank queues the write in a four-entry write
buffer that merges writes to one set, and every later lookup of the set reads through it. When the
buffer is full and the set is not already in it, the update is dropped and counted in
DROPPED_WRITEBACKS. The lookup or update of the same set that the bank grants in the next cycle still
reads the set with the dropped update applied. Later grants see the dropped update only if that next
grant is an update that writes the row back with its own change. An update whose change the row already
holds is skipped like any update that changes nothing, so two NOTEs of one agent on one set, granted in
consecutive cycles, can both be lost with one drop counted. A bank with no grants for 8 cycles has an
empty write buffer.

After core reset an initialization walk writes zero to every set of every bank and every coarse row
(256 cycles), so every way starts invalid and every coarse entry starts at zero.


Coarse predictor
----------------

Each request port has its own table of 1,024 entries of 16 group bits. Group bit g covers agents
4g to 4g+3, and ``expand(groups)`` is the 64-bit vector in which agent bit a equals group bit a/4.

The 10-bit index of a request is::

   fold  = addr[15:6] ^ addr[25:16] ^ addr[35:26] ^ addr[45:36]
   hist  = {h0, h1[3:0]} ^ {h2[3:0], h3}
   index = fold ^ hist

where h0 is the requester of the newest request accepted earlier at the same port and h3 the fourth
newest. Every accepted request enters the history, reserved opcodes and NOTEs included, and core reset
sets the history to zero. The index is fixed when the request is accepted.

Only INV, UPGRADE and EVICT read the table. Only training after a collection writes it. The training
replaces the entry at the index that the request read with the groups of the agents that acknowledged
as sharers in either round. Each port holds one coarse training at a time, and a training that finds it
full is dropped and counted in DROPPED_TRAININGS.


First-round destination
-----------------------

For an invalidating request with requester r and count c, the slice chooses the first round in this
order:

#. If c is 0 the request completes with status 0, with no multicast and no collector.
#. If CONTROL bit 0 (force-broadcast) is set, the source is broadcast.
#. Else the source is exact if the lookup hit, its confidence is at least EXACT_MIN_CONF and
   ``vector & keep`` is not zero.
#. Else the source is coarse if the coarse entry is not zero, has at most COARSE_MAX_GROUPS group bits
   set and ``expand(groups) & keep`` is not zero.
#. Else the source is broadcast.

Here ``keep`` is all ones with bit r cleared for INV, and all ones for UPGRADE and EVICT. The predicted
set is ``vector`` for exact, ``expand(groups)`` for coarse and all 64 agents for broadcast, and the
destination follows from it:

=========  =========================
opcode     first-round destination
=========  =========================
INV        set & keep
UPGRADE    set | (1<<r)
EVICT      set
=========  =========================

So a broadcast reaches 63 agents for INV and all 64 for UPGRADE and EVICT. A first round whose
destination holds every agent of ``keep`` counts as a broadcast, whatever its source.

The lookup sees the exact predictor with every earlier-granted update of its set applied. Where
requests meet gives the order of updates and which register values a request uses around a write.


Collection and completion
-------------------------

Each invalidating request with c above 0 holds one collector from its allocation to its completion
decision. The first round goes out as one multicast with ``mc<m>_collector`` set to the collector ID
and ``mc<m>_addr`` to the request's address. Every agent in the destination must send exactly one ack
for each multicast it receives, with the collector ID and ``ack<a>_sharer`` high if it held the line.

An extra ack (a second one from an agent, or one from an agent outside the destination) breaks this
rule. The request that counts it still completes and frees its collector and completion credit, but
whether it sends the fallback, its status and its trainings are not defined. It can also decide before
its own acks are all in, and those that arrive later are extra acks for the next request given that
collector ID (see Where requests meet). Every request that counts no extra ack is served as specified.

The collector counts acks and sharer acks. When it has counted at least as many acks as agents targeted
so far, it decides:

* It completes if it has at least c sharer acks, if the first round was a broadcast, or if the
  fallback has been sent.
* Otherwise it sends the fallback to ``~targeted & keep``, where ``targeted`` is the first-round
  destination. The fallback uses the same collector ID and address, and the collector then waits for
  the acks of the fallback as well.

The fallback goes out at most once and never with an empty destination. For UPGRADE the fallback leaves
out the requester, which the first round already reached. A collector whose fallback waits for a lane
decides again only after the fallback's multicast handshake, even if its count already reaches the
agents targeted.

The completion carries the request's requester and tag to the port that carried the request, with this
status:

=====  ===========================================================================
bit    meaning
=====  ===========================================================================
0      a broadcast went out (the first round was a broadcast or the fallback was sent)
1      fewer than c sharer acks arrived over both rounds
=====  ===========================================================================

A count above the number of agents that acknowledge, for example 100, ends with a fallback (if the
first round was not a broadcast) and status bit 1. A count-zero request completes with status 0.

After the decision the collector sends two trainings, one to the exact predictor of the line's bank
(rules in Exact predictor) and one to the port's coarse table (rules in Coarse predictor), and is freed
whether or not they were taken. Each bank holds one training at a time. A training that finds it full is
dropped and counted once in DROPPED_TRAININGS, so one collection can count two.

An ack is dropped and counted in STRAY_ACKS when its collector ID is ``COLLECTORS`` or above, names a
free collector, or names a collector whose first multicast was not handshaken before the edge that
sampled the ack. All five ID bits are decoded.

Completions of one port leave in the order in which they were decided. The order between requests,
also on one port, is free.

Collector IDs are given out lowest free first. When two requests are allocated in one cycle, the first
pick takes the lowest free ID and the second the next lowest. A collector can be given out again once its
decision to complete is made, which can be before the completion handshake.


Latency and throughput
----------------------

The lookup latency is 8 cycles, counted from the edge that samples ``req<p>_valid`` and
``req<p>_ready`` high to the edge that samples ``mc<m>_valid`` and ``mc<m>_ready`` high. It holds for
an invalidating request with c above 0, on every port and at every bank, without contention, which
means:

* the port's input queue and lane queue are empty, and no other port or training uses the bank in that
  cycle,
* a collector is free, the collector stores can take a write, and no fallback is waiting for a lane,
* ``mc<m>_ready`` is high on the lane that the request takes.

==========================================  ===================================================================
resource                                    rate
==========================================  ===================================================================
request port                                one request per cycle, at most four invalidating in any 8 cycles
bank                                        one lookup or training per cycle
lookups, four ports to four banks           4 per cycle peak, reached with NOTEs
lookups, workload below                     2.46 per cycle sustained (3.1 over the first 5,500 cycles)
multicast lanes                             2 multicasts per cycle
collector allocation                        2 in one cycle from idle, 1 per cycle sustained
collector decisions                         1 per cycle
completion port                             one completion per cycle
==========================================  ===================================================================

The sustained figure is for the workload that the testbench runs: four ports that always have a
request, addresses drawn uniformly from 4,096 lines spread over every bank and set (``addr[5:2]`` fixed
and ``addr[1:0]`` equal to the port number), 95% NOTE and 5% invalidating requests, and every ack
returned 60 cycles after its multicast. NOTE requesters are uniform over the 64 agents. The holders of
a line are the requesters of its NOTEs since its last invalidating request, and the requester of that
request if it was an INV or UPGRADE. Only holders ack as sharers. Each invalidating request goes to a
line with 1 to 4 holders, with c equal to their number, and is an INV by a non-holder (50%), an UPGRADE
by a holder (30%) or an EVICT (20%). Predictor updates dropped in that run are expected and are
reported as a share of the attempted ones. The rate falls for some 30,000 cycles after reset, as the
exact vectors gather the NOTEs' requesters and the first rounds grow, so the sustained figure is
measured over cycles 20,000 to 40,000.

At most ``COLLECTORS`` invalidating requests wait for acks at once. The rate that the collectors
carry at a 60-cycle mesh round trip is derived in the Saffron-DIR specification and plan, Collector
sizing.


Flow control
------------

Each request port has a four-entry input queue and holds two kinds of credit. An accepted INV, UPGRADE
or EVICT takes one completion credit (8 per port, returned at the completion handshake) and one lane
credit (4 per port, returned inside the slice). A NOTE or reserved request takes neither. A lane credit
is free again for a request accepted 8 cycles after the count-zero request that held it, or 9 cycles
after another invalidating request that leaves the lane queue without waiting. A port therefore takes at
most four invalidating requests in any 8 cycles.

``req<p>_ready`` is low until the slice is out of reset and the initialization walk has ended. After
that it comes from a register that counts a transfer as taken at every edge that ends a cycle with ready
high, whether or not valid was high. Ready is high in the next cycle only if, after that transfer, the
input queue still has a free entry and the port holds at least one credit of each kind. With one free
entry, or one credit of either kind, left and nothing offered, ready is therefore high only every other
cycle. Ready does not look at the opcode, so a NOTE also waits while either credit count is zero. A port
never holds more than 8 invalidating requests that have not finished their completion handshake.

Each port serves its requests to the banks in the order it accepted them. A request that loses its bank
waits at the head of its port, and the requests behind it wait too.


Where requests meet
-------------------

The LLC keeps at most one open invalidating request per line, but the slice gives an outcome for every
case below. Where the table says the order is free, a testbench must accept either order.

=============================================  =========================================================================================
case                                           outcome
=============================================  =========================================================================================
two open invalidating requests on one line,    Each is served alone, with its own collector, multicasts, fallback and completion. Agents
or on two lines of one predictor entry         ack each multicast. The order of their completions and of their trainings is free.
two requests to one bank in one cycle          The bank grants one. The other waits at its port's head. Which one wins is free, and a
                                               waiting request is granted within four grants of others.
a NOTE and an INV on one set                   The bank applies them in grant order. A lookup sees every update of its set granted earlier
                                               at that bank, except dropped ones (see Exact predictor). Same-cycle order is free.
a training and a lookup on one set             As for a NOTE and an INV. The training takes a grant like a lookup.
two write-backs to one set                     Merged in the write buffer, the later one applied on top.
two allocations in one cycle                   Lowest free ID to the first pick, next lowest to the second. The first pick takes lane 0 if
                                               it is free, else lane 1. Allocations wait while a collector store cannot take their writes.
a fallback and a new issue for one lane        The fallback goes first.
two completions for one port in one cycle      Both are queued (a count-zero completion and a collector's completion). Their order is free.
several acks for one collector in one cycle    All are counted.
an ack for a collector being freed             Under the ack rule this cannot happen. An extra ack is counted by the collector or dropped
                                               (and then counted in STRAY_ACKS). One sampled at or before the first multicast handshake of
                                               the next request given that ID never counts for it. One sampled later can, and the outcome
                                               of that request is then not defined either.
a coarse training and a lookup at one index    The lookup reads the entry before or after the training. The order is free.
two trainings for one bank or port             The second finds the training entry full and is dropped, unless the first has left it.
a collector store written and read             A collector reads its rows only after its own writes have landed, so a fallback always
                                               carries its own line's address and destination.
register write against a lookup                See below.
=============================================  =========================================================================================

Register write against a lookup. A request that is accepted after ``cfg_ack`` has risen for a write
uses the new value. A request accepted before that uses the old or the new value. The fallback does not
depend on any register.

Counter read against events. A read returns the counter at one ``clk`` edge between the rise of
``cfg_req`` and the rise of ``cfg_ack``.


Checks in any traffic
---------------------

These rules hold in any traffic, whatever state the predictor is in:

* every accepted INV, UPGRADE and EVICT gets exactly one completion on its own port, and NOTEs and
  reserved requests get none,
* a first-round destination is not empty, leaves out r for INV and holds r for UPGRADE, and equals all
  of ``keep`` when force-broadcast was set,
* a fallback follows exactly when the first round was not a broadcast and its sharer acks were fewer
  than c, with the same ID and address and the destination given above,
* the status bits follow the acks,
* no multicast carries a collector ID whose earlier request still waits for acks.

The first-round source itself is exact in directed tests when DROPPED_WRITEBACKS and
DROPPED_TRAININGS stay unchanged and a request on a set is accepted at least 32 cycles after the last
ack of any collection on that set. Under the same conditions the coarse entry that a request reads is
exact too, counting from the last ack of the collection that trained it, provided no other
invalidating request waits at that port in that time. Outside such tests the testbench checks the rules above.


Registers
---------

The registers are 32 bits at byte addresses. An address not listed reads 0 and ignores writes, and
so does any address with ``cfg_addr[1:0]`` not zero. Bits not listed read 0. Writes to read-only
registers are ignored.

========  ==================  ======  =====  ===================================================================
address   name                access  reset  content
========  ==================  ======  =====  ===================================================================
0x0000    CONTROL             RW      0      [0] force-broadcast
0x0004    EXACT_MIN_CONF      RW      0      [1:0] least confidence for an exact first round
0x0008    COARSE_MAX_GROUPS   RW      8      [4:0] most group bits for a coarse first round
0x000C    STATUS              RO      \-     [5:0] COLLECTORS, [8] walk done, [9] core out of reset
0x0010    LOOKUPS             RO      0      lookups granted to banks (NOTE and invalidating, not training)
0x0014    MULTICASTS          RO      0      multicast handshakes, first rounds and fallbacks
0x0018    FALLBACKS           RO      0      fallbacks decided, counted as each is queued for a lane
0x001C    WRITEBACKS          RO      0      exact-predictor updates that change the set as read (not coarse)
0x0020    DROPPED_WRITEBACKS  RO      0      of those, dropped because the write buffer was full
0x0024    DROPPED_TRAININGS   RO      0      trainings dropped at a full training entry, counted nowhere else
0x0028    STRAY_ACKS          RO      0      acks that no collector counts (see Collection and completion)
0x002C    RESERVED_OPCODES    RO      0      requests with a reserved opcode
0x0030    COMPLETIONS         RO      0      completion handshakes
========  ==================  ======  =====  ===================================================================

EXACT_MIN_CONF resets to 0, so a vector that NOTEs have built is trusted from the first invalidation.
A broadcast asks for 63 or 64 acks and the four ack ports take four a cycle, so a workload whose first
rounds broadcast is held to about 0.06 invalidating requests a cycle by the ack ports alone.

The counters wrap at 32 bits. Core reset clears the counters and sets CONTROL, EXACT_MIN_CONF and
COARSE_MAX_GROUPS to their reset values. Register reset changes none of them.

A count-zero request counts in LOOKUPS and COMPLETIONS but not in MULTICASTS. A NOTE that would not
change its set counts in LOOKUPS but not in WRITEBACKS.


Register port
-------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, which may change in
the same ``cfg_clk`` cycle in which ``cfg_req`` rises, and from the next cycle holds all four stable
until ``cfg_ack`` rises. It then lowers ``cfg_req``. The slice raises ``cfg_ack`` when the access is done, with
``cfg_rdata`` valid for a read and 0 for a write, and keeps both until ``cfg_req`` falls. It lowers
``cfg_ack`` once ``cfg_req`` is low and its own handshake into ``clk`` is idle again. The master may
raise ``cfg_req`` again only after ``cfg_ack`` has fallen. ``cfg_rdata`` has no meaning while
``cfg_ack`` is low.

Each edge of ``cfg_ack`` follows the matching edge of ``cfg_req`` within 6 ``cfg_clk`` cycles, while
both clocks run and neither side is in reset. An access waits while the core is in reset and goes ahead
once it is out, during the walk too.


Resets
------

Both resets are asynchronous and active low. Each can be asserted alone, in any cycle, including in the
middle of a transfer on any port.

==========================  =====================================================  =====================================================
                            core reset ``rst_n``                                   register reset ``cfg_rst_n``
==========================  =====================================================  =====================================================
clears                      every request, collector, queue and credit, the        both sides of the register handshake
                            requester histories, the counters and the
                            configuration registers
leaves                      the register handshake, which goes on                  the configuration registers, counters and all
                                                                                   traffic
forces low at once          ``req<p>_ready``, ``cpl<p>_valid``, ``mc<m>_valid``    ``cfg_ack``
minimum low time            16 ``clk`` cycles                                      8 ``cfg_clk`` cycles (80 ns)
clocks that must run        ``clk``                                                ``cfg_clk`` and ``clk``
after release               ``req<p>_ready`` rises 260 to 264 cycles later         a held ``cfg_req`` is served, ``cfg_ack`` within
                                                                                   10 ``cfg_clk`` cycles of the release
==========================  =====================================================  =====================================================

A core reset drops every request in flight without a completion, and drops queued multicasts and
completions. The ``req<p>_ready`` figure above counts from the first ``clk`` edge that samples
``rst_n`` high. The predictor contents are cleared by the walk that follows, which takes 256 cycles after
the 4 cycles of the reset synchronizer.

In shift mode (``test_mode`` high) the resets bypass their synchronizers. The tester then changes
``rst_n`` and ``cfg_rst_n`` no earlier than 1 ns and no later than 4 ns after ``scan_clk`` rises.

A register reset abandons the access in flight. A write in flight takes effect whole or not at all,
because the address and data are held in registers that no reset clears. A read in flight returns no
data. The next access after the release is served normally.

The minimum lengths cover every flop that the reset must clear. Inside the block a reset takes two edges
of its clock to reach the logic and one more to clear it, since the logic resets synchronously. Every
pipeline, ack stage and credit path that the reset covers is cleared at that one edge. The core figure of 16
cycles leaves room for the mesh stop, which is reset by the same pin. The register figure of 8
``cfg_clk`` cycles also covers the core side of the handshake, which takes ``cfg_rst_n`` through its own
synchronizer in ``clk`` (under 5 ns).

No port takes a transfer while the logic behind it is in reset:

* ``req<p>_ready`` is low from the fall of ``rst_n`` until the walk has ended,
* ``cpl<p>_valid`` and ``mc<m>_valid`` are low while the core reset is asserted or synchronizing,
* acks sampled while the core logic is in reset are ignored, and the sender must hold
  ``ack<a>_valid`` low while ``rst_n`` is low and must never send, after a core reset, an ack of a
  multicast that went out before it,
* ``cfg_ack`` is low while the register reset is asserted or synchronizing, and a ``cfg_req`` that is
  high in that time is served only after the release.

With ``test_mode`` at 1 both reset pins act directly, without their synchronizers, and every clock
root is ``scan_clk``. Functional tests keep ``test_mode`` at 0.
