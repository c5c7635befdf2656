# RESPIN
# The metal-only respin starts from the routed base, after a check that the
# base's front-end layers are the ones that the spare-cell map was made from.
# Each change is synthesized from the spare cell types alone, placed on spares
# by its own script and proved against the RTL with the changes made so far.
.PHONY: respin respin-equiv

RESPIN := build/respin
RESPIN_DEFINES := SRR_TIME_CLAMP SRR_UPDATE_FLAG
SPARE_CELLS := $(foreach cell,nand2_1 nor2_1 inv_1 xor2_1 xnor2_1 mux2_1 a21oi_1 o21ai_1 and2_1 or2_1 buf_1,sg13g2_$(cell))
ECO_SCRIPTS := eco/patch.tcl $(SETTINGS) constraints/func.sdc

# The respin's constraints time the solver's update stage to the period.
$(RESPIN)/%: export SRR_REVISION = respin

respin: $(RESPIN)/final/srr.gds $(RESPIN)/synth/srr.v
respin-equiv: $(RESPIN)/equiv_clamp/passed $(RESPIN)/equiv_flag/passed

$(RESPIN)/synth.sum: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,$(SYNTH_VERSION))
$(RESPIN)/patch.sum: eco/time_clamp.sv eco/update_flag.sv tools/synth_patch.tcl tools/tools.mk FORCE
	$(call content_sum,$(SYNTH_VERSION))
$(RESPIN)/base.sum: $(BUILD)/final/srr.gds eco/base_frontend.sha256 flow/base_digest.py FORCE
	$(content_sum)
$(RESPIN)/clamp.sum: $(RESPIN)/base.sum $(RESPIN)/patch.sum $(BUILD)/final/srr.odb eco/clamp.tcl $(ECO_SCRIPTS) FORCE
	$(call content_sum,$(LAYOUT_VERSION))
$(RESPIN)/flag.sum: $(RESPIN)/clamp.sum eco/flag.tcl $(ECO_SCRIPTS) FORCE
	$(content_sum)
$(RESPIN)/finish.sum: $(RESPIN)/flag.sum flow/finish.tcl FORCE
	$(content_sum)
$(RESPIN)/gds.sum: $(RESPIN)/finish.sum flow/stream_gds.py FORCE
	$(content_sum)

# RESPIN SYNTHESIS
# The netlist that sign-off proves the respin's layout against.
$(RESPIN)/synth/srr.v: $(RESPIN)/synth.sum
	@mkdir -p $(@D)
	SYNTH_DEFINES="$(RESPIN_DEFINES)" $(SYNTHESIZE) $(@D) constraints/func.sdc $(RTL) > $(RESPIN)/synth.log 2>&1 \
	  || { tail -20 $(RESPIN)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(RESPIN)/synth.log

# PATCHES
$(RESPIN)/patch/%.v: $(RESPIN)/patch.sum
	@mkdir -p $(@D)
	SPARE_CELLS="$(SPARE_CELLS)" $(SYNTHESIZE_PATCH) $@ $* eco/$*.sv > $(RESPIN)/patch/$*.log 2>&1 \
	  || { tail -20 $(RESPIN)/patch/$*.log; exit 1; }
	@grep sg13g2 $(RESPIN)/patch/$*.cells.txt

# BASE CHECK
$(RESPIN)/base.checked: $(RESPIN)/base.sum
	python3 flow/base_digest.py --check $(BUILD)/final/srr.gds eco/base_frontend.sha256
	@touch $@

# CHANGES
$(RESPIN)/clamp.odb: $(RESPIN)/clamp.sum $(RESPIN)/base.checked $(RESPIN)/patch/time_clamp.v
	ECO_CHANGE=clamp ECO_START=$(BUILD)/final/srr.odb ECO_PATCH=$(RESPIN)/patch/time_clamp.v FLOW_DIR=$(RESPIN) \
	  $(LAYOUT) eco/clamp.tcl > $(RESPIN)/clamp.log 2>&1 || { tail -20 $(RESPIN)/clamp.log; exit 1; }
	@tail -1 $(RESPIN)/clamp.log
$(RESPIN)/flag.odb: $(RESPIN)/flag.sum $(RESPIN)/patch/update_flag.v | $(RESPIN)/clamp.odb
	ECO_CHANGE=flag ECO_START=$(RESPIN)/clamp.odb ECO_PATCH=$(RESPIN)/patch/update_flag.v FLOW_DIR=$(RESPIN) \
	  $(LAYOUT) eco/flag.tcl > $(RESPIN)/flag.log 2>&1 || { tail -20 $(RESPIN)/flag.log; exit 1; }
	@tail -1 $(RESPIN)/flag.log

$(RESPIN)/final/srr.odb: $(RESPIN)/finish.sum | $(RESPIN)/flag.odb
	@mkdir -p $(@D)
	FINISH_FROM=flag FLOW_DIR=$(RESPIN) $(LAYOUT) flow/finish.tcl > $(RESPIN)/finish.log 2>&1 \
	  || { tail -20 $(RESPIN)/finish.log; exit 1; }
	@tail -1 $(RESPIN)/finish.log

$(RESPIN)/final/srr.gds: $(RESPIN)/gds.sum | $(RESPIN)/final/srr.odb
	$(call stream_gds,$(RESPIN))

# EQUIVALENCE OF EACH CHANGE
# Every stage's netlist against the RTL with the changes made so far. The base
# synthesis guides the checker, since the rest of the netlist is the base's.
$(RESPIN)/equiv_clamp/passed: $(RESPIN)/clamp.odb $(RTL) $(EQUIV_FILES)
	@rm -f $@
	EQUIV_DEFINES="SRR_TIME_CLAMP" $(EQUIVALENCE) $(@D) $(RESPIN)/clamp.v $(BUILD)/synth/stages $(RTL) \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	@touch $@
$(RESPIN)/equiv_flag/passed: $(RESPIN)/flag.odb $(RTL) $(EQUIV_FILES)
	@rm -f $@
	EQUIV_DEFINES="$(RESPIN_DEFINES)" $(EQUIVALENCE) $(@D) $(RESPIN)/flag.v $(BUILD)/synth/stages $(RTL) \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	@touch $@
