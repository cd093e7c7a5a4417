# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed layout (run r23), M4 to M7: port band and coarse tables west, the eight bank pairs with their vectors north and tags south, collectors and issue unit in the north band](runs/r23-routed-layout.png)

The specification is in `doc/` (plan with floorplan and clocking, interface of ports and registers,
design review, integration notes). Runs and their records are in `runs/`.

## Status

**SIGNOFF PASS** in run r23 (`make signoff` at commit b3500b6): `SIGNOFF PASS saffron_dir: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`. RTL freeze is declared at commit
77db24d, the last commit that changed `rtl/`. The frozen RTL was rebuilt from synthesis on its 53%
outline with `make signoff` in run r19 (commit de96cbc), and from global route on in r21 (c0618a8),
with the ECO stages run again in r22 (7beeca7) and r23. The flow covers placement, the clock tree,
hold repair in both modes, routing with no DRC violation, the electrical ECO, threshold swaps in both
modes, extraction, the GDS, the hand-off views, the sign-off command in both modes and the own
checks.

Die area on the 53% outline: 322.368 x 203.04 um = 65,454 um2 (core 317.844 x 198.72 um; the frozen
netlist starts at 52.99%).

Closed in run r23: setup and hold in both modes at every corner (setup +5.4 ps at SS; shift hold
+1.46 ps at SS and +0.08 ps at FF; functional hold +7.1 ps at FF), removal in shift mode (+0.91 ns),
electrical (worst slew 0.294 ns against 0.32, no capacitance miss), static IR drop (VDD 1.42%, VSS
0.88%), clock slew (55.6 ps at TT), the RTL comparison, routing (0 violations, no overflow, every
third M7 track kept free), DRC, LVS as far as the kit allows, equivalence, crossings, structure, the
bench on RTL and on the final netlist, coverage and mutants, the grid, power, placement and macros.

Open (the project's own rows in `signoff/pending`):
- Own clock check: `clk` skew is 64.8 ps at SS against the project's 60 ps (FF 37.6 ps), in r23 as
  in r19. 98% of the 19,632 flop and memory clock pins arrive within 293 to 327 ps. The earliest
  are counters of the register block (278 ps), and the latest are bank-result and scheduler flops
  (343 ps). The core leaves are balanced only up to their 75th percentile.
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24.

Changes made since r19, each with what it gained:
- Global routing's repair frees `test_mode` and `scan_en` for `repair_design`, at a 10% slew margin.
  Both modes hold them constant, and repair leaves a constant net alone, so r19 had 0.49 ns of slew
  at the clock muxes' select and 0.39 ns at bank 2's scan enables. At global route 19 nets got 30
  buffers, and no violator was left (r21).
- The electrical ECO (`flow/eco_electrical.tcl`, `flow/eco_electrical_route.tcl`) repairs slew on the
  extracted wires at a 5% margin, before the threshold swaps. Where it changes cells, every signal
  wire is taken out and the nets are routed again from their guides, in a session of its own. r20's
  attempts to route around the existing wires stopped twice on a pin without access point
  (DRT-1231) and once for lack of memory (43 GB a fifth into the first pass). In r21 it added 7
  buffers and routed clean in 2,931 s, and sign-off's electrical check passes every item.
- The threshold-swap ECO has a shift-mode pass (`flow/eco_shift.tcl`). Shift hold was repaired only
  on placement estimates, and r21 missed it by 2.1 ps at one scan input. The pass took it to +3.3 ps
  in its own reading, and sign-off's shift hold passed at every corner in r22. A swap there needs
  40 ps of functional setup slack: in r22 a scan flop made RVT cost its functional path 28.6 ps,
  and setup missed by 0.39 ps. With that floor, r23 passed.
- After the shift-mode swaps, the ECO times both modes again on the same SPEF (`flow/eco_modes.tcl`).
  A swap on a failing path, or on a net that the path drives, is tried at the flavour between and
  at its base master, and stays undone where the endpoint's slack rises. This repeats, func then
  shift, until a round changes nothing, and the log ends with `ECO final MODE CHECK CORNER` lines.
  A swap still harmful after four rounds, or a mode that cannot be timed, stops the stage. This has
  been tested on the clock-tree database with placement parasitics, not yet on a routed one.

Changes made for r19: a denser grid (M8 every 5.4 um, M7 every 42 tracks, M5 over the register
files; IR 3.1% to 1.42%), hold repair in shift mode after the tree with `scan_en` free, 10 ps more
hold margin at the memories' clock pins in the flow's repairs, register arrays mapped a word at a
time, and the own clock check's skew taken as the spread of late arrivals (records r17 to r19).

Weaknesses found along the way:
- Two control mutants survive, in orders that the specification leaves free (run r02).
- RTL assertions are judged from the first edge, so from a random start two of them can fire before
  the reset has reached the further synchronizer flops.
- About 13,700 hold buffers (12,721 after the tree, 410 in shift mode, 602 at global route): most
  hold misses after the tree are scan inputs between chain neighbours on different clock leaves, and
  the memories' inputs. Stitching the chains along the leaves would cut them; it is not done.
- Hold margins are thin: shift mode +0.08 ps at FF and +1.46 ps at SS (r23). Both ECO passes take
  endpoints within a few ps.
- The shift-mode hold swaps are still chosen on the functional slack written before them (40 ps
  floor). The check of both modes afterwards undoes a harmful one, but repairs nothing, so an undone
  swap can leave the miss that it was made for. Such misses are listed as `ECO unmet` lines.
- OpenSTA here keeps one set of constraints for both corners, so the ECO switches modes by clearing
  the timing data (`sta::clear_sta`) and reading the constraints and the SPEF again. The sign-off
  helper that the constraints source keeps its own record of reference-pin input delays, which the
  switch empties.
- Any cell that the electrical ECO changes costs a full detailed route (about 50 minutes at 12
  threads): routing around the existing wires did not fit in this machine's memory.
- In this OpenROAD, timing in shift mode with `scan_en` held at 1 leaves 17,900 of 19,709 flops
  without a rising clock (the kit's clock gates). The flow and the own check free `scan_en` there;
  sign-off times those flops itself.
- The kit's technology LEF has no antenna rules, so the antenna figure of 0 says nothing.

## Targets against measured results

Figures from run r23 (`make signoff` at commit b3500b6, RTL of 77db24d) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +5.4 ps worst over both modes and every corner (bank 2, lookup_addr[13] to merge_valid); -40.2 ps before the 57 functional threshold swaps | r23 | closed |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | shift +1.46 ps (SS), +0.61 ps (TT), +0.08 ps (FF); functional +19.8 ps (SS), +7.1 ps (FF); removal in shift mode +913 ps | r23 | closed |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r23 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 20.6 ps at most | r23 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops; the shift simulation passes through every chain | r23 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7 | r23 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r23 bench | closed |
| sustained lookups per cycle | at least 3.0 | 3.104, with 11.07% of predictor updates dropped | r23 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r23 bench | missed, see below |
| cells | about 50,000 (limit 100,000) | 85,171 synthesized; 102,098 routed with tree, repair and hold buffers | r23 | over the estimate, within the limit |
| SLVT share | at most 28% | 7.88% of the final cells | r23 own checks | closed |
| outline | 1.6:1, 53% at the start | core 317.844 x 198.72 um, 52.99% at the start, 56.5% routed; die 322.368 x 203.04 um (65,454 um2) | r23 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing and after the electrical ECO's reroute, DRC deck passes | r21, r23 | closed |
| reserved M7 tracks | no block wire on any | no shape on any of 1,679 reserved tracks | r23 own checks | closed |
| static IR drop per rail | at most 2% | VDD 1.42%, VSS 0.88%, both at the collectors' address register file | r23 | closed |
| clock slew | sign-off's 60 ps | 55.6 ps at TT | r23 | closed |
| slew and capacitance on signal nets | 0.32 ns, Liberty's capacitance | worst slew 0.294 ns at SS; no pin over in either mode at any corner (0.494 ns in r19) | r23 | closed |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps) | own limits | clk: 278 to 343 ps at SS (skew 64.8 ps) and 160.5 to 198.1 ps at FF (37.6 ps); scan_clk: 303 to 435 ps at SS (131.8 ps) | r23 own checks | clk skew open |
| power on the workload | reported | 96.19 mW | r23 | reported |
| coverage | 90% lines and branches | passes (99.37% lines, 99.04% branches) | r23 | closed |
| mutants | 85% all, 70% control | pass; survivors 104 and 112 in control logic | r23 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; the RTL comparison passes | r23 | closed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | r23 | closed |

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
| `make model` | the two Murphi models (outside CI, about 4 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/saffron_dir/` |
| `make eco-electrical` | slew repair on the routed database's extracted wires, with `test_mode` and `scan_en` free; where it changes cells, every net is routed again (about 50 minutes at 12 threads) |
| `make eco` | threshold swaps for setup and hold on the routed database, in functional mode and then in shift mode, listed in their own sessions and made in another (after `eco-electrical`) |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |

`build/` may be a link to a folder with room for about 20 GB.
