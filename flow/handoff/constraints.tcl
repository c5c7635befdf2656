source [file join [file dirname [info script]] common.tcl]
set_thread_count 3
set mode $::env(HANDOFF_MODE)

# The reference pins of the port budgets are chosen at both sign-off corners,
# as in the flow.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
  }
}
read_db $::env(HANDOFF_FINAL)/$design.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $handoff_dir/constraints/$mode.sdc
write_sdc -digits 4 $handoff_dir/${design}_$mode.sdc
