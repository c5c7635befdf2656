source [file join [file dirname [info script]] common.tcl]

# REPORT QUEUE PATHS
# The worst setup path into and out of the report RAM of the merged-memory
# derivative at the slow corner in func, on the final layout with its
# extracted wires: the write port on clk and the read port on host_clk.
set ::clock_tree_built 1
read_stage final/$design
read_spef $flow_dir/final/$design.spef

set ram u_report_queue.u_ram.u_sram
if {![llength [get_cells -quiet $ram]]} { error "no report RAM $ram in the final layout" }
set groups [list \
  "clk, into the write pins"       -to   [get_pins -quiet "$ram/A_ADDR* $ram/A_DIN* $ram/A_MEN $ram/A_WEN"] \
  "host_clk, into the read pins"   -to   [get_pins -quiet "$ram/B_ADDR* $ram/B_MEN $ram/B_REN"] \
  "host_clk, out of the read port" -from [get_pins -quiet $ram/B_CLK] \
  "host_clk, low word to the port" -from [get_cells -quiet u_report_queue.low_word*]]

set report [open $flow_dir/reports/queue_paths.txt w]
foreach {label direction points} $groups {
  if {![llength $points]} { error "no points for $label" }
  set path [lindex [find_timing_paths $direction $points -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} { error "no timed path for $label" }
  set line [format "%-32s %7.3f ns slack, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts $line
}
close $report
