# SRAM MODEL COMPARISON
# The kit's wrapper of each macro kind is copied into the build folder with its module renamed
# to kit_<name>, so that it compiles beside the project's model of the same name.
.PHONY: model-compare model-compare-bad

MODEL_COMPARE := build/model_compare
MODEL_COMPARE_KINDS := 1P_256x32 2P_256x16 2P_512x32
MODEL_COMPARE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODEL_COMPARE_SECONDS := 120
MODEL_COMPARE_LINES := ^model compare\|^port\|compares matched\|^mismatch
MODEL_COMPARE_BAD := $(MODEL_COMPARE)/bad
MODEL_COMPARE_BAD_MODEL := RM_IHPSG13_2P_256x16_c2_bm_bist.sv
MODEL_COMPARE_READ := if (b_enable == 1'b1 && b_write == 1'b1) begin

model_compare_core = $(MODEL_COMPARE_SRAM)/$(if $(filter 1P_%,$(1)),RM_IHPSG13_1P_core_behavioral_bm_bist.v,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# model_compare_run OUT KIND PROJECT_MODEL
model_compare_run = { \
  mkdir -p $(1) && rm -f $(1)/model_compare_tb.log && start=$$(date +%s%N) && \
  sed 's/^module RM_IHPSG13_/module kit_RM_IHPSG13_/' $(MODEL_COMPARE_SRAM)/RM_IHPSG13_$(2)_c2_bm_bist.v \
    > $(1)/kit_RM_IHPSG13_$(2)_c2_bm_bist.v && \
  { grep -q "^module kit_RM_IHPSG13_$(2)_c2_bm_bist " $(1)/kit_RM_IHPSG13_$(2)_c2_bm_bist.v \
    || { echo "FAIL $(2): no module RM_IHPSG13_$(2)_c2_bm_bist in the kit's model"; false; }; } && \
  UNIT_SIM_SECONDS=$(MODEL_COMPARE_SECONDS) $(UNIT_SIM) $(1) model_compare_tb MODEL_$(2) tb/srr_fault_pkg.sv $(3) \
    $(call model_compare_core,$(2)) $(1)/kit_RM_IHPSG13_$(2)_c2_bm_bist.v tb/model_compare_tb.sv; \
  status=$$?; \
  grep -h "$(MODEL_COMPARE_LINES)" $(1)/model_compare_tb.log 2>/dev/null | head -40; \
  echo "$(2): $$((($$(date +%s%N) - start) / 1000000)) ms"; \
  [ $$status -eq 0 ]; }

model-compare:
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	@failed=0; \
	$(foreach kind,$(MODEL_COMPARE_KINDS),$(call model_compare_run,$(MODEL_COMPARE)/$(kind),$(kind),tb/models/RM_IHPSG13_$(kind)_c2_bm_bist.sv) \
	  || failed=$$((failed + 1));) \
	[ $$failed -eq 0 ] || { echo "$$failed of $(words $(MODEL_COMPARE_KINDS)) model comparisons failed"; exit 1; }
	@echo "the project's SRAM models match the kit's functional models"

# The broken copy loads port B's read register with unknowns at every edge, and a read or a
# write-through then overwrites them, so DOUT goes unknown after any cycle without a read.
model-compare-bad:
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	rm -rf $(MODEL_COMPARE_BAD)
	mkdir -p $(MODEL_COMPARE_BAD)
	sed "s/^    $(MODEL_COMPARE_READ)/    b_word <= 'x;\n&/" tb/models/$(MODEL_COMPARE_BAD_MODEL) \
	  > $(MODEL_COMPARE_BAD)/$(MODEL_COMPARE_BAD_MODEL)
	@! cmp -s tb/models/$(MODEL_COMPARE_BAD_MODEL) $(MODEL_COMPARE_BAD)/$(MODEL_COMPARE_BAD_MODEL) \
	  || { echo "port B's access was not found in tb/models/$(MODEL_COMPARE_BAD_MODEL)"; exit 1; }
	@if $(call model_compare_run,$(MODEL_COMPARE_BAD),2P_256x16,$(MODEL_COMPARE_BAD)/$(MODEL_COMPARE_BAD_MODEL)); then \
	  echo "the comparison passed a model whose port B DOUT is not held between reads"; exit 1; fi
	@grep -q "^mismatch at .* port B" $(MODEL_COMPARE_BAD)/model_compare_tb.log \
	  || { echo "the comparison did not report a mismatch on port B"; exit 1; }
	@grep -q "^BENCH FAIL [1-9][0-9]* mismatches" $(MODEL_COMPARE_BAD)/model_compare_tb.log \
	  || { echo "the comparison did not fail on its mismatches"; exit 1; }
	@grep -h "^BENCH FAIL" $(MODEL_COMPARE_BAD)/model_compare_tb.log
	@echo "the comparison fails when port B's DOUT is not held between reads, as it must"
