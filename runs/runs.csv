run,date,stage,lanes,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
trial-l10,2026-12-25,synthesis,10,0.19,0,,,,920479,63033,synthesis estimate; see trial_synthesis.rst
trial-l12,2026-12-25,synthesis,12,0.18,0,,,,963001,66171,synthesis estimate
trial-l16,2026-12-25,synthesis,16,-0.76,,,,,1061966,74804,synthesis estimate
place-2,2026-12-25,place,10,-2.82,-1519,-0.68,,,,,"setup repair missing; test inputs timed at a quarter period"
place-3,2026-12-25,place,10,0.53,0,-0.68,,,1083469,69888,setup repair at placement; hold left to the tree stage
