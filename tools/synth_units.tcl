# UNITS
# The four units are kept as modules but built in place, so each one sees the
# timing of the whole design and the units add up to the whole.
set_keep_hierarchy -in_place srr_solver srr_engine srr_input srr_report_queue

source tools/synth.tcl
