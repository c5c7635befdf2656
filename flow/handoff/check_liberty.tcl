source [file join [file dirname [info script]] common.tcl]
sta::set_thread_count 3
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set tolerance 0.010              ;# ns, between the model's slack and the block's
set failures {}

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# PORTS OF THE NETLIST
set ports {}
set channel [open $handoff_dir/$design.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[dict size $ports] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel

# CELL, PORTS AND ARCS
read_liberty $liberty
set cells [get_lib_cells ${design}_$corner/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
  error "$liberty must hold exactly one cell, $design"
}
set cell [lindex $cells 0]

set model_ports {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
  dict set model_ports [get_name $pin] [get_property $pin direction]
}
foreach name [lsort [dict keys $ports]] {
  if {![dict exists $model_ports $name]} {
    fail "port $name is missing from the model"
  } elseif {[dict get $model_ports $name] ne [dict get $ports $name]} {
    fail "port $name is [dict get $model_ports $name] in the model and [dict get $ports $name] in the netlist"
  }
}
foreach name [dict keys $model_ports] {
  if {![dict exists $ports $name]} { fail "the model has a port $name that the netlist lacks" }
}

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
  dict lappend arcs [get_name [$arc_set to]] [list $from [$arc_set role]]
}
puts "[dict size $ports] ports, [llength [$cell timing_arc_sets]] arc sets"

# Every port is a clock, held constant in the mode, or in a port group.
set commands [sdc_commands $handoff_dir/${design}_func.sdc]
set clocks {}
set constants {}
foreach command $commands {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $command -> clock port]} { dict set clocks $port $clock }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $command -> port]} { lappend constants $port }
}
set roles {}
foreach port [dict keys $clocks] { dict set roles $port {{min clock tree path} {max clock tree path}} }
foreach port $constants { dict set roles $port {} }
foreach {name direction kind patterns} $port_groups {
  foreach pattern $patterns {
    foreach port [dict keys $ports [string map {[ \\[ ] \\]} $pattern]] {
      if {[dict exists $roles $port]} { fail "port $port is in two groups" }
      if {$direction eq "output"} {
        dict set roles $port {{Reg Clk to Q}}
      } else {
        dict set roles $port [group_checks $kind]
      }
    }
  }
}
foreach port [dict keys $ports] {
  if {![dict exists $roles $port]} {
    fail "port $port is neither a clock, a constant nor in a port group"
    continue
  }
  set found {}
  if {[dict exists $arcs $port]} {
    foreach arc [dict get $arcs $port] { lappend found [lindex $arc 1] }
  }
  foreach role [dict get $roles $port] {
    if {$role ni $found} { fail "port $port has no $role arc" }
  }
}

# WRAPPER
# A top with the block as its only cell, so that the model is timed as a
# top will time it.
set wrapper $handoff_dir/checks/model_top_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_model_top ([join $names {, }]);"
foreach declaration $declarations { puts $channel " $declaration" }
set connections [lmap name $names { string cat . $name ( $name ) }]
puts $channel " $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_model_top

# BUDGETS
# Each budget on a reference pin becomes a delay from the clock port, with the
# pin's late arrival for late inputs and its early arrival for early inputs,
# and the other way round for outputs.
set block {}
set channel [open $handoff_dir/checks/block_$corner.txt]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    latency { dict set block latency [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
    group { dict set block group [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
    default { error "unparsed line in block_$corner.txt: $line" }
  }
}
close $channel

set skipped 0
foreach command $commands {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_case_analysis|set_load) } $command]} {
    eval $command
  } elseif {[regexp {^(current_design|set_max_delay|set_min_delay|set_false_path|set_multicycle_path)[ $]} $command]} {
    incr skipped
  } elseif {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? (\[get_ports \{[^\}]+\}\])$} \
               $command -> direction value clock side pin targets]} {
    set early 0.0
    set late 0.0
    if {$pin ne ""} { lassign [dict get $block latency $clock $pin] early late }
    set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
    foreach side $sides {
      if {$direction eq "input"} {
        set delay [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$value - ($side eq "max" ? $early : $late)}]
      }
      set_${direction}_delay $delay -clock $clock -$side -add_delay [eval list $targets]
    }
  } else {
    error "unparsed line in ${design}_func.sdc: $command"
  }
}

# COMPARISON
puts [format "%-11s %-6s %9s %9s %9s %8s" group check sign-off block model diff]
foreach {name direction kind patterns} $port_groups {
  foreach check [group_checks $kind] {
    if {![dict exists $block group $name $check]} {
      fail "block_$corner.txt has no $name $check"
      continue
    }
    lassign [dict get $block group $name $check] signoff compared
    set model [group_slack $direction $patterns $check]
    if {$model eq ""} {
      fail "the model gives no $check path for $name"
      continue
    }
    set diff [expr {$model - $compared}]
    puts [format "%-11s %-6s %9.3f %9.3f %9.3f %+8.3f" $name $check $signoff $compared $model $diff]
    if {abs($diff) > $tolerance} { fail [format "%s %s: the model gives %.3f ns, the block %.3f ns" $name $check $model $compared] }
  }
}

if {[llength $failures]} {
  error "[llength $failures] Liberty checks failed at $corner"
}
puts "liberty $corner: cell $design, [dict size $ports] ports, every group within $tolerance ns of the block"
