# MEMORY-TEST DERIVATIVE
# The merged-memory derivative with the memory test of SRR_MBIST, in a make of
# its own, on the base's stage rules and scripts. Its constraints take
# revision mbist, which they treat as merged.
.PHONY: mbist mbist-ci mbist-stages mbist-gates mbist-queue-paths mbist-report mbist-flow mbist-equiv mbist-early

MBIST := build/mbist
MBIST_DEFINES := $(MERGED_DEFINES) SRR_MBIST
MBIST_MAKE := FLOW_STEPPING=mbist SRR_REVISION=mbist SYNTH_DEFINES="$(MBIST_DEFINES)" \
  $(MAKE) --no-print-directory BUILD=$(MBIST) LAYOUT_PICTURE=doc/layout_mbist.png MACROS="$(MERGED_MACROS)"

mbist:
	+$(MBIST_MAKE) synth layout

# CHECKS
# The placement report in each mode, the floorplan check and the placed
# netlist against the RTL with the derivative's defines, each run even when one
# before it failed.
mbist-ci:
	+EQUIV_DEFINES="$(MBIST_DEFINES)" $(MBIST_MAKE) -k EQUIV=$(MBIST)/equiv flow-ci equiv

# The report RAM's port A and its BIST clock pin lead by 0.9 ns, as planned in
# the constraints.
MBIST_CHECKS := CHECKS=build/checks/mbist CHECK_DEF=$(MBIST)/final/srr.def \
  CHECK_NETLIST=$(MBIST)/final/srr.v CHECK_CHAINS=$(MBIST)/scan_chains.txt \
  CHECK_CLOCK_LEADS="u_report_queue.u_ram.u_sram/A_CLK 0.9 u_report_queue.u_ram.u_sram/A_BIST_CLK 0.9"

# CI
mbist-flow:
	+$(MBIST_MAKE) flow-ci
mbist-equiv:
	+EQUIV_DEFINES="$(MBIST_DEFINES)" $(MBIST_MAKE) EQUIV=$(MBIST)/equiv equiv
mbist-early:
	+$(MBIST_MAKE) early EARLY_CONFIG=signoff/srr_mbist.toml EARLY_OUT=build/signoff/early_mbist

# STRICT ANTENNA DECK
antenna-strict: build/antenna/mbist/passed
build/antenna/mbist/antenna.lyrdb: $(MBIST)/final/srr.gds

# SOLVER STAGES
mbist-stages: $(MBIST)/reports/solver_stages_6_place.txt $(MBIST)/reports/solver_stages_8_global_route.txt \
  $(MBIST)/reports/solver_stages_final.txt

$(MBIST)/reports/solver_stages_final.txt: $(MBIST)/final/srr.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=final FLOW_DIR=$(MBIST) FLOW_STEPPING=mbist SRR_REVISION=mbist \
	  $(LAYOUT) flow/report_stages.tcl > $(MBIST)/report_stages_final.log 2>&1 || { tail -20 $(MBIST)/report_stages_final.log; exit 1; }
	@cat $@

$(MBIST)/reports/solver_stages_%.txt: $(MBIST)/%.odb flow/report_stages.tcl
	@mkdir -p $(@D)
	REPORT_STAGE=$* FLOW_DIR=$(MBIST) FLOW_STEPPING=mbist SRR_REVISION=mbist \
	  $(LAYOUT) flow/report_stages.tcl > $(MBIST)/report_stages_$*.log 2>&1 || { tail -20 $(MBIST)/report_stages_$*.log; exit 1; }
	@cat $@

# CLOCK GATES
mbist-gates: $(MBIST)/final/srr.odb flow/report_gates.tcl
	@mkdir -p $(MBIST)/reports
	FLOW_DIR=$(MBIST) FLOW_STEPPING=mbist SRR_REVISION=mbist $(LAYOUT) flow/report_gates.tcl > $(MBIST)/report_gates.log 2>&1 \
	  || { tail -20 $(MBIST)/report_gates.log; exit 1; }
	@tail -1 $(MBIST)/report_gates.log

# REPORT QUEUE PATHS
mbist-queue-paths: $(MBIST)/final/srr.odb flow/report_queue_paths.tcl
	@mkdir -p $(MBIST)/reports
	FLOW_DIR=$(MBIST) FLOW_STEPPING=mbist SRR_REVISION=mbist $(LAYOUT) flow/report_queue_paths.tcl \
	  > $(MBIST)/report_queue_paths.log 2>&1 || { tail -20 $(MBIST)/report_queue_paths.log; exit 1; }
	@cat $(MBIST)/reports/queue_paths.txt

# MEMORY-TEST FIGURES
# The figures of the final layout beside the merged-memory derivative's: the
# clock tree, the SRAM, collar and gate leads, the report RAM's read slacks,
# the table read registers that the comparators load, the echo registers, the
# chains, hold at the reset inputs in shift, and the spares from their own
# check.
MBIST_FIGURES := build/checks/mbist_figures

mbist-report: $(MBIST)/final/srr.odb flow/report_mbist.tcl
	@mkdir -p $(MBIST_FIGURES)
	FLOW_DIR=$(MBIST) FLOW_STEPPING=mbist SRR_REVISION=mbist REPORT_OUT=$(MBIST_FIGURES)/mbist.txt \
	  $(LAYOUT) flow/report_mbist.tcl > $(MBIST_FIGURES)/mbist.log 2>&1 || { tail -20 $(MBIST_FIGURES)/mbist.log; exit 1; }
	FLOW_DIR=$(MERGED) FLOW_STEPPING=merged SRR_REVISION=merged REPORT_OUT=$(MBIST_FIGURES)/merged.txt \
	  $(LAYOUT) flow/report_mbist.tcl > $(MBIST_FIGURES)/merged.log 2>&1 || { tail -20 $(MBIST_FIGURES)/merged.log; exit 1; }
	for design in mbist merged; do \
	  printf 'spares\t%s\n' "$$(python3 checks/spares.py --def build/$$design/final/srr.def | tail -1)" >> $(MBIST_FIGURES)/$$design.txt \
	  || exit 1; \
	done
	awk -F'\t' 'NR == FNR { merged[$$1] = $$2; next } \
	  { printf "%s\n    mbist:  %s\n    merged: %s\n", $$1, $$2, ($$1 in merged) ? merged[$$1] : "none" }' \
	  $(MBIST_FIGURES)/merged.txt $(MBIST_FIGURES)/mbist.txt | tee $(MBIST_FIGURES)/figures.txt

# FLOORPLAN CHECK ON A BAD INPUT
# The placed DEF with a register of engine 1's table collar moved under the
# report RAM and that table's BIST clock pin taken off clk must fail the
# floorplan check on both.
.PHONY: mbist-floorplan-bad

mbist-floorplan-bad: $(MBIST)/6_place.def
	@mkdir -p build/checks/mbist_floorplan_bad
	sed -E -e '/^ *- u_engine\\\[1\\\]\.u_unit\.u_collar_ta\.bist_address\\\[0\\\]/ s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 1500000 100000 )/' \
	  -e 's/ \( u_engine\\\[1\\\]\.u_unit\.u_model_table\.u_sram A_BIST_CLK \)//' $< > build/checks/mbist_floorplan_bad/6_place.def
	! python3 flow/check_floorplan.py --settings flow/settings.tcl --settings flow/mbist.tcl \
	  --def build/checks/mbist_floorplan_bad/6_place.def > build/checks/mbist_floorplan_bad/check.txt
	grep -q "engine 1 u_collar_ta: 1 of" build/checks/mbist_floorplan_bad/check.txt
	grep -qF "u_model_table.u_sram/A_BIST_CLK is on None" build/checks/mbist_floorplan_bad/check.txt
	@grep MISS build/checks/mbist_floorplan_bad/check.txt
	@echo "the floorplan check fails a collar register off its strip and a BIST clock pin off its port's clock"

# CONSTRAINTS BY REVISION
# The derivative's RTL synthesized under revision merged must give its own
# netlist byte for byte, which shows that the constraints time revision mbist
# exactly as merged. The bad case changes one byte of a copy.
.PHONY: mbist-revision-digest mbist-revision-digest-bad

mbist-revision-digest:
	+$(MBIST_MAKE) synth
	+FLOW_STEPPING=mbist SRR_REVISION=merged SYNTH_DEFINES="$(MBIST_DEFINES)" \
	  $(MAKE) --no-print-directory BUILD=build/mbist_as_merged MACROS="$(MERGED_MACROS)" synth
	python3 flow/same_digest.py build/mbist_as_merged/synth/srr.v $(MBIST)/synth/srr.v

mbist-revision-digest-bad: mbist-revision-digest
	@mkdir -p build/checks/mbist_digest_bad
	sed '0,/sg13g2_/s//sg13g2X_/' $(MBIST)/synth/srr.v > build/checks/mbist_digest_bad/srr.v
	! python3 flow/same_digest.py build/mbist_as_merged/synth/srr.v build/checks/mbist_digest_bad/srr.v
	@echo "a changed netlist fails the digest comparison"
