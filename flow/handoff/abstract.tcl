source [file join [file dirname [info script]] common.tcl]
set_thread_count 3

read_db $::env(HANDOFF_FINAL)/$design.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

write_abstract_lef $handoff_dir/$design.lef
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# BLOCK FIGURES
# The LEF check compares the abstract with these, and the pin table of the
# integration notes comes from here.
set die [$block getDieArea]
set file [open $handoff_dir/block.txt w]
puts $file [format "die %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  set edge inside
  if {$x0 <= [$die xMin]} { set edge west } elseif {$x1 >= [$die xMax]} { set edge east } \
    elseif {$y0 <= [$die yMin]} { set edge south } elseif {$y1 >= [$die yMax]} { set edge north }
  puts $file [format "pin %s %s %s %s %d %.2f %.2f" [$bterm getName] [string tolower [$bterm getIoType]] \
    [lindex [lsort -unique $layers] 0] $edge [llength $boxes] $x $y]
}
close $file
