# CLOCKS
# The tester drives both clocks at 25 MHz in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SRAM CLOCK LEAD
# The tree clocks the SRAM clock pins 0.6 ns ahead of the registers, as in
# functional mode. Ideal clocks get that lead as latency, and the built tree
# times it as propagated latency, which a pin latency would override.
set sram_clock_patterns {*.u_sram/A_CLK *.u_sram/B_CLK}
# Where the memory test is built, each BIST clock pin shares its port's clock
# net and lead. The other designs tie those pins low.
if {[llength [get_cells -quiet {u_mbist.*}]]} {
  lappend sram_clock_patterns *.u_sram/A_BIST_CLK *.u_sram/B_BIST_CLK
}
set sram_clock_pins [get_pins $sram_clock_patterns]
# The memory-test derivative's report RAM port A leads by 0.9 ns, as in
# functional mode.
set sram_pin_leads {}
if {[llength [get_cells -quiet {u_mbist.*}]]} {
  set sram_pin_leads {u_report_queue.u_ram.u_sram/A_CLK 0.9 u_report_queue.u_ram.u_sram/A_BIST_CLK 0.9}
}
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -0.6 $sram_clock_pins
  foreach {pin lead} $sram_pin_leads {
    set_clock_latency -$lead [get_pins $pin]
  }
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every register shifts, and the clock gates are held open by scan_en.
set_case_analysis 1 [get_ports scan_en]
# High scan_mode routes both resets around their synchronizers to the tester.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER PORTS ON CLK
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n echo_valid echo_data[*] scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set core_outputs [get_ports {echo_ready scan_out[*]}]
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# TESTER PORTS ON HOST_CLK
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_rst_n rpt_ready}]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set host_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
