# The low-power stepping: the compact stepping's block, function, clocks and
# area bounds, with the power on the workload bounded.
include = "signoff/srr_compact.limits.toml"

# GOALS
[[goal]]
figure = "power_mw"                # final netlist with parasitics, typical corner, the bench's workload run at 7.30 ns
max = 34.0                         # 43.9 mW in the compact stepping; bank clock gates and load conditions
