# The speed grade: the compact stepping's block and function with the core
# clock at 150 MHz. Every other limit of the base and both area bounds of the
# compact hold. The base limits are not included, since their first clk entry
# would bind the functional period to 7.30 ns.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # TopMetal1 and TopMetal2 carry the grid

[timing]
max_delay_ns = 6.67            # gray pointers and reset inputs between clk and host_clk

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.67
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["host_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS
[[timing.port]]
name = ["echo_*"]              # echo link, west, clk: the detector's 4.75 ns stay outside
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name = ["rpt_*"]               # report link, east, host_clk
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]                   # tester in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_cycles_per_echo"   # FIGURE cycles_per_echo from the sustained workload run
max = 84

[[goal]]
figure = "synth_cells"             # the compact stepping's bound
max = 48000

[[goal]]
figure = "die_area_um2"            # outline: 1.6:1 at 52% utilization of the routed layout with spares
max = 2950000                      # the compact stepping's bound
