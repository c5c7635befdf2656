# TALL-OUTLINE DERIVATIVE
# The merged-memory derivative's RTL and defines in a 1:1.6 outline, with a
# floorplan script of its own. Its constraints take revision tall, which they
# treat exactly as merged, so synthesis sees the same constraints.
.PHONY: tall tall-ci tall-stages tall-gates tall-queue-paths tall-synth-digest tall-synth-digest-bad

TALL := build/tall
TALL_DEFINES := $(MERGED_DEFINES)
TALL_MAKE := FLOW_STEPPING=tall SRR_REVISION=tall SYNTH_DEFINES="$(TALL_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(TALL) LAYOUT_PICTURE=doc/layout_tall.png MACROS="$(MERGED_MACROS)" \
  FLOORPLAN_SCRIPT=flow/floorplan_tall.tcl

tall:
	+$(TALL_MAKE) synth layout

# SYNTHESIS DIGEST
# No RTL line and no constraint that synthesis reads differs from the
# merged-memory derivative's, so the two netlists are the same file. Both
# come from the flows (make merged tall, or the CI flow step), which this
# target does not start, so that it can run beside them.
tall-synth-digest:
	python3 flow/same_digest.py $(MERGED)/synth/srr.v $(TALL)/synth/srr.v

# The comparison fails on a netlist that differs in one byte.
tall-synth-digest-bad:
	@mkdir -p build/checks/digest_bad
	sed '0,/sg13g2_/s//sg13g2X_/' $(TALL)/synth/srr.v > build/checks/digest_bad/srr.v
	! python3 flow/same_digest.py $(MERGED)/synth/srr.v build/checks/digest_bad/srr.v
	@echo "a changed netlist fails the digest comparison"

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the derivative's defines, each run even when one
# before it failed.
tall-ci:
	+EQUIV_DEFINES="$(TALL_DEFINES)" $(TALL_MAKE) -k EQUIV=$(TALL)/equiv flow-ci equiv

TALL_CHECKS := CHECKS=build/checks/tall CHECK_DEF=$(TALL)/final/srr.def \
  CHECK_NETLIST=$(TALL)/final/srr.v CHECK_CHAINS=$(TALL)/scan_chains.txt CHECK_ASPECT=0.625

# STRICT ANTENNA DECK
antenna-strict: build/antenna/tall/passed
build/antenna/tall/antenna.lyrdb: $(TALL)/final/srr.gds

# SOLVER STAGES
tall-stages: $(TALL)/reports/solver_stages_6_place.txt $(TALL)/reports/solver_stages_8_global_route.txt \
  $(TALL)/reports/solver_stages_final.txt

$(TALL)/reports/solver_stages_final.txt: $(TALL)/final/srr.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=final FLOW_DIR=$(TALL) FLOW_STEPPING=tall SRR_REVISION=tall \
	  $(LAYOUT) flow/report_stages.tcl > $(TALL)/report_stages_final.log 2>&1 || { tail -20 $(TALL)/report_stages_final.log; exit 1; }
	@cat $@

$(TALL)/reports/solver_stages_%.txt: $(TALL)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(TALL) FLOW_STEPPING=tall SRR_REVISION=tall \
	  $(LAYOUT) flow/report_stages.tcl > $(TALL)/report_stages_$*.log 2>&1 || { tail -20 $(TALL)/report_stages_$*.log; exit 1; }
	@cat $@

# CLOCK GATES
tall-gates: $(TALL)/final/srr.odb flow/report_gates.tcl
	@mkdir -p $(TALL)/reports
	FLOW_DIR=$(TALL) FLOW_STEPPING=tall SRR_REVISION=tall $(LAYOUT) flow/report_gates.tcl > $(TALL)/report_gates.log 2>&1 \
	  || { tail -20 $(TALL)/report_gates.log; exit 1; }
	@tail -1 $(TALL)/report_gates.log

# REPORT QUEUE PATHS
tall-queue-paths: $(TALL)/final/srr.odb flow/report_queue_paths.tcl
	@mkdir -p $(TALL)/reports
	FLOW_DIR=$(TALL) FLOW_STEPPING=tall SRR_REVISION=tall $(LAYOUT) flow/report_queue_paths.tcl \
	  > $(TALL)/report_queue_paths.log 2>&1 || { tail -20 $(TALL)/report_queue_paths.log; exit 1; }
	@cat $(TALL)/reports/queue_paths.txt

# FLOORPLAN CHECK ON A BAD INPUT
# The placed DEF with engine 1's model table turned MX and clk moved under the
# report RAM must fail the floorplan check on both.
.PHONY: tall-floorplan-bad

tall-floorplan-bad: $(TALL)/6_place.def
	@mkdir -p build/checks/tall_floorplan_bad
	sed -E -e '/u_engine\\\[1\\\]\.u_unit\.u_model_table\.u_sram RM_/ s/\) N ;/) FS ;/' \
	  -e '/^ *- clk \+ NET clk/,/PLACED/ s/PLACED \( [0-9]+ /PLACED ( 900000 /' $< > build/checks/tall_floorplan_bad/6_place.def
	! python3 flow/check_floorplan.py --settings flow/settings.tcl --settings flow/tall.tcl \
	  --def build/checks/tall_floorplan_bad/6_place.def > build/checks/tall_floorplan_bad/check.txt
	grep -q "u_model_table.u_sram is FS, not R0" build/checks/tall_floorplan_bad/check.txt
	grep -q "clk is not at the foot of the west strip" build/checks/tall_floorplan_bad/check.txt
	@grep MISS build/checks/tall_floorplan_bad/check.txt
	@echo "the floorplan check fails a turned band macro and a clock pin off the west strip"
