run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
r03,e5ed465,synth,,,,,,31592,"84,956 cells, 19,679 flops; outline sized for 53% (core 317.952 x 198.72 um)"
r04,e5ed465,floorplan (failed),,,,,,,"PDN-0179: remaining channel on M6 VSS at core width 317.952 um; 317.844 um clean"
r05,77db24d,place,9.5,0,,,,33541,"RTL copy of e5ed465; global placement -41.0 ps; utilization 53.1%; check-floorplan 3359 passed"
r06,77db24d,cts (stopped),-249.1,-67862.7,,,,,"builder's balancing: free registers 190 ps late; four memories on one far leaf (989 ps)"
r07,77db24d,cts (stopped),-171.4,-1934.1,-212.2,,,,"-no_insertion_delay: gated registers up to 240 ps late"
r08a,77db24d,cts (stopped),,,,,,,"-delay_buffer_derate 0.2: same 55 delay buffers, latency 254 to 994 ps"
r08b,77db24d,cts (stopped),-171.4,-1934.1,,,,,"-no_insertion_delay -balance_levels: same tree as r07"
r08c,77db24d,cts (stopped),-318.8,-127247.0,,,,,"-delay_buffer_derate 5.0: same 55 delay buffers, 1,137 violations"
r09,77db24d,cts,0.4,0,-108.9,,,36107,"free registers delayed 130 ps; 12,160 hold buffers at the limit; hold TNS -19,466 ps"
r10,e27042d,global route (scratch probe),-115.7,-10376.4,-138.6,0,,,"r09 tree before repair; M3 34.8%; scan_en buffer drives 19,854 pins"
r11,e2162dc,global route,0.4,0,-97.4,0,,,"-60.0 ps before repair (u_issue.g_capture[7] to lane queue 2); hold repair of 5,045 endpoints ended after 33 min; no database saved"
r12,4ab4ac3,cts (stopped),,,-116.6,,,34159,"1,500 clones of ICGx1 with a tree behind each; leaves 512 to 632 ps at SS after balancing; 14,676 hold misses"
r13,ed17a99,cts,-1.2,,-100.0,,,35470,"ICGx3 clones driving their flops; leaves 463 to 603 ps; hold repair stopped at 12,932 buffers"
r14,b61495d,cts,3.1,0,8.8,,,35767,"2,215 clones within 30 um; leaves 473 to 520 ps; 12,697 hold buffers"
r15,b61495d,detailed route,-1.3,-2.0,4.2,0,0,35873,"global route then repair; detailed route 53 min at 12 threads, 0 violations after six passes"
r16,29a401c,final and whole sign-off (copy),-37.3,-1151.2,-350.3,0,0,35873,"extracted; sign-off hold figure is shift mode; ECO of 39 threshold swaps then +5.5 ps setup"
r17,e679cf0,make signoff (final with ECO),5.5,0,-350.3,0,0,35873,"SIGNOFF FAIL: 23 pass; rtl, ir, clocks fail; slack, electrical open; functional hold -1.0 ps at FF; IR VSS 105.5%, VDD 3.10%; 95.3 mW"
r18,dac918d,cts (fixes for the next run),0.2,0,9.8,,,35657,"register leaves 485 to 487 ps, core leaves 477 to 534 ps; 10,581 hold buffers; not routed"
r19,de96cbc,make signoff (full rebuild),5.6,0,3.1,0,0,35923,"SIGNOFF FAIL: 23 pass; slack, ir, clocks, rtl pass their items but fail on stale pending rows; electrical open (0.49 ns slew on the test_mode select net, 0.39 ns on a scan_en branch); IR VDD 1.42%, VSS 0.88%; clock slew 54.9 ps; 96.2 mW; own clk skew 64.8 ps"
r20,6e3aa6f,electrical ECO (failed),,,,,,,"four attempts on r19 routed db: RSZ-0074 on global-route parasitics; DRT-1231 twice on an untouched collector SE pin; 17 slew violations repaired on extracted wires (18 buffers, 1 resize) then killed for lack of memory at 43 GB in detailed route"
r21,c0618a8,make signoff (from global route),5.4,0,-2.1,0,0,35928,"SIGNOFF FAIL: 26 pass; electrical passes every item (worst slew 0.294 ns) and fails on its stale pending row; slack: shift hold -2.1 ps at SS on one scan input (register tree against core tree); IR 1.42%; 96.19 mW; own clk skew 64.8 ps"
r22,7beeca7,make signoff (from ECO),-0.4,-0.4,0.1,0,0,35928,"SIGNOFF FAIL: 27 pass; slack only: functional setup -0.39 ps at SS on one path whose launching scan flop the shift-mode ECO made RVT; hold passes in both modes (shift FF +0.08 ps); electrical passes; IR 1.42%; 96.19 mW; own checks stopped after SLVT and reserved tracks"
r23,b3500b6,make signoff (from ECO),5.4,0,0.1,0,0,35928,"SIGNOFF PASS: 28 pass; shift hold +0.08 ps at FF, +1.46 ps at SS; setup +5.4 ps; electrical worst slew 0.294 ns; IR 1.42%; 96.19 mW; own checks: all pass but clk skew 64.8 ps"
r24,59f295b,RTL simulation (collector occupancy),,,,,,,"saturation run with the occupancy monitor: 76.50 cycles held and 1.00 free a collector, 0.2063 releases a cycle (15.79 busy); 7.3% fallbacks, all after a dropped bank training (97 of 619); prototypes outside the frozen RTL: release at grant 0.211, training room 0.235, both 0.238"
r25a,a23e3d8,cts (flow of r23 on the 1.6:1 die),0.3,0,8.9,,,35834,"core leaves 475.8 to 520.7 ps at SS after balancing to the 75th percentile; sinks 460.0 to 520.7 ps on a fresh estimate; worst clock slew 90.3 ps; 8,774 hold endpoints, 13,201 hold buffers; not routed"
r25b,4a452b4,cts (larger late drivers, 97th percentile, sized stages, chains along the tree),0.05,0,8.8,,,35648,"leaves 486.4 to 508.4 ps at SS; 3,408 hold endpoints, 7,899 hold buffers; shift-mode hold and global route run on it as a smoke test of the stages' scripts; not detailed-routed"
r26,e3e8ef5,make signoff (clean clone),5.9,0,1.9,0,0,35707,"SIGNOFF FAIL: 27 pass; clocks only: clock slew 67.3 ps at TT on one pin of 19,673 (a BUFx4 balancing stage); setup +5.9 ps, hold shift +1.87 ps at FF, func +7.36 ps at FF; IR 1.42%; 97.07 mW; 98,034 cells; own checks all pass, clk skew 49.25 ps at SS"
r27a,517ba80,cts and global route (memory clock pins ahead of the registers; r26 placement),1.1,0,10.0,0,,35310,"memory clock pins 440.1 to 464.0 ps against register leaves 487.4 to 512.4 at SS; 1,827 hold endpoints and 1,871 hold buffers after the tree (7,899 in r26); 230 in shift mode, 91 at global route; slew repair at 30%: 186 buffers in 103 nets, none after the timing repairs; not detailed-routed"
r27,3b87c7e,make signoff (clean clone of 517ba80; resumed from the electrical ECO at 00fcf66; sign-off at 3b87c7e),5.9,0,1.1,0,0,35310,"SIGNOFF PASS: 29 pass; clock slew 39.2 ps; setup +5.9 ps, hold shift +1.10 ps at FF, func +7.26 ps at FF; IR 1.42%; 97.15 mW; 91,821 cells; hold buffers 1,871 / 230 / 91; no second detailed route; own checks all pass, clk skew 51.22 ps at SS, memories 258.0 to 290.6 ps; first sign-off of the build failed DRC and LVS on router patches lost by the electrical ECO (fixed in 00fcf66)"
r28,cdc4693,make signoff (clean clone; one uninterrupted run),5.9,0,1.1,0,0,35310,"SIGNOFF PASS: 29 pass; figures equal to r27's; rebuilt passes; own checks printed PASS with the old clock check, which read arrivals without wires; with the fix (0b4fd3c) on this build: clk 455.6 to 512.3 ps at SS (skew 56.70), scan_clk up to 610.1 ps; OWN CHECKS FAIL: clock-tree-func clock-tree-shift on insertion; 2 h 37 min"
r29a,0b4fd3c,cts trial (LVT AO22x2 clock muxes; sink clusters of 40 within 60 um; r28 placement),-65.7,,,,,,"H-tree three levels (103 clustered sinks against 1,039); leaves 344.2 to 536.0 ps before balancing, median 427.8 against 480.4; 465.2 to 841.5 ps after; memory clock pins up to 699.3 ps; not taken"
r30a,ed5a547,cts trial (builder buffers and clock muxes swapped to SLVT before the memory pins were lifted; r28 placement),-96.8,,,,,,"leaves 351.8 to 425.5 ps before balancing, target 417.7; 55 memory-pin lifts put two memory pins and 160 um of wire on one level-3 net; leaves 405.2 to 590.7 ps after balancing; stopped in the repair after the tree; not taken"
r30b,ed5a547,cts trial (swap after lifting and balancing on the LVT tree, then balanced again with stages; r28 placement),,,,,,,"after the swap leaves 403.5 to 433.0 ps on the estimate, target 429.2; the second balancing added 1,500 stages in its first pass, each later than the target by its own delay; stopped; replaced by sizing the existing stages only (1ab1668)"
r30,1ab1668,make signoff (clean clone; one uninterrupted run; release bars at a2d67f6 on its build),7.1,0,4.7,0,0,35255,"SIGNOFF FAIL on rebuilt only (committed views were r27's; 27 pass); views committed at a2d67f6; SLVT tree buffers and clock muxes: clk 374.8 to 419.5 ps at SS (skew 44.70), scan_clk up to 507.5 ps; OWN CHECKS PASS; hold buffers 1,827 / 182 / 80; 91,667 cells, SLVT 10.11%; 98.25 mW; -43.5 ps before 53 threshold swaps; 2 h 40 min"
t31,6661582,global-route replay on r30's tree database (the stage's script with a timing report after each repair step added; not committed; 3 threads),-24.7,,10.0,0,,,"+1.40 ps after setup repair, hold repair, slew repair and legalisation; -24.70 ps only after global_route -end_incremental: a 62-load BUFx10 net's wire to one OA222x2 input 41.6 to 72.2 ps (pin slew 149.6 to 227.0 ps); a second setup repair after the reroute stopped with EST-0104; flow unchanged"
r31,6661582,make signoff (clean clone beside the locked limits; one uninterrupted run; release bars on its build),7.1,0,4.7,0,0,35255,"SIGNOFF PASS: 29 passed (lock and rebuilt pass; record not applicable in a --record run, runs/signoff.csv unchanged); OWN CHECKS PASS; DEF, netlist, timing models and LEF byte-equal to r30's; clk 374.8 to 419.5 ps at SS (skew 44.70); hold buffers 1,827 / 182 / 80; 2 h 59 min with t31 beside it"
t32,0d62dac,"global-route replay with a second incremental repair round (runs/t32-global-route-round2.tcl; fresh clone, 12 threads; no database saved)",-2.4,-2.5,10.0,,,35258,"first round as the flow: -24.70 ps, TNS -40.21 (equal to r30 and r31); second round, estimated on the rerouted guides: +0.52 after setup repair (3 buffers, 27 resizes), -2.38 after slew repair, legalisation and reroute; slew report with test nets free empty (3 pins over before); flow unchanged"
r34,92612c5,"RTL simulation (workload run, invalidating share 5, 7, 10 and 13%; 16 collectors and a 32-collector measurement build)",,,,,,,"lookups a cycle at 5, 7, 10 and 13% with 16 collectors: 3.067 to 3.148, 2.702 to 2.713, 1.999 to 2.002, 1.506 to 1.567; with 32: 3.119 to 3.147, 2.808 to 2.911, 2.463 to 2.513, 2.074 to 2.115 (seeds 1 and 2, 1 to 4 at 5%); 16 collectors all busy from 10% (15.79 and the free cycle), collections level at 0.20 to 0.21 a cycle; with 32, ports lack a completion credit in 27.7% of their cycles at 13% (1.3% at 5%); default seed unchanged at 3.104"
r33,839e35d,"make final views (clean clone beside the locked limits, 12 threads); sign-off probe --only parasitics,slack on its build",-1.2,-1.2,-2.9,0,,35269,"flow final -1.18 ps setup, -0.35 ps hold; probe FAIL: 16 nets with partial parasitics (three AO32x1 sized to AO32x2 on the routed database by the threshold-swap list), setup -1.175 ps (bank 6 merge_valid), shift hold FF -2.935 ps (scan_in[7] to chain 7's first flop); hold buffers 2,104 / 425 / 50; +1.76 ps at global route (no drop); 86,001 cells synthesized; 2 h 10 min"
r35,1b0a1e3,"ECO stages of 1b0a1e3 on r33's routed database (make final views, 12 threads), views committed at 14d24c4, then make signoff there",3.8,0,2.9,0,0,35272,"electrical ECO: 81 cells resized, 40 hold buffers, every net routed again (0 violations, 3,943 s); setup -3.01 ps after that route, +3.80 after 3 threshold swaps; SIGNOFF PASS: 29 passed (lock and rebuilt pass); clock slew 59.2 ps, port skew 57.3 ps; OWN CHECKS FAIL: clock-tree-func and clock-tree-shift (clk 374.4 to 474.6 ps at SS, skew 100.22 ps; scan_clk up to 632.9 ps); 97.96 mW; release bars not run"
r36,65dab23,"make final views (clean clone of 6bd4632 beside the locked limits, 12 threads; pulled to 230d319 and 65dab23 for the threshold-swap ECO and after), views committed at f205adc, then make signoff there; release bars",3.1,0,6.3,0,0,35296,"memory clock pins lifted behind own BUFx12 stages: leaves 484.2-514.9 ps after balancing (r33: 484.2-601.5); first detailed route clk skew 59.26 ps at SS (r33: 97.95); electrical ECO 95 resized, 200 hold buffers, every net routed again (3,516 s); clock tails 111 flavour steps (spread 56.08 to 46.11 ps); one balancing stage made RVT for bank 6's merge register (setup -4.18 to +3.08 ps); SIGNOFF PASS: 29 passed (lock and rebuilt pass); OWN CHECKS PASS; clk 381.6-427.7 ps at SS (skew 46.11), scan_clk up to 593.3 ps; clock slew 56.3 ps, port skew 18.5 ps; 98.43 mW; release bars on its build at 4ebac0e: SIGNOFF PASS, 30 passed (record 28 of 28)"
r37,daf6dcf,"make final views (clean clone of daf6dcf beside the locked limits, 12 threads; electrical ECO route killed once for memory and restarted), views committed at 7fd7cdb, then make signoff there",6.5,0,4.3,0,0,35262,"collectors: saturating counts, decision after a queued fallback's handshake, fallback bit on the lanes; first detailed route setup -29.90 ps; electrical ECO 90 resized, 100 hold buffers, every net routed again (3,929 s); clock tails 79 flavour steps (clk 365.3-410.4 ps at SS, skew 45.09); no useful skew; SIGNOFF FAIL: 22 passed, failed power and ir (pending rows added during the run), open bench, coverage, mutants, gatesim, goals (workload run: 2.460 sustained lookups over cycles 20,000 to 40,000 against 3.0); clock slew 38.6 ps, port skew 30.6 ps; stand-in run without the rate check: coverage 99.60/97.05%, mutants 100/90%, 99.75 mW, IR 1.43/0.96%; release bars not run"
