set previous floorplan
source [file join [file dirname [info script]] setup.tcl]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place
