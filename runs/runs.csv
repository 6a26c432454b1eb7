run,stage reached,setup WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,notes
synth_first (full RTL LANES=4),synthesis,0.02 (estimate),,,,,337415,28835 cells of which 5640 registers; LANES kept at 4 (about 35500 placed cells against the 38000 planned)
layout_trial (tool's tree builder),10_cts,,,,1661 tracks,,,divided domains about 1 ns behind clk_cir at ss; own shallow trees followed
layout_placed (ci),9_detail_place,0.235,0.000,,,,399025,clk_rot +0.259 clk_trk +3.719 hclk +7.117 ns at ss before the tree; floorplan check 7 of 7
route_modes (separate scan session),13_detail_route,-2.953,-299.421,0.101,101 tracks on 95 gcell edges,0,422909,scan hold cells on the hclk crossing broke the 12 ns max delay; ss and ff only
route_extraction (before ECO),13_detail_route,-1.483,-1.483,0.071,57 tracks on 55 gcell edges,0,423671,global-route estimate had +0.98 ns; cir_data[11] pin wire of 0.36 pF
route_extraction (after ECO),14_eco,1.206,0.000,0.160,57 tracks on 55 gcell edges,0,426032,four scenes on extracted wires
route_signoff_quick (first layout),15_finish,1.173,0.000,-0.116,,0,426619,sign-off quick: 180 clock nets lost their wires; SCE slew 2.349 ns; 48 ports unbuffered
route_signoff_quick (fixed),15_finish,1.247,0.000,0.164,45 tracks on 40 gcell edges,0,426527,sign-off quick passes slack and electrical; six scenes in the flow
route_gds (whole sign-off),final.gds,1.247,0.000,0.164,45 tracks on 40 gcell edges,0,426527,drc and lvs pass after the merge fix; fails structure (htrans[0]) crossings (1496 unlisted) clocks (tt clock-pin slew 476 ps) record
route_latest_tree (quick),15_finish,1.427,0.000,0.162,5 tracks on 5 gcell edges,0,425000,layout's later tree and global route; slack and electrical pass; clocks fail on tt clock-pin slew 474 ps (4749 of 5640 pins)
sram_pin_slew (before),15_finish,1.235,0.000,0.180,5 tracks on 5 gcell edges,0,425000,75 of 176 driven SRAM address pins over 0.08 ns at ss on extracted wires; worst 0.1824 ns at u_bank4.u_macro/addr1[2] behind an inverter fed by a clkbuf_1
sram_pin_slew (buf_12 beside each pin),14_eco,1.241,0.000,0.180,4 tracks on 4 gcell edges,0,427982,152 inner pins at 0.0655 ns worst; 21 of the 24 pins on the corner banks' outer sides still over 0.08 ns (worst 0.1298 ns); the finish check stops the flow there
clock_slew (before),15_finish,1.235,0.000,0.180,8 tracks on 8 gcell edges,0,425000,clock report at tt on extracted wires: 5011 of 6049 clock network pins over 150 ps; worst 589 ps at u_feature_mem.u_macro/clk1
clock_slew (compact leaves),15_finish,1.152,0.000,0.161,8 tracks on 8 gcell edges,0,437152,sign-off clocks slack and electrical pass (clock slew 133 ps); clock report at tt: clock pins worst 140 ps and 78 branch inputs over 150 ps (worst 296 ps); insertion 3.457 ns clk_cir and alignment 0.460 ns at ss
signoff_final (whole sign-off),final.gds,1.190,0.000,0.160,,0,437152,SIGNOFF OPEN: 28 checks pass and mutants open; own clock report fails on 78 tree-internal pins over 150 ps at tt; 22 SRAM address pins over 0.08 ns at ss
closure_sram_strips (trial),15_finish,0.924,0.000,0.177,27 tracks on 26 gcell edges,0,444112,edge strips and clkinv_16 pairs at every SRAM address pin: 2 of 176 pins over 0.04 ns at ss (worst 0.0407 ns); old clock tree
closure_tree_pairs (trial),15_finish,0.962,0.000,0.178,12 tracks on 12 gcell edges,0,449775,inverter pairs at the drivers and roots of two: clock report 48/10/36 pins over at ss/tt/ff; clk_cir insertion 3.545 ns over its limit
closure_tree_gaps (trial),15_finish,1.060,0.000,0.170,41 tracks on 41 gcell edges,0,448959,repeaters up the bank gaps: clock report passes at ss/tt/ff (worst 207/125/93 ps); 2 SRAM pins over at ss after the ECO stage put a buf_2 ahead of their pairs
closure_sram_feed (trial),15_finish,0.996,0.000,0.171,41 tracks on 41 gcell edges,0,447016,buf_12 feed held ahead of every pair and drivers placed first: SRAM pins 0 over (worst 0.0389 ns at ss); clock report 2 branch inputs at 216 ps at ss
signoff_release (make signoff on a clean checkout of 917c242),final.gds,1.170,0.000,0.164,,0,447926,SIGNOFF PASS (28 checks) and every own check passing; clock report passes at ss/tt/ff (185/117/86 ps); alignment 0.347 ns ss; SRAM pins worst 0.0388 ns
release_1.0 (signoff --release at 701b950 on that build),final.gds,1.170,0.000,0.164,,0,447926,SIGNOFF PASS with 30 checks; lock and record pass; nothing open
eco_first_carry (whole 1.1 cones; 215 gates),eco final.gds,1.125,0.000,0.164,,0,451224,1.1 sign-off: 29 checks pass; electrical fails on a copied reset gate fed from the test_mode root (3.51 ns slew) and another new net; 157 cells removed; 979 nets routed again
eco_reuse_by_name (nets of the 1.0 synthesis netlist reused),eco final.gds,1.124,0.000,0.164,,0,450805,156 cone gates; gatesim fails on every run (STATUS read with bit 24 set): u_ahb._0082_ carries the other polarity in the layout; electrical fails at 1.83 ns on a new gate
eco_no_spares (trial),eco final.gds,1.140,0.000,0.164,,0,,spares left out to weigh their coupling onto the snapshot crossing path: 16 ps of the 46 ps lost
eco_spacing (trial: double spacing on every changed net),eco 2_route,,,,,5249,,detailed routing did not converge (5249 violations after 3 minutes) and was stopped
eco_layout (reuse from the layout netlist; repair on legal places),eco final.gds,1.130,0.000,0.164,,,450827,random-vector check of the final netlist: 0 of 17588 endpoints differ; frozen and electrical pass; drc and lvs read a stale GDS in that run
candidate_1.1 (make signoff on a clean checkout of 0280b1e),eco final.gds,1.130,0.000,0.164,,0,450827,SIGNOFF PASS for sts_combiner (28 checks; figures equal to 1.0's) and sts_combiner-eco (29 checks); every own check passing on both layouts; 535 cells added; 150 removed; 0 moved; 849 nets routed again; 66 minutes on 8 threads
candidate_1.1_release (signoff --release on the ECO configuration at 3ae74c4 on that build),eco final.gds,1.130,0.000,0.164,,0,450827,SIGNOFF PASS with 31 checks; replaced because ID read 0x00000006 in the first cycle after hresetn
eco_unreset_address (word_q without reset; first repair on extracted wires missing),eco final.gds,1.121,0.000,0.164,,0,450930,electrical fails: a new gate at 1.562 ns slew on its routed wire; the route stage now repairs the changed nets on extracted wires
signoff_release_1.1 (make signoff on a clean checkout of 8f2ebc4),eco final.gds,1.121,0.000,0.164,,0,450955,SIGNOFF PASS for sts_combiner (28 checks; 1.0 figures unchanged) and sts_combiner-eco (29 checks); every own check passing on both layouts; 557 cells added; 150 removed; 0 moved; 917 nets routed again; 62 minutes on 8 threads
release_1.1 (signoff --release on the ECO configuration at fbaa409 on that build),eco final.gds,1.121,0.000,0.164,,0,450955,SIGNOFF PASS with 31 checks; lock; frozen; goals and record pass; nothing open
metal_first (sign-off of the first 1.2 layout before the bench patch),metal final.gds,1.120,0.000,0.164,,0,450955,crossings; equiv; frozen (0 cells changed; 17 nets routed again); slack; drc; lvs; rtl pass; bench; gatesim; power; ir; coverage and mutants fail only on the 1.1 bench's ID value 0x53540100
signoff_release_1.2 (make signoff on a clean checkout of 1175e33),metal final.gds,1.120,0.000,0.164,,0,450955,SIGNOFF PASS for sts_combiner (28 checks); sts_combiner-eco (29 checks) and sts_combiner-metal (29 checks); every own check passing on the three layouts; 0 cells added; removed; resized or moved; 17 nets routed again; 88 minutes on 8 threads
release_1.2 (signoff --release on the metal configuration at a45c8ba on that build),metal final.gds,1.120,0.000,0.164,,0,450955,SIGNOFF PASS with 31 checks; lock; frozen; goals and record pass; nothing open
power_first_tree (2.0 memory gates on the root muxes),10_cts,,,,,,,divided groups 0.27 ns later before delay cells (u_gate_rot 3.730 ns); memory gates moved behind one buffer per root mux and 40 um below the roots
power_try1 (first routed 2.0; sign-off),power final.gds,1.044,0.000,0.178,,0,,power 60.98 mW; frozen failed on pins and pin order; design failed on bench binds; clock report alignment 0.514 ns at ss
power_clkbuf4 (memory buffer clkbuf_4; pins copied),power final.gds,,,,,0,,alignment 0.406 ns at ss but 17 gate clock pins at 295 ps slew over 210 ps; buffer made clkbuf_8
power_preview (2.0 at c479cfd; sign-off power on the clean build),power final.gds,,,,,,451962,power 60.635 mW; clock 8.399 mW; clock report passes at ss tt ff (alignment 0.479 ns at ss)
signoff_release_2.0 (make -j2 signoff on a clean checkout of c479cfd),power final.gds,1.488,0.000,0.177,,0,451962,SIGNOFF PASS for sts_combiner (28 checks); sts_combiner-eco (29); sts_combiner-metal (29) and sts_combiner-power (29); every own check passing on the four layouts; power 60.635 mW; clock 8.399 mW; 76 minutes on 8 threads
release_2.0 (signoff --release on the power configuration at e51d2b0 on that build),power final.gds,1.488,0.000,0.177,,0,451962,SIGNOFF PASS with 31 checks; lock; frozen; goals and record pass; nothing open
fast_baseline_a (routed 2.0 layout at the 3.0 constraints; sign-off timing),power final.gds,-2.430,,0.177,,,,133 endpoints miss at sign-off; 210 on the flow's extraction in four classes: CORDIC -2.896; lane interpolation -1.506; snapshot crossing -0.582; feature products -0.518
fast_baseline_b (2.0 RTL synthesized and placed at the 3.0 clocks),9_detail_place,0.694 (estimate),,,,,,29916 cells; no endpoint misses after placement; res_ready +0.893; lane interpolation +1.009
fast_try1 (3.0; mux2_8 root muxes; sign-off timing power ir),fast final.gds,0.187,0.000,0.176,,0,460438,alignment 0.410 ns; clk_cir insertion 3.478 ns; slew 205 ps; power 73.937 mW; clock 11.106 mW over the 10.1 goal; 531 delay cells
fast_try2 (3.0; divided trees reach 1000 um),fast final.gds,0.176,0.000,0.164,,0,458104,alignment 0.277 ns; slew 216 ps over 210 on two clk_trk root nets; power 73.701 mW; clock 11.031 mW; 379 delay cells
fast_try3 (3.0; branches of 8 leaves within 500 um; clk_cir ceiling 3.30),fast final.gds,0.273,0.000,0.165,,0,454525,alignment 0.368 ns; clk_cir insertion 3.292 ns; slew 208 ps; power 72.108 mW; clock 9.662 mW; whole sign-off 30 checks pass but record (no 3.0 rows yet)
signoff_release_3.0 (make -j2 signoff on a clean checkout of ff6d1a8),fast final.gds,0.273,0.000,0.165,,0,454525,SIGNOFF PASS for sts_combiner (28 checks); sts_combiner-eco (29); sts_combiner-metal (29); sts_combiner-power (29) and sts_combiner-fast (29); every own check passing on the five layouts; power 72.108 mW; clock 9.662 mW; 118 minutes on 8 threads
release_3.0 (signoff --release on the fast configuration at 4fb7cbd on that build),fast final.gds,0.273,0.000,0.165,,0,454525,SIGNOFF PASS with 31 checks; lock; frozen; goals and record pass; nothing open
signoff_fast83 (3.0 layout at 83.2 MHz; make fast-signoff-83 --record on the clean build of ff6d1a8),fast final.gds,2.273,0.000,0.165,,0,454525,SIGNOFF PASS with 30 checks against the 83.2 MHz limits and 2.0's constraints; power 60.353 mW; clock 8.132 mW; 20 minutes
release_fast83 (signoff --release on the fast83 configuration at 079be08 on that build),fast final.gds,2.273,0.000,0.165,,0,454525,SIGNOFF PASS with 31 checks; lock; frozen; goals and record pass; nothing open; 22 minutes
views_top (2.0 and 3.0 LEFs at a top of their own; make views-top and views-top-case on the clean build of ff6d1a8),top trial,,,,0,0,,171 of 171 block pins reached through a buffer each; 342 nets routed; 26290 um of wire; both bad LEFs fail
portrait_trials (trials 1 to 39 of the portrait floorplan and clock trees; runs/portrait.rst),11_global_route,,,,41 to 4409 tracks,,,3.0's trees could not meet slew and alignment together; the divided roots became clock gates on clk_cir (trial 28: alignment 0.231 ns at the tree stage)
portrait_trial25 (routed; dividers as flip-flops),portrait final.gds,0.669,0.000,0.181,1692 tracks,0,,alignment 0.705 ns and slew 239 ps at ss routed
portrait_trial30 (routed; clock gates; heads of nine pairs),portrait final.gds,0.068,0.000,0.155,53 tracks,0,,signoff 26 checks pass; port skew of trk_div_q; clock power 10.383 mW; slew 217 ps at ss
portrait_4042682 (development layout; ordered pins),portrait final.gds,0.319,0.000,0.173,73 tracks,0,463641,signoff 29 checks pass and record fails; clk_cir insertion 3.605 ns at the feature memory's clk0 in the own clock report
portrait_98fdf73 (development layout; memory gates padded at their pins),portrait final.gds,0.339,0.000,0.172,85 tracks,0,460592,every own check passes; signoff 28 checks pass and record fails; 73.369 mW; clock 9.971 mW; alignment 0.354 ns; slew 210 ps at ss
release_3ddc7b3 (clean make signoff of all six releases),portrait final.gds,0.339,0.000,0.172,85 tracks,0,460592,final DEF byte-identical to portrait_98fdf73; SIGNOFF PASS on all six configurations in 109 minutes; portrait --release at 952d559 SIGNOFF PASS (30 checks); 83.2 MHz --record SIGNOFF PASS (28 checks; 61.409 mW; setup +2.289 ns)
gating_trees (5.0 tree stage; thirteen trials on one placement),tree stage,,,,,,,entry groups up to 0.4 ns after the others and alignment 0.53 to 0.58 ns while they set the common arrival; exempt from it: 0.368 ns (runs/gating.rst)
gating_a18735a (5.0 first routed; buffer over up to six entry leaves),gating final.gds,1.016,0.000,0.174,,0,430460,signoff 30 checks pass; 56.088 mW; clock 6.359 mW; clock report fails: 278 ps at ss on 60 clock-network pins; alignment 0.456 ns
gating_blocks (entry registers placed in blocks),global route,-0.412 (groute),,,4976 gcell edges,,,blocks congested the lane band (38388 without the second placement); dropped
gating_1930331 (5.0 development layout; three entry leaves within 400 um),gating final.gds,0.958,0.000,0.178,40 gcell edges,0,429329,SIGNOFF PASS 30 checks with --record; 56.098 mW; clock 6.356 mW; every own check passes; alignment 0.467 ns; slew 200/119/88 ps
release_77d5f69 (clean make signoff of all seven releases),gating final.gds,0.958,0.000,0.178,40 gcell edges,0,429329,final DEF byte-identical to gating_1930331 and 1.0 to 4.0 to release_3ddc7b3; SIGNOFF PASS on all seven configurations in 137 minutes; gating --release at 77d5f69 SIGNOFF PASS (31 checks; 48 minutes); gating-views identical to the development views
control_24d5916 (6.0 first routed; backward gate driving two roots and the nested head),control final.gds,0.102 (finish stage),0.000,0.176,,0,429407,clock report fails at ss and ff: 253 ps on the backward gate's three loads; alignment 0.470 ns; setup from the finish stage
control_c80ddbd (6.0 development layout; the gate's fanout counts the nested head),control final.gds,0.625,0.000,0.126,,0,429732,SIGNOFF PASS 30 checks with --record; 56.366 mW; clock 6.310 mW; every own check passes; alignment 0.469 ns; slew 201/123/92 ps; views read back and routed at a top with 171 of 171 pins
release_50ea7f2 (clean make signoff of all eight releases),control final.gds,0.625,0.000,0.126,,0,429732,final DEF byte-identical to control_c80ddbd and 1.0/2.0/5.0 to this machine's earlier builds; SIGNOFF PASS on all eight configurations in 155 minutes; rows unchanged; control --release at 50ea7f2 SIGNOFF PASS (31 checks) on the development build
status_73a2af0 (6.1 development layout; metal change on the routed 6.0 database),status final.gds,0.625,0.000,0.126,,0,429732,SIGNOFF PASS 30 checks with --record; 56.363 mW; clock 6.309 mW; every own check passes; 0 cells added or changed; 14 nets differ from 6.0; alignment 0.469 ns as 6.0; views read back and routed at a top with 171 of 171 pins; 1.0/6.0/6.1 rebuilt byte for byte from a clean checkout of 71c3cae
status_release_ac29e1e (6.1 --release on the development build),status final.gds,0.625,0.000,0.126,,0,429732,SIGNOFF PASS 31 checks in 20 minutes; record within 2% of the 16 rows; goals 56.363 mW and 6.309 mW; 0 cells changed and 14 nets against 20
release_ac29e1e (clean make signoff of all nine releases),status final.gds,0.625,0.000,0.126,,0,429732,final DEFs of 1.0 to 6.0 byte-identical to release_50ea7f2 and 6.1 to status_73a2af0; SIGNOFF PASS on all nine configurations in 154 minutes; rows unchanged; every own check and status-check-case pass
release_666a877 (clean make signoff of all nine releases; bench with the spacing case),status final.gds,0.625,0.000,0.126,,0,429732,SIGNOFF PASS on all nine configurations in 234 minutes with record within 2% of the rows; every own check and status-check-case pass; 1.0/2.0/5.0/6.0/6.1 final DEFs byte-identical to the recorded MD5s; coverage 99.6%/97.6% (1.0 to 5.0) and 97.9% (6.0 and 6.1); mutants as before but 1.1 at 26 of 30 (mutant 12 not set aside on this machine)
