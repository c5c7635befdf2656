lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}]
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
# The merged-memory derivative's model tables and report RAM.
if {"SRR_MERGED_MEMORIES" in $defines} {
  lappend macros RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
}

# LIBRARIES
# The cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count $::env(SYNTH_THREADS)

# CELLS
# Scan flops are swapped in by the floorplan step, so synthesis maps every
# register to a plain flop. The pass-through cells only serve the layout.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate*}

# RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A revision of the design is chosen by its defines.
foreach define $defines {
  read_rtl -define $define
}
read_rtl -top srr {*}$rtl_files
link_design srr

# The clock gates are instantiated by hand, and one whose enable is constant
# would otherwise be dissolved.
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/srr.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
