# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed design of run r37 by unit (flow/picture_units.py, no wires): port slices and coarse tables west, the eight bank pairs with vectors north and tags south, collectors and issue unit in the north band](runs/r37-units.png)

The specification is in `doc/`: the plan with floorplan and clocking, the interface of ports and
registers, the floorplan note with the measured figures of the layout, the design review and the
integration notes. Runs, their records and the history of changes are in `runs/`.

## Status

**The layout of the present RTL (run r37, record `runs/r37-layout.rst`) gives SIGNOFF FAIL from `make
signoff`, and every own check passes (`OWN CHECKS PASS`, all 9 scripts).** Every sign-off item that
fails follows from one missed target, and each is now on the pending list: the specification's 3.0 sustained lookups a cycle on the interface
note's workload, which the slice sustains at 2.460 once its predictor has gathered the workload's
NOTEs. The block is therefore not signed off. Timing, clocks, routing, DRC, LVS, equivalence and the
RTL comparison pass; coverage, mutants, power and IR drop pass when judged on the workload run with
its rate check left out (`make function-rate-unchecked`).

The RTL mends two faults in the collectors that only acks breaking the ack rule reach. The ack and
sharer counts saturate, so extra acks can no longer wrap them and hold a collector for good; and a
collector whose fallback is queued decides only after that fallback's handshake, with only a first
round's handshake setting the issued flag, so a collector ID is never lent to the next owner while
a multicast of the old one still waits. The bench's stray_acks run holds three cases that fail on the
RTL before the mend.

Run r37 is `make final views THREADS=12` in a fresh clone of daf6dcf with an empty `build/`, beside
the locked limits. The electrical ECO's route was killed once by the machine running out of memory
(another job ran beside it) and was started again in the same clone; the ECO's inputs were unchanged
and it made the same 189 cell changes. The clone was pulled to later commits, which change only the
bench, documents, sign-off configuration and the pending list, before its views were committed
(7fd7cdb) and `make signoff THREADS=12` ran there. It gave:

    SIGNOFF FAIL saffron_dir (not signed off): 22 passed; failed: power, ir; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record

with `lock` and `rebuilt` passing (tool's lines in `runs/r37-signoff.txt`). `power` and `ir` failed
there only because their pending rows were committed while the run went on, after the tool had read
the list. `signoff run --only power,ir` at 49b6bb1 on the same build, with the rows in place, gave
`SIGNOFF PARTIAL saffron_dir (not signed off): 0 passed; open: power, ir`. The release bars were not run, since items are open. The floorplan note's
measured figures and the port-register insertion in the integration notes are still r36's, because
`make floorplan-figures` was not run on r37.

Open (rows in `signoff/pending`):
- The specification's 3.0 sustained lookups a cycle are missed on the interface note's workload. The
  workload run reads 3.104 over cycles 1,500 to 5,500 after reset and 2.460 over cycles 20,000 to
  40,000 (run r37). As the exact vectors gather the NOTEs' requesters, the first rounds grow from
  about 5 agents to about 10 and a third of the invalidating requests need a fallback. In that window
  3.69 acks arrive a cycle on the four ack ports, and 14.9 of the 16 collectors wait for their last
  ack. The workload run now fails, and with it the goal, the run's two gate-level simulations, and
  the checks that need every run to pass: coverage, mutants, power and IR drop. Those four pass on a
  design file whose workload run leaves the rate check out (below).
- Above the 5% share the rate falls further (run r34, over the start-up window): at 13%, the share
  that the specification's collector sizing implies, the slice makes 1.51 to 1.57 lookups a cycle. Its
  16 collectors are all busy, and the requests waiting for one keep their port's credits, so ready
  falls for NOTEs too. With 32 collectors it makes 2.07 to 2.12, because a port with all eight
  completion credits taken is not ready either.
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24. A collector
  is held 76.50 cycles against the 66 derived, 6.23 of them in fallbacks that all follow a dropped
  bank training (run r24). Two changes measured outside the frozen RTL (branch
  `collector-prototypes`) lift it to 0.238. They alter the interface note's collection rules and are
  not taken into this release.

`make function-rate-unchecked`, with the files of e3e0065: design, bench (17 of 17), coverage (99.60%
of lines, 97.05% of branches) and mutants (100% of all, 90% of control) pass. In r37's build at
49b6bb1, power (99.75 mW) and IR drop
(1.43% on VDD, 0.96% on VSS) pass their items, and each also fails one item that says the pending row
for that check covers nothing in that run. CI does not run it.

Release 1.1 (commit a2d67f6, views of r30) holds the RTL before the collector repairs. The views under
`views/` are now r37's; no release has been named from them.

Weaknesses found along the way:
- Two control mutants survive, in orders that the specification leaves free (run r02, drawn again
  in r23 and r25-assertions): the collectors' service arbiter restarting its round robin from
  collector 0 after an idle cycle (104), and a bank's write buffer draining its lowest entry first
  instead of in rotation (112).
- RTL assertions were judged from the first edge, and from a random start 19 of the 30 fired before
  the reset reached the synchronizer's last flops. They now wait for the first synchronized reset of
  their clock domain (r25-assertions). The closed gate is reached only from a random start, which
  sign-off's RTL bench does not use, so sign-off's branch coverage misses those eight branches
  (96.64% against 99.04%).
- Margins are thin in r37: setup +6.49 ps (bank 3's merge register), shift-mode hold +4.31 ps and
  functional hold +8.67 ps at FF. The ECO kept 79 flavour steps on the core clock's tail cells and
  needed no useful-skew swap.
- The ECO's clock swaps (tails and useful skew) are judged in the functional mode only, at its two
  corners, with the core clock's spread read at SS. Shift-mode hold is judged after them by the
  ECO's check of both modes, which can undo a data swap but not a clock swap. In r37 shift hold
  passed. The trimming's percentile rule and the useful-skew rule have no test of their own; they ran
  in r36 and r37 (records).
- In r37 the global route's repair ended at -3.45 ps, and setup on the extracted wires of the first
  detailed route was -29.90 ps, which the electrical ECO mended (189 cells changed, 100 hold buffers).
- The flow's shift-mode timing read the path from `scan_in[7]` to the first flop of its chain at no
  less than +8.4 ps in r33, where sign-off read -2.9 ps; the two readings were not reconciled. The
  constraints set input delays from clock arrivals measured as they are read, so a session that reads
  them before the extracted wires gets other delays (218.45 against 227.67 ps on that port in the
  functional mode). The ECO's hold buffers at a 10 ps margin mended the path in r35.
- r37's electrical ECO route was killed once when the machine ran out of memory, with sign-off's
  function checks running beside it, and was started again in the same clone. The ECO's first step
  made the same 189 changes both times; r31 showed that a rebuild at 12 threads repeats byte for
  byte, which was not shown for r37.
- The pending rows for power and IR drop were added while r37's `make signoff` ran, after the tool
  had read the list, so that run gave SIGNOFF FAIL on those two checks. Their errors are the
  workload run's rate check on the final netlist.
- The workload's rate does not settle within a run that the bench can afford. A scratch build of the
  bench that printed every 2,500 cycles (run r37, not kept) read 2.25 to 2.56 lookups a cycle over
  cycles 25,000 to 47,500 and about 3.0 again from cycle 67,500. After about 80,000 cycles the
  workload no longer holds its 5% share, because the bench's generator puts a NOTE in place of an
  invalidating request when it finds no line with 1 to 4 holders. The figure of 2.460 is the trough
  of that transient.
- With the workload run failing, CI's function step cannot judge coverage and mutants, and CI does
  not run `make function-rate-unchecked`. In that run's draw no mutant fell in the collectors' mended
  logic (saturating counts, the fallback-waiting flag, the lanes' fallback bit). Each of its power and
  IR checks fails one item, the tool's notice that the pending row for the check covers nothing there.
- In the bench a second multicast that a collector sends too early is reported as a wrong first
  round and not recorded as a fallback, so a check that expects no fallback cannot see it.
- In r30 and r31 (RTL before the repair) the incremental reroute at global route took setup from
  +1.40 to -24.70 ps on a 62-load buffer net in bank 6's merge register (trial t31); a second
  incremental round took it to -2.38 ps (trial t32, not in the flow). In r33 the reroute kept
  +1.76 ps; r36 ended global route at -7.50 ps.
- The bench does not catch the collectors' issued flag taken out of the count stage alone: it still
  qualifies the decode one edge earlier, and the only difference, an ack decoded at its collector's
  release edge counted as stray or not, is left free by the interface note's STRAY_ACKS rule for extra
  acks. The strays_above_busy case has no first multicast of collector 0 on lane 1, and a fault that
  lets one collector's multicast set another's flag through an ID bit stuck at 0 was not caught by
  it. The extra_ack_past_count case places the extra ack only between the multicast and the real acks.
- The SLVT clock tree (r30) adds about 1,260 SLVT cells and 1.1 mW on the workload. In r37 the latest
  register (410.4 ps routed, after the ECO's tail swaps) sets the insertion, 39.6 ps within the
  limit. The memories lead the earliest register by 31.9 ps at SS.
- Every own clock-check figure up to r28's `make signoff` was read without wires (289.2 to 340.4 ps
  at SS where the wires give 455.6 to 512.3 ps), and the check passed on that. The records of r23 to
  r27 keep those figures as they were printed; the fix and its test on a partly routed case came in
  0b4fd3c.
- The shift-mode hold swaps are still chosen on the functional slack written before them (40 ps
  floor). The check of both modes afterwards (`flow/eco_modes.tcl`) undoes a harmful one, but repairs
  nothing, so an undone swap can leave the miss that it was made for. Such misses are listed as
  `ECO unmet` lines.
- OpenSTA here keeps one set of constraints for both corners, so the ECO switches modes by clearing
  the timing data (`sta::clear_sta`) and reading the constraints and the SPEF again. The sign-off
  helper that the constraints source keeps its own record of reference-pin input delays, which the
  switch empties.
- Any cell that the electrical ECO changes costs a full detailed route (65 minutes at 12 threads in
  r37, for 189 changed cells): routing around the existing wires did not fit in this machine's
  memory. With the 30%
  margin and the second slew repair at global route, r27, r28 and r30 needed none; in r27 one net
  was still read over the ECO's 5% margin, which the repair left as it was, and sign-off's
  electrical check passes it.
- The chains now end wherever the tree walk cuts them, so the scan port wires grew from 3,587 to
  6,297 um (run r25); global route buffers them.
- The kit's `asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz` is the 2025 release under the older
  name, so at FF the SIMPLE RVT cells come from the release that the flow means to leave out.
- In this OpenROAD, timing in shift mode with `scan_en` held at 1 leaves 17,900 of 19,709 flops
  without a rising clock (the kit's clock gates). The flow and the own check free `scan_en` there;
  sign-off times those flops itself.
- The kit's technology LEF has no antenna rules, so the antenna figure of 0 says nothing.
- The GDS holds the 22 memories as empty cells, because the kit's fake memories have no layout.
- The hand-off SDC files source the common file by its repository path and the sign-off command's
  `sdc.tcl`, so they are read from the repository's root on a machine with that command.
- Only shift is a timed test mode. A capture cycle under `scan_clk` is not constrained.

## Targets against measured results

Figures from run r37 (record `runs/r37-layout.rst`: `make final views` in a clean clone of daf6dcf,
then `make signoff` at 7fd7cdb with its own checks) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +6.49 ps worst over both modes and every corner (bank 3, merge_valid); -29.9 ps on the first route's extracted wires, mended by the electrical ECO | r37 | closed, thin |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | shift +5.63 ps (SS), +4.31 ps (FF); functional +14.3 ps (SS), +8.67 ps (FF) | r37 | closed, thin |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r37 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 30.6 ps at most at SS (limit 62.5) | r37 | closed |
| scan | 16 balanced chains | 16 chains of 1,232 or 1,233 flops (19,717), stitched along the clock tree; the shift simulation passes through every chain | r37 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7, on RTL and on the final netlist | r37 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r37 bench | closed |
| sustained lookups per cycle on the interface note's workload (5% invalidating requests) | at least 3.0 | 2.460 over cycles 20,000 to 40,000 after reset (3.104 over cycles 1,500 to 5,500), with 7.15% of predictor updates dropped over the run | r37 bench | missed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r37 bench | missed, see below |
| sustained lookups per cycle above 5% invalidating requests, uniform addresses | at least 3.0 | over cycles 1,500 to 5,500: 2.70 to 2.71 at 7%, 2.00 at 10% and 1.51 to 1.57 at 13% (2.81 to 2.91, 2.46 to 2.51 and 2.07 to 2.12 in a measurement build with 32 collectors). 13% is the share at which the specification's 0.4 invalidating requests a cycle meet three lookups. The 16 collectors are all busy from 10% on, and the requests waiting for one keep their port's credits. With 32, a port with all eight completion credits taken holds back its NOTEs as well | r34 | missed |
| cells | about 50,000 (limit 100,000) | 85,720 synthesized; 91,828 placed with tree, repair and hold buffers (2,085 hold buffers) | r37 | over the estimate, within the limit |
| SLVT share | at most 28% | 9.50% of the final cells (8,728 of 91,828; the tree's buffers among them) | r37 own checks | closed |
| outline | 1.6:1, 53% at the start | die 322.368 x 201.48 um (1.600:1, 64,951 um2 against the goal of 65,454); core 317.844 x 198.72 um, 55.8% routed | r37 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after each of the two detailed routes, DRC deck passes | r37 | closed |
| reserved M7 tracks | no block wire on any, open in the abstract | no shape on any of 1,679 reserved tracks; the LEF leaves all 1,679 open | r37 own checks | closed |
| static IR drop per rail | at most 2% | 1.43% on VDD (9.98 mV), 0.96% on VSS, judged on the workload run without its rate check (`make function-rate-unchecked`); sign-off's own ir check cannot run while that run fails | r37 | closed by the stand-in run, open in sign-off |
| clock slew | sign-off's 60 ps | 38.6 ps (sign-off's clock slew figure) | r37 | closed |
| slew and capacitance on signal nets | 0.32 ns, Liberty's capacitance | sign-off's electrical check passes every item | r37 | closed |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps, memories at most 100 ps ahead) | own limits | clk registers: 365.3 to 410.4 ps at SS (skew 45.09 ps) and 226.7 to 267.1 ps at FF (40.42 ps), memories 333.5 to 361.0 ps at SS; scan_clk: 453.5 to 502.1 ps at SS (skew 48.60 ps) | r37 own checks | closed |
| power on the workload | reported | 99.75 mW over the whole workload run (41,798 cycles), on the workload run without its rate check; sign-off's own power check cannot run while that run fails | r37 | reported by the stand-in run |
| coverage | 90% lines and branches | 99.60% lines, 97.05% branches on the bench with the workload's rate check left out; sign-off's own coverage check cannot run while the workload run fails | r37 | closed by the stand-in run, open in sign-off |
| mutants | 85% all, 70% control | 100% all, 90% control on the bench with the workload's rate check left out (survivors 104 and 112 in control logic); sign-off's own check cannot run while the workload run fails | r37 | closed by the stand-in run, open in sign-off |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; the RTL comparison passes, 76 of 61,863 compare points by 20,000 random cycles | r37 | closed |
| sign-off | SIGNOFF PASS from one `make signoff` on a clean checkout, and every own script passes | SIGNOFF FAIL: 22 passed (lock and rebuilt among them); failed power and ir, whose pending rows came after the run had read the list; open bench, coverage, mutants, gatesim and goals, all from the missed sustained lookups; `OWN CHECKS PASS`, all 9 scripts | r37 | open |
| release bars | `signoff run --release` passes | not run: items are open | r37 | open |

The collector count was set by the rule of the plan: the value within 16 to 32 that comes nearest
50,000 cells. No value reaches it, because the lane queues and the banks' write buffers hold most of
the cells (run r01), and 16 collectors carry about half of the 0.4 invalidating requests a cycle that
24 were planned for.

## Tools and commands

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and rumur for the protocol
models.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: reference-model and own-check tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database |
| `make function-rate-unchecked` | sign-off's design, bench, coverage and mutants checks (`RATE_UNCHECKED_CHECKS`) on a design file written from `design.json` whose workload run leaves out its check of the sustained rate, because those checks need every run to pass |
| `make model` | the two Murphi models and their variants (outside CI, about 5 minutes; rumur from its Debian package) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/saffron_dir/` |
| `make eco-electrical` | on the routed database's extracted wires: slew repair with `test_mode` and `scan_en` free, sizing for setup and hold buffers; where it changes cells, every net is routed again (65 minutes at 12 threads in r37) |
| `make eco` | threshold swaps on the routed database: the core clock's tail cells, then data cells for setup, a capturing register's clock cell where setup is still missed, and data cells for hold, in functional mode and then in shift mode, listed in their own sessions and made in another (after `eco-electrical`) |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |
| `make floorplan-figures` | the floorplan note's figures from the routed database and the sign-off report: X1 and X2 buses per bank with wire by layer and worst setup slack at SS, M7 use, clock at the port registers, latency per bank, IR drop per rail |
| `make read-back-views` | reads every hand-off view back once in a fresh session (OpenROAD, and KLayout for the GDS) |
| `make picture-units` | the layout picture by unit, without wires (`UNITS_DESIGN`, `UNITS_PICTURE`) |
| `make synth-units` | the flow's synthesis with the plan's units kept as modules, for the cells per unit |

`build/` may be a link to a folder with room for about 20 GB.
