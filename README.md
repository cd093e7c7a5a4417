# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed design of run r26 by unit (flow/picture_units.py, no wires): port slices and coarse tables west, the eight bank pairs with vectors north and tags south, collectors and issue unit in the north band](runs/r26-units.png)

The specification is in `doc/`: the plan with floorplan and clocking, the interface of ports and
registers, the floorplan note with the measured figures of the layout, the design review and the
integration notes. Runs, their records and the history of changes are in `runs/`.

## Status

**Not signed off.** Run r26, a clean `make signoff` from a fresh clone at commit e3e8ef5 with an empty
`build/`, gave `SIGNOFF FAIL saffron_dir (not signed off): 27 passed; failed: clocks`. One clock pin
of 19,673 has 67.3 ps of slew at TT against sign-off's 60 ps (a BUFx4 balancing stage on three flops
23 um apart). Every own check passed (`OWN CHECKS PASS`), the functional clock tree included. The
last signed-off run is r23 (commit b3500b6, on the earlier 1.59:1 die). Release 1.0 is the head of
main with the views of r26 under `views/`. `signoff run --release` was not run, and it cannot pass
while rows stand in `signoff/pending`.

Closed in r26: setup and hold in both modes at every corner, removal, electrical, static IR drop, the
RTL comparison, routing with every third M7 track kept free, DRC, LVS as far as the kit allows,
equivalence, crossings, structure, the bench on RTL and on the final netlist, coverage and mutants,
the grid, power, placement and macros, and the own checks (clock trees with `clk` skew 49.25 ps at SS,
SLVT share, reserved tracks, the LEF abstract, the scan shift through all 16 chains, the four-state
reset simulation). Both protocol models pass (run r25-model).

Open (rows in `signoff/pending`):
- Clock slew on one pin in r26 (above). The stage sizing now keeps stages smaller than BUFx8 to
  leaves within 10 um; that change has not been through layout.
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24. A collector
  is held 76.50 cycles against the 66 derived, 6.23 of them in fallbacks that all follow a dropped
  bank training (run r24). Two changes measured outside the frozen RTL (branch `collector-prototypes`) lift it to 0.238. They alter
  the interface note's collection rules and are not taken into this release.

Open without a row:
- Hold buffers: 8,436 in r26 (7,899 after the tree, 232 in shift mode, 305 at global route) against
  13,733, not the half aimed at. The memories' inputs are most of the rest: with their 50 ps library
  hold and the derates beyond the common point, 1,640 of 2,238 inputs need repair. Clocking the
  memories 40 ps earlier at FF would clear them within their setup slack, but the project's clock
  check counts the memory clock pins in the 60 ps skew of `clk`, so that needs a per-sink target in
  the plan first (run r25).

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
- Hold margins are thin: shift mode +0.08 ps at FF and +1.46 ps at SS (r23). Both ECO passes take
  endpoints within a few ps.
- The shift-mode hold swaps are still chosen on the functional slack written before them (40 ps
  floor). The check of both modes afterwards (`flow/eco_modes.tcl`) undoes a harmful one, but repairs
  nothing, so an undone swap can leave the miss that it was made for. Such misses are listed as
  `ECO unmet` lines.
- OpenSTA here keeps one set of constraints for both corners, so the ECO switches modes by clearing
  the timing data (`sta::clear_sta`) and reading the constraints and the SPEF again. The sign-off
  helper that the constraints source keeps its own record of reference-pin input delays, which the
  switch empties.
- Any cell that the electrical ECO changes costs a full detailed route (about 50 minutes at 12
  threads): routing around the existing wires did not fit in this machine's memory. A 20% slew
  margin at global route still left 4 nets over the ECO's 5% on the extracted wires in r26.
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

Figures from run r26 (clean `make signoff` at commit e3e8ef5, record `runs/r26-signoff.rst`) unless
another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +5.9 ps worst over both modes and every corner (bank 1, merge_valid); -25.5 ps before the 34 functional threshold swaps | r26 | closed |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | shift +8.99 ps (SS), +1.87 ps (FF); functional +18.2 ps (SS), +7.36 ps (FF) | r26 | closed |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r26 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 20.9 ps at most | r26 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops, stitched along the clock tree; the shift simulation passes through every chain | r26 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7, on RTL and on the final netlist | r26 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r26 bench | closed |
| sustained lookups per cycle | at least 3.0 | 3.104, with 11.07% of predictor updates dropped | r26 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r26 bench | missed, see below |
| cells | about 50,000 (limit 100,000) | 85,171 synthesized; 98,034 placed with tree, repair and hold buffers | r26 | over the estimate, within the limit |
| SLVT share | at most 28% | 8.14% of the final cells | r26 own checks | closed |
| outline | 1.6:1, 53% at the start | die 322.368 x 201.48 um (1.600:1, 64,951 um2 against the goal of 65,454); core 317.844 x 198.72 um, 52.99% at the start, 56.5% routed | r26 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing and after the electrical ECO's reroute, DRC deck passes | r26 | closed |
| reserved M7 tracks | no block wire on any, open in the abstract | no shape on any of 1,679 reserved tracks; the LEF leaves all 1,679 open | r26 own checks | closed |
| static IR drop per rail | at most 2% | 1.42% on the worse rail (9.9 mV) | r26 | closed |
| clock slew | sign-off's 60 ps | 67.3 ps at TT on one pin of 19,673 | r26 | open |
| slew and capacitance on signal nets | 0.32 ns, Liberty's capacitance | sign-off's electrical check passes every item | r26 | closed |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps) | own limits | clk: 291.2 to 340.4 ps at SS (skew 49.25 ps) and 167.9 to 197.4 ps at FF (29.49 ps); scan_clk: 316.4 to 454.8 ps at SS (138.4 ps) | r26 own checks | closed |
| power on the workload | reported | 97.07 mW | r26 | reported |
| coverage | 90% lines and branches | passes (99.39% lines, 96.64% branches) | r26 | closed |
| mutants | 85% all, 70% control | pass; survivors 104 and 112 in control logic | r26 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one (76 of 61,711 compare points by 20,000 random cycles); the RTL comparison passes | r26 | closed |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, clocks fails on the one slew pin | r26 | open |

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
