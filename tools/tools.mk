# SYNTHESIS
export SYNTH_THREADS := 4
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
SYNTH_SUMMARY = grep -h "FLOW-040"
# Synthesis with the four units kept in place, for the per-unit size tables.
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl

# LAYOUT
LAYOUT = laypnr -exit -no_splash
LAYOUT_VERSION = laypnr --version
# The layout tool's tree builder spends skew on timing unless it is bounded.
export LAYOUT_TREE_ARGS = -max_skew 0.15

# EQUIVALENCE
EQUIVALENCE = tools/equiv.sh
EQUIV_VERSION = eqcheck --version; gatesyn --version
EQUIV_FILES = tools/equiv.sh tools/equiv.yaml tools/drop_outputs.py

# FOUR-STATE SIMULATION
BENCH_SIM = tools/bench_sim.sh
GATE_SIM = tools/gate_sim.sh
UNIT_SIM = tools/unit_sim.sh
FORCED_SIM = tools/forced_sim.sh

# METAL-ONLY CHANGES
# Synthesis of a change's gates from the spare cell types alone.
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl
