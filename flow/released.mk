# RELEASED REVISIONS
# The RTL of each release is synthesized with each of its designs' defines and
# proved against the current RTL with the same defines: the base and the respin
# of release 1.0, the compact stepping of release 1.1, the speed grade of
# release 1.2, the low-power stepping of release 1.3, the merged-memory
# derivative of release 1.4 and the tall-outline derivative of release 1.5. A
# source file that a
# released design shares with a later one may change only where the later
# design's own define selects the change. Source files that came after a
# release are left out of its synthesis.
.PHONY: released-equiv

RELEASE_1.0 := c753fb14cb9d3645e77a8f2521410fd407ffa7aa
RELEASE_1.1 := 9e5e68860ecc3ab3dfba356a13373c29e1c68e2f
RELEASE_1.2 := 80759a04b51f528d657c1eac257863539139caa9
RELEASE_1.3 := c307b766da0b718a9ecd6fed8336fc6664f7fd23
RELEASE_1.4 := 0aa9d2f80d4d67ad0eb58648b149aa754423a350
RELEASE_1.5 := 4485f1621688512d2bf9304e515113a13539b4aa
RELEASED := build/released
RELEASED_DESIGNS := base respin compact fast lp merged tall
RELEASED_FROM_base := 1.0
RELEASED_FROM_respin := 1.0
RELEASED_FROM_compact := 1.1
RELEASED_FROM_fast := 1.2
RELEASED_FROM_lp := 1.3
RELEASED_FROM_merged := 1.4
RELEASED_FROM_tall := 1.5
RELEASED_DEFINES_base :=
RELEASED_DEFINES_respin := SRR_TIME_CLAMP SRR_UPDATE_FLAG
RELEASED_DEFINES_compact := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT
RELEASED_DEFINES_fast := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_FAST
RELEASED_DEFINES_lp := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER
RELEASED_DEFINES_merged := SRR_TIME_CLAMP SRR_UPDATE_FLAG SRR_COMPACT SRR_LOW_POWER SRR_MERGED_MEMORIES
RELEASED_DEFINES_tall := $(RELEASED_DEFINES_merged)

released-equiv: $(foreach design,$(RELEASED_DESIGNS),$(RELEASED)/$(design)/passed)

.SECONDARY: $(foreach design,$(RELEASED_DESIGNS),$(RELEASED)/$(design)/synth/srr.v) \
  $(foreach release,1.0 1.1 1.2 1.3 1.4 1.5,$(RELEASED)/$(release)/rtl.sum $(RELEASED)/$(release)/rtl/srr.sv)

$(RELEASED)/%/rtl.sum: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify -q $(RELEASE_$*)^{commit} > $@.new || { echo "release $* ($(RELEASE_$*)) is not in this clone"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASED)/%/rtl/srr.sv: $(RELEASED)/%/rtl.sum
	rm -rf $(RELEASED)/$*/rtl
	git archive $(RELEASE_$*) rtl | tar -x -C $(RELEASED)/$*
	@touch $@

define released_design
$(RELEASED)/$(1)/synth/srr.v: $(RELEASED)/$(RELEASED_FROM_$(1))/rtl/srr.sv tools/synth.tcl tools/tools.mk constraints/func.sdc
	@mkdir -p $$(@D)
	SRR_REVISION=$(filter-out base,$(1)) SYNTH_DEFINES="$(RELEASED_DEFINES_$(1))" $$(SYNTHESIZE) $$(@D) constraints/func.sdc \
	  $$$$(for file in $$(patsubst rtl/%,$(RELEASED)/$(RELEASED_FROM_$(1))/rtl/%,$$(RTL)); do test -f $$$$file && echo $$$$file; done) \
	  > $(RELEASED)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(RELEASED)/$(1)/synth.log; exit 1; }
endef
$(foreach design,$(RELEASED_DESIGNS),$(eval $(call released_design,$(design))))

$(RELEASED)/%/passed: $(RELEASED)/%/synth/srr.v $(RTL) $(EQUIV_FILES)
	@rm -f $@
	EQUIV_DEFINES="$(RELEASED_DEFINES_$*)" $(EQUIVALENCE) $(RELEASED)/$*/equiv $< $(RELEASED)/$*/synth/stages $(RTL) \
	  > $(RELEASED)/$*/equiv.log 2>&1 || { tail -20 $(RELEASED)/$*/equiv.log; exit 1; }
	@tail -1 $(RELEASED)/$*/equiv.log
	@echo "release $(RELEASED_FROM_$*) $*: the current RTL elaborates to the released design"
	@touch $@

# RELEASED BUILDS
# The synthesis netlists and routed DEFs of the designs of releases 1.0 to 1.6,
# as those releases built them. An equivalence proof pairs registers
# freely, so it would pass an extra copy of a register; the digests do not.
.PHONY: released-builds released-builds-check

RELEASED_BUILDS := runs/released_builds.sha256
RELEASED_FILES := $(foreach folder,$(BUILD) build/respin build/compact build/fast build/lp build/merged build/tall build/mbist,$(folder)/synth/srr.v $(folder)/final/srr.def)

released-builds:
	{ echo "# Written by make released-builds: the synthesis netlists and routed DEFs of the released designs."; \
	  sha256sum $(RELEASED_FILES); } > $(RELEASED_BUILDS)

released-builds-check:
	grep -v '^#' $(RELEASED_BUILDS) | sha256sum --strict -c -
	@echo "the base, the respin, the compact, the grade, the low-power stepping and the three derivatives rebuild exactly as released"
