run,date,stage,lanes,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
trial-l10,2026-12-25,synthesis,10,0.19,0,,,,920479,63033,synthesis estimate; see trial_synthesis.rst
trial-l12,2026-12-25,synthesis,12,0.18,0,,,,963001,66171,synthesis estimate
trial-l16,2026-12-25,synthesis,16,-0.76,,,,,1061966,74804,synthesis estimate
place-2,2026-12-25,place,10,-2.82,-1519,-0.68,,,,,"setup repair missing; test inputs timed at a quarter period"
place-3,2026-12-25,place,10,0.53,0,-0.68,,,1083469,69888,setup repair at placement; hold left to the tree stage
layout-order,2026-12-25,cts,10,-0.879,-40.77,0.100,,,,,"legalization before the place-stage timing repair; rejected"
layout-pins,2026-12-25,route,10,0.836,0,0.100,8201,,1117420,,"read registers and tie cells under the memory pins, 100 um channels; stopped before detailed routing"
layout-fence,2026-12-25,cts,10,0.853,0,0.101,2222,,,,"130 um channels fenced for the memory wrappers (netlist of 01:12); global-route probe"
layout-pitch,2026-12-25,cts,10,0.965,0,0.100,1726,,,,"correlator pitch 80 um (netlist of 01:42); global-route probe"
layout-density,2026-12-25,route,10,0.686,0,0.100,281,,,,"placement density 0.45, west strip closed"
layout-finish,2026-12-25,finish,10,0.828,0,0.122,24,0,1075369,68320,"pocket below the stack blocked; sign-off layout checks pass"
signoff-1,2026-12-25,signoff,10,0.828,0,0.122,24,0,1075369,68320,"whole sign-off; drop 4.65% failed; Metal5 straps over rails"
signoff-2,2026-12-25,signoff,10,0.086,0,0.124,32,0,1074074,68088,"frozen outline; straps between rails; SIGNOFF PASS"
