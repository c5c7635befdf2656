# MERGED-MEMORY DERIVATIVE
# The derivative runs the base's stage rules and scripts in a make of its own,
# as the low-power stepping does, with the stepping's defines and
# SRR_MERGED_MEMORIES. Its constraints take the period and the clock gate lead
# from their revision, and the GDS merge takes its own three SRAM views.
.PHONY: merged merged-ci merged-stages merged-gates

MERGED := build/merged
MERGED_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER SRR_MERGED_MEMORIES
MERGED_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MERGED_MAKE := FLOW_STEPPING=merged SRR_REVISION=merged SYNTH_DEFINES="$(MERGED_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(MERGED) LAYOUT_PICTURE=doc/layout_merged.png MACROS="$(MERGED_MACROS)"

merged:
	+$(MERGED_MAKE) synth layout

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the derivative's defines, each run even when one
# before it failed.
merged-ci:
	+EQUIV_DEFINES="$(MERGED_DEFINES)" $(MERGED_MAKE) -k EQUIV=$(MERGED)/equiv flow-ci equiv

MERGED_CHECKS := CHECKS=build/checks/merged CHECK_DEF=$(MERGED)/final/srr.def \
  CHECK_NETLIST=$(MERGED)/final/srr.v CHECK_CHAINS=$(MERGED)/scan_chains.txt

# STRICT ANTENNA DECK
antenna-strict: build/antenna/merged/passed
build/antenna/merged/antenna.lyrdb: $(MERGED)/final/srr.gds

# SOLVER STAGES
merged-stages: $(MERGED)/reports/solver_stages_6_place.txt $(MERGED)/reports/solver_stages_8_global_route.txt \
  $(MERGED)/reports/solver_stages_final.txt

$(MERGED)/reports/solver_stages_final.txt: $(MERGED)/final/srr.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=final FLOW_DIR=$(MERGED) FLOW_STEPPING=merged SRR_REVISION=merged \
	  $(LAYOUT) flow/report_stages.tcl > $(MERGED)/report_stages_final.log 2>&1 || { tail -20 $(MERGED)/report_stages_final.log; exit 1; }
	@cat $@

$(MERGED)/reports/solver_stages_%.txt: $(MERGED)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(MERGED) FLOW_STEPPING=merged SRR_REVISION=merged \
	  $(LAYOUT) flow/report_stages.tcl > $(MERGED)/report_stages_$*.log 2>&1 || { tail -20 $(MERGED)/report_stages_$*.log; exit 1; }
	@cat $@

# CLOCK GATES
# Each gate's enable slack at the slow corner and its clock lead on the final
# layout.
merged-gates: $(MERGED)/final/srr.odb flow/report_gates.tcl
	@mkdir -p $(MERGED)/reports
	FLOW_DIR=$(MERGED) FLOW_STEPPING=merged SRR_REVISION=merged $(LAYOUT) flow/report_gates.tcl > $(MERGED)/report_gates.log 2>&1 \
	  || { tail -20 $(MERGED)/report_gates.log; exit 1; }
	@tail -1 $(MERGED)/report_gates.log

# REPORT QUEUE PATHS
# The worst path into each port of the report RAM and out of its read port,
# at the slow corner on the final layout.
.PHONY: merged-queue-paths

merged-queue-paths: $(MERGED)/final/srr.odb flow/report_queue_paths.tcl
	@mkdir -p $(MERGED)/reports
	FLOW_DIR=$(MERGED) FLOW_STEPPING=merged SRR_REVISION=merged $(LAYOUT) flow/report_queue_paths.tcl \
	  > $(MERGED)/report_queue_paths.log 2>&1 || { tail -20 $(MERGED)/report_queue_paths.log; exit 1; }
	@cat $(MERGED)/reports/queue_paths.txt
