# MACROS
set macro_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set merged_memories 1

# FLOORPLAN
# The outline is fixed from the derivative's first routed layout, on the
# planned die of 2078.40 x 1296.54 um, whose cells with spares, gates, tree and
# repair took 883,326 um2 beside 471,677 um2 of macros (51.7%). At 52% they
# need a core of 2,605,775 um2. With 338 rows at 1.6:1 the core is
# 2044.32 x 1277.64 um (51.9%), and the die 2064.48 x 1300.32 um
# (2,684,485 um2).
set die_size {2064.48 1300.32}
set window_buffer_gaps {117.0 117.0}
set report_east_channel 40.0

# MEMORY TEST
# Every SRAM port's BIST pins are in use, and each BIST clock pin shares its
# port's clock net.
set sram_bist_ports 1
set collar_depth 40.0            ;# um of rows outside a macro's halo along its pin edge
set controller_depth 60.0        ;# um below engine 1's window buffer

# ROUTING
# The BIST pins add about 650 escapes along the pin edges, and the hold
# repair in both modes about 250 buffers more than the merged-memory
# derivative's. With the common Metal2 reserve, one global route ended with a
# vertical edge one track over at window buffer 0's south-west corner after
# the repair's incremental update. Detailed routing of this block takes
# seconds, so Metal2 keeps less of its reserve, as in the tall-outline
# derivative.
set metal2_adjustment 0.5

# CLOCK TREE
# The constraints give the report RAM's port A a lead of 0.9 ns
# (sram_pin_leads), which the tree builds. Each clock pin's lead counts from
# the registers of its own port's functional pins, as the plan counts it:
# counted over both ports of a window buffer and their collars, port B's read
# registers were left with a lead of 0.42 ns after routing against the
# planned 0.60 +- 0.15.
set macro_offsets_after_repair 1
set macro_port_neighbours 1

# TIMING REPAIR
# Hold is repaired with the shift constraints beside the functional ones, so
# that the reset inputs, the synchronizers' first stages and the scan ports,
# whose hold only shift times, get their repair too.
set hold_repair_modes {func shift}

# ECHO LINK
set echo_register_region {80.0 220.0}
set echo_pins_at_registers 1

# SPARES
set update_spare_gates {}
set update_spare_flops 0
set buffer_gap_spares 1
set spare_margin 25.0
set spare_sample_step 5.0

# SCAN
set scan_gate_penalty 50.0
