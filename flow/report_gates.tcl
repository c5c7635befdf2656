source [file join [file dirname [info script]] common.tcl]

# CLOCK GATES
# Worst enable check of each clock gate at the slow corner in func, and the
# clock arrival at its pin against the mean register arrival, on the final
# layout with its extracted wires.
set ::clock_tree_built 1
read_stage final/$design
read_spef $flow_dir/final/$design.spef

set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { error "no clock gate in the final layout" }
set means [dict create clk [mean_clock_arrival clk slow] host_clk [mean_clock_arrival host_clk slow]]
set report [open $flow_dir/reports/clock_gates.txt w]
set worst ""
foreach gate $gates {
  set enable [get_pins [get_full_name $gate]/GATE]
  set path [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} { error "no timed enable path to [get_full_name $gate]" }
  set slack [get_property $path slack]
  with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins [get_full_name $gate]/CLK] }
  if {![regexp {\((clk|host_clk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at [get_full_name $gate]/CLK"
  }
  set lead [expr {[dict get $means $clock] - ($early + $late) / 2.0}]
  puts $report [format "%-55s %7.3f ns slack  %6.3f ns ahead of the mean register" [get_full_name $gate] $slack $lead]
  if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list [get_full_name $gate] $slack] }
}
close $report
puts [format "clock gates: %d, worst enable slack %.3f ns at %s" [llength $gates] [lindex $worst 1] [lindex $worst 0]]
