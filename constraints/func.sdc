# CLOCK PERIOD
# The core clock's period of each design, set here once. Every bound below that
# follows the period takes it from clk_period. SRR_REVISION names the design
# (respin, compact, fast, lp, merged, tall or mbist); the base sets none or an
# empty one. A name not in the table stops the constraints with an error.
set srr_revision [expr {[info exists ::env(SRR_REVISION)] && $::env(SRR_REVISION) ne "" ? $::env(SRR_REVISION) : "base"}]
set clk_periods {base 7.30 respin 7.30 compact 7.30 fast 6.67 lp 7.30 merged 7.30 tall 7.30 mbist 7.30}
if {![dict exists $clk_periods $srr_revision]} {
  error "func.sdc: no clock period for design revision '$srr_revision'"
}
set clk_period [dict get $clk_periods $srr_revision]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SRAM CLOCK LEAD
# The layout clocks each SRAM clock pin 0.6 ns ahead of the mean arrival at
# the registers that its data pins meet, at the slow corner as the tree is
# built (0.45 to 0.62 ns once routed, about half that at the fast corner). The
# read data takes 5.0 to 5.4 ns from the clock into a flop beside the macro,
# and the address and data pins ask for up to 1.0 ns of hold and have negative
# setup, so the lead moves slack from the write side to the read side.
#   clk       u_engine[*].u_unit.u_value_table.u_sram/A_CLK
#             u_engine[*].u_unit.u_slope_table.u_sram/A_CLK
#             u_engine[*].u_unit.u_window_buffer.u_sram/A_CLK and B_CLK
#             u_report_queue.u_ram_low.u_sram/A_CLK, u_ram_high.u_sram/A_CLK
#   host_clk  u_report_queue.u_ram_low.u_sram/B_CLK, u_ram_high.u_sram/B_CLK
# The merged-memory derivative has u_engine[*].u_unit.u_model_table.u_sram/A_CLK
# on clk in place of the two tables, and one report RAM, u_report_queue.u_ram,
# written at A_CLK on clk and read at B_CLK on host_clk. Its port B takes
# 6.56 ns from the clock to the read data inside the 10 ns host period.
# No port register is clocked apart.
set sram_clock_lead 0.6
set sram_clock_patterns {*.u_sram/A_CLK *.u_sram/B_CLK}
# The memory-test derivative joins each BIST clock pin to its port's clock net,
# and the tree gives it the same lead. The other designs tie those pins low.
# The test is found by its controller, as in shift.sdc, so that the revision
# name alone changes nothing.
if {[llength [get_cells -quiet {u_mbist.*}]]} {
  lappend sram_clock_patterns *.u_sram/A_BIST_CLK *.u_sram/B_BIST_CLK
}
set sram_clock_pins [get_pins $sram_clock_patterns]
# The memory-test derivative's report RAM port A read goes straight into the
# port A collar's read register, 6.56 ns after the clock at the slow corner,
# and the derates take about 0.16 ns of a lead. With the common lead the first
# routed layout kept +0.017 ns on that path, so port A and its BIST clock pin
# lead by 0.9 ns. Its write side had 2.1 ns to spare in the merged-memory
# derivative. The clock tree builds these leads (sram_pin_leads, pin and ns).
set sram_pin_leads {}
if {[llength [get_cells -quiet {u_mbist.*}]]} {
  set sram_pin_leads {u_report_queue.u_ram.u_sram/A_CLK 0.9 u_report_queue.u_ram.u_sram/A_BIST_CLK 0.9}
}
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  # Ideal clocks get the lead as latency, so that synthesis and placement time
  # the clock that the tree will build. A pin latency would override the
  # propagated latency of the built branches, so it is left out after the tree.
  set_clock_latency -$sram_clock_lead $sram_clock_pins
  foreach {pin lead} $sram_pin_leads {
    set_clock_latency -$lead [get_pins $pin]
  }
}

# CLOCK GATE LEAD
# In the low-power stepping and the merged-memory derivative (with its
# tall-outline layout, revision tall, and its memory-test derivative, revision
# mbist) each bank's gate drives a subtree of its own, so its clock pin sees
# the edge about 0.4 ns before the bank's flops (0.3 to 0.6 ns at the slow
# corner, by the bank's size). Ideal clocks get that lead as latency, so that
# synthesis and placement time each enable against the clock that the tree
# will build.
set gate_clock_lead 0.4
if {$srr_revision in {lp merged tall mbist} && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -$gate_clock_lead [get_pins {*.u_gate/CLK}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The scan controls are static in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Low scan_mode selects the reset synchronizers over their bypass.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ECHO LINK
set outside [at_mean_arrival clk]
set echo_inputs [get_ports {echo_valid echo_data[*]}]
set_input_delay {*}$outside -max 4.75 $echo_inputs
set_input_delay {*}$outside -min 0.0 $echo_inputs
set_output_delay {*}$outside -max 4.75 [get_ports echo_ready]
set_output_delay {*}$outside -min 0.0 [get_ports echo_ready]

# REPORT LINK
set host_outside [at_mean_arrival host_clk]
set_input_delay {*}$host_outside -max 4.5 [get_ports rpt_ready]
set_input_delay {*}$host_outside -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$host_outside -max 4.5 $report_outputs
set_output_delay {*}$host_outside -min 0.0 $report_outputs

# RESET INPUTS
# Both resets are asynchronous to the clocks and enter through reset
# synchronizers. Each is given a delay on its own clock so that its paths are
# traced, and the exceptions below then bound it instead of timing it to an edge.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$host_outside 0.0 [get_ports host_rst_n]
set reset_ports [get_ports {rst_n host_rst_n}]
# Asynchronous input: a bound on the way into its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# The synchronizer absorbs a hold miss at its first stage.
set_false_path -hold -from $reset_ports

# SCAN PORTS
# A chain may begin or end in either clock domain, so the scan ports are traced
# on clk and then bounded like asynchronous ports.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0.0 $scan_inputs
set_output_delay {*}$outside 0.0 $scan_outputs
# Only shift reads the chains, so a bound replaces the clock relation here.
set_max_delay $clk_period -ignore_clock_latency -from $scan_inputs
# The same bound toward the tester on the chain outputs.
set_max_delay $clk_period -ignore_clock_latency -to $scan_outputs
# Hold into a chain matters only in shift, which times it there.
set_false_path -hold -from $scan_inputs
# Hold at the tester matters only in shift, which times it there.
set_false_path -hold -to $scan_outputs

# SOLVER UPDATE RESERVE
# The respin's time-update clamp goes between the solver's delta register and
# its update register, so in the base that stage keeps 2.0 ns of the 7.30 ns
# period free. The respin, the compact stepping and the speed grade have the
# clamp and time the stage to the period, as do the low-power stepping and the
# merged-memory, tall-outline and memory-test derivatives.
if {$srr_revision ni {respin compact fast lp merged tall mbist}} {
  set update_registers [get_cells {u_solver.report_time* u_solver.response_time* u_solver.response_flags*}]
  # A tighter bound, not a relaxation: it holds the 2.0 ns reserve for the clamp.
  set_max_delay 5.30 -from [get_cells {u_solver.stage12_delta*}] -to $update_registers
}

# CLOCK CROSSINGS
# Each synchronizer of the report queue takes its data from the other clock:
# the two Gray pointers and the reset state of each half.
set first_stages [get_pins {*.u_sync_*.stage1*/D}]
# Bounded, not timed, because clk and host_clk are asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [all_clocks] -to $first_stages
# A hold miss at a first stage is only a later sample.
set_false_path -hold -to $first_stages

# The memory test's two pairs of levels cross through synchronizers of their
# own: request and background from the controller on clk, done and fail from
# the host-side collar on host_clk. They match the pattern above as well, and
# are named here with their launching clock. The background is set a clk
# cycle before the request and the fail flag a host_clk cycle before done, so
# a bound of one clk period keeps each pair in order at the far side.
set request_stages [get_pins -quiet {u_report_queue.u_sync_mbist_request.stage1*/D}]
set done_stages [get_pins -quiet {u_report_queue.u_sync_mbist_done.stage1*/D}]
if {[llength $request_stages] && [llength $done_stages]} {
  # Bounded like the Gray pointers, because clk and host_clk are asynchronous.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $request_stages
  # The same bound back from host_clk.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks host_clk] -to $done_stages
  # A hold miss at a first stage is only a later sample.
  set_false_path -hold -to [concat $request_stages $done_stages]
}

# SCAN LOCKUP
# The stitcher puts one lockup latch where a chain passes from clk to host_clk,
# so this exists only after stitching.
set lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $lockups]} {
  # The hop through the lockup is live only in shift, so here it is bounded
  # like a crossing.
  set_max_delay $clk_period -ignore_clock_latency -from $lockups
  # Hold across the lockup is timed in shift, where the hop is used.
  set_false_path -hold -from $lockups
}
