# Saffron-DIR

Saffron-DIR is the invalidation directory slice of a 128-core server processor, one of 16, on ASAP7 at
800 MHz. The LLC tags keep only a sharer count, so the slice predicts which of the 64 caching agents hold
a line (a two-way exact predictor in eight banks and a coarse group predictor per port), invalidates
that set over two multicast lanes, counts the acks that say "was a sharer", and broadcasts to the
agents it did not target when the count falls short. A wrong prediction costs a broadcast, never a
wrong result. The block is one flat level, `saffron_dir`, with 22 SRAM macros.

![Routed layout (run r17), M4 to M7 with the supply straps: port band and coarse tables west, the eight bank pairs with their vectors north and tags south, collectors and issue unit in the north band](runs/r17-routed-layout.png)

The specification is in `doc/` (plan with floorplan and clocking, interface of ports and registers,
design review, integration notes). Runs and their records are in `runs/`.

## Status

The design is **not signed off**. RTL freeze is declared at commit 77db24d, the last commit that
changed `rtl/`, and the frozen RTL has been taken through the whole flow on its 53% outline: placement,
clock tree, routing with no DRC violation, an ECO, extraction, GDS and the hand-off views. `make signoff`
has run on that routed design in both modes (run r17, commit e679cf0); its verdict and every failing
item are below and in `signoff/pending`.

Die area on the 53% outline: 322.368 x 203.04 um = 65,454 um2 (core 317.844 x 198.72 um; the frozen
netlist starts at 52.99%).

Closed in run r17: setup in both modes at every corner (worst +5.5 ps at SS after an ECO of 40 threshold
swaps), routing (0 violations, no overflow, every third M7 track kept free), DRC, LVS as far as the kit
allows, equivalence of the final netlist with the synthesized one, crossings, structure, the bench on RTL
and on the final netlist, coverage and mutants, the grid's connectivity, power, placement and macros.

Open, each with its cause (see `signoff/pending`):
- Shift-mode hold: `scan_clk` reaches the register port's tree about 300 ps ahead of the balanced core
  tree, and chains cross from register-port flops into core flops (up to -350 ps). The reset
  synchronizers miss removal in shift mode by 99 ps.
- Functional hold: -1.0 ps at FF on three write-data pins of bank 0's tag memory.
- Static IR drop: VSS is fed on M7 by one strap of 60 (105% drop at bank 7), and VDD drops 3.1% at
  the collectors' address register file.
- Electrical: the scan-out gates load the scan-enable port net (0.68 ns slew), and four scan inputs
  lost their port buffers.
- Clock slew: 72.5 ps at TT (limit 60) behind BUFx4 leaf-balancing stages.
- RTL comparison: three register arrays were merged into wide registers named after one word, so the
  comparison paired the wrong bits; the final netlist equals the synthesized one.
- Own checks: clock skew over the project's limits (see the table).
- 16 collectors carry 0.206 invalidating requests a cycle against the 0.4 planned for 24.

Fixes are committed for the shift-mode hold and removal (register-port leaves balanced to the core
clock's target, resets changing 1 ns after `scan_clk`), the VSS straps (M7 straps placed by their centre
lines, with the reserved-track obstructions lifted while the grid is built), the electrical items
(scan-out gates fed from the nearest scan-enable net, scan-input port buffers), the clock slew (BUFx8
balancing stages) and the RTL comparison (register arrays mapped a word at a time before synthesis).
The functional hold of -1.0 ps and the VDD drop at the register file have no fix yet. Of the fixes,
only the last was judged by sign-off (its `rtl` check passes on the resynthesized netlist); the grid
fix was checked on the floorplan (60 VSS straps on M7 instead of one), and the new flow passes the
early sign-off run and the floorplan and scan checks after global placement. None has been through
routing. The new flow has been run through the clock tree (run r18): the register port's leaves now
arrive at 485 to 487 ps at SS against 477 to 534 ps for the core's, with setup +0.2 ps and hold +9.8 ps
after the tree. `make signoff` at the current commit therefore builds a different database from run
r17's, and a full rebuild with `make signoff` is the next step.

Weaknesses found along the way:
- Two control mutants survive, in orders that the specification leaves free (run r02).
- RTL assertions are judged from the first edge, so from a random start two of them can fire before
  the reset has reached the further synchronizer flops.
- 12,697 hold buffers: most hold misses after the tree were scan inputs between chain neighbours on
  different clock leaves. Stitching the chains along the leaves would cut them; it is not done.
- The kit's technology LEF has no antenna rules, so the antenna figure of 0 says nothing.

## Targets against measured results

Figures from run r17 (`make signoff` at commit e679cf0, RTL of 77db24d) unless another run is named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 800 MHz, slack >= 0 | +5.5 ps worst over both modes and every corner (-37.3 ps before the ECO, r16) | r17 | closed |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | functional: -1.0 ps at FF on 3 memory write-data pins; shift: -350.3 ps on 49 scan inputs, removal -98.8 ps | r17 | open |
| register clock and scan shift clock | 100 MHz, asynchronous | constrained; sign-off's sdc, constrained and exceptions checks pass | r17 | closed |
| port budgets (500, 560, 625 ps; 4 ns) | as specified | sign-off's sdc check passes | r17 | closed |
| scan | 16 balanced chains | 16 chains of 1,229 or 1,230 flops; the shift simulation passes through every chain | r17 own checks | closed |
| lookup latency, every bank | at most 8 cycles | 8 at each of banks 0 to 7 | r17 bench | closed |
| peak lookups per cycle | at least 4.0 | 4.000 | r17 bench | closed |
| sustained lookups per cycle | at least 3.0 | 3.104, with 11.07% of predictor updates dropped | r17 bench | closed |
| invalidating requests carried per cycle | 0.4 (for 24 collectors) | 0.206 at 16 collectors | r17 bench | missed, see below |
| cells | about 50,000 (limit 100,000) | 85,296 synthesized; 102,260 placed with tree, repair and hold buffers | r17 | over the estimate, within the limit |
| SLVT share | at most 28% | 8.12% of the final cells | r17 own checks | closed |
| outline | 1.6:1, 53% at the start | core 317.844 x 198.72 um, 52.99% at the start, 56.4% routed; die 322.368 x 203.04 um (65,454 um2) | r17 | closed |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing, DRC deck passes | r15, r17 | closed |
| reserved M7 tracks | no block wire on any | no shape on any of 1,679 reserved tracks | r17 own checks | closed |
| static IR drop per rail | at most 2% | VSS 105.5% at bank 7's tag memory, VDD 3.10% at a collector register file | r17 | open |
| clock slew | sign-off's 60 ps | 72.5 ps at TT on 30 flop clock pins | r17 | open |
| clock skew and insertion (project limits: clk 60 and 450 ps, scan_clk 150 and 600 ps) | own limits | clk: 240 to 344 ps at SS (skew 104 ps) and 140 to 198 ps at FF (58 ps), the gates' own pins counted; scan_clk skew 260 ps at SS | r17 own checks | open |
| power on the workload | reported | 95.3 mW | r17 | reported |
| coverage | 90% lines and branches | passes (99.37% lines, 99.04% branches at r02) | r17 | closed |
| mutants | 85% all, 70% control | pass; survivors 104 and 112 in control logic | r17 | closed |
| equivalence and RTL comparison | proved | final netlist equals the synthesized one; RTL comparison fails on merged register arrays | r17 | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; rtl, ir, clocks fail; slack, electrical open | r17 | open |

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
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/saffron_dir.toml --record`, then the own checks (`make own-checks`) |

`build/` may be a link to a folder with room for about 20 GB.
