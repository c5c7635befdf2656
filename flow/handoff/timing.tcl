source [file join [file dirname [info script]] common.tcl]
set_thread_count 3
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, the model takes the slow
# clock-to-output at every corner.
load_corner $corner
read_db $::env(HANDOFF_FINAL)/$design.odb

# PARASITICS
# The flow's layer RC settings leave a tenth of the technology LEF's cut
# resistance in the database. The LEF's values are set back before extraction,
# as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# One extraction with the kit's pattern rules, as sign-off extracts, whose
# corners differ only in capacitance: 0.88 of it at fast, 1.12 at slow. The
# SPEF carries the factor in its capacitance unit, as sign-off's does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
set spef $handoff_dir/${design}_$corner.spef
write_spef $spef.raw
set input [open $spef.raw]
set output [open $spef w]
set units 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
    incr units
  }
  puts $output $line
}
close $input
close $output
file delete $spef.raw
if {$units != 1} { error "$units capacitance unit lines in the extracted SPEF, 1 expected" }
read_spef $handoff_dir/${design}_$corner.spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $handoff_dir/${design}_func.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# BLOCK TIMING AT THE PORT BUDGETS
# The reference pins' clock arrivals let the model's check turn each budget
# into a delay from the clock port.
set file [open $handoff_dir/checks/block_$corner.txt w]
set references {}
foreach command [sdc_commands $handoff_dir/${design}_func.sdc] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
         $command -> clock pin]} {
    dict set references "$clock $pin" 1
  }
}
foreach key [dict keys $references] {
  lassign $key clock pin
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin:\n$text"
  }
  puts $file [list latency $clock $pin $early $late]
}

# Sign-off slack first, then without pessimism removal, which a model can't
# carry across its clock pin.
set signoff {}
foreach {name direction kind patterns} $port_groups {
  foreach check [group_checks $kind] {
    dict set signoff $name $check [group_slack $direction $patterns $check]
  }
}
sta::set_crpr_enabled 0
foreach {name direction kind patterns} $port_groups {
  if {$kind eq "bounded"} {
    set ports [get_ports $patterns]
    if {$direction eq "input"} { unset_path_exceptions -setup -from $ports } else { unset_path_exceptions -setup -to $ports }
  }
  foreach check [group_checks $kind] {
    set compared [group_slack $direction $patterns $check]
    set sign [dict get $signoff $name $check]
    if {$sign eq "" || $compared eq ""} { error "no constrained path for $name $check at $corner" }
    puts $file [list group $name $check $sign $compared]
  }
}
close $file
puts "timing $corner: model, SPEF from [file tail $rules] at $capacitance_scale of its capacitance and block slack written"
