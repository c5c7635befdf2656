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
# their logic wants them. A stepping that sets route_demand_target has the
# placer swell cells until the estimated demand of the routes falls to that
# share of their capacity, rather than to all of it.
set placement_options {}
if {[info exists route_demand_target]} { lappend placement_options -routability_target_rc_metric $route_demand_target }
global_placement -timing_driven -density $place_density {*}$placement_options

# A stepping that clears partial_blockages_after_global_placement uses its
# partial blockages for global placement alone, so that legalization does not
# push spare clusters out of them.
if {[info exists partial_blockages_after_global_placement] && !$partial_blockages_after_global_placement} {
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "partial blockages: $removed removed after global placement"
}

# ECHO LINK PINS
# The floorplan orders the echo pins before any register has a place, and in
# the merged-memory derivative that left registers of the region up to 171 um
# from their pins. A stepping that sets echo_pins_at_registers moves each pin,
# within the west pin span and two Metal3 tracks from the next, level with the
# register that it meets once the registers are placed.
if {[info exists echo_pins_at_registers] && $echo_pins_at_registers} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_input\.(pin_data\\?\[(\d+)\\?\]|pin_valid|echo_ready)\$} [$inst getName] -> role index]} continue
    set port [expr {$index ne "" ? "echo_data\[$index\]" : ($role eq "pin_valid" ? "echo_valid" : "echo_ready")}]
    set box [$inst getBBox]
    lappend targets [list $port [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $targets] != 66} {
    error "[llength $targets] echo link registers found for the pins, 66 expected"
  }

  set track 0.42
  set core [$block getCoreArea]
  set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
  set lowest [expr {int(ceil(($middle - $echo_pin_span / 2.0) / $track))}]
  set highest [expr {int(floor(($middle + $echo_pin_span / 2.0) / $track))}]
  set order [lsort -real -index 1 $targets]
  set tracks {}
  set previous [expr {$lowest - 2}]
  foreach target $order {
    set previous [expr {max(round([lindex $target 1] / $track), $previous + 2)}]
    lappend tracks $previous
  }
  set next [expr {$highest + 2}]
  for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $tracks $i], $next - 2)}]
    lset tracks $i $next
  }

  foreach target $order index $tracks {
    set port [lindex $target 0]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    place_pin -pin_name $port -layer $pin_layer_horizontal \
      -location [list [microns [$pin_box xCenter]] [expr {$index * $track}]] \
      -pin_size [list [microns [$pin_box dx]] [microns [$pin_box dy]]] -placed_status
  }
  puts [format "echo link pins: %d placed level with their registers" [llength $order]]
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_global_place
