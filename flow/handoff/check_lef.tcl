source [file join [file dirname [info script]] common.tcl]
set_thread_count 3

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$design.lef holds no macro $design" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

set channel [open $handoff_dir/block.txt]
set pins {}
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    die { lassign [lrange $line 1 2] die_width die_height }
    pin { dict set pins [lindex $line 1] [lindex $line 2] }
    default { error "unparsed line in block.txt: $line" }
  }
}
close $channel

set failures 0
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  puts [format "FAIL the abstract is %.3f x %.3f um, the block %.3f x %.3f um" $width $height $die_width $die_height]
  incr failures
}
set names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend names $name
  if {![dict exists $pins $name]} {
    puts "FAIL the abstract has a pin $name that the block lacks"
    incr failures
  } elseif {[string tolower [$mterm getIoType]] ne [dict get $pins $name]} {
    puts "FAIL pin $name is [string tolower [$mterm getIoType]] in the abstract"
    incr failures
  }
  if {![llength [$mterm getMPins]]} {
    puts "FAIL pin $name has no shape in the abstract"
    incr failures
  }
}
foreach name [dict keys $pins] {
  if {$name ni $names} {
    puts "FAIL pin $name is missing from the abstract"
    incr failures
  }
}
if {$failures} { error "$failures LEF checks failed" }
puts [format "lef: macro %s, %.2f x %.2f um, %d pins, as the block" $design $width $height [llength $names]]
