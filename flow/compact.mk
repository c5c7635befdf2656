# COMPACT STEPPING
# The stepping runs the base's stage rules and scripts in a make of its own,
# with its own build folder, synthesis defines, settings file and constraints
# revision. Its sums also hold the defines and flow/compact.tcl.
.PHONY: compact compact-ci compact-stages

COMPACT := build/compact
COMPACT_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT
COMPACT_MAKE := FLOW_STEPPING=compact SRR_REVISION=compact SYNTH_DEFINES="$(COMPACT_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(COMPACT) LAYOUT_PICTURE=doc/layout_compact.png

compact:
	+$(COMPACT_MAKE) synth layout

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the compact's defines, each run even when one
# before it failed.
compact-ci:
	+EQUIV_DEFINES="$(COMPACT_DEFINES)" $(COMPACT_MAKE) -k EQUIV=$(COMPACT)/equiv flow-ci equiv

# The own checks must read the compact's scan chains, which differ from the
# base's.
COMPACT_CHECKS := CHECKS=build/checks/compact CHECK_DEF=$(COMPACT)/final/srr.def \
  CHECK_NETLIST=$(COMPACT)/final/srr.v CHECK_CHAINS=$(COMPACT)/scan_chains.txt

# STRICT ANTENNA DECK
antenna-strict: build/antenna/compact/passed
build/antenna/compact/antenna.lyrdb: $(COMPACT)/final/srr.gds

# SOLVER STAGES
# Slack into solver stage 1 and the stages of the shared multipliers, at
# placement and at global route.
compact-stages: $(COMPACT)/reports/solver_stages_6_place.txt $(COMPACT)/reports/solver_stages_8_global_route.txt

$(COMPACT)/reports/solver_stages_%.txt: $(COMPACT)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(COMPACT) FLOW_STEPPING=compact SRR_REVISION=compact \
	  $(LAYOUT) flow/report_stages.tcl > $(COMPACT)/report_stages_$*.log 2>&1 || { tail -20 $(COMPACT)/report_stages_$*.log; exit 1; }
	@cat $@
