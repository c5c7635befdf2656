# The memory-test derivative's power with the clock running and no echoes:
# the last 2.5 us of the workload run, the window of the low-power stepping's
# figure. This configuration serves that one figure, run with --only power,
# and bounds nothing beyond the design's own limits.
name = "srr_mbist_idle"
include = "signoff/srr_mbist.limits.toml"
design = "designs/srr_mbist.json"
patience = 3

[files]
synth = "build/mbist/synth/srr.v"
def = "build/mbist/final/srr.def"
gds = "build/mbist/final/srr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SRR_REVISION = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The macros simulate with the project's models, which match the PDK's and can carry a fault
# chosen by the testbench (tb/srr_fault_pkg.sv).
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from clk to host_clk, open only in shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_report_queue.commit_gray", "u_report_queue.read_gray"]
to = ["u_report_queue.u_sync_*"]
reason = "Gray-coded queue pointers, so at most one bit moves per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_queue.core_up", "u_report_queue.host_active"]
to = ["u_report_queue.u_sync_*"]
reason = "level flags that tell each half of the queue that the other half is out of reset; a chain may also end on one of them, and that path to scan_out needs an entry for the tester as below"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.host_request", "u_mbist.host_background"]
to = ["u_report_queue.u_sync_mbist_request.*"]
reason = "the memory test's request and background levels; the background is stable from a cycle before the request rises until done has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_queue.u_collar_rb.*"]
to = ["u_report_queue.u_sync_mbist_done.*"]
reason = "the host-side collar's done level and fail flag; the flag is stable from a cycle before done rises until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "asynchronous core reset, taken at a clk edge in both directions by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset.stage"]
reason = "asynchronous host reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_host_reset.stage[1]"]
to = ["scan_out"]
reason = "the last chain ends on a host_clk flop, in this layout the host reset synchronizer's middle stage, which shifts as any flop with scan_mode high, and the tester reads scan_out only in shift"

[power]
mode = "func"
workload = "test=workload"
from_ns = 89000
to_ns = 91500

# KIT VIEWS
# The layout is built with the kit's own technology and cell LEF, whose
# TopMetal via rules differ in name and enclosure from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# DECKS
# The extra rule decks run on one core and did not finish in 27 minutes on the
# base's 3.2 mm2 die, so they are left out as a release run leaves them out
# above 10,000 cells.
[decks]
extra_rules = false

# EXTRA BENCH
# host_rst_n at every clk cycle of the fits of three windows (tb/README.rst).
# The bench takes the design file's defines.
[[extra_bench]]
top = "flush_tb"
files = ["tb/flush_tb.sv"]
plusargs = ["+test=fit", "+test=fit +host_ns=13.1", "+test=fit +host_ns=4.1"]

# Fault matrix, resets in every step, requests behind windows and resets while a request waits
# (tb/README.rst).
[[extra_bench]]
top = "mbist_tb"
files = ["tb/srr_fault_pkg.sv", "tb/mbist_tb.sv"]
plusargs = ["+test=faults +macro=table", "+test=faults +macro=buffer +host_ns=4.1",
            "+test=faults +macro=report +host_ns=13.1", "+test=resets +reset=core +host_ns=13.1",
            "+test=resets +reset=host", "+test=order", "+test=order +host_ns=4.1",
            "+test=waiting +reset=host", "+test=waiting +reset=core +host_ns=13.1",
            "+test=waiting +reset=both +host_ns=4.1", "+test=loads", "+test=loads +host_ns=13.1"]
