# The merged-memory derivative: the low-power stepping's block, function,
# clocks, power bound and area bounds, with seven SRAM macros instead of
# eleven (one 256x32 model table per engine, one 512x32 report RAM) and the
# die bounded by the smaller macro area.
include = "signoff/srr_lp.limits.toml"

# GOALS
[[goal]]
figure = "die_area_um2"            # outline: 1.6:1 at 52% utilization of the routed layout with spares
max = 2700000                      # 2,762,763 um2 in the low-power stepping; 62,200 um2 less macro area, about 2.65e6 planned
