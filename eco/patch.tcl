source [file join [file dirname [info script]] .. flow common.tcl]

set change $::env(ECO_CHANGE)
set report_dir $flow_dir/reports
file mkdir $report_dir

load_libraries
read_db $::env(ECO_START)
set_extraction_rules_file $::platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::signal_layers
set block [ord::get_db_block]
set touched {}
set fanout_nets 0

# PATCH NETLIST
# The change is synthesized from the spare cell types alone. Each gate becomes
# a list of its master, its name and its pins with their nets.
proc read_patch {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\massign\M} $text]} { error "$file holds an assign, which the patch can't place" }
  set gates {}
  foreach {all master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
      dict set connections $pin [string trimleft $net \\]
    }
    lappend gates [list $master $name $connections]
  }
  if {![llength $gates]} { error "$file holds no gates" }
  return $gates
}

proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
  return $net
}

# Moves every pin of a net that the test accepts onto another net.
proc move_loads {from to test} {
  set moving {}
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[{*}$test $iterm]} { lappend moving $iterm }
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
  return [llength $moving]
}

proc is_scan_input {iterm} { expr {[[$iterm getMTerm] getName] eq "SCD"} }
proc is_data_load {iterm} { expr {![is_scan_input $iterm]} }
proc any_pin {iterm} { return 1 }

# SPARES
# A spare is free while each of its inputs sits on a net that a tie cell
# drives. The repairs may have given a spare a tie cell of its own.
proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SCE SCD}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { return 0 }
  }
  return 1
}

proc nearest_spare {master x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![is_free_spare $inst]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare $master is left" }
  return $best
}

# Places each gate of the patch on the nearest free spare of its type and
# wires it to the nets that the bindings give. Nets inside the patch are new.
proc apply_patch {gates bindings x y} {
  global change
  set block [ord::get_db_block]
  set used {}
  foreach gate $gates {
    lassign $gate master name connections
    set spare [nearest_spare $master $x $y]
    # Spares are kept from the repairs by dont_touch, which also bars new pins.
    $spare setDoNotTouch 0
    foreach {pin patch_net} $connections {
      if {![dict exists $bindings $patch_net]} {
        set net [odb::dbNet_create $block eco_${change}_[string map {_ {}} $patch_net]]
        dict set bindings $patch_net $net
      }
      set net [dict get $bindings $patch_net]
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} { error "$master has no pin $pin" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    $spare setDoNotTouch 1
    lappend used [list [$spare getName] $master $name]
  }
  return $used
}

proc rewire {inst pin net} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $touch
}

# FANOUT
# The cell library allows eight loads a pin. Where a change gives a net more,
# groups of the loads that the base had move behind spare buffers, and the
# change's own gates stay on the net.
proc limit_fanout {net limit x y} {
  global change
  set block [ord::get_db_block]
  set round 0
  while 1 {
    set loads {}
    set movable {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {[is_scan_input $iterm] || [string match spare_* [[$iterm getInst] getName]]} continue
      lappend movable $iterm
    }
    if {[llength $loads] <= $limit} return
    set group [lrange $movable 0 [expr {$limit - 1}]]
    if {[llength $group] < 2} { error "[$net getName] has [llength $loads] loads and too few to move" }
    set buffer [nearest_spare sg13g2_buf_1 $x $y]
    set branch [odb::dbNet_create $block eco_${change}_fanout_[incr ::fanout_nets]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    rewire $buffer A $net
    rewire $buffer X $branch
    lappend ::used [list [$buffer getName] sg13g2_buf_1 fanout]
    incr round
  }
}

# ROUTING
# Only the touched nets lose their wires. The router then routes them again
# and leaves every other wire where it is.
proc route_change {x y} {
  global touched report_dir change
  foreach net $touched {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    if {[$net getSigType] eq "SIGNAL"} { limit_fanout $net 8 $x $y }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${change}_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer -verbose 1

  set drc_count 0
  set file [open $report_dir/${change}_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr drc_count }
  }
  close $file
  puts "router violations: $drc_count"
  set antenna_count [check_antennas -report_file $report_dir/${change}_antenna.txt]
  puts "antenna violations: $antenna_count"
  if {$drc_count || $antenna_count} { error "the change leaves $drc_count router and $antenna_count antenna violations" }
}

proc write_change {} {
  global flow_dir change touched used
  set file [open $flow_dir/reports/${change}_spares.txt w]
  foreach entry $used { puts $file [join $entry \t] }
  close $file
  puts "$change: [llength $used] spares used, [llength $touched] nets rerouted"
  write_verilog $flow_dir/$change.v
  write_stage $change
}
