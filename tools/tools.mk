# SYNTHESIS
export SYNTH_THREADS := 4
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
SYNTH_SUMMARY = grep -h "FLOW-040"

# LAYOUT
LAYOUT = laypnr -exit -no_splash
LAYOUT_VERSION = laypnr --version
