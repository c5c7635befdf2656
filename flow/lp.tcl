# FLOORPLAN
# The outline is fixed from the stepping's first routed layout, on the compact
# stepping's die, whose cells with spares, gates, tree and repair took
# 861,468 um2 beside 533,858 um2 of macros (52.2%). At 52% they need a core of
# 2,683,319 um2. With 343 rows at 1.6:1 the core is 2074.08 x 1296.54 um
# (51.9%), and the die 2094.24 x 1319.22 um (2,762,763 um2).
set die_size {2094.24 1319.22}

# The write side of the report RAMs comes from the solver, north of the stack,
# and the RAMs' pins face their own channel. With the stack against the core's
# east edge, the routes that take the short way round crowd the 10 um between
# the stack and the die's edge. A channel of 40 um there takes about 90 nets on
# Metal2 and Metal4 at the router's reserves.
set report_east_channel 40.0

# CLOCK TREE
# The SRAM clock offsets are set again after the repairs, so that the lead does
# not hang on where the legalizer leaves the tree.
set macro_offsets_after_repair 1

# ECHO LINK
# The pin registers, pin_valid and the echo_ready flop are held beside the
# 200 um span of the west pins, as in the speed grade. Unheld, the placer put
# the ready flop 306 um and pin_valid 296 um from their pins.
set echo_register_region {80.0 220.0}

# SPARES
# The clamp and the flag are in the RTL, so the update stage gets no cluster.
set update_spare_gates {}
set update_spare_flops 0

# SCAN
# A chain link into another gate's flops loses the common clock path, so the
# stitcher takes one only where it saves more than this many microns.
set scan_gate_penalty 50.0
