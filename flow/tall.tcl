# TALL-OUTLINE DERIVATIVE
# The merged-memory derivative's netlist in a 1:1.6 outline (width to height).
# Every setting but the floorplan's is the merged-memory derivative's, repeated
# here so that the stage sums follow this file alone.

# MACROS
set macro_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set merged_memories 1

# OUTLINE
# The outline is fixed from the derivative's first routed layout, on the
# planned die of 1281.60 x 2041.20 um, whose cells with spares, gates, tree
# and repair took 864,126 um2 beside 471,677 um2 of macros (52.5%). At 52%
# they need a core of 2,568,852 um2. With 536 rows at 1:1.6 the core is
# 1266.24 x 2026.08 um (52.1%), and the die 1286.40 x 2048.76 um
# (2,635,525 um2).
set aspect_ratio 0.625           ;# core width over height
set die_size {1286.40 2048.76}

# BANDS
# Each engine is a band across the core: its window buffer on the west and its
# model table on the east, side by side and both R0, so that both face the
# engine channel below them with their pins. Band 0 is at the north edge, the
# others follow south, each below the channel of the one before.
set tall_arrangement bands
set west_strip 150.0             ;# um from the core's west edge to the window buffers
set band_macro_gap 3.68          ;# um between a band's window buffer and model table
set table_channel 400.0          ;# um of engine channel below a band's macro row
set corner_density 30            ;# percent, around the ends of a band's pin edge
set corner_mouth 60.0            ;# um around each end
set partial_blockages_after_global_placement 0

# The fallback arrangement: engines 0 and 1 as columns in the north half, the
# merged-memory derivative's gap apart, and engine 2 as a column beside the
# report RAM. It is kept for a layout in which the bands fail.
set column_gap 117.0             ;# um between the north window buffers
set column_gap_density 30        ;# percent
set column_gap_mouth 60.0        ;# um beyond the buffers at both ends

# ROUTING
# Every north-south route between the bands passes a band row in one of the
# two strips, and at the common settings the first global route left 21 gcell
# edges over capacity on Metal2 at the ends of band 1's pin edge (runs/tall.rst).
# Detailed routing of this block takes seconds, so Metal2 keeps less of its
# reserve for speed. Placement aims at 80% of the routes' capacity. The nets
# that still met at band 1's model table were the engines' sums, which
# timing-driven routing held to their shortest way; with 0.6 ns in hand they
# are routed by congestion alone.
set metal2_adjustment 0.5
set route_demand_target 0.8
set route_without_timing 1

# The write side of the report RAM comes from the solver, north of it, and its
# pins face north. A channel of 40 um between the RAM and the core's east edge
# takes the routes that go round its east end, as in the merged-memory
# derivative.
set report_east_channel 40.0

# PINS
# clk stands at the foot of the west strip, so that the clock trunk rises
# through the strip and not under a band row. The other south pins stand west
# of the report RAM.
set clock_pin_span 100.0         ;# um of the south edge, centred under the west strip
set south_pin_span 300.0         ;# um of the south edge, ending at the report RAM's halo

# CLOCK TREE
set macro_offsets_after_repair 1

# ECHO LINK
set echo_register_region {80.0 220.0}
set echo_pins_at_registers 1

# SPARES
# The clamp and the flag are in the RTL, so the update stage gets no cluster.
# There are no gaps between window buffers; the strips behind band 0 and under
# the report RAM become cluster sites, and a cluster plan with 5 um samples
# reaches every point, the macros' middles included.
set update_spare_gates {}
set update_spare_flops 0
set buffer_gap_spares 0
set spare_margin 25.0
set spare_sample_step 5.0

# SCAN
set scan_gate_penalty 50.0
