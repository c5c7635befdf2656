source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan_swap 0

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE MESH
# Rails in the rows and a TopMetal1 and TopMetal2 mesh over the whole core.
# The block is fed at its TopMetal2 straps, which become its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# Metal5 straps cross the Metal4 supply pins of each SRAM and reach up to the
# TopMetal1 mesh. Metal5 is the one layer that may run over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_power
