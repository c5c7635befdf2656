# SPEED GRADE
# The speed grade runs the base's stage rules and scripts in a make of its own,
# with its own build folder, synthesis defines, settings file and constraints
# revision, as the compact stepping does. Its constraints take the 6.67 ns
# period from their revision table.
.PHONY: fast fast-ci fast-stages fast-groups

FAST := build/fast
FAST_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_FAST
FAST_MAKE := FLOW_STEPPING=fast SRR_REVISION=fast SYNTH_DEFINES="$(FAST_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(FAST) LAYOUT_PICTURE=doc/layout_fast.png

fast:
	+$(FAST_MAKE) synth layout

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the grade's defines, each run even when one
# before it failed.
fast-ci:
	+EQUIV_DEFINES="$(FAST_DEFINES)" $(FAST_MAKE) -k EQUIV=$(FAST)/equiv flow-ci equiv

FAST_CHECKS := CHECKS=build/checks/fast CHECK_DEF=$(FAST)/final/srr.def \
  CHECK_NETLIST=$(FAST)/final/srr.v CHECK_CHAINS=$(FAST)/scan_chains.txt

# STRICT ANTENNA DECK
antenna-strict: build/antenna/fast/passed
build/antenna/fast/antenna.lyrdb: $(FAST)/final/srr.gds

# SOLVER STAGES AND FAILING GROUPS
# The solver stages as for the compact stepping, and every endpoint group
# under a slack bar at the slow corner, at placement and at global route.
fast-stages: $(FAST)/reports/solver_stages_6_place.txt $(FAST)/reports/solver_stages_8_global_route.txt

$(FAST)/reports/solver_stages_%.txt: $(FAST)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(FAST) FLOW_STEPPING=fast SRR_REVISION=fast \
	  $(LAYOUT) flow/report_stages.tcl > $(FAST)/report_stages_$*.log 2>&1 || { tail -20 $(FAST)/report_stages_$*.log; exit 1; }
	@cat $@

fast-groups: $(FAST)/reports/groups_6_place.txt $(FAST)/reports/groups_8_global_route.txt

$(FAST)/reports/groups_%.txt: $(FAST)/%.odb flow/report_groups.tcl flow/group_paths.py
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(FAST) FLOW_STEPPING=fast SRR_REVISION=fast \
	  $(LAYOUT) flow/report_groups.tcl > $(FAST)/report_groups_$*.log 2>&1 || { tail -20 $(FAST)/report_groups_$*.log; exit 1; }
	python3 flow/group_paths.py $(FAST)/reports/endpoints_$*.tsv > $@
	@cat $@
