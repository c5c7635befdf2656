# AREA BY UNIT AND BLOCK
# Release 1.0 and the compact stepping are synthesized with the four units kept
# in place. Each unit is then split into blocks by the registers that its gates
# feed, and the blocks must add up exactly to the unit.
.PHONY: area

AREA := build/area_report
AREA_RTL_release = $(RELEASED_RTL)
AREA_RTL_compact = $(RTL)
AREA_DEFINES_compact := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT
AREA_REVISION_compact := compact
AREA_SCRIPTS := flow/area/unit_table.py flow/area/netlist_groups.py flow/area/blocks.py
AREA_ENGINES := 0 1 2

# Every file of both designs is named here, so none of them is taken for an
# intermediate that make may skip or delete.
AREA_FILES := $(foreach design,release compact,$(addprefix $(AREA)/$(design)/,synth/srr.v units.tsv \
  solver_groups.tsv solver_blocks.tsv $(foreach engine,$(AREA_ENGINES),engine_$(engine)_groups.tsv engine_$(engine)_blocks.tsv)))

area: $(AREA_FILES) $(AREA)/units.txt $(AREA)/solver_blocks.txt $(AREA)/engine_blocks.txt
	@cat $(AREA)/units.txt

# CONTENT SUMS
# The release's RTL is fixed by its commit, which its own sum holds.
$(AREA)/release/synth.sum: $(RELEASED)/rtl.sum $(RELEASED)/rtl/srr.sv
$(AREA)/compact/synth.sum: $(RTL)

$(AREA)/%/synth.sum: constraints/func.sdc tools/synth.tcl tools/synth_units.tcl tools/tools.mk flow/area.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(SYNTH_VERSION); echo "defines $(AREA_DEFINES_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# Cells behind a kept border are named with a slash, so the constraints'
# patterns for the SRAM clock pins, the solver's update reserve and the
# synchronizers are rewritten to match them.
$(AREA)/%/synth/srr.v: $(AREA)/%/synth.sum
	@mkdir -p $(@D)
	sed -e 's|{\*\.u_sram/A_CLK \*\.u_sram/B_CLK}|{*/*.u_sram/A_CLK */*.u_sram/B_CLK}|' \
	    -e 's|u_solver\.|u_solver/|g' \
	    -e 's|\*\.u_sync_\*\.stage1\*/D|u_report_queue/u_sync_*.stage1*/D|' \
	    constraints/func.sdc > $(AREA)/$*/func_units.sdc
	SRR_REVISION="$(AREA_REVISION_$*)" SYNTH_DEFINES="$(AREA_DEFINES_$*)" \
	  $(SYNTHESIZE_UNITS) $(@D) $(AREA)/$*/func_units.sdc $(AREA_RTL_$*) > $(AREA)/$*/synth.log 2>&1 \
	  || { tail -20 $(AREA)/$*/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(AREA)/$*/synth.log

# UNITS AND BLOCKS
$(AREA)/%/units.tsv: $(AREA)/%/synth/srr.v flow/area/unit_table.py
	python3 flow/area/unit_table.py $(<D) > $@

$(AREA)/%/solver_groups.tsv $(foreach engine,$(AREA_ENGINES),$(AREA)/%/engine_$(engine)_groups.tsv): \
  $(AREA)/%/synth/srr.v flow/area/netlist_groups.py flow/area/unit_table.py
	python3 flow/area/netlist_groups.py $(<D) u_solver > $(AREA)/$*/solver_groups.tsv
	for engine in $(AREA_ENGINES); do \
	  python3 flow/area/netlist_groups.py $(<D) "u_engine[$$engine]" > $(AREA)/$*/engine_$${engine}_groups.tsv || exit 1; \
	done

# Every engine is checked, and the first one stands for all three in the tables.
$(AREA)/%/solver_blocks.tsv $(foreach engine,$(AREA_ENGINES),$(AREA)/%/engine_$(engine)_blocks.tsv): \
  $(AREA)/%/solver_groups.tsv $(foreach engine,$(AREA_ENGINES),$(AREA)/%/engine_$(engine)_groups.tsv) $(AREA_SCRIPTS)
	python3 flow/area/blocks.py solver $(AREA)/$*/solver_groups.tsv $(AREA)/$*/synth u_solver > $(AREA)/$*/solver_blocks.tsv
	for engine in $(AREA_ENGINES); do \
	  python3 flow/area/blocks.py engine $(AREA)/$*/engine_$${engine}_groups.tsv $(AREA)/$*/synth "u_engine[$$engine]" \
	    > $(AREA)/$*/engine_$${engine}_blocks.tsv || exit 1; \
	done

# TABLES
$(AREA)/units.txt: $(AREA)/release/units.tsv $(AREA)/compact/units.tsv flow/area/side_by_side.py
	python3 flow/area/side_by_side.py --change --columns cells,area,flops 1.0=$(word 1,$^) compact=$(word 2,$^) > $@

$(AREA)/solver_blocks.txt: $(AREA)/release/solver_blocks.tsv $(AREA)/compact/solver_blocks.tsv flow/area/side_by_side.py
	python3 flow/area/side_by_side.py --columns logic,flops,cells,area 1.0=$(word 1,$^) compact=$(word 2,$^) > $@

$(AREA)/engine_blocks.txt: $(AREA)/release/engine_0_blocks.tsv $(AREA)/compact/engine_0_blocks.tsv flow/area/side_by_side.py
	python3 flow/area/side_by_side.py --columns logic,flops,cells,area 1.0=$(word 1,$^) compact=$(word 2,$^) > $@
