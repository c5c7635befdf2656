source [file join [file dirname [info script]] common.tcl]

read_stage 6_place
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The SRAM clock pins come off the clocks while the trees are built and get a
# branch of their own afterwards. The tree builder would balance them with the
# registers, and it ignores pin latencies.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {clk host_clk}} continue
    dict lappend macro_clock_pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}

# REGISTER TREES
# The fanout limit of 8 in the cell library holds for clock nets too.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(LAYOUT_TREE_ARGS)

# BIST CLOCK PINS
# Where the settings put the SRAMs' BIST ports in use (sram_bist_ports), each
# BIST clock pin shares its port's clock net. The branch repair may split the
# two onto different buffers, so a BIST clock pin that ends on another net
# than its functional clock pin is moved back to that pin's net. Every trim
# drives both, and the stage fails if they part, so that the two keep one
# tree point and one lead.
set bist_ports [expr {[info exists sram_bist_ports] && $sram_bist_ports}]

proc macro_iterm {pin} {
  lassign [split [string map {\\/ |} $pin] /] inst_name pin_name
  set inst [[ord::get_db_block] findInst [string map {| \\/} $inst_name]]
  return [$inst findITerm $pin_name]
}

proc bist_partner {pin} {
  regsub {_BIST_CLK$} $pin _CLK
}

proc join_bist_clock_pins {{action join}} {
  global bist_ports macro_clock_pins
  if {!$bist_ports} return
  set moved 0
  set pairs 0
  dict for {port pins} $macro_clock_pins {
    foreach pin $pins {
      if {![string match *_BIST_CLK $pin]} continue
      if {[bist_partner $pin] ni $pins} { error "$pin is on $port, but [bist_partner $pin] is not" }
      incr pairs
      set iterm [macro_iterm $pin]
      set net [[macro_iterm [bist_partner $pin]] getNet]
      if {[$iterm getNet] eq $net} continue
      if {$action ne "join"} { error "$pin is not on the net of [bist_partner $pin]" }
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  puts "BIST clock pins: $pairs on their functional clock pins' nets, $moved moved there"
}

# The pins that a trim in front of a macro clock pin drives.
proc trim_loads {pin} {
  global bist_ports macro_clock_pins
  set pins [list $pin]
  if {$bist_ports} {
    set partner [regsub {_CLK$} $pin _BIST_CLK]
    dict for {port port_pins} $macro_clock_pins {
      if {$partner in $port_pins} { lappend pins $partner }
    }
  }
  return [get_pins $pins]
}

# MACRO BRANCHES
# Each branch starts at a buffer beside the clock pin and is buffered along its
# length, so that the SRAMs see the edge before the register tree has spread it.
set branch_master [$db findMaster sg13g2_buf_8]
dict for {port pins} $macro_clock_pins {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set net [odb::dbNet_create $block ${port}_macros]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $branch_master ${port}_macro_root]
  [$root findITerm A] connect [$bterm getNet]
  [$root findITerm X] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [units 10])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [units 10])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  foreach pin $pins {
    lassign [split [string map {\\/ |} $pin] /] inst_name pin_name
    set inst [$block findInst [string map {| \\/} $inst_name]]
    [$inst findITerm $pin_name] connect $net
  }
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
join_bist_clock_pins

# MACRO CLOCK OFFSETS
# Each SRAM clock pin is set sram_clock_lead ahead of the mean arrival at the
# registers that its data pins meet, at the slow corner. A delay cell at the
# register root makes room where a branch is too slow, and delay cells in
# front of a pin trim it where it leads too far.
set sram_clock_lead 0.6
set sram_clock_tolerance 0.05

# The constraints may give a macro clock pin a lead of its own
# (sram_pin_leads, pin and ns), which its port's BIST clock pin shares.
proc pin_lead {pin} {
  global sram_clock_lead sram_pin_leads
  set name [string map {\\ {}} [regsub {_BIST_CLK$} $pin _CLK]]
  if {[info exists sram_pin_leads] && [dict exists $sram_pin_leads $name]} { return [dict get $sram_pin_leads $name] }
  return $sram_clock_lead
}

proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# With the BIST ports in use, the collar registers that drive them are
# neighbours too, since those pins have the functional pins' setup and hold.
# Where the design's settings ask for it, a clock pin's neighbours are those
# of its own port's functional pins (the pins that start with its letter)
# alone, as the plan counts the lead, and its BIST clock pin shares them.
proc neighbour_clock_pins {macro {port ""}} {
  global bist_ports
  set skipped [expr {$bist_ports && $port eq "" ? {_CLK$|_DLY$} : {_CLK$|BIST|_DLY$}}]
  set cell [get_cells $macro]
  set data_inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin name]
    if {$port ne "" && ![string match ${port}_* $name]} continue
    if {![regexp $skipped $name]} { lappend data_inputs $pin }
  }
  set outputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {$port eq "" || [string match ${port}_* [get_property $pin name]]} { lappend outputs $pin }
  }
  set found {}
  foreach pin [concat [get_fanin -to $data_inputs -startpoints_only] \
                      [get_fanout -from $outputs -endpoints_only]] {
    set owner [get_full_name [$pin instance]]
    if {$owner eq $macro} continue
    set clock_pin [get_pins -quiet $owner/CLK]
    if {[llength $clock_pin]} { dict set found $owner $clock_pin }
  }
  return [dict values $found]
}

proc macro_offsets {} {
  global macro_clock_pins neighbours
  set offsets {}
  dict for {port pins} $macro_clock_pins {
    foreach pin $pins {
      set times {}
      foreach other [dict get $neighbours $pin] {
        set time [clock_arrival $other $port slow]
        if {$time ne ""} { lappend times $time }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      dict set offsets $pin [list $port [expr {$mean - [clock_arrival [get_pins $pin] $port slow]}] [llength $times]]
    }
  }
  return $offsets
}

proc delay_cell {time} {
  if {$time > 0.5} { return sg13g2_dlygate4sd3_1 }
  if {$time > 0.3} { return sg13g2_dlygate4sd2_1 }
  if {$time > 0.15} { return sg13g2_dlygate4sd1_1 }
  return sg13g2_buf_2
}

set_propagated_clock [all_clocks]
# The constraints give the SRAM clock pins their lead, and the clock gates of
# the low-power stepping theirs, as an ideal latency, which would override the
# propagated latency of the branches. The BIST clock pins have it too where
# they are in use.
unset_clock_latency [get_pins {*.u_sram/A_CLK *.u_sram/B_CLK}]
unset_clock_latency [get_pins -quiet {*.u_gate/CLK}]
if {$bist_ports} {
  unset_clock_latency [get_pins {*.u_sram/A_BIST_CLK *.u_sram/B_BIST_CLK}]
}
estimate_parasitics -placement
set neighbours {}
dict for {port pins} $macro_clock_pins {
  foreach pin $pins {
    lassign [split [string map {\\/ |} $pin] /] macro pin_name
    set port_letter [expr {$macro_port_neighbours ? [string index $pin_name 0] : ""}]
    dict set neighbours $pin [neighbour_clock_pins [string map {| \\/} $macro] $port_letter]
  }
}

# The register trees of both clocks also end at the same mean arrival. The
# tester drives them in phase in shift mode, where the crossings are timed.
# Every round times all pins afresh, since a new cell on one branch net moves
# the other pins on it too.
proc set_macro_offsets {} {
  global macro_clock_pins sram_clock_lead sram_clock_tolerance trims bist_ports
  for {set round 0} {$round < 6} {incr round} {
    set means [dict map {port pins} $macro_clock_pins { mean_clock_arrival $port slow }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set shortfall [dict map {port mean} $means { expr {$latest - $mean} }]
    dict for {pin entry} [macro_offsets] {
      lassign $entry port offset
      dict set shortfall $port [expr {max([dict get $shortfall $port], [pin_lead $pin] - $offset)}]
    }
    set added 0
    dict for {port missing} $shortfall {
      if {$missing <= $sram_clock_tolerance} continue
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
        if {[get_full_name [$pin instance]] ne "${port}_macro_root"} { lappend loads $pin }
      }
      lappend trims [insert_buffer -buffer_cell [delay_cell $missing] -load_pins $loads \
        -buffer_name ${port}_root_delay -net_name ${port}_root_delay]
      incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
  }

  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {pin entry} [macro_offsets] {
      lassign $entry port offset
      if {$bist_ports && [string match *_BIST_CLK $pin]} continue
      set excess [expr {$offset - [pin_lead $pin]}]
      if {$excess <= $sram_clock_tolerance} continue
      lappend trims [insert_buffer -buffer_cell [delay_cell $excess] -load_pins [trim_loads $pin] \
        -buffer_name macro_clock_trim -net_name macro_clock_trim]
      incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
  }
}

set ::clock_tree_built 1
set trims {}
set_macro_offsets

# SCAN INPUTS
# Hold from scan_in into the first flop of each chain is timed in shift mode
# alone, which the flow does not repair. The tester changes scan_in at the mean
# clock arrival, so a delay cell behind each input keeps the first flop's hold.
foreach port [get_ports {scan_in[*]}] {
  lappend trims [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 \
    -load_pins [get_fanout -from $port -endpoints_only] -buffer_name scan_in_hold -net_name scan_in_hold]
}
detailed_placement

# The branches, trims and scan input delays keep their cells through the
# repairs.
foreach port [dict keys $macro_clock_pins] {
  [$block findInst ${port}_macro_root] setDoNotTouch 1
}
foreach trim $trims { [$block findInst [get_full_name $trim]] setDoNotTouch 1 }

# SCAN ENABLE
# scan_en is constant under the functional case analysis, so its buffer tree
# is asked for explicitly.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_cells 0
set scan_fanout 0
set scan_pins 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr scan_pins
      continue
    }
    incr scan_cells
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} { lappend scan_nets [$output getNet] }
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}
puts "scan_en tree: $scan_cells cells, largest fanout $scan_fanout, $scan_pins scan enable pins"

# TIMING REPAIR
# Port budgets follow the mean register arrival of the built tree, so the
# constraints are read again before repair. Setup binds at the slow corner and
# hold at the fast one, SRAM pins included.
read_constraints
add_hold_modes
# The SRAMs' hold needs this margin in the flow to pass at sign-off.
set hold_margin 0.1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The repairs and the legalizer move register arrivals too. Where the design's
# settings ask for it, the SRAM clock offsets are set again afterwards, and hold
# is repaired around the new cells, so that the lead holds wherever the
# placement lands.
if {$macro_offsets_after_repair} {
  foreach trim $trims { [$block findInst [get_full_name $trim]] setDoNotTouch 0 }
  set_macro_offsets
  foreach trim $trims { [$block findInst [get_full_name $trim]] setDoNotTouch 1 }
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
check_placement
connect_supplies
join_bist_clock_pins check

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_hold_modes
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -format end -group_path_count 1
  report_checks -path_delay min -scene $corner -format end -group_path_count 1
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}

# SRAM clock offsets, held to twice the tolerance after the repairs.
set offset_faults 0
dict for {pin entry} [macro_offsets] {
  lassign $entry port offset count
  puts [format "macro clock %-50s %-8s leads %5.3f ns of %d registers" $pin $port $offset $count]
  if {abs($offset - [pin_lead $pin]) > 2 * $sram_clock_tolerance} { incr offset_faults }
}
if {$offset_faults} {
  error "$offset_faults SRAM clock pins miss their lead"
}

# PORT REGISTERS
# The registers on port paths must sit within port_skew_limit of the mean
# register arrival of their clock at each corner.
set port_skew_limit 0.30
set port_registers {}
foreach pin [get_fanout -from [get_ports {echo_valid echo_data[*] rpt_ready}] -endpoints_only] {
  lappend port_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {echo_ready rpt_valid rpt_data[*]}] -startpoints_only] {
  if {[$pin instance] ne ""} { lappend port_registers [get_full_name [$pin instance]] }
}
set port_registers [lsort -unique $port_registers]
set worst_port_skew 0.0
foreach corner {slow fast} {
  foreach port {clk host_clk} {
    set mean [mean_clock_arrival $port $corner]
    set count 0
    foreach register $port_registers {
      set clock_pin [get_pins -quiet $register/CLK]
      if {![llength $clock_pin]} continue
      set time [clock_arrival $clock_pin $port $corner]
      if {$time eq ""} continue
      incr count
      set worst_port_skew [expr {max($worst_port_skew, abs($time - $mean))}]
    }
    puts [format "port registers on %s at %s: %d, mean register arrival %.3f ns" $port $corner $count $mean]
  }
}
puts [format "port registers lie at most %.3f ns from the mean" $worst_port_skew]
foreach corner {slow fast} {
  puts [format "mean register arrival at %s: clk %.3f ns, host_clk %.3f ns" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival host_clk $corner]]
}
if {$worst_port_skew > $port_skew_limit} {
  error [format "port registers lie %.3f ns from the mean arrival, over %.2f ns" $worst_port_skew $port_skew_limit]
}

write_verilog $flow_dir/7_clock_tree.v
write_stage 7_clock_tree
