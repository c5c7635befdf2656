source [file join [file dirname [info script]] common.tcl]

# From here on the constraints time the built tree.
set ::clock_tree_built 1
# The respin finishes from its last change.
set last_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : {9_detail_route}}]
read_stage $last_stage
set block [ord::get_db_block]
file mkdir $flow_dir/final

# FINAL FILES
# Extraction drops the router's patches, so every file is written before it.
write_verilog $flow_dir/final/$design.v
write_verilog -include_pwr_gnd $flow_dir/final/${design}_power.v
write_stage final/$design

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/$design.spef
read_spef $flow_dir/final/$design.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3
  report_clock_latency -corner $corner -digits 3
}

# CLOCK ARRIVALS
# Clock gates and the SRAM clock pins are left out of the register figures,
# since they are clocked ahead of the registers on purpose. Each SRAM clock pin
# is then given against the mean of its clock's registers.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set register_means {}
foreach clock {clk host_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} { lappend pins $pin }
  }
  foreach corner {slow fast} {
    set times {}
    foreach pin $pins {
      set time [rise_arrival $pin $clock $corner]
      if {$time ne ""} { lappend times $time }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set register_means $clock $corner $mean
    puts [format "registers on %s at %s: %d, arrival %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
}

set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {^[AB]_CLK$} [get_property $pin name]]} continue
  set line [format "%-50s" [get_full_name $pin]]
  foreach clock {clk host_clk} {
    foreach corner {slow fast} {
      set time [rise_arrival $pin $clock $corner]
      if {$time eq ""} continue
      append line [format " %s %s leads %.3f ns" $clock $corner [expr {[dict get $register_means $clock $corner] - $time}]]
    }
  }
  puts $line
}

# AREA
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
