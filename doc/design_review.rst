Saffron-DIR design review
=========================

The plan was reviewed twice before design work by working concrete cases through it. Findings R1 to
R18 come from the first review and C1 to C4 from the second, which changed the architecture. Every
finding was fixed in the plan, or the reason for no fix is given. A finding is covered by a bench case,
a bench run, a protocol model or a flow check.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two INVs allocated in one cycle needed four writes into ``fakeregfile_64x64`` and two into
       ``fakeregfile_32x46``, each with a single write port. A lost write left the previous occupant's
       record, so a completion went to the wrong port and a fallback carried another line's address.
     - serious
     - Records are kept in flops. An allocation writes one row in each file through a two-entry write
       queue, and a collector reads its rows only after they have landed (landed flag).
     - ``test=directed`` check R1. Bench case with two allocations in one cycle and in consecutive cycles, checking each
       completion's port and tag and each fallback's address
   * - R2
     - Agent 5 upgrades with count 2 while agent 9 also holds the line. With 5 masked only one sharer
       could answer, and the fallback reached 5 as well. With 5 the only sharer the first round was a
       broadcast, the fallback set was empty, no ack came and the collector was never freed.
     - serious
     - The fallback goes out at most once and never empty, and a short count then completes with status
       bit 1. The handling of UPGRADE itself is now that of C1.
     - ``test=directed`` check R2. Bench cases for a sole-sharer upgrade, an upgrade with one other sharer, a count above 64 and
       force-broadcast with a short count, message model
   * - R3
     - Four NOTEs a cycle to four banks left no slot for their write-backs, and the plan had no rule for
       a full write buffer. The coarse table was asked for 1.4 accesses a cycle at the sustained load.
     - serious
     - NOTE no longer touches the coarse table. Bank write-backs skip unchanged sets, merge by set, and
       are dropped and counted when the buffer is full. The queue model gave 3.27 lookups a cycle with
       dropping against 2.72 with waiting.
     - ``test=directed`` check R3, ``test=peak``, ``test=workload``. Peak and workload runs (drop share reported), bench case reading one set on consecutive cycles
       with a write-back pending, pipeline model
   * - R4
     - A collector is held about 66 cycles, so 24 collectors carry 0.36 invalidating requests a cycle,
       not 0.4. At 16 collectors a workload with 10% invalidating requests runs out of collectors and
       lookups fall to about 2.4 a cycle.
     - serious
     - The hold time is derived in the plan. The workload keeps invalidations at 5% so that it measures
       the lookup path, and a saturation run records the carry rate of the chosen count. The 0.4 figure
       needs 27 collectors, and stays a listed miss if the chosen count is below that.
     - ``test=workload``, ``test=saturation``. Workload run, saturation run
   * - R5
     - Collector 3 waits for agents 10 and 20 when ``rst_n`` pulses. Agent 20's ack arrives after the
       reset and the walk, when collector 3 serves a new INV to agents 7 and 40. The stale ack and agent
       7's complete it while agent 40 still holds the line.
     - serious
     - The mesh stop is reset with the core, the sender holds the ack valids low while ``rst_n`` is low,
       and an ack for a free collector is dropped and counted.
     - ``test=core_reset``. Core reset in mid-traffic with the mesh model discarding acks in flight, stray-ack case
   * - R6
     - A core reset cleared the core side's acknowledge and read data while ``cfg_ack`` was rising, so
       the read data changed inside its set-up window.
     - serious
     - The core side of the handshake is reset by ``cfg_rst_n`` synchronized into ``clk``. An access
       already answered completes with the data read before the reset, and a new one waits.
     - ``test=reg_core_reset``. Core reset in each cycle of a register read and of a write
   * - R7
     - 20,000 um\ :sup:`2` of macros and about 8,000 um\ :sup:`2` of logic in a 300 x 188 um core is
       49.6%, not 53%. At 53% the core is about 291 x 182 um, which the drawn channels (24 um) and north
       band (54 um) overran by about 2 um each way.
     - serious
     - Channels of 20 um, a north band of 50 um and a trial core of about 291 x 182 um. The outline is
       recomputed from the measured area at RTL freeze.
     - floorplan check in CI (utilization, macro places)
   * - R8
     - Latency counted from other edges gave 7 cycles, but a bench stamping both handshakes sees 8, so
       the plan had no spare stage.
     - minor
     - Latency is defined handshake to handshake and is exactly 8. Both crossbars close in one cycle
       each.
     - ``test=latency``. Latency run at every bank
   * - R9
     - Training priority was given two ways. At fixed lowest priority a hot bank starved its training,
       and a single training queue for all banks then blocked every bank.
     - minor
     - One training entry per bank in the round robin, dropped and counted when full, with the
       collector freed.
     - ``test=directed`` check R9. Hot-bank case with a training pending
   * - R10
     - The coarse index had moved on with the port's history by the time the collection trained the
       table.
     - minor
     - The 10-bit index crosses north with the coarse bits and is kept in the collector record.
     - ``test=directed`` check R10, ``test=predict``. Case checking that training writes the entry at the lookup's index
   * - R11
     - An EVICT masked its requester field.
     - minor
     - Only INV masks its requester (after C1).
     - ``test=directed`` check R11. EVICT whose requester field names a sharer
   * - R12
     - A ready register could complete a transfer at the edge that starts a reset.
     - minor
     - The asynchronously asserted output of each reset synchronizer forces every ready, valid and
       acknowledge output low.
     - ``test=core_reset``. Reset asserted in the cycle of a handshake
   * - R13
     - Below 32 collectors an ack ID could alias onto a real collector.
     - minor
     - All five ID bits are decoded. An ID at or above ``COLLECTORS``, or of a free collector, is
       dropped and counted.
     - ``test=stray_acks``. Stray-ack case
   * - R14
     - A register reset could tear a write as the core side left reset.
     - minor
     - The address and data capture registers have no reset and load only when a request starts.
     - ``test=cfg_reset``. ``cfg_rst_n`` in each cycle of a write
   * - R15
     - The reserved M7 pattern came out different depending on the die edge it was counted from.
     - minor
     - The die width is a whole number of 0.192 um, three M7 pitches.
     - reserved-track occupancy script
   * - R16
     - The ready inputs could not go straight into a register.
     - minor
     - ``mc<m>_ready`` and ``cpl<p>_ready`` drive the loads of their own output register, which has a
       one-entry skid buffer, and the registers that record each handshake.
     - placed timing of those paths
   * - R17
     - By estimate, about 970 wires crossed the middle of the north band from east to west.
     - minor
     - Bank results run east on M6 over the vector macros instead.
     - congestion map of the first global route
   * - R18
     - The crossbar said to need the spare stage was the wrong one. X1 is longest at bank pair 3 (about
       270 um) and X2 at pair 0.
     - minor
     - Superseded by R8. The risks name both crossbars.
     - placed timing of X1 and X2
   * - C1
     - An UPGRADE from a requester whose copy is stale was counted against count minus one, and the
       requester was never sent an invalidate, so the line could end up with two owners.
     - serious
     - UPGRADE targets its requester and needs the full count. Only INV masks its requester, and the
       LLC returns data for an UPGRADE as for an INV.
     - ``test=directed`` check C1. Message model, bench case with a stale upgrade
   * - C2
     - Two allocations in each of two consecutive cycles overflowed the two-entry store write queues,
       which drain one write a cycle, and a write was lost.
     - serious
     - Stage A allocates only as many collectors in a cycle as both write queues can take after that
       cycle's drain. The rest wait in the lane queues.
     - ``test=directed`` check C2. Bench case with back-to-back double allocations, landed-flag assertion
   * - C3
     - The bank and set bits (``addr[2:0]`` and ``addr[10:3]``) overlapped the bits that select the LLC
       slice and the cluster, which are fixed for each port's lines. Each port reached a single bank
       and an eighth of the sets.
     - serious
     - The slice ignores ``addr[5:0]``. The bank is ``addr[8:6]``, the set ``addr[16:9]`` and the tag
       ``addr[45:17]``. The workload draws only one slice's lines.
     - ``test=workload`` check C3. Workload run, latency run at every bank
   * - C4
     - The asynchronously asserted reset outputs fed synchronous logic, so a reset edge could fall
       inside a running flop's set-up window.
     - serious
     - Two further flops of the same clock make the assertion synchronous before any logic uses it.
       The asynchronous output only forces the port handshake outputs low.
     - ``test=reg_core_reset`` and ``test=cfg_reset``. Reset cases at the minimum length from a random start and in each cycle of a transfer between
       clocks, crossing check of sign-off, reset fanout script
