source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# A scan twin has two more pins, so the flop is rebuilt under its own name with
# its connections. Until the chains are stitched, the scan data input reads the
# flop's own output, which keeps the placer from pulling flops toward one tie.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swaps $master]} continue
  set scan_master [$db findMaster [dict get $scan_swaps $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  set output [$flop findITerm Q]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_q"]
    $output connect $output_net
  }
  [$flop findITerm SCD] connect $output_net
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# No plain flop may remain, or the chains would miss it.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp)_} $name]} {
    puts "plain flop left: [$inst getName] ($name)"
    incr plain
  }
}
if {$plain} { error "$plain flops have no scan twin" }
puts "scan flops: $swapped swapped"

write_stage 2_scan_swap
