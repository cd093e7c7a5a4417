# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed design of run r30 by unit (flow/picture_units.py, no wires): port slices and coarse tables west, the eight bank pairs with vectors north and tags south, collectors and issue unit in the north band](runs/r30-units.png)

The specification is in `doc/`: the plan with floorplan and clocking, the interface of ports and
registers, the floorplan note with the measured figures of the layout, the design review and the
integration notes. Runs, their records and the history of changes are in `runs/`.

## Status

**One uninterrupted `make signoff` from a clean checkout gives SIGNOFF PASS, and every own script
passes; one target of the specification is missed.** Run r31 is `make signoff THREADS=12` in a fresh
clone of commit 6661582 with an empty `build/`, beside the locked limits (2 h 59 min; record
`runs/r31-signoff.rst`). It gave `SIGNOFF PASS saffron_dir: 29 passed; not applicable: frozen,
antenna, levels, faults, record`, with `lock` and `rebuilt` passing (`record` is not applicable in a
`--record` run, which writes `runs/signoff.csv`; the file came out unchanged), and `OWN CHECKS
PASS`: `clk` reaches its registers at 374.8 to 419.5 ps at SS (skew 44.70 ps; limits 450 and 60 ps)
and `scan_clk` at up to 507.5 ps (limit 600). At the same thread count it rebuilt run r30 exactly:
the final DEF, netlist, timing models and LEF are byte for byte equal to r30's. The release bars on
r31's build at 6661582 (`signoff run signoff/saffron_dir.toml --release -j 12`) gave `SIGNOFF PASS
saffron_dir: 30 passed; not applicable: frozen, antenna, levels, faults`, with `lock`, `rebuilt` and
the record's 28 items passing (tool's lines in `runs/r31-release.txt`).

Release 1.1 is commit a2d67f6 and the documents after it, with the views of r30 under `views/`,
which r31 rebuilt unchanged. The row in `signoff/pending` names a target that no sign-off check
judges, and the release verdict does not count it.

Run r30 (fresh clone of 1ab1668, the commit that made the clock tree SLVT) had failed only
`rebuilt`, because the committed views were still r27's while the faster tree moved every port arc
(record `runs/r30-signoff.rst`); its views were then committed (a2d67f6).

Closed in r31 (figures equal to r30's): setup and hold in both modes at every corner, clock slew and
port-register skew, electrical, static IR drop, the RTL comparison, routing with every third M7
track kept free, DRC, LVS as far as the kit allows, equivalence, crossings, structure, the bench on
RTL and on the final netlist, coverage and mutants, the grid, power, placement and macros, and the
own checks of SLVT share, reserved tracks, the LEF abstract, the scan shift through all 16 chains,
the four-state reset simulation, and the skew and insertion delay of every clock. Both protocol
models pass (run r25-model). Hold buffers fell from 13,733 (r23) to 2,089 (1,827 after the tree, 182
in shift mode, 80 at global route), since the memories' clock pins have their own target ahead of
the registers (runs r27a, r27, r30).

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
- Hold margins are thin: shift mode +4.66 ps at FF (r30; +1.10 ps in r27 and r28), at
  `u_scheduler.g_launch[6].held_requester[5]` behind `scan_in[4]`, whose input delay follows the
  registers' mean clock arrival; functional +8.04 ps at FF. Both ECO passes take endpoints within a
  few ps.
- Setup before the threshold swaps was -43.5 ps in r30 against -22.0 ps in r28, and the ECO needed
  53 swaps against 30. The setup repair at global route ended at +1.4 ps, and the incremental route
  after the hold repair left -24.7 ps on a bank's merge register (r28: +1.1 ps). A replay of the
  global-route stage on r30's tree database (trial t31, 3 threads, the same figures) read +1.40 ps
  after setup repair, hold repair, slew repair and legalisation alike, and -24.70 ps only once
  `global_route -end_incremental` had rerouted the changed nets: on `u_bank_6.merge_valid` the wire
  of a 62-load buffer net to one OA222 input went from 41.6 to 72.2 ps (slew at the pin 149.6 to
  227.0 ps). The estimate did not move through legalisation (up to 20.3 um of displacement), so the
  repair judged that net on a wire it no longer had after the reroute; which change made the net
  dirty (a moved load or a repair on it) was not identified. A second setup repair
  after the reroute was tried in the same replay and stopped with EST-0104 (inconsistent parasitics
  state). Trial t32 (fresh clone of 0d62dac, 12 threads, `runs/t32-global-route-round2.tcl`, record
  `runs/t32-global-route-round2.rst`) opened a second round with `global_route -start_incremental`
  and estimated on the rerouted guides. The setup repair then reached +0.52 ps (3 buffers, 27
  resizes), and -2.38 ps after slew repair, legalisation and the reroute (TNS -40.21 to -2.54 ps).
  The flow is unchanged, because a changed stage would change every view and need a new clean run.
  The threshold-swap ECO closes the path. The second round is the first candidate for the next
  release; its effect after detailed routing was not measured.
- The SLVT clock tree (r30) adds 1,260 SLVT cells and 1.1 mW on the workload. Its stages were sized
  to the 97th percentile of the leaves after the swap, so the latest leaf (419.5 ps routed) sets the
  insertion, 30.5 ps within the limit. The memories lead the earliest register by 24 ps at SS.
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
- Any cell that the electrical ECO changes costs a full detailed route (about 50 minutes at 12
  threads): routing around the existing wires did not fit in this machine's memory. With the 30%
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

Figures from run r31 (record `runs/r31-signoff.rst`: one `make signoff` from a clean clone of 6661582;
own checks on its build, whose figures equal r30's) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +7.1 ps worst over both modes and every corner (bank 5, merge_valid); -43.5 ps before the 53 functional threshold swaps | r31 | closed |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | shift +15.3 ps (SS), +4.66 ps (FF); functional +24.4 ps (SS), +8.04 ps (FF) | r31 | closed |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r31 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 16.9 ps at most | r31 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops, stitched along the clock tree; the shift simulation passes through every chain | r31 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7, on RTL and on the final netlist | r31 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r31 bench | closed |
| sustained lookups per cycle on the interface note's workload (5% invalidating requests) | at least 3.0 | 3.104, with 11.07% of predictor updates dropped (3.067 to 3.148 over seeds 1 to 4 in r34) | r31 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r31 bench | missed, see below |
| sustained lookups per cycle above 5% invalidating requests, uniform addresses | at least 3.0 | 2.70 to 2.71 at 7%, 2.00 at 10% and 1.51 to 1.57 at 13% (2.81 to 2.91, 2.46 to 2.51 and 2.07 to 2.12 in a measurement build with 32 collectors). 13% is the share at which the specification's 0.4 invalidating requests a cycle meet three lookups. The 16 collectors are all busy from 10% on, and the requests waiting for one keep their port's credits. With 32, a port with all eight completion credits taken holds back its NOTEs as well | r34 | missed |
| cells | about 50,000 (limit 100,000) | 85,171 synthesized; 91,667 placed with tree, repair and hold buffers (2,089 hold buffers) | r31 | over the estimate, within the limit |
| SLVT share | at most 28% | 10.11% of the final cells (9,264; the tree's 1,270 buffers among them) | r31 own checks | closed |
| outline | 1.6:1, 53% at the start | die 322.368 x 201.48 um (1.600:1, 64,951 um2 against the goal of 65,454); core 317.844 x 198.72 um, 52.99% at the start, 55.4% routed | r31 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing, one detailed route, DRC deck passes | r31 | closed |
| reserved M7 tracks | no block wire on any, open in the abstract | no shape on any of 1,679 reserved tracks; the LEF leaves all 1,679 open | r31 own checks | closed |
| static IR drop per rail | at most 2% | 1.42% on VDD (9.9 mV), 0.87% on VSS | r31 | closed |
| clock slew | sign-off's 60 ps | 40.3 ps at TT, worst of 19,673 pins | r31 | closed |
| slew and capacitance on signal nets | 0.32 ns, Liberty's capacitance | sign-off's electrical check passes every item | r31 | closed |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps, memories at most 100 ps ahead) | own limits | clk registers: 374.8 to 419.5 ps at SS (skew 44.70 ps) and 241.6 to 272.3 ps at FF (30.71 ps), memories 350.3 to 373.1 ps at SS; scan_clk: 462.8 to 507.5 ps at SS (44.70 ps); r28 with LVT tree buffers: clk up to 512.3 ps, scan_clk up to 610.1 ps | r31 own checks | closed |
| power on the workload | reported | 98.25 mW (r28: 97.15 mW) | r31 | reported |
| coverage | 90% lines and branches | passes (99.39% lines, 96.64% branches) | r31 | closed |
| mutants | 85% all, 70% control | pass; survivors 104 and 112 in control logic | r31 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; the RTL comparison passes, 76 of 61,711 compare points by 20,000 random cycles | r31 | closed |
| sign-off | SIGNOFF PASS from one `make signoff` on a clean checkout, and every own script passes | SIGNOFF PASS: 29 passed (lock and rebuilt among them); OWN CHECKS PASS (8 scripts) | r31 | closed |
| release bars | `signoff run --release` passes | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels, faults | r31 build at 6661582 | closed |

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
| `make eco-electrical` | slew repair on the routed database's extracted wires, with `test_mode` and `scan_en` free; where it changes cells, every net is routed again (about 50 minutes at 12 threads) |
| `make eco` | threshold swaps for setup and hold on the routed database, in functional mode and then in shift mode, listed in their own sessions and made in another (after `eco-electrical`) |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |
| `make floorplan-figures` | the floorplan note's figures from the routed database and the sign-off report: X1 and X2 buses per bank with wire by layer and worst setup slack at SS, M7 use, clock at the port registers, latency per bank, IR drop per rail |
| `make read-back-views` | reads every hand-off view back once in a fresh session (OpenROAD, and KLayout for the GDS) |
| `make picture-units` | the layout picture by unit, without wires (`UNITS_DESIGN`, `UNITS_PICTURE`) |
| `make synth-units` | the flow's synthesis with the plan's units kept as modules, for the cells per unit |

`build/` may be a link to a folder with room for about 20 GB.
