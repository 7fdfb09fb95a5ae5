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
