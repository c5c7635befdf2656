# DESIGN
set design srr
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set thread_count 4
set macro_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# FLOORPLAN
set utilization 0.52             ;# of the routed layout, macros included
# The outline is fixed from the first routed layout, whose cells with spares,
# tree and repair took 1,086,668 um2 beside 533,858 um2 of macros. A die of
# 2261.76 x 1413.72 um (1.6:1) holds them at 52%.
set die_size {2261.76 1413.72}
set aspect_ratio 1.6             ;# core width over height
set planned_cell_area 650000     ;# um2 with three engines, as synthesized
set routed_cell_area 800000      ;# um2 with three engines, after tree, repair and spares
set engine_cell_share 0.22       ;# of the standard-cell area, for each engine
set core_margin 10.0             ;# um from die to core on every side
set tile_width 477.0               ;# two tables and their 3.2 um well spacing
set tile_gap 60.0                 ;# routes pass north and south between the window buffers
set edge_strip 20.0              ;# rows between the core edge and the edge macros
set table_channel 400.0          ;# table pins to window-buffer pins
set report_channel 100.0         ;# u_ram_low pins to u_ram_high pins
set report_east_channel 0.0     ;# um between the report RAMs and the core's east edge
set macro_halo 10.0              ;# keep-out on the sides that face the core
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set echo_pin_span 200.0          ;# um of the west edge, centred

# POWER
set mesh_pitch 75.6
set mesh_width 2.2
set macro_strap_pitch 20.0
set macro_strap_width 2.0

# ROUTING
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# ROUTING RESERVE
set metal2_adjustment 0.65       ;# share of Metal2 that global routing leaves for pin escapes and speed

# SCAN
set scan_chains 8
set chain_balance 0.10           ;# longest over shortest, less one
set lockup_cell sg13g2_dllrq_1
set scan_gate_penalty 0.0       ;# um added to a link into another clock gate's flops
set scan_swaps {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# First synchronizer stages, a bus bit or a single flop, which no chain may end on.
set first_stage_patterns {{\.stage1(\\?\[|\$)} {_reset\.stage\\?\[0\\?\]}}

# SPARES
set spare_share 0.034            ;# of the cell area at this stage, which grows about 8% by signoff
set spare_pitch 200.0
set spare_reach 150.0
set spare_margin 15.0            ;# um of reach kept for a cluster's own width and legalization
set spare_gates {nand2 nor2 inv xor2 xnor2 mux2 a21oi o21ai and2 or2 buf}
set spare_flop sg13g2_sdfrbp_1
set spare_flops_per_cluster 1
# The respin's patch synthesizes to 12 and2, 10 nor2, 6 nand2, 4 a21oi and
# 2 or2 from these types. The update stage cluster holds half again as many,
# a few of the other types, and strong buffers for the way to the report
# queue, which lies up to 1 mm east.
set update_spare_gates {
  and2_1 18 nor2_1 15 nand2_1 9 a21oi_1 6 or2_1 3 o21ai_1 3 inv_1 3
  mux2_1 2 xor2_1 2 xnor2_1 2 buf_1 2 buf_4 2
}
set update_spare_flops 2

# PLACEMENT
set place_density 0.60
set setup_margin 0.0

# CLOCK TREE
set macro_offsets_after_repair 0 ;# set the SRAM clock offsets again after the repairs
set macro_port_neighbours 0      ;# count an SRAM clock pin's lead from its own port's registers alone

# STEPPING
# A stepping's own settings file follows these and overrides them.
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_STEPPING).tcl]
}
