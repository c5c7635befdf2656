source [file join [file dirname [info script]] common.tcl]

read_stage 7_clock_tree
set report_dir $flow_dir/reports
file mkdir $report_dir

# LAYER CAPACITY
# Metal2 loses most, since the pin escapes crowd it. Metal3 keeps a smaller
# reserve than Metal2, because detailed routing of this block takes seconds and
# needs no reserve for speed there, while the horizontal routes past the window
# buffers' corners need the tracks. The tracks are on the cells' grid, so the
# upper layers keep most of theirs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# TIMING REPAIR
# Routed clock nets move hold by some tenths of a nanosecond at the fast
# corner, so both checks are repaired again on the global routes.
estimate_parasitics -global_routing
set hold_margin 0.1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes where a bridge would not do, checked on the new routes.
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
connect_supplies
set antenna_count [check_antennas -report_file $report_dir/antenna_global_route.txt]
puts "antenna violations after global route: $antenna_count"

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_stage 8_global_route
