lassign $argv out_file top rtl_file
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set spare_cells $::env(SPARE_CELLS)

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_thread_count 1

# CELLS
# A metal-only change can use only the spare cell types.
set_dont_use [get_lib_cells *]
unset_dont_use $spare_cells

# DESIGN
read_rtl -top $top $rtl_file
link_design $top
synthesize

# RESULTS
write_netlist $out_file
report_cell_usage > [file rootname $out_file].cells.txt
