# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed layout (run r19), M4 to M7 with the supply straps: port band and coarse tables west, the eight bank pairs with their vectors north and tags south, collectors and issue unit in the north band](runs/r19-routed-layout.png)

The specification is in `doc/` (plan with floorplan and clocking, interface of ports and registers,
design review, integration notes). Runs and their records are in `runs/`.

## Status

The design is **not signed off**. RTL freeze is declared at commit 77db24d, the last commit that
changed `rtl/`. The frozen RTL has been rebuilt from synthesis on its 53% outline with `make signoff`
(run r19, commit de96cbc): placement, clock tree, hold repair in both modes, routing with no DRC
violation, a threshold-swap ECO, extraction, GDS, the hand-off views, the sign-off command in both
modes and the own checks.

Die area on the 53% outline: 322.368 x 203.04 um = 65,454 um2 (core 317.844 x 198.72 um; the frozen
netlist starts at 52.99%).

Sign-off verdict of r19: SIGNOFF FAIL, with 23 checks passed. Every item of `slack`, `ir`, `clocks` and
`rtl` passed, and those four checks failed only because their rows from r17 still stood in
`signoff/pending` with nothing failing under them. The rows are now taken out. The one open check is
`electrical`: slew of 0.49 ns at the two clock muxes' select pins (one INVx1 from `test_mode`) and up
to 0.39 ns at 37 scan-enable pins in bank 2. Both nets are constant in both modes, and repair leaves a
constant net alone, so the placement's buffer trees on them were never repaired after the clock tree
and the hold buffers moved their loads.

Closed in run r19: setup and hold in both modes at every corner (setup +5.6 ps at SS, hold +3.1 ps in
shift mode at SS and +4.6 ps in functional mode at FF), removal of the reset synchronizers in shift
mode (+0.91 ns), static IR drop (VDD 1.42%, VSS 0.88%), clock slew (54.9 ps at TT), the RTL
comparison, routing (0 violations, no overflow, every third M7 track kept free), DRC, LVS as far as the
kit allows, equivalence, crossings, structure, the bench on RTL and on the final netlist, coverage and
mutants, the grid, power, placement and macros.

Open:
- Electrical: the slew on the two test nets above. An ECO stage on the routed database
  (`flow/eco_electrical.tcl`: repair with the case analysis lifted, new cells legalized around locked
  ones, their nets routed again) is committed; see the run r20 line below.
- Own clock check: `clk` skew is 64.8 ps at SS against the project's 60 ps (FF 37.6 ps). 98% of the
  19,632 flop and memory clock pins arrive within 293 to 327 ps; the earliest are counters of the
  register block (278 ps) and the latest bank-result and scheduler flops (343 ps). The core leaves are
  balanced to their 75th percentile only.
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24.

Changes made for r19, each with what it gained:
- Grid: M8 straps every 5.4 um, M7 straps every 42 tracks and five times denser M5 over the register
  files. On r17's layout an own estimate fell from 3.0% to 1.3% (record r19); sign-off then measured
  1.42% on r19.
- Hold repair in shift mode after the tree, with `scan_en` left free, since OpenSTA passes no rising
  edge through the kit's clock gates when their test enable is held at 1 (-62 ps to +10 ps, 410
  buffers). The register port's leaves were balanced to the core's target (r18).
- The memories' clock pins get 10 ps more hold margin in the flow's repairs (r17 missed by 1 ps at a
  tag memory's write data).
- Register arrays are mapped a word at a time before synthesis, so the RTL comparison pairs the right
  bits.
- The own clock check counts only flop, latch and memory clock pins, one corner a process, and takes
  skew as the spread of late arrivals. Under its earlier definition (earliest early to latest late
  arrival) r17 read 104.1 ps where the late spread was 64.7 ps.

Weaknesses found along the way:
- Two control mutants survive, in orders that the specification leaves free (run r02).
- RTL assertions are judged from the first edge, so from a random start two of them can fire before
  the reset has reached the further synchronizer flops.
- About 13,700 hold buffers (12,721 after the tree, 410 in shift mode, 602 at global route): most
  hold misses after the tree are scan inputs between chain neighbours on different clock leaves, and
  the memories' inputs. Stitching the chains along the leaves would cut them; it is not done.
- In this OpenROAD, timing in shift mode with `scan_en` held at 1 leaves 17,900 of 19,709 flops
  without a rising clock (the kit's clock gates). The flow and the own check free `scan_en` there;
  sign-off times those flops itself.
- The kit's technology LEF has no antenna rules, so the antenna figure of 0 says nothing.

## Targets against measured results

Figures from run r19 (`make signoff` at commit de96cbc, RTL of 77db24d) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +5.6 ps worst over both modes and every corner (-31.4 ps before the ECO's 59 threshold swaps) | r19 | closed |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.1 ps (shift, SS); functional +4.6 ps (FF); removal in shift mode +912 ps | r19 | closed |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r19 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes; port-register skew 19.7 ps at most | r19 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops; the shift simulation passes through every chain | r19 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7 | r19 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r19 bench | closed |
| sustained lookups per cycle | at least 3.0 | 3.104, with 11.07% of predictor updates dropped | r19 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r19 bench | missed, see below |
| cells | about 50,000 (limit 100,000) | 85,171 synthesized; 102,076 routed with tree, repair and hold buffers | r19 | over the estimate, within the limit |
| SLVT share | at most 28% | 7.88% of the final cells | r19 own checks | closed |
| outline | 1.6:1, 53% at the start | core 317.844 x 198.72 um, 52.99% at the start, 56.5% routed; die 322.368 x 203.04 um (65,454 um2) | r19 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing, DRC deck passes | r19 | closed |
| reserved M7 tracks | no block wire on any | no shape on any of 1,679 reserved tracks | r19 own checks | closed |
| static IR drop per rail | at most 2% | VDD 1.42%, VSS 0.88%, both at the collectors' address register file | r19 | closed |
| clock slew | sign-off's 60 ps | 54.9 ps at TT | r19 | closed |
| slew on signal nets | 0.32 ns | 0.494 ns on the clock muxes' select (test_mode), 0.39 ns on a scan_en branch; 40 pins over at SS | r19 | open |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps) | own limits | clk: 278 to 343 ps at SS (skew 64.8 ps) and 160.5 to 198.1 ps at FF (37.6 ps); scan_clk: 303 to 435 ps at SS (131.8 ps) | r19 own checks | clk skew open |
| power on the workload | reported | 96.2 mW | r19 | reported |
| coverage | 90% lines and branches | passes (99.37% lines, 99.04% branches at r02) | r19 | closed |
| mutants | 85% all, 70% control | pass; survivors 104 and 112 in control logic | r19 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; the RTL comparison passes (76 of 61,711 points on 20,000 random cycles) | r19 | closed |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack, ir, clocks and rtl pass every item but fail on stale pending rows; electrical open | r19 | open |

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
| `make eco` | threshold swaps for setup and hold on the routed database, listed in one session and made in another |
| `make eco-electrical` | slew repair of the nets that both modes hold constant, on the routed database, with its nets routed again |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |

`build/` may be a link to a folder with room for about 20 GB.
