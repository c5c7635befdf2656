# FLOORPLAN
# The outline is fixed from the compact stepping's first routed layout, whose
# cells with spares, tree and repair took 853,773 um2 beside 533,858 um2 of
# macros in a die sized for the 48,000-cell goal (48.6%). At 52% they need a
# core of 2,668,521 um2. With 342 rows at 1.6:1 the core is 2068.32 x 1292.76 um
# (51.9%), and the die 2088.48 x 1315.44 um (2,747,267 um2).
set die_size {2088.48 1315.44}

# SPARES
# The clamp and the flag are in the RTL, so the update stage gets no cluster.
set update_spare_gates {}
set update_spare_flops 0
