run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
layout_place_fences_regs,2026-12-22,146d64a,place+global route,0.063,0.000,-0.579,66209,,396244,development netlist; only registers fenced; reduced outline 68806
layout_place_fences_grown,2026-12-22,146d64a,place+global route,1.177,0.000,-0.579,0,,389305,development netlist; fences take in their gates
layout_reduced_trial_dev,2026-12-22,146d64a,reduced trial global route,,,,0,,389305,development netlist; logic region 555 um; density 62.2%
place_first_outline,2026-12-22,1d2ee2f,floorplan,,,,,,480450,first real netlist (42165 cells); 2820 x 960 die at 52% utilisation; register fence did not fit channel A (103%)
place_3100x1006,2026-12-22,be43d8c,place,0.540,0.000,0.189,,,559378,42430 cells; utilisation 42.2%; ideal clocks at ss_100C_1v60
reduced_trial_3100x1006,2026-12-22,be43d8c,reduced trial global route,,,,0,,559378,logic region 975 to 820 um; density 54.8% to 64.7%
