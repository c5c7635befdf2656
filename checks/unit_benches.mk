# UNIT BENCHES OF THE MERGED-MEMORY DERIVATIVE
# The report queue's testbench runs with host_clk at 10.0, 4.1 and 13.1 ns
# against clk at 7.3 ns, and the model table's testbench checks the bit-mask
# write of each half. The -lp runs take the low-power stepping's defines and
# macros. Each bad run patches a copy of the RTL and passes only when its
# bench fails it on the reports or on the table contents.
.PHONY: unit-benches queue-bench queue-bench-lp queue-bench-bad table-bench table-bench-lp table-bench-bad

UNIT_BENCHES := build/unit_benches
UNIT_BENCH_SEED ?= 1
UNIT_BENCH_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER SRR_MERGED_MEMORIES
UNIT_BENCH_LP_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER
UNIT_BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

QUEUE_BENCH_HOST_NS := 10.0 4.1 13.1
QUEUE_BENCH_RTL := rtl/srr_sync.sv rtl/srr_clock_gate.sv rtl/srr_sram_2p_512x32.sv rtl/srr_report_queue.sv
QUEUE_BENCH_MODELS = $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
QUEUE_BENCH_LP_RTL := rtl/srr_sync.sv rtl/srr_clock_gate.sv rtl/srr_sram_2p_256x32.sv rtl/srr_report_queue.sv
QUEUE_BENCH_LP_MODELS = $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
QUEUE_BENCH_LINES := ^queue bench\|^reports\|^host reset\|^core reset\|: full\|: rate
QUEUE_BAD := $(UNIT_BENCHES)/queue_bad

TABLE_BENCH_RTL := rtl/srr_pkg.sv rtl/srr_clock_gate.sv rtl/srr_sram_1p_256x32.sv rtl/srr_sram_2p_256x16.sv \
  rtl/srr_engine.sv
TABLE_BENCH_MODELS = $(UNIT_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
TABLE_BENCH_LP_RTL := rtl/srr_pkg.sv rtl/srr_clock_gate.sv rtl/srr_sram_1p_256x16.sv rtl/srr_sram_2p_256x16.sv \
  rtl/srr_engine.sv
TABLE_BENCH_LP_MODELS = $(UNIT_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_BENCH_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
TABLE_BENCH_LINES := ^table bench\|^writes\|^table
TABLE_BAD := $(UNIT_BENCHES)/table_bad

# unit_bench_run OUT TOP DEFINES FILES PLUSARGS LINES
define unit_bench_run
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	@$(UNIT_SIM) $(1) $(2) "$(3)" $(4) +seed=$(UNIT_BENCH_SEED) $(5) || { echo "see $(1)/$(2).log"; exit 1; }
	@grep -h "$(6)" $(1)/$(2).log

endef

unit-benches: queue-bench queue-bench-bad table-bench table-bench-bad

queue-bench:
	$(foreach host,$(QUEUE_BENCH_HOST_NS),$(call unit_bench_run,$(UNIT_BENCHES)/queue_$(host),queue_tb,$(UNIT_BENCH_DEFINES),$(QUEUE_BENCH_RTL) $(QUEUE_BENCH_MODELS) tb/queue_tb.sv,+host_ns=$(host),$(QUEUE_BENCH_LINES)))

queue-bench-lp:
	$(foreach host,$(QUEUE_BENCH_HOST_NS),$(call unit_bench_run,$(UNIT_BENCHES)/queue_lp_$(host),queue_tb,$(UNIT_BENCH_LP_DEFINES),$(QUEUE_BENCH_LP_RTL) $(QUEUE_BENCH_LP_MODELS) tb/queue_tb.sv,+host_ns=$(host),$(QUEUE_BENCH_LINES)))

queue-bench-bad:
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	rm -rf $(QUEUE_BAD)
	mkdir -p $(QUEUE_BAD)
	cp -r rtl $(QUEUE_BAD)/rtl
	patch -s -d $(QUEUE_BAD) -p1 < tests/cases/mutants/queue_done_low.patch
	@if $(UNIT_SIM) $(QUEUE_BAD) queue_tb "$(UNIT_BENCH_DEFINES)" $(addprefix $(QUEUE_BAD)/,$(QUEUE_BENCH_RTL)) \
	  $(QUEUE_BENCH_MODELS) tb/queue_tb.sv +seed=$(UNIT_BENCH_SEED); then \
	  echo "the queue bench passed the RTL that sets a slot's done bit at its low word"; exit 1; fi
	@grep -q "^BENCH FAIL .* [1-9][0-9]* reports" $(QUEUE_BAD)/queue_tb.log \
	  || { echo "the queue bench did not fail on the reports"; exit 1; }
	@grep -h "^BENCH FAIL" $(QUEUE_BAD)/queue_tb.log
	@echo "the queue bench fails when a slot's done bit is set at its low word, as it must"

table-bench:
	$(call unit_bench_run,$(UNIT_BENCHES)/table,table_tb,$(UNIT_BENCH_DEFINES),$(TABLE_BENCH_RTL) $(TABLE_BENCH_MODELS) tb/table_tb.sv,,$(TABLE_BENCH_LINES))

table-bench-lp:
	$(call unit_bench_run,$(UNIT_BENCHES)/table_lp,table_tb,$(UNIT_BENCH_LP_DEFINES),$(TABLE_BENCH_LP_RTL) $(TABLE_BENCH_LP_MODELS) tb/table_tb.sv,,$(TABLE_BENCH_LINES))

table-bench-bad:
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	rm -rf $(TABLE_BAD)
	mkdir -p $(TABLE_BAD)
	cp -r rtl $(TABLE_BAD)/rtl
	patch -s -d $(TABLE_BAD) -p1 < tests/cases/mutants/table_full_width.patch
	@if $(UNIT_SIM) $(TABLE_BAD) table_tb "$(UNIT_BENCH_DEFINES)" $(addprefix $(TABLE_BAD)/,$(TABLE_BENCH_RTL)) \
	  $(TABLE_BENCH_MODELS) tb/table_tb.sv +seed=$(UNIT_BENCH_SEED); then \
	  echo "the table bench passed the RTL that writes both halves"; exit 1; fi
	@grep -q "^BENCH FAIL .* [1-9][0-9]* words" $(TABLE_BAD)/table_tb.log \
	  || { echo "the table bench did not fail on the table contents"; exit 1; }
	@grep -h "^BENCH FAIL" $(TABLE_BAD)/table_tb.log
	@echo "the table bench fails when a write takes both halves, as it must"
