source [file join [file dirname [info script]] patch.tcl]

# LARGE UPDATE FLAG
# The patch reads the limited update, which the clamp left on its own output
# nets and on the delta register's sign. A spare flop takes the result, and its
# output takes over the queue's data pin for report bit 63 from the tie cell
# that held it low.
set gates [read_patch $::env(ECO_PATCH)]
global_route -start_incremental

set bindings {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [$block findNet eco_clamp_update_$bit]
  if {$net eq "NULL"} { error "the clamp is not in place: no net eco_clamp_update_$bit" }
  dict set bindings "update\[$bit\]" $net
}
set sign_flop [find_inst {u_solver.stage12_delta\[15\]$_DFF_P_}]
dict set bindings sign [pin_net $sign_flop Q]
lassign [$sign_flop getLocation] x y

set flag [odb::dbNet_create $block eco_flag_large]
dict set bindings flag $flag
set ::used [apply_patch $gates $bindings $x $y]

set flop [nearest_spare sg13g2_sdfrbp_1 $x $y]
rewire $flop D $flag
lappend ::used [list [$flop getName] sg13g2_sdfrbp_1 large_update]

# The queue's data pin for report bit 63 lies up to 1 mm away, so a strong
# spare buffer beside the flop drives it. That pin asks for about 1.0 ns of
# hold at the slow corner while its clock leads by 0.6 ns, so a small spare
# buffer goes first for the delay that the flow's hold repair gives the other
# data pins. The strong buffer's output net takes the pin, and any diode on
# it, from the tie net.
set output [$flop findITerm Q]
set flag_out [$output getNet]
if {$flag_out eq "NULL"} {
  set flag_out [odb::dbNet_create $block eco_flag_out]
  $output connect $flag_out
}
touch $flag_out
set delay [nearest_spare sg13g2_buf_1 $x $y]
rewire $delay A $flag_out
set delayed [odb::dbNet_create $block eco_flag_delayed]
rewire $delay X $delayed
lappend ::used [list [$delay getName] sg13g2_buf_1 bit63_delay]
set driver [nearest_spare sg13g2_buf_4 $x $y]
rewire $driver A $delayed
set bit63 [odb::dbNet_create $block eco_flag_bit63]
rewire $driver X $bit63
lappend ::used [list [$driver getName] sg13g2_buf_4 bit63_driver]

set queue_pin [[find_inst {u_report_queue.u_ram_high.u_sram}] findITerm {A_DIN[31]}]
set tie_net [$queue_pin getNet]
set tie [[$tie_net getFirstOutput] getInst]
if {[[$tie getMaster] getName] ne "sg13g2_tielo"} { error "report bit 63 is not held by a tie cell" }
move_loads $tie_net $bit63 any_pin

route_change $x $y
write_change
