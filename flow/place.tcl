source [file join [file dirname [info script]] common.tcl]

read_stage 5_spares_scan

# PORT BUFFERS
buffer_ports

# DESIGN RULES
# scan_en is constant under the functional case analysis, so it needs the
# explicit request to get its buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# SETUP REPAIR
# Both corners are loaded. Setup binds at the slow one, and hold is left to the
# stage after the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

connect_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_verilog $flow_dir/6_place.v
write_stage 6_place
