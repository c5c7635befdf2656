# LOW-POWER STEPPING
# The low-power stepping runs the base's stage rules and scripts in a make of
# its own, as the compact stepping does, with the compact's defines and
# SRR_LOW_POWER. Its constraints take the period and the clock gate lead from
# their revision.
.PHONY: lp lp-ci lp-stages lp-ram-shift lp-gates

LP := build/lp
LP_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER
LP_MAKE := FLOW_STEPPING=lp SRR_REVISION=lp SYNTH_DEFINES="$(LP_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(LP) LAYOUT_PICTURE=doc/layout_lp.png

lp:
	+$(LP_MAKE) synth layout

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the stepping's defines, each run even when one
# before it failed.
lp-ci:
	+EQUIV_DEFINES="$(LP_DEFINES)" $(LP_MAKE) -k EQUIV=$(LP)/equiv flow-ci equiv

LP_CHECKS := CHECKS=build/checks/lp CHECK_DEF=$(LP)/final/srr.def \
  CHECK_NETLIST=$(LP)/final/srr.v CHECK_CHAINS=$(LP)/scan_chains.txt

# STRICT ANTENNA DECK
antenna-strict: build/antenna/lp/passed
build/antenna/lp/antenna.lyrdb: $(LP)/final/srr.gds

# SOLVER STAGES
lp-stages: $(LP)/reports/solver_stages_6_place.txt $(LP)/reports/solver_stages_8_global_route.txt

$(LP)/reports/solver_stages_%.txt: $(LP)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(LP) FLOW_STEPPING=lp SRR_REVISION=lp \
	  $(LAYOUT) flow/report_stages.tcl > $(LP)/report_stages_$*.log 2>&1 || { tail -20 $(LP)/report_stages_$*.log; exit 1; }
	@cat $@

# SRAM CLOCK LEAD PROBE
# The stepping's layout through the clock tree with the report RAMs moved
# 10 um. The clock tree stage fails if any SRAM clock pin misses its lead.
LP_SHIFT := build/lp_ram_shift

lp-ram-shift:
	+FLOW_STEPPING=lp_ram_shift SRR_REVISION=lp SYNTH_DEFINES="$(LP_DEFINES)" \
	  $(MAKE) --no-print-directory BUILD=$(LP_SHIFT) $(LP_SHIFT)/7_clock_tree.odb
	@grep -h "^macro clock" $(LP_SHIFT)/clock_tree.log

# CLOCK GATES
# Each gate's enable slack at the slow corner and its clock lead on the final
# layout.
lp-gates: $(LP)/final/srr.odb flow/report_gates.tcl
	@mkdir -p $(LP)/reports
	FLOW_DIR=$(LP) FLOW_STEPPING=lp SRR_REVISION=lp $(LAYOUT) flow/report_gates.tcl > $(LP)/report_gates.log 2>&1 \
	  || { tail -20 $(LP)/report_gates.log; exit 1; }
	@tail -1 $(LP)/report_gates.log
