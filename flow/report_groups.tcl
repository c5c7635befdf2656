source [file join [file dirname [info script]] common.tcl]

# FAILING GROUPS
# Every setup endpoint at the slow corner whose slack is under the bar (0.10 ns
# unless REPORT_BAR sets it), with its start point and slack, one path an
# endpoint, for flow/group_paths.py to gather into groups of registers.
set stage $::env(REPORT_STAGE)
set bar [expr {[info exists ::env(REPORT_BAR)] ? $::env(REPORT_BAR) : 0.10}]
if {$stage ne "6_place"} {
  set ::clock_tree_built 1
}
read_stage $stage
if {$stage in {8_global_route 9_detail_route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $bar -corner slow]
file mkdir $flow_dir/reports
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "endpoints_$stage"}]
set out [open $flow_dir/reports/$name.tsv w]
puts $out "endpoint\tstart\tslack_ns\tbar_ns=$bar"
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  puts $out [format "%s\t%s\t%.3f" [get_full_name $end] [get_full_name $start] [get_property $path slack]]
}
close $out
puts "[llength $paths] endpoints under $bar ns"
