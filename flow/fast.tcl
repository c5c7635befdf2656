# FLOORPLAN
# The outline is fixed from the speed grade's first routed layout, whose cells
# with spares, tree and repair took 865,719 um2 beside 533,858 um2 of macros on
# the compact stepping's die (52.3%). At 52% they need a core of 2,691,494 um2.
# With 343 rows at 1.6:1 the core is 2074.08 x 1296.54 um (52.0%), and the die
# 2094.24 x 1319.22 um (2,762,763 um2).
set die_size {2094.24 1319.22}

# SPARES
# The clamp and the flag are in the RTL, so the update stage gets no cluster.
set update_spare_gates {}
set update_spare_flops 0

# ECHO LINK
# The echo link leaves 1.70 ns inside the block, so its pin registers and ready
# flop are held beside the 200 um span of the west pins.
set echo_register_region {80.0 220.0}
