source [file join [file dirname [info script]] common.tcl]

# From here on the constraints time the built tree.
set ::clock_tree_built 1
read_stage 8_global_route
set report_dir $flow_dir/reports
file mkdir $report_dir

# The router's result depends on its thread count, so the count is pinned.
set_thread_count 8

# FILL
# Plain fill cells only, placed ahead of routing. The decap cells break M1.b
# in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
connect_supplies

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1

set drc_count 0
set file [open $report_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} { incr drc_count }
}
close $file
puts "router violations: $drc_count"

# ANTENNAS
set antenna_count [check_antennas -report_file $report_dir/antenna_detail_route.txt]
puts "antenna violations after detailed route: $antenna_count"

write_stage 9_detail_route
