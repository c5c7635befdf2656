source [file join [file dirname [info script]] common.tcl]

read_stage 3_power

# ECHO LINK REGISTERS
# A stepping that sets echo_register_region (width from the core's west edge
# and height about the die's centre, in um) keeps the echo link's pin registers
# and ready flop in that region beside their pins.
if {[info exists echo_register_region]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  lassign $echo_register_region region_width region_height
  set region [odb::dbRegion_create $block echo_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$centre - [units $region_height] / 2}] \
    [expr {[$core xMin] + [units $region_width]}] [expr {$centre + [units $region_height] / 2}]
  set group [odb::dbGroup_create $region echo_registers]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_input\.(pin_data\\?\[\d+\\?\]|pin_valid|echo_ready)\$} [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 66} {
    error "$count echo link registers found for the region, 66 expected"
  }
  puts "echo link registers: $count held within [format %.0f $region_width] x [format %.0f $region_height] um"
}

# GLOBAL PLACEMENT
# Timing-driven from the start, so that the scan stitcher orders flops by where
# their logic wants them.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_global_place
