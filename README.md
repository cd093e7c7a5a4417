# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed design of run r36 by unit (flow/picture_units.py, no wires): port slices and coarse tables west, the eight bank pairs with vectors north and tags south, collectors and issue unit in the north band](runs/r36-units.png)

The specification is in `doc/`: the plan with floorplan and clocking, the interface of ports and
registers, the floorplan note with the measured figures of the layout, the design review and the
integration notes. Runs, their records and the history of changes are in `runs/`.

## Status

**The layout of the present RTL gives SIGNOFF PASS from `make signoff`, and every own check passes
(run r36, record `runs/r36-layout.rst`).** One target of the specification is missed, and another holds only at the
interface note's workload (below). The RTL repairs the collectors (an ack counts only after the first
multicast handshake of its collector's current owner, and a collector decides once its count
reaches the number of agents targeted) and the request ports (they accept without the reset
synchronizer's asynchronous output).

Run r36 is `make final views THREADS=12` in a fresh clone of 6bd4632 with an empty `build/`, beside
the locked limits. The clone was pulled to 230d319 during the electrical ECO's route and to 65dab23
after the first pass of the threshold-swap ECO, which was then redone with everything after it; those
commits change only that ECO's scripts, so every earlier stage has the same inputs as at 65dab23. The
views were committed (f205adc), and `make signoff THREADS=12` there found every stage up to date. It
gave `SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
with `lock` and `rebuilt` passing (tool's lines in `runs/r36-signoff.txt`; `record` is not applicable
in a `--record` run, which wrote `runs/signoff.csv`). The release bars (`signoff run --release`) on
the same build at 4ebac0e gave `SIGNOFF PASS saffron_dir: 30 passed; not applicable: frozen, antenna,
levels, faults` (`runs/r36-release.txt`). No single uninterrupted run of one commit made this layout.

The clock tree now puts each memory clock pin that it moves up the tree behind a buffer of its own.
In r33 and r35 three such pins (25 fF each) had come straight onto one level-4 net, and `clk` reached
its registers with about 100 ps of skew at SS, against the project's 60 ps. The threshold-swap ECO also trims the
tails of the core clock's arrivals and, where setup is still missed, delays the capturing register's
clock by a slower flavour of its last clock cell; no wire moves for either.

Closed in r36 by sign-off: setup and hold in both modes at every corner, clock slew and port-register skew,
electrical, static IR drop, the RTL comparison, routing with every third M7 track kept free, DRC, LVS
as far as the kit allows, equivalence, crossings, structure, the bench on RTL and on the final
netlist, coverage and mutants, the grid, power, placement and macros, and the own checks of the table below marked closed. Both protocol models pass (run r25-model).

Release 1.1 (commit a2d67f6, views of r30) holds the RTL before the repair. The views under `views/`
are now r36's, and their release bars pass; no release has been named from them yet.

Open (rows in `signoff/pending`):
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24. A collector
  is held 76.50 cycles against the 66 derived, 6.23 of them in fallbacks that all follow a dropped
  bank training (run r24). Two changes measured outside the frozen RTL (branch
  `collector-prototypes`) lift it to 0.238. They alter the interface note's collection rules and are
  not taken into this release.
- The specification's 3.0 sustained lookups a cycle are met on the interface note's workload, whose
  share of invalidating requests is 5%, and missed above it (run r34). At 13%, the share that the
  specification's collector sizing implies, the slice makes 1.51 to 1.57 lookups a cycle. Its 16
  collectors are all busy, and the requests waiting for one keep their port's credits, so ready falls
  for NOTEs too. With 32 collectors it makes 2.07 to 2.12, because a port with all eight completion
  credits taken is not ready either.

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
- Margins are thin in r36: setup +3.08 ps, shift-mode hold +6.34 ps and functional hold +8.94 ps at
  FF, clock slew 56.3 ps against 60. The setup margin rests on useful skew: bank 6's merge register
  is clocked later by one balancing stage made RVT in the ECO.
- The ECO's clock swaps (tails and useful skew) are judged in the functional mode only, at its two
  corners, with the core clock's spread read at SS. Shift-mode hold is judged after them by the
  ECO's check of both modes, which can undo a data swap but not a clock swap. In r36 shift hold
  passed. The trimming's percentile rule and the useful-skew rule have no test of their own; they ran
  once, in r36 (records).
- r36's first detailed route gave setup -49.5 ps on its extracted wires (r33: -41.4 ps), and the
  global route's repair ended at -7.50 ps (r33: +1.76 ps). The tighter tree took the chance skew that
  the bank merge paths had had: the merge register's clock arrived 54 ps before its launching lookup
  register's.
- The flow's shift-mode timing read the path from `scan_in[7]` to the first flop of its chain at no
  less than +8.4 ps in r33, where sign-off read -2.9 ps; the two readings were not reconciled. The
  constraints set input delays from clock arrivals measured as they are read, so a session that reads
  them before the extracted wires gets other delays (218.45 against 227.67 ps on that port in the
  functional mode). The ECO's hold buffers at a 10 ps margin mended the path in r35.
- r36 is a clean clone of 6bd4632 whose threshold-swap ECO ran at 65dab23 (after a first pass at
  230d319), so no single uninterrupted run of one commit made it. The earlier stages' inputs are the
  same in those commits, and r31 showed that a rebuild at 12 threads repeats byte for byte, but that
  was not shown for r36.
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
- The SLVT clock tree (r30) adds about 1,260 SLVT cells and 1.1 mW on the workload. In r36 the latest
  register (427.7 ps routed, after the ECO's tail swaps) sets the insertion, 22.3 ps within the
  limit. The memories lead the earliest register by 29.2 ps at SS.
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
- Any cell that the electrical ECO changes costs a full detailed route (59 minutes at 12 threads in
  r36, for 289 changed cells): routing around the existing wires did not fit in this machine's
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

Figures from run r36 (record `runs/r36-layout.rst`: `make final views` in a clean clone of 6bd4632,
pulled to 65dab23 for the threshold-swap ECO and after, then `make signoff` at f205adc with its own
checks) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +3.08 ps worst over both modes and every corner (bank 6, merge_valid); -49.5 ps after the first route, -6.6 ps after sizing and the second route, -4.2 ps after threshold swaps, +3.1 ps once one balancing stage in front of the merge register went RVT | r36 | closed, thin |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | shift +17.2 ps (SS), +6.34 ps (FF); functional +24.5 ps (SS), +8.94 ps (FF) | r36 | closed |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r36 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 18.5 ps at most at SS (limit 62.5) | r36 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops, stitched along the clock tree; the shift simulation passes through every chain | r36 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7, on RTL and on the final netlist | r36 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r36 bench | closed |
| sustained lookups per cycle on the interface note's workload (5% invalidating requests) | at least 3.0 | 3.104, with 11.07% of predictor updates dropped (3.067 to 3.148 over seeds 1 to 4 in r34) | r36 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r36 bench | missed, see below |
| sustained lookups per cycle above 5% invalidating requests, uniform addresses | at least 3.0 | 2.70 to 2.71 at 7%, 2.00 at 10% and 1.51 to 1.57 at 13% (2.81 to 2.91, 2.46 to 2.51 and 2.07 to 2.12 in a measurement build with 32 collectors). 13% is the share at which the specification's 0.4 invalidating requests a cycle meet three lookups. The 16 collectors are all busy from 10% on, and the requests waiting for one keep their port's credits. With 32, a port with all eight completion credits taken holds back its NOTEs as well | r34 | missed |
| cells | about 50,000 (limit 100,000) | 85,979 synthesized; 92,453 placed with tree, repair and hold buffers (2,540 hold buffers) | r36 | over the estimate, within the limit |
| SLVT share | at most 28% | 9.90% of the final cells (9,153 of 92,453; the tree's buffers among them) | r36 own checks | closed |
| outline | 1.6:1, 53% at the start | die 322.368 x 201.48 um (1.600:1, 64,951 um2 against the goal of 65,454); core 317.844 x 198.72 um, 52.99% at the start, 55.5% routed | r36 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after each of the two detailed routes, DRC deck passes | r36 | closed |
| reserved M7 tracks | no block wire on any, open in the abstract | no shape on any of 1,679 reserved tracks; the LEF leaves all 1,679 open | r36 own checks | closed |
| static IR drop per rail | at most 2% | 1.43% on VDD (10.0 mV), 0.88% on VSS | r36 | closed |
| clock slew | sign-off's 60 ps | 56.3 ps at TT at the worst pin (bank 6) | r36 | closed |
| slew and capacitance on signal nets | 0.32 ns, Liberty's capacitance | sign-off's electrical check passes every item | r36 | closed |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps, memories at most 100 ps ahead) | own limits | clk registers: 381.6 to 427.7 ps at SS (skew 46.11 ps) and 243.1 to 283.3 ps at FF (40.19 ps), memories 352.4 to 386.7 ps at SS; scan_clk: 543.9 to 593.3 ps at SS | r36 own checks | closed |
| power on the workload | reported | 98.43 mW (r35: 97.96 mW) | r36 | reported |
| coverage | 90% lines and branches | passes (99.40% lines, 96.69% branches) | r36 | closed |
| mutants | 85% all, 70% control | pass (100% all, 90% control); survivors 104 and 112 in control logic | r36 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; the RTL comparison passes, 76 of 61,791 compare points by 20,000 random cycles | r36 | closed |
| sign-off | SIGNOFF PASS from one `make signoff` on a clean checkout, and every own script passes | SIGNOFF PASS: 29 passed (lock and rebuilt among them); `OWN CHECKS PASS`, all 9 scripts. The build is a clean clone whose threshold-swap ECO ran at a later commit (above), not one uninterrupted run | r36 | closed, with that reserve |
| release bars | `signoff run --release` passes | SIGNOFF PASS: 30 passed (record among them: the 28 figures equal those of runs/signoff.csv), on r36's build at 4ebac0e (tool's lines in `runs/r36-release.txt`) | r36 | closed |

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
| `make model` | the two Murphi models and their variants (outside CI, about 5 minutes; rumur from its Debian package) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/saffron_dir/` |
| `make eco-electrical` | on the routed database's extracted wires: slew repair with `test_mode` and `scan_en` free, sizing for setup and hold buffers; where it changes cells, every net is routed again (59 minutes at 12 threads in r36) |
| `make eco` | threshold swaps on the routed database: the core clock's tail cells, then data cells for setup, a capturing register's clock cell where setup is still missed, and data cells for hold, in functional mode and then in shift mode, listed in their own sessions and made in another (after `eco-electrical`) |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |
| `make floorplan-figures` | the floorplan note's figures from the routed database and the sign-off report: X1 and X2 buses per bank with wire by layer and worst setup slack at SS, M7 use, clock at the port registers, latency per bank, IR drop per rail |
| `make read-back-views` | reads every hand-off view back once in a fresh session (OpenROAD, and KLayout for the GDS) |
| `make picture-units` | the layout picture by unit, without wires (`UNITS_DESIGN`, `UNITS_PICTURE`) |
| `make synth-units` | the flow's synthesis with the plan's units kept as modules, for the cells per unit |

`build/` may be a link to a folder with room for about 20 GB.
