source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
set report_dir $flow_dir/reports
file mkdir $report_dir
set failures {}

# UNMATCHED CONSTRAINTS
# Each pattern of a query in the constraints must find something on its own,
# so that a list with one stale name does not pass on the others. Queries with
# -quiet are optional by intent.
set unmatched {}

proc check_query {query words} {
  if {"-quiet" in $words || "-of_objects" in $words} return
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -hsc}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [::checked_$query -quiet {*}$options $pattern]]} {
      lappend ::unmatched "$query $pattern"
    }
  }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    check_query QUERY $args
    return [::checked_QUERY {*}$args]
  }]
}

read_stage 6_place

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::checked_$query $query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

estimate_parasitics -placement
set report [open $report_dir/place_$mode.txt w]

# TIMING BY CLOCK
proc endpoint_slacks {group delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $group -group_path_count 100000 -format end -digits 3
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

puts $report "mode $mode, slow corner with derates, clocks ideal, wires estimated from placement"
puts $report [format "%-14s %-6s %10s %10s %8s %8s" group check wns_ns tns_ns ends failing]
foreach name [sta::path_group_names] {
  # Groups whose names hold a space can't be selected; their paths show
  # under the clocks that capture them.
  if {$name eq "unconstrained" || [string match "* *" $name]} continue
  foreach delay {max min} {
    set slacks [endpoint_slacks $name $delay]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set total 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-14s %-6s %10.3f %10.3f %8d %8d" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      $worst $total [llength $slacks] $failing]
  }
}
puts $report ""

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
}
puts $report $paths

# SRAM PATHS
# The write side ends at a table's and a queue half's address and data pins,
# and the read side starts at their data outputs. The merged-memory derivative
# has a model table and one report RAM.
set report_macros {u_engine[0].u_unit.u_value_table.u_sram u_report_queue.u_ram_low.u_sram}
if {[info exists merged_memories] && $merged_memories} {
  set report_macros {u_engine[0].u_unit.u_model_table.u_sram u_report_queue.u_ram.u_sram}
}
foreach macro $report_macros {
  set cell [get_cells $macro]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set write_pins {}
  foreach pin $inputs {
    if {[regexp {/[AB]_(ADDR|DIN|BM|MEN|WEN|REN)} [get_full_name $pin]]} { lappend write_pins $pin }
  }
  set read_pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach {side pins option} [list write $write_pins -to read $read_pins -through] {
    with_output_to_variable text { report_checks -path_delay max $option $pins -format full_clock -digits 3 }
    puts $report "$side side of $macro:"
    puts $report $text
  }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks
}
puts $report "check_setup:"
puts $report $setup_text
if {[regexp -nocase {warning|unconstrained|no clock|without} $setup_text]} {
  lappend failures "check_setup is not clean"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts $report "macros: [llength $macros] checked"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts $report "supply pins open: $open_supplies"

# VERDICT
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "placement checks failed" : "placement checks passed"}]
close $report

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "report_place $mode: [llength $failures] failures, see $report_dir/place_$mode.txt"
  exit 1
}
puts "report_place $mode: passed"
