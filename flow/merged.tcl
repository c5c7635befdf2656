# MACROS
set macro_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set merged_memories 1

# FLOORPLAN
# The outline is fixed from the derivative's first routed layout, on the
# planned die of 2052.48 x 1292.76 um, whose cells with spares, gates, tree and
# repair took 852,354 um2 beside 471,677 um2 of macros (51.3%). At 52% they
# need a core of 2,546,213 um2. With 334 rows at 1.6:1 the core is
# 2019.84 x 1262.52 um (51.9%), and the die 2040.00 x 1285.20 um
# (2,621,808 um2).
set die_size {2040.00 1285.20}

# Each engine is one column, its model table over its window buffer. Every
# route between the engines and the solver passes between the window buffers,
# west gap first.
set window_buffer_gaps {117.0 117.0}

# The write side of the report RAM comes from the solver, north of it, and its
# pins face north. A channel of 40 um between the RAM and the core's east edge
# takes the routes that go round its east end, as in the low-power stepping.
set report_east_channel 40.0

# CLOCK TREE
# The SRAM clock offsets are set again after the repairs, so that the lead does
# not hang on where the legalizer leaves the tree.
set macro_offsets_after_repair 1

# ECHO LINK
# The pin registers, pin_valid and the echo_ready flop are held beside the
# 200 um span of the west pins, as in the low-power stepping, and the pins
# then move level with their registers. With the region alone seven registers
# ended 151 to 171 um from their pins.
set echo_register_region {80.0 220.0}
set echo_pins_at_registers 1

# SPARES
# The clamp and the flag are in the RTL, so the update stage gets no cluster.
set update_spare_gates {}
set update_spare_flops 0
# Each gap between the window buffers gets a cluster halfway up the buffers.
# The reach kept back covers a cluster's cells, which start 20 um west of its
# site, and a few microns of legalization. With the 15 um of the other designs
# a nor2 ended 150.4 um from an edge point of this core. Points are sampled
# every 5 um, since on a 20 um grid a point between samples lay 8 um farther
# than the samples beside it. More than 25 um can't be kept back: the middle
# of the report RAM lies 124 um from the nearest free place.
set buffer_gap_spares 1
set spare_margin 25.0
set spare_sample_step 5.0

# SCAN
# A chain link into another gate's flops loses the common clock path, so the
# stitcher takes one only where it saves more than this many microns.
set scan_gate_penalty 50.0
