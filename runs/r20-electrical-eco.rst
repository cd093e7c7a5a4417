r20: electrical ECO on r19's routed database (failed)
=====================================================

``make eco-electrical THREADS=8`` on r19's ``5_route/eco.odb``, four attempts at commits 70e6a46 to
6e3aa6f. None reached a routed database; the figures below are from the stage's log.

===========  ==========================================  ============================================
attempt      repair read                                 result
===========  ==========================================  ============================================
1 (70e6a46)  global-route parasitics on the routed db    ``[ERROR RSZ-0074]``: a net's routes reached
                                                         3 of its 4 pins; repair stopped
2 (5a708fc)  Steiner estimates                           2 nets repaired; bank 2's scan-enable branch
                                                         read under the limit that sign-off found it
                                                         over; routing stopped with DRT-1231
3 (5f0b8d0)  Steiner estimates, fill after routing       routing stopped with DRT-1231 again, on the
                                                         same untouched net
4 (6e3aa6f)  extracted wires, 10% slew margin            ``Found 17 slew violations``, ``Resized 1
                                                         instances``, ``Inserted 18 buffers in 17
                                                         nets``; 19 cells changed, 32 nets to route;
                                                         the process was killed for lack of memory
                                                         3 min into routing
===========  ==========================================  ============================================

DRT-1231 named ``u_collectors.g_collector[1].groups[1]$_SDFF_PP0_/SE`` (net15515), far from any
changed cell. Commit 5f0b8d0 put the stop down to fill placed before routing; that was wrong, since
attempt 3, with fill after routing, stopped on the same pin.

Memory in attempt 4, from the router's own lines (``elapsed time = 00:03:06, memory = 43072.39
(MB)`` at 20% of the first pass) against r19's detailed routing from guides alone (26,181 MB at a
comparable point, 41,205 MB peak over the whole run at 12 threads). The session held 7 GB before
routing began (parasitics of both corners), against 3 GB in the main flow, so most of the growth
came from routing around the existing wires. The machine has 47 GB.

Diagnosis and fixes (commits 90b0536, 01ea0ab):

- The nets over the limit are test nets that both modes hold constant, which repair leaves alone.
  Global routing's repair now lifts the case analysis on test_mode and scan_en while repair_design
  runs, with a 10% slew margin, and reports slew with them free
  (``5_route/repaired_electrical.rpt``), so that the routed design should need no ECO.
- The ECO stays as the last pass on extracted wires, with a 5% margin. Routing runs in a session
  of its own, and only where repair changed cells; it then takes out every signal wire and routes
  afresh from the guides, which is what the main flow's detailed routing does within memory.
