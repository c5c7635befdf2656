source [file join [file dirname [info script]] common.tcl]
sta::set_thread_count 3
set corner $::env(HANDOFF_CORNER)

load_corner $corner
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $handoff_dir/${design}_func.sdc

# The output capture runs its command at global level, so the text comes back
# through a global variable.
proc rise_arrival {pin clock} {
  global arrival_text
  with_output_to_variable arrival_text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival_text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# REGISTER ARRIVALS
# Clock gates and SRAM clock pins are clocked ahead of the registers on
# purpose, so they are left out here as in the flow's finish report.
set file [open $handoff_dir/checks/clocks_$corner.txt w]
set means {}
foreach clock {clk host_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    set time [rise_arrival $pin $clock]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "no register arrival on $clock at $corner" }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts $file [format "registers %s %d %.3f %.3f %.3f" $clock [llength $times] [lindex $times 0] [lindex $times end] $mean]
}

# SRAM CLOCK LEAD
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == input"] {
    if {![regexp {^[AB]_CLK$} [get_property $pin name]]} continue
    foreach clock {clk host_clk} {
      set time [rise_arrival $pin $clock]
      if {$time ne ""} {
        puts $file [format "lead %s %s %.3f" $clock [get_full_name $pin] [expr {[dict get $means $clock] - $time}]]
      }
    }
  }
}
close $file
puts "clocks $corner: [join [lmap clock {clk host_clk} { format {%s mean %.3f ns} $clock [dict get $means $clock] }] {, }]"
