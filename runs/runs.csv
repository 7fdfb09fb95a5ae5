run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
layout_place_fences_regs,2026-12-22,146d64a,place+global route,0.063,0.000,-0.579,66209,,396244,development netlist; only registers fenced; reduced outline 68806
layout_place_fences_grown,2026-12-22,146d64a,place+global route,1.177,0.000,-0.579,0,,389305,development netlist; fences take in their gates
layout_reduced_trial_dev,2026-12-22,146d64a,reduced trial global route,,,,0,,389305,development netlist; logic region 555 um; density 62.2%
place_first_outline,2026-12-22,1d2ee2f,floorplan,,,,,,480450,first real netlist (42165 cells); 2820 x 960 die at 52% utilisation; register fence did not fit channel A (103%)
place_3100x1006,2026-12-22,be43d8c,place,0.540,0.000,0.189,,,559378,42430 cells; utilisation 42.2%; ideal clocks at ss_100C_1v60
reduced_trial_3100x1006,2026-12-22,be43d8c,reduced trial global route,,,,0,,559378,logic region 975 to 820 um; density 54.8% to 64.7%
cts_clkbuf,2026-12-23,5a044f1,cts,1.140,0.000,0.100,,,,clkbuf tree max_skew 0.4; placement estimates two corners
route_first,2026-12-23,5a044f1,final,1.054,0.000,0.106,3712,0,588370,sign-off slack pass; electrical 184 slew pins and 120 unbuffered ports; reserve 0.45/0.35/0.1
route_case_ports,2026-12-23,5a044f1,route (stopped),0.950,0.000,0.105,4184,0,590245,flow electrical check 130 violations; nets to column C 2 mm for 0.8 mm
route_reserve_020,2026-12-23,5a044f1,final,0.751,0.000,0.121,778,0,585150,reserve 0.2/0.05; only SRAM 0.04 ns pin limit fails; 674 clock pins over 150 ps at tt
route_tree_fenced,2026-12-23,5a044f1,final,0.895,0.000,0.110,185,0,586410,gated branches in fences; SRAM pin limit only; 4 SRAM clock pins over 150 ps at tt
signoff_first,2026-12-23,93e3e5d,sign-off,0.895,0.000,0.110,185,0,586410,whole run: structure (unread address bits 1:0) and record failed
signoff_pass,2026-12-23,93e3e5d,sign-off,0.895,0.000,0.110,185,0,586410,SIGNOFF PASS with --record; IR fed at the strap ends 0.40%
east_fences_regrown,2026-12-23,08e8be0,east place (legalisation),,,,,,,fences regrown on the routed netlist dragged base repair buffers up to 1305 um
east_first,2026-12-23,08e8be0,sign-off,0.689,0.000,0.120,1644,0,588787,reduced outline 2944.98 x 1006; 30 checks pass; record row missing; pin comparison PASS; clk skew 0.491
signoff_east_pass,2026-12-23,bda6cfd,sign-off,0.689,0.000,0.120,1644,0,588787,mos_east SIGNOFF PASS with --record; IR 0.40%
east_tree,2026-12-23,eb7cf9d,sign-off frozen+timing (partial),1.100,0.000,0.117,74,0,591701,incremental global placement and rebuilt clock tree in the ECO; clk skew 0.456 (sign-off 0.405); overflow 273 after repair; pin comparison PASS; kept
release_attempt,2026-12-23,158b1e2,sign-off (refused),,,,,,,make signoff RECORD=1 from an empty build; command refuses --release with --record; stages to the command in 406 s
release_record_mos,2026-12-23,c12c9a2,sign-off,0.895,0.000,0.110,185,0,586410,make signoff RECORD=1: recording run SIGNOFF PASS 29 then --release SIGNOFF PASS 30; record unchanged
release_record_mos_east,2026-12-23,c12c9a2,sign-off,1.100,0.000,0.117,74,0,591701,recording run SIGNOFF PASS 30 then --release SIGNOFF PASS 31; record rows renewed (5e5154e)
release_1_0_mos,2026-12-23,5e5154e,sign-off,0.895,0.000,0.110,185,0,586410,release 1.0: clean checkout and empty build; make signoff THREADS=8 2885 s for both; --release SIGNOFF PASS 30; final netlist proven
release_1_0_mos_east,2026-12-23,5e5154e,sign-off,1.100,0.000,0.117,74,0,591701,release 1.0: --release SIGNOFF PASS 31; final netlist proven; models and pin comparison PASS; clk skew 0.405 (sign-off)
decap_fill_mos,2026-12-23,3249977,route,0.742,0.000,0.118,185,0,586410,release 1.0 placement with decap fill at 4 threads; DRC LVS antenna IR power pass (--only); 55635 decap cells
port_buffers_mos,2026-12-23,4a7ea92,route,0.609,0.000,0.101,,0,584735,port buffers in the channel fences and scan enable repaired with the case lifted; model check 0 faults
spares_first_mos,2026-12-23,5ab199e,route,0.908,0.000,0.102,411,0,594431,spare islands and repair buffers joining fences; margins 40/30; clk skew 0.508 over the plan's 0.5
clock_trim_mos,2026-12-23,7565444,route,0.407,0.000,0.090,439,0,586904,21 early leaves trimmed; clk skew 0.299; sign-off --only slack setup 0.677 hold 0.094
east_drivers_mos_east,2026-12-23,2fda3ca,route,0.233,0.000,0.049,32,0,,trim 12 leaves and clkbuf_16 on SRAM clock nets and long leaves; clk skew 0.437; models 10 optimistic faults (port buffers pulled into channel A)
east_port_buffers_mos_east,2026-12-23,aaec7f7,route,0.737,0.000,0.045,27,0,595854,port buffers back at their pins after the tree; clk skew 0.450; models 0 faults; sign-off --only clocks slack electrical frozen pass
release_1_1_mos,2026-12-23,aaec7f7,sign-off,0.677,0.000,0.094,439,0,586904,release 1.1: clean checkout; make signoff RECORD=1 THREADS=8 4128 s for both; record then --release SIGNOFF PASS 30; final netlist proven; 502 spares; decap 588549 um2
release_1_1_mos_east,2026-12-23,aaec7f7,sign-off,0.817,0.000,0.104,27,0,595854,release 1.1: record then --release SIGNOFF PASS 31; final netlist proven; models 0 faults; clk skew 0.450 (check-east-clocks)
reset_trees_mos,2026-12-23,e89ebf4,route,0.331,0.000,0.081,462,0,588671,planned reset trees on the release 1.1 flow; reset pins 1.68 to 2.43 ns after stage2 at ss; clk skew 0.529 over the plan's 0.5 (bank 1's gated branch late)
reset_trees_mos_east,2026-12-23,e89ebf4,route,0.056,0.000,0.100,29,0,587896,reset trees rebuilt by the ECO; clk skew 0.426; no violation
late_branches_mos,2026-12-23,dda40e2,route,0.882,0.000,0.086,419,0,593556,two weak drivers of bank 1's branch to clkbuf_16; one slew violation as routed (1.55 ns; 698 um net routed over 1940 um); kept with the ECO stage
eco_repair_design_mos,2026-12-23,dda40e2,eco,0.882,0.000,0.086,,0,593594,ECO by repair on extracted parasitics: 6 new cells 5 resized 18 nets routed again; 6 violations left (2.46 ns); rejected
max_wire_500_mos,2026-12-23,dda40e2,route,-0.259,-0.259,0.090,419,0,601647,routing-stage repair with a 500 um wire limit: 824 long wires 1292 buffers overflow 500 after repair 33 violations; rejected
eco_drivers_mos,2026-12-23,dda40e2,eco,0.882,0.000,0.086,419,0,593621,ECO stage: 4 drivers to _16 and 8 nets routed again; 0 violations; clk skew 0.364; kept
east_scan_restrung_mos_east,2026-12-23,dda40e2,route,0.450,0.000,0.100,49,0,592301,scan enable tree removed and restrung by the ECO's timing repair; 572 buffers at channel B's mouth; 103 violations; overflow 348 after repair
east_case_held_mos_east,2026-12-23,dda40e2,eco,0.883,0.000,0.057,18,0,592791,scan enable and test mode buffers held through timing repair (581); 0 violations; clk skew 0.501 over 0.5
east_trim_015_mos_east,2026-12-23,dda40e2,eco,0.880,0.000,0.054,33,0,592015,early-leaf window 0.15: 2 leaves trimmed; clk skew 0.507; rejected
east_late_branches_mos_east,2026-12-23,dda40e2,eco,0.800,0.000,0.044,14,0,590688,late-branch resize at 0.15: clkbuf_8 of banks 0 and 1 to clkbuf_16; clk skew 0.441; sign-off --only timing electrical clocks frozen pass (setup 1.008 hold 0.113); models 0 faults
reset_trunk_400_mos,2026-12-23,dda40e2,eco,0.065,0.000,0.022,442,0,592799,working change on dda40e2 (not committed): reset trunks at most 400 um: coupling warning unchanged (0.65 of the supply); base setup at routing fell; rejected
reset_spacing_mos,2026-12-23,dda40e2,eco,0.066,0.000,0.020,442,0,592832,working change on dda40e2 (not committed): plus twice the spacing on the reset nets above the leaves: coupling warning unchanged (0.65); rejected
release_1_2_mos,2026-12-23,dda40e2,sign-off,1.058,0.000,0.092,419,0,593621,release 1.2: clean checkout; make signoff RECORD=1 THREADS=8 4940 s for both; record then --release SIGNOFF PASS 30; final netlist proven; planned reset trees 55 and 70 buffers; clk skew 0.364
release_1_2_mos_east,2026-12-23,dda40e2,sign-off,1.008,0.000,0.113,14,0,590688,release 1.2: record then --release SIGNOFF PASS 31; final netlist proven; models 0 faults; reset trees 46 and 67 buffers; clk skew 0.441 (check-east-clocks)
reset_nets_open_mos,2026-12-23,c0e1911,eco,0.955,0.000,0.089,461,0,593853,working change on c0e1911 (not committed): reset tree nets open to repair; coupling warning gone; but 22 repair buffers on the core tree (4 to 15 levels; spread 3.25 ns at ss); clk skew 0.366; rejected
reset_nets_open_mos_east,2026-12-23,c0e1911,eco,1.023,0.000,0.108,40,0,594551,same change on the reduced revision: 17 repair buffers on the core tree (4 to 13 levels); clk skew 0.358; rejected
reset_trunks_open_mos,2026-12-23,d1bfe66,eco,0.637,0.000,0.092,,0,,working change on d1bfe66 (not committed): only the reset nets above the leaves open to repair; 22 repair buffers on the core tree (4 to 15 levels); a new coupling warning on a leaf net (0.63); rejected
reset_trunks_open_mos_east,2026-12-23,d1bfe66,eco,0.560,0.000,0.084,,0,,same change on the reduced revision: clk insertion 4.148 ns over the plan's 4.0; rejected
release_1_2_rerun_mos,2026-12-23,6f1c4ee,sign-off,1.058,0.000,0.092,419,0,593621,whole make signoff THREADS=8 with the release bars on a clean checkout after the flow procedures; 2695 s for both; SIGNOFF PASS 30; clk skew 0.364
release_1_2_rerun_mos_east,2026-12-23,6f1c4ee,sign-off,1.008,0.000,0.113,14,0,590688,same run: SIGNOFF PASS 31; models 0 faults; clk skew 0.441
metal_streamer_mos,2026-12-23,4f6ae44,metal (stopped),-5.566,-606.240,0.086,,0,593621,working change: limit in the streamer at header time; 29 slew and cap violations from weak cut drivers to far islands; rejected
metal_streamer_near_mos,2026-12-23,1841011,metal (stopped),-4.249,-428.053,0.086,,0,593621,working change: the same with spares near their inputs; 14 violations; 6 mux2 needed against 4 in the island; rejected
metal_record_first_mos,2026-12-23,ba34614,metal (stopped),0.827,0.000,0.086,,0,593621,limit at the slot record write; 9 then 7 then 4 electrical violations as the allocation was mended
metal_record_mos,2026-12-23,513ba8e,metal,0.818,0.000,0.086,,0,593621,45 spares; 79 nets routed again; patch wire 4820 um; new paths +2.996 setup ss +0.316 hold ff; SRAM clock bank 0 spaced; frozen base_layers PASS
metal_record_mos_east,2026-12-23,513ba8e,metal,0.800,0.000,0.044,,0,590690,46 spares; 82 nets routed again; patch wire 5278 um; new paths +3.685 setup ss +0.312 hold ff; frozen base_layers PASS
metal_diode_mos,2026-12-23,8adf652,sign-off frozen (partial),,,,,,,router's antenna repair put a diode in place of a fill cell; frozen base_layers FAIL; diode kept from the router since
release_1_3_mos,2026-12-24,513ba8e,sign-off,0.995,0.000,0.092,419,0,593621,release 1.3: clean checkout; make signoff RECORD=1 THREADS=8 9066 s for both; record then --release SIGNOFF PASS 31; patched netlist proven; noise PASS; frozen base_layers PASS
release_1_3_mos_east,2026-12-24,513ba8e,sign-off,1.002,0.000,0.113,14,0,590688,release 1.3: --release SIGNOFF PASS 31; patched netlist proven against RTL and base; models 0 faults; pin comparison PASS; clk skew 0.446
fast_trial,2026-12-24,63fec02,global route after the tree stage,-1.750,-9.381,0.014,73,,,fast/rtl.patch empty (release 1.3 RTL) at 11.111 ns; 43339 cells; slow corner alone -1.418; placement WNS -2.410 (AXI4-Lite read before port buffers); worst class working array read muxes
fast_first_pass,2026-12-24,63fec02,global route after the tree stage,-0.173,,,,,,decoded working-array read selects; array reads +0.245; worst the angle unit's iteration
fast_first,2026-12-24,63fec02,sign-off,0.888,0.000,0.091,401,0,602937,first whole sign-off of mos_fast: 28 passed; clocks FAIL (irq clock pin 278.65 ps at tt); record FAIL (no figures); own checks: clk skew 0.804; noise 0.365 over on the irq reset feed
mos_fast_second,2026-12-24,54b3796,sign-off,0.896,0.000,0.078,279,0,603033,clock stage: irq leaf moved; 4 reset repeaters; SRAM clock spacing; early leaves trimmed on global routes; 29 passed; record FAIL (no figures); own checks PASS; clk skew 0.477
release_1_4_mos_fast,2026-12-24,54b3796,sign-off,0.896,0.000,0.078,279,0,603033,release 1.4: clean checkout; make signoff RECORD=1 THREADS=8; record SIGNOFF PASS 29 then --release SIGNOFF PASS 30; own checks PASS
release_1_4_mos,2026-12-24,54b3796,sign-off,0.995,0.000,0.092,419,0,593621,release 1.4 run of release 1.3's base: record and --release SIGNOFF PASS 31; recorded figures unchanged
release_1_4_mos_east,2026-12-24,54b3796,sign-off,1.002,0.000,0.113,14,0,590688,release 1.4 run of release 1.3's reduced revision: record and --release SIGNOFF PASS 31; recorded figures unchanged
release_1_4_fast_second,2026-12-24,e3e83b4,sign-off,0.896,0.000,0.078,279,0,603033,second clean checkout with the recorded figures: make signoff-shared signoff-fast THREADS=8 47 min; --release SIGNOFF PASS 30
lite_outline_2800x930,2026-12-24,5fb9d51,place+global route,-0.237,-0.237,0.045,586,,571733,working tree; the plan's outline; 41.4% utilisation; channel 106.2 um; clk skew 0.614 ns; insertion to 4.046 ns
lite_outline_2790x937.6,2026-12-24,5fb9d51,place+global route,0.000,0.000,0.023,378,,571890,working tree; 41.0%; channel 113.1 um; clk skew 0.528 ns; insertion to 4.057 ns
lite_outline_2750x951.2,2026-12-24,5fb9d51,place+global route,-0.159,-0.159,-0.039,223,,571980,working tree; 41.0%; channel 126.9 um; clk 3.645 to 4.187 ns
lite_clock_stage_old_pins,2026-12-24,5fb9d51,clock stage+global route,0.229,0.000,0.022,219,,,working tree; late links out (5); clk 3.576 to 4.114 ns; banks 0 and 1 still late
lite_pins_east,2026-12-24,df6d017,clock stage+global route,0.525,0.000,0.035,131,,,north and south pins end at the logic region's east edge; clk 3.373 to 3.760 ns; skew 0.387 ns
lite_first,2026-12-24,df6d017,sign-off,1.073,0.000,0.095,83,0,575737,first whole run without the bench-based checks: 24 passed; goals failed (no bench figures)
release_1_5_record_lite,2026-12-24,5a8e3e8,sign-off,1.073,0.000,0.095,83,0,575737,recording pass of make signoff RECORD=1 on a clean checkout: SIGNOFF PASS mos_lite 29; base recording pass stopped by the kernel (memory)
release_1_5_lite,2026-12-24,380e003,sign-off,1.073,0.000,0.095,83,0,575737,second clean checkout: make signoff THREADS=8 107 min; --release SIGNOFF PASS mos_lite 30 (mos 31; mos_east 31; mos_fast 30)
lp_own_checks,2026-12-24,2670095,own checks,0.275,0.000,0.050,257,0,584573,mos_lp own checks on the layout of 045ff1e: all pass but the clock targets (clk skew 0.748 ns and insertion 4.493 ns; axi_clk insertion 4.187 ns at ss)
lp_first_signoff,2026-12-24,045ff1e,sign-off,0.598,0.000,0.063,,0,,first whole signoff run of mos_lp: 29 passed; failed only record (no recorded figures yet); power 65.404 mW; irq clear arc -0.206 ns and clock targets 0.688/4.440 ns failed in own checks
lp_record,2026-12-24,bb6dbda,sign-off,1.364,0.000,0.045,30,0,601142,signoff run signoff/mos_lp.toml --record on the working build: SIGNOFF PASS mos_lp 29; power 66.60 mW; clk insertion 4.078 ns open
release_1_6_lp,2026-12-25,fc188b0,sign-off,1.364,0.000,0.045,30,0,601142,clean checkout: make signoff THREADS=8 (SIGNOFF PASS mos 31; mos_east 31; mos_fast 30; mos_lite 30 with --release); disk full in the mos_lp part; make signoff-lp-run in the same checkout: SIGNOFF PASS mos_lp 30; pins equal release 1.3's; peak memory 32.5 GB
lp_clock_trunk,2026-12-25,3105d56,final,1.172,0.000,0.093,15,0,597063,mos_lp clock stage with the root buffer's single-load link taken out: routed clk 3.465 to 3.822 ns and skew 0.357 ns at ss (was 3.728 to 4.078 and 0.350); noise worst clock net +0.005 (clknet_4_4__f_clk); no sign-off run
lp_noise_spacing,2026-12-25,e4c3801,final,1.174,0.000,0.069,43,0,597977,mos_lp clock trunks (285 nets) and reset trees (127) at twice the spacing: routed clk 3.413 to 3.698 ns and skew 0.285 ns at ss; noise worst clock or reset net +0.068 (macro_clock_06116) and clknet_4_3_0_clk +0.189 (was +0.016); own checks pass
lp17_release,2026-12-25,5f6edca,sign-off,1.310,0.000,0.042,43,0,597977,signoff run signoff/mos_lp.toml --release -j 6 on the working build: SIGNOFF PASS mos_lp 30; power 66.50 mW (was 66.60); clk insertion and skew meet the plan
east_clear_eco,2026-12-25,b41cfe1,sign-off,1.001,0.000,0.113,0,0,590688,mos_east late change in metal: irq's clear pin on the reset tree's third level; irq clear arc +0.353 ns at ss (was -0.306); SIGNOFF PASS mos_east 31 with the release bars in the whole run
fast_clear_eco,2026-12-25,b41cfe1,sign-off,0.896,0.000,0.078,0,0,602993,mos_fast late change: sets on the tree's top and second levels; one buf_16 to irq's flop; five buffers removed; mux2_4 root; irq clear arc +0.153 ns at ss (was -2.091) and sets +1.243 (was -0.230); SIGNOFF PASS mos_fast 31
lite_clear_eco,2026-12-25,b41cfe1,sign-off,1.073,0.000,0.095,0,0,575737,mos_lite late change in metal: irq's clear pin on the tree's third level and bank 0 and 1 gated clocks at twice the spacing; irq +0.362 ns at ss (was -0.252); bank 0 clock noise +0.141 (was +0.023); SIGNOFF PASS mos_lite 31
release_1_7,2026-12-25,b41cfe1,sign-off,0.896,0.000,0.042,0,0,,make signoff RECORD=1 THREADS=8 on a clean checkout in 206 min: all five levels SIGNOFF PASS with the release bars after their recording runs; build folder peak 18.6 GB
new_run_first,2026-12-25,75e42bb,ECO,0.933,0.000,0.097,,0,599016,mos from the mended sources with release 1.7's flow: irq clear arc -0.348 ns at ss by the own report (mos_east +0.319 mos_lite -0.818 mos_lp +0.722); mos_fast ECO +0.524 mos_lite +1.031 mos_lp +0.442 without the clear arcs timed
clear_arcs_timed,2026-12-25,651eee9,ECO,0.037,0.000,0.115,,0,,layout stages time both resets' clear arcs: mos ECO +0.037 irq +1.122; mos_lite +0.761 irq +1.380; mos_lp +0.170; mos_east +0.235; mos_fast stopped after routing at -1.687 (irq) TNS -17.104 with core-reset paths into the rotation datapath at -0.80
fast_reset_root,2026-12-25,bc2291b,route,-0.118,-0.118,0.117,583,0,620880,mos_fast irq's clear pin on the register-port root net by one buf_16 and 8 clear pins lifted two levels at 0.3 ns margin: one path left (step_select[8] into the rotation datapath)
fast_reset_lift,2026-12-25,bc2291b,ECO,0.202,0.000,0.112,246,0,620645,mos_fast with 15 clear pins lifted at 0.6 ns margin: setup met at the ECO stage; irq clear arc +0.342 ns at ss
base_clock_stage,2026-12-25,30c3026,ECO,0.143,0.000,0.093,139,0,603989,mos with flow/clock.tcl and the trunk link removed: clk 3.470 to 3.818 ns at ss skew 0.348 (was 3.501 to 4.066 skew 0.565); axi_clk 3.662 to 3.767; mos_lp trim at 0.15 ns: skew 0.454 (was 0.551)
release_1_8,2026-12-25,e23ad2f,sign-off,0.420,0.000,0.063,0,0,,make signoff RECORD=1 THREADS=8 on the working build in 125 min: all five levels SIGNOFF PASS with the release bars after their recording runs; last step (derivative path classes) failed on an emptied class and passed by hand after 35fe845; build folder peak 16.6 GB
