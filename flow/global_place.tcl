source [file join [file dirname [info script]] common.tcl]

read_stage 3_power

# GLOBAL PLACEMENT
# Timing-driven from the start, so that the scan stitcher orders flops by where
# their logic wants them.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_global_place
