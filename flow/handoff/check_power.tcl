source [file join [file dirname [info script]] common.tcl]
sta::set_thread_count 3

# The kit's cell Liberty has no supply pins, and the SRAM Liberty names them
# without the LEF's '!', so every supply connection is unknown to the linker.
# The supplies are counted in the netlist text instead.
suppress_msg 201
load_corner typ
read_verilog $handoff_dir/${design}_power.v
link_design $design
set cells [llength [get_cells *]]
set macros 0
foreach master $macro_masters { incr macros [llength [get_cells -filter "ref_name == $master" *]] }
foreach port {VDD VSS} {
  if {![llength [get_ports -quiet $port]]} { error "${design}_power.v has no port $port" }
}

set channel [open $handoff_dir/${design}_power.v]
set text [read $channel]
close $channel
set counts {}
foreach {name pattern} {
  power        {\.VDD\(VDD\)}
  power_any    {\.VDD\(}
  ground       {\.VSS\(VSS\)}
  ground_any   {\.VSS\(}
  macro_power  {\.\\VDD! \(VDD\)}
  macro_array  {\.\\VDDARRAY! \(VDD\)}
  macro_ground {\.\\VSS! \(VSS\)}
} {
  dict set counts $name [regexp -all $pattern $text]
}
puts "power netlist: $cells cells, $macros macros, $counts"

set failures 0
foreach {name expected} [list power [expr {$cells - $macros}] power_any [expr {$cells - $macros}] \
    ground [expr {$cells - $macros}] ground_any [expr {$cells - $macros}] \
    macro_power $macros macro_array $macros macro_ground $macros] {
  if {[dict get $counts $name] != $expected} {
    puts "FAIL $name: [dict get $counts $name] connections for $expected cells"
    incr failures
  }
}
if {$failures} { error "$failures supply checks failed" }
puts "power netlist: every cell on VDD and VSS, every SRAM array supply on VDD"
