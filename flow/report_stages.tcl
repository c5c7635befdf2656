source [file join [file dirname [info script]] common.tcl]

# SOLVER STAGES
# Worst setup slack at the slow corner into each solver stage that the compact
# stepping changed: stage 1 reads the engines' sums across the die, and the
# shared multipliers feed stages 2, 3, 5, 7 and 11. Stage 9 keeps its own.
set stage $::env(REPORT_STAGE)
if {$stage ne "6_place"} {
  set ::clock_tree_built 1
}
# The final layout is timed with its own extraction.
if {$stage eq "final"} {
  read_stage final/srr
  read_spef $flow_dir/final/srr.spef
} else {
  read_stage $stage
  if {$stage in {8_global_route 9_detail_route}} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set groups {
  "stage 1, sums across the die"     {u_solver.stage1_*}
  "stage 2, shared even use"         {u_solver.stage2_*_low* u_solver.stage2_*_high*}
  "stage 3, shared odd use"          {u_solver.stage3_amplitude_*}
  "stage 5, shared odd use"          {u_solver.stage5_amplitude_low* u_solver.stage5_amplitude_high*}
  "stage 7, shared odd use"          {u_solver.stage7_determinant_low* u_solver.stage7_determinant_high* u_solver.stage7_velocity_*}
  "stage 9, own multipliers"         {u_solver.stage9_determinant_*}
  "stage 11, shared odd use"         {u_solver.stage11_*}
}

set report [open $flow_dir/reports/solver_stages_$stage.txt w]
foreach {name patterns} $groups {
  set pins [get_pins -quiet [lmap pattern $patterns { string cat $pattern /D }]]
  if {![llength $pins]} { error "no register found for $name" }
  set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1 -corner slow] 0]
  set line [format "%-34s %8.3f ns  from %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  puts $line
  puts $report $line
}

# The engines' sums reach stage 1 from up to 1.35 mm away.
set from_sums [get_pins -quiet {u_engine*accumulator_*/Q u_engine*weight_count*/Q}]
if {![llength $from_sums]} { error "no engine accumulator found" }
set path [lindex [find_timing_paths -from $from_sums -to [get_pins u_solver.stage1_*/D] -path_delay max \
  -sort_by_slack -group_path_count 1 -corner slow] 0]
set line [format "%-34s %8.3f ns  from %s" "stage 1 from the engines' sums" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]]]
puts $line
puts $report $line
close $report
