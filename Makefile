include tools/tools.mk

BUILD := build/flow
RTL := rtl/srr_pkg.sv $(filter-out rtl/srr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl flow/common.tcl $(if $(FLOW_STEPPING),flow/$(FLOW_STEPPING).tcl)
# A design whose macros stand in another arrangement has a floorplan script of
# its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(BUILD)
export FLOW_SDC := constraints/func.sdc

.PHONY: all synth floorplan scan-swap power global-place spares-scan place report check-floorplan flow-ci equiv clean-flow FORCE
.PHONY: prefix-check-bad model model-check bench bench-sim signoff signoff-ci early ci mutant-proofs
.DELETE_ON_ERROR:

all: flow-ci

# CONTENT SUMS
# A stage runs again only when the content of its inputs changes. Each sum
# holds the sums of its own inputs and the sum of the stage before it, and its
# file is rewritten only when that text changes. The first synthesis and layout
# sums also hold the tool versions, and the synthesis sum the defines of a
# stepping.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(or $(1),true); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sum: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,$(SYNTH_VERSION)$(if $(SYNTH_DEFINES),; echo "defines $(SYNTH_DEFINES)"))
$(BUILD)/floorplan.sum: $(BUILD)/synth.sum $(FLOORPLAN_SCRIPT) $(SETTINGS) constraints/func.sdc FORCE
	$(call content_sum,$(LAYOUT_VERSION))
$(BUILD)/scan_swap.sum: $(BUILD)/floorplan.sum flow/scan_swap.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/power.sum: $(BUILD)/scan_swap.sum flow/power.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/global_place.sum: $(BUILD)/power.sum flow/global_place.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/spares_scan.sum: $(BUILD)/global_place.sum flow/spares_scan.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/place.sum: $(BUILD)/spares_scan.sum flow/place.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/report.sum: $(BUILD)/place.sum flow/report_place.tcl constraints/func.sdc constraints/shift.sdc $(SETTINGS) FORCE
	$(content_sum)

# SYNTHESIS
synth: $(BUILD)/synth/srr.v

$(BUILD)/synth/srr.v: $(BUILD)/synth.sum
	@mkdir -p $(@D)
	/usr/bin/time -f %e -o $(BUILD)/synth.seconds $(SYNTHESIZE) $(@D) constraints/func.sdc $(RTL) > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own
# database and DEF.
floorplan: $(BUILD)/1_floorplan.odb
scan-swap: $(BUILD)/2_scan_swap.odb
power: $(BUILD)/3_power.odb
global-place: $(BUILD)/4_global_place.odb
spares-scan: $(BUILD)/5_spares_scan.odb
place: $(BUILD)/6_place.odb

define run_stage
	$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
	@tail -1 $(BUILD)/$(1).log
endef

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.sum | $(BUILD)/synth/srr.v
	$(LAYOUT) $(FLOORPLAN_SCRIPT) > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@tail -1 $(BUILD)/floorplan.log
$(BUILD)/2_scan_swap.odb: $(BUILD)/scan_swap.sum | $(BUILD)/1_floorplan.odb
	$(call run_stage,scan_swap)
$(BUILD)/3_power.odb: $(BUILD)/power.sum | $(BUILD)/2_scan_swap.odb
	$(call run_stage,power)
$(BUILD)/4_global_place.odb: $(BUILD)/global_place.sum | $(BUILD)/3_power.odb
	$(call run_stage,global_place)
$(BUILD)/5_spares_scan.odb: $(BUILD)/spares_scan.sum | $(BUILD)/4_global_place.odb
	$(call run_stage,spares_scan)
$(BUILD)/6_place.odb: $(BUILD)/place.sum | $(BUILD)/5_spares_scan.odb
	$(call run_stage,place)

# CHECKS
# The placement report runs in each mode and fails on an unconstrained end, a
# constraint that matches nothing, an illegal macro or an open supply.
report: $(BUILD)/reports/passed

$(BUILD)/reports/passed: $(BUILD)/report.sum | $(BUILD)/6_place.odb
	@rm -f $@
	FLOW_MODE=func FLOW_SDC=constraints/func.sdc $(LAYOUT) flow/report_place.tcl > $(BUILD)/report_func.log 2>&1 \
	  || { tail -20 $(BUILD)/report_func.log; exit 1; }
	FLOW_MODE=shift FLOW_SDC=constraints/shift.sdc $(LAYOUT) flow/report_place.tcl > $(BUILD)/report_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/report_shift.log; exit 1; }
	@touch $@

check-floorplan: $(BUILD)/6_place.odb
	python3 flow/check_floorplan.py --settings flow/settings.tcl $(if $(FLOW_STEPPING),--settings flow/$(FLOW_STEPPING).tcl) --def $(BUILD)/6_place.def

flow-ci: report check-floorplan

clean-flow:
	rm -rf $(BUILD)

# EQUIVALENCE
# The placed netlist, with its scan flops, chains, spares and repair buffers,
# is proved against the RTL. Any verdict but a proof fails.
EQUIV := build/equiv
EQUIV_NETLIST := $(BUILD)/6_place.v

equiv: $(EQUIV)/passed

$(BUILD)/6_place.v: $(BUILD)/6_place.odb
	@test -f $@ || { echo "$@ is missing, so the place stage must run again"; exit 1; }

$(EQUIV)/equiv.sum: $(EQUIV_NETLIST) $(BUILD)/synth.sum $(RTL) $(EQUIV_FILES) tools/tools.mk FORCE
	$(call content_sum,$(EQUIV_VERSION))

$(EQUIV)/passed: $(EQUIV)/equiv.sum
	@rm -f $@
	/usr/bin/time -f %e -o $(EQUIV)/equiv.seconds $(EQUIVALENCE) $(EQUIV) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(RTL) \
	  > $(EQUIV)/equiv.log 2>&1 || { tail -20 $(EQUIV)/equiv.log; exit 1; }
	@tail -1 $(EQUIV)/equiv.log
	@touch $@

# MUTANT PROOFS
# Survivors that no port-level test can show go to the equivalence checker:
# each mutant is applied to a copy of the RTL, synthesized, and compared with
# the RTL itself from the state that both resets leave. Exit 0 proves it equal
# to the design, 1 shows a difference and keeps it a survivor, 2 is no answer.
# A failed synthesis fails the target.
MUTANT_PROOFS := 102 104 109

mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),build/mutants/$(mutant)/result)

build/mutants/%/result: tests/cases/mutants/%.patch $(RTL) $(EQUIV_FILES) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	$(SYNTHESIZE) $(@D)/synth constraints/func.sdc $(addprefix $(@D)/,$(RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	status=0; EQUIV_RESET="rst_n=0 host_rst_n=0" $(EQUIVALENCE) $(@D)/equiv $(@D)/synth/srr.v $(@D)/synth/stages $(RTL) > $(@D)/equiv.log 2>&1 || status=$$?; \
	  case $$status in 0) verdict="proved equal to the design";; 1) verdict="differs from the design";; *) verdict="no answer";; esac; \
	  echo "mutant $*: $$verdict (exit $$status)" | tee $@

# MODEL
# The queue's protocol model runs outside CI. Its C is compiled with -mcx16
# for the checker's atomic state table.
MODEL_BUILD := build/model

model:
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur model/report_queue.m -o $(MODEL_BUILD)/report_queue.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/report_queue $(MODEL_BUILD)/report_queue.c -lpthread
	$(MODEL_BUILD)/report_queue

model-check:
	python3 model/check_precision.py
	python3 model/check_precision.py --revision respin
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --check-prefix
	$(MAKE) --no-print-directory prefix-check-bad
	python3 model/grant_rule.py

# The prefix check must fail on a copy of the cases with one changed byte in the
# locked part of a joined stream.
prefix-check-bad:
	rm -rf build/prefix_bad && mkdir -p build/prefix_bad && cp -r tests/cases build/prefix_bad/cases
	python3 -c "import sys; p = sys.argv[1]; l = open(p).read().split('\n'); l[4] = l[4][:-1] + ('1' if l[4][-1] == '0' else '0'); open(p, 'w').write('\n'.join(l))" build/prefix_bad/cases/basic_twin/basic.stream.hex
	if python3 model/gen_cases.py --check-prefix --directory build/prefix_bad/cases; then \
	  echo "prefix check passed a changed byte"; exit 1; \
	else echo "prefix check failed on the changed byte, as it must"; fi

# SIGN-OFF
# Each partial run gets its own folder, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/srr.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The whole sign-off of the eight designs: the base to GDS, the respin from
# the base's routed database, the compact stepping, the speed grade, the
# low-power stepping and the merged-memory, tall-outline and memory-test
# derivatives to GDS, every check of the sign-off command on each, then the
# project's own checks on each, the equivalence of each respin change, the
# placement checks and equivalence of the six designs after the base, the
# tall-outline derivative's netlist digest against the merged-memory
# derivative's, the layer comparison, the digests of the released designs'
# netlists and DEFs, and the strict antenna deck. Every step runs even when one before it failed. It runs
# before a landing that changes a layout and at each release, outside CI.
RESPIN_CHECKS := CHECKS=build/checks/respin CHECK_DEF=build/respin/final/srr.def CHECK_NETLIST=build/respin/final/srr.v

SIGNOFF_DESIGNS := srr srr_respin srr_compact srr_fast srr_lp srr_merged srr_tall srr_mbist
.PHONY: signoff-runs $(addprefix signoff-run-,$(SIGNOFF_DESIGNS))

# The sign-off runs read only their own folders, so two run side by side. Four
# together took all 47 GB of the machine, and one was killed for memory.
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_DESIGNS))

$(addprefix signoff-run-,$(SIGNOFF_DESIGNS)): signoff-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --out build/signoff/$* > build/signoff/$*.log 2>&1 || { tail -30 build/signoff/$*.log; exit 1; }
	@tail -1 build/signoff/$*.log

signoff: layout respin compact fast lp merged tall mbist
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-runs || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks $(RESPIN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(MERGED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(TALL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(MBIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory respin-equiv || status=1; \
	$(MAKE) --no-print-directory compact-ci || status=1; \
	$(MAKE) --no-print-directory fast-ci || status=1; \
	$(MAKE) --no-print-directory lp-ci || status=1; \
	$(MAKE) --no-print-directory merged-ci || status=1; \
	$(MAKE) --no-print-directory tall-ci || status=1; \
	$(MAKE) --no-print-directory mbist-ci || status=1; \
	$(MAKE) --no-print-directory tall-synth-digest || status=1; \
	$(MAKE) --no-print-directory layer-compare || status=1; \
	$(MAKE) --no-print-directory released-builds-check || status=1; \
	$(MAKE) --no-print-directory -j4 antenna-strict || status=1; \
	exit $$status

# The bench in the four-state simulator, where an unknown control output
# after reset fails a run.
bench-sim:
	$(BENCH_SIM) build/bench_sim
	$(BENCH_SIM) build/bench_sim_respin designs/srr_respin.json
	$(BENCH_SIM) build/bench_sim_compact designs/srr_compact.json
	$(BENCH_SIM) build/bench_sim_fast designs/srr_fast.json
	$(BENCH_SIM) build/bench_sim_lp designs/srr_lp.json
	$(BENCH_SIM) build/bench_sim_merged designs/srr_merged.json
	$(BENCH_SIM) build/bench_sim_mbist designs/srr_mbist.json

# The sign-off command's RTL checks on each design.
SIGNOFF_CI_DESIGNS := srr srr_respin srr_compact srr_fast srr_lp srr_merged srr_tall srr_mbist
.PHONY: $(addprefix signoff-ci-,$(SIGNOFF_CI_DESIGNS))

# Four run side by side: each takes about 4 GB, and with eight designs two at
# a time the step alone took 706 s of CI's 20 minutes.
signoff-ci:
	+$(MAKE) --no-print-directory -j4 $(addprefix signoff-ci-,$(SIGNOFF_CI_DESIGNS))

$(addprefix signoff-ci-,$(SIGNOFF_CI_DESIGNS)): signoff-ci-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$* \
	  > build/signoff/ci_$*.log 2>&1 || { tail -30 build/signoff/ci_$*.log; exit 1; }
	@grep -h "^PASS\|^FAIL\|SIGNOFF" build/signoff/ci_$*.log

# The constraints and taps of the placed layout, which holds the stitched chains
# that the SDC names.
EARLY_CONFIG ?= $(SIGNOFF_CONFIG)
EARLY_OUT ?= build/signoff/early

early: $(BUILD)/6_place.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/6_place.def --out $(EARLY_OUT)

# CI
# .ci/run calls the same steps one by one, with make -j2, so that a failure does
# not hide the steps after it. The flow, its equivalence and the early sign-off
# run on each design with a layout of its own: the base, the compact stepping,
# the speed grade, the low-power stepping and the merged-memory, tall-outline
# and memory-test derivatives.
.PHONY: ci-steps ci-flow ci-equiv ci-early compact-flow compact-equiv compact-early fast-flow fast-equiv fast-early \
  lp-flow lp-equiv lp-early merged-flow merged-equiv merged-early tall-flow tall-equiv tall-early unit-benches-ci

CI_STEPS := model-check bench-sim solver-bench unit-benches-ci forced-loads signoff-ci ci-flow ci-equiv released-equiv \
  ci-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# The flows run three at a time on four threads each, and the early checks four
# at a time, which keeps CI near 20 minutes with eight designs.
ci-flow:
	+$(MAKE) --no-print-directory -j3 flow-ci compact-flow fast-flow lp-flow merged-flow tall-flow mbist-flow
ci-equiv: equiv compact-equiv fast-equiv lp-equiv merged-equiv tall-equiv tall-synth-digest mbist-equiv mbist-revision-digest
ci-early:
	+$(MAKE) --no-print-directory -j4 early compact-early fast-early lp-early merged-early tall-early mbist-early
unit-benches-ci: unit-benches forced-loads-merged forced-loads-mbist mbist-unit mbist-unit-bad capacitance-model-bad idle-window idle-window-bad model-compare model-compare-bad

compact-flow:
	+$(COMPACT_MAKE) flow-ci
compact-equiv:
	+EQUIV_DEFINES="$(COMPACT_DEFINES)" $(COMPACT_MAKE) EQUIV=$(COMPACT)/equiv equiv
compact-early:
	+$(COMPACT_MAKE) early EARLY_CONFIG=signoff/srr_compact.toml EARLY_OUT=build/signoff/early_compact

fast-flow:
	+$(FAST_MAKE) flow-ci
fast-equiv:
	+EQUIV_DEFINES="$(FAST_DEFINES)" $(FAST_MAKE) EQUIV=$(FAST)/equiv equiv
fast-early:
	+$(FAST_MAKE) early EARLY_CONFIG=signoff/srr_fast.toml EARLY_OUT=build/signoff/early_fast

lp-flow:
	+$(LP_MAKE) flow-ci
lp-equiv:
	+EQUIV_DEFINES="$(LP_DEFINES)" $(LP_MAKE) EQUIV=$(LP)/equiv equiv
lp-early:
	+$(LP_MAKE) early EARLY_CONFIG=signoff/srr_lp.toml EARLY_OUT=build/signoff/early_lp

merged-flow:
	+$(MERGED_MAKE) flow-ci
merged-equiv:
	+EQUIV_DEFINES="$(MERGED_DEFINES)" $(MERGED_MAKE) EQUIV=$(MERGED)/equiv equiv
merged-early:
	+$(MERGED_MAKE) early EARLY_CONFIG=signoff/srr_merged.toml EARLY_OUT=build/signoff/early_merged

tall-flow:
	+$(TALL_MAKE) flow-ci
tall-equiv:
	+EQUIV_DEFINES="$(TALL_DEFINES)" $(TALL_MAKE) EQUIV=$(TALL)/equiv equiv
tall-early:
	+$(TALL_MAKE) early EARLY_CONFIG=signoff/srr_tall.toml EARLY_OUT=build/signoff/early_tall

# CLOCK TREE, ROUTING AND HAND-OFF
include flow/back_end.mk
include flow/respin.mk
include flow/compact.mk
include flow/fast.mk
include flow/lp.mk
include flow/merged.mk
include flow/tall.mk
include flow/mbist.mk

include checks/checks.mk
include flow/handoff.mk
include flow/capacitance.mk
include flow/released.mk
include flow/area.mk
include checks/solver_bench.mk
include checks/unit_benches.mk
include checks/forced_loads.mk
include checks/mbist_bench.mk
include checks/idle_window.mk
include checks/model_compare.mk
