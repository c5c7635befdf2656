source [file join [file dirname [info script]] patch.tcl]

# TIME UPDATE CLAMP
# The limited update is -128 to 128, so its bits 15 to 8 equal the sign of the
# delta register and need no gate. Their loads move to the sign bit, in groups
# behind spare buffers where the sign would pass eight loads. Bits 7 to 0 come
# from the patch, which reads the raw register bits.
set gates [read_patch $::env(ECO_PATCH)]
global_route -start_incremental

set bindings {}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst "u_solver.stage12_delta\\\[$bit\\\]\$_DFF_P_"]
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
  set flops($bit) $flop
}
set sign [pin_net $flops(15) Q]
dict set bindings {delta[15]} $sign

for {set bit 8} {$bit < 15} {incr bit} {
  set net [pin_net $flops($bit) Q]
  dict set bindings "delta\[$bit\]" $net
  move_loads $net $sign is_data_load
}

# The old net of each low bit keeps its loads and takes the patch's output.
# The register's output moves to a new net with its scan successor.
for {set bit 0} {$bit < 8} {incr bit} {
  set net [pin_net $flops($bit) Q]
  set raw [odb::dbNet_create $block eco_clamp_delta_$bit]
  set output [$flops($bit) findITerm Q]
  $output disconnect
  $output connect $raw
  move_loads $net $raw is_scan_input
  dict set bindings "delta\[$bit\]" $raw
  dict set bindings "clamped\[$bit\]" $net
  # Named for the flag change, which reads the limited update.
  $net rename eco_clamp_update_$bit
}

set x [expr {$sum_x / 16}]
set y [expr {$sum_y / 16}]
set ::used [apply_patch $gates $bindings $x $y]
route_change $x $y
write_change
