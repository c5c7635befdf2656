# SOLVER BENCH
# The solver's unit testbench runs on the compact stepping's defines, on the
# speed grade's, whose stage 1 and shared multipliers read copies of their
# select registers, on the low-power stepping's, whose pipeline registers
# each have a clock gate, and on the merged-memory derivative's, where reports
# must never come on consecutive cycles. The bad
# run takes a copy of the RTL without the parity hold and passes only when the
# bench fails it with wrong results. The respin run checks the base's grant.
.PHONY: solver-bench solver-bench-bad solver-bench-respin solver-bench-fast solver-bench-lp solver-bench-merged

SOLVER_BENCH_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT
SOLVER_BENCH_RTL := rtl/srr_pkg.sv rtl/srr_clock_gate.sv rtl/srr_solver.sv
SOLVER_BENCH_SEED ?= 1
SOLVER_BAD := build/solver_bench_bad

define solver_bench_run
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	@$(UNIT_SIM) $(1) solver_tb "$(2)" $(3) tb/solver_tb.sv +seed=$(SOLVER_BENCH_SEED) \
	  || { echo "see $(1)/solver_tb.log"; exit 1; }
	@grep -h "^three\|^waits\|^stepping" $(1)/solver_tb.log
endef

solver-bench: solver-bench-fast solver-bench-lp solver-bench-merged
	$(call solver_bench_run,build/solver_bench,$(SOLVER_BENCH_DEFINES),$(SOLVER_BENCH_RTL))

solver-bench-fast:
	$(call solver_bench_run,build/solver_bench_fast,$(SOLVER_BENCH_DEFINES) SRR_FAST,$(SOLVER_BENCH_RTL))

solver-bench-lp:
	$(call solver_bench_run,build/solver_bench_lp,$(SOLVER_BENCH_DEFINES) SRR_LOW_POWER,$(SOLVER_BENCH_RTL))

solver-bench-merged:
	$(call solver_bench_run,build/solver_bench_merged,$(SOLVER_BENCH_DEFINES) SRR_LOW_POWER SRR_MERGED_MEMORIES,$(SOLVER_BENCH_RTL))

solver-bench-respin:
	$(call solver_bench_run,build/solver_bench_respin,SRR_TIME_CLAMP SRR_UPDATE_FLAG,$(SOLVER_BENCH_RTL))

solver-bench-bad:
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	rm -rf $(SOLVER_BAD)
	mkdir -p $(SOLVER_BAD)
	cp -r rtl $(SOLVER_BAD)/rtl
	patch -s -d $(SOLVER_BAD) -p1 < tests/cases/mutants/solver_parity.patch
	@if $(UNIT_SIM) $(SOLVER_BAD) solver_tb "$(SOLVER_BENCH_DEFINES)" $(addprefix $(SOLVER_BAD)/,$(SOLVER_BENCH_RTL)) \
	  tb/solver_tb.sv +seed=$(SOLVER_BENCH_SEED); then \
	  echo "the solver bench passed the RTL without the parity hold"; exit 1; fi
	@grep -q "^BENCH FAIL .* [1-9][0-9]* results" $(SOLVER_BAD)/solver_tb.log \
	  || { echo "the solver bench did not fail on wrong results"; exit 1; }
	@echo "shared_multiplier failures: $$(grep -c 'two requests on the shared multipliers' $(SOLVER_BAD)/solver_tb.log)"
	@echo "the solver bench fails without the parity hold, as it must"
