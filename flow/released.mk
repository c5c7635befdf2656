# RELEASED REVISIONS
# The RTL of release 1.0 is synthesized with each revision's defines and proved
# against the current RTL with the same defines. A source file that the base
# or the respin shares with a later design may change only where that design's
# own define selects the change.
.PHONY: released-equiv

RELEASE_1_0 := c753fb14cb9d3645e77a8f2521410fd407ffa7aa
RELEASED := build/released
RELEASED_DEFINES_base :=
RELEASED_DEFINES_respin := SRR_TIME_CLAMP SRR_UPDATE_FLAG
RELEASED_RTL := $(patsubst rtl/%,$(RELEASED)/rtl/%,$(RTL))

released-equiv: $(RELEASED)/base/passed $(RELEASED)/respin/passed

.SECONDARY: $(RELEASED)/base/synth/srr.v $(RELEASED)/respin/synth/srr.v

$(RELEASED)/rtl.sum: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify -q $(RELEASE_1_0)^{commit} > $@.new || { echo "release 1.0 ($(RELEASE_1_0)) is not in this clone"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASED)/rtl/srr.sv: $(RELEASED)/rtl.sum
	rm -rf $(RELEASED)/rtl
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASED)
	@touch $@

$(RELEASED)/%/synth/srr.v: $(RELEASED)/rtl/srr.sv tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	SYNTH_DEFINES="$(RELEASED_DEFINES_$*)" $(SYNTHESIZE) $(@D) constraints/func.sdc $(RELEASED_RTL) > $(RELEASED)/$*/synth.log 2>&1 \
	  || { tail -20 $(RELEASED)/$*/synth.log; exit 1; }

$(RELEASED)/%/passed: $(RELEASED)/%/synth/srr.v $(RTL) $(EQUIV_FILES)
	@rm -f $@
	EQUIV_DEFINES="$(RELEASED_DEFINES_$*)" $(EQUIVALENCE) $(RELEASED)/$*/equiv $< $(RELEASED)/$*/synth/stages $(RTL) \
	  > $(RELEASED)/$*/equiv.log 2>&1 || { tail -20 $(RELEASED)/$*/equiv.log; exit 1; }
	@tail -1 $(RELEASED)/$*/equiv.log
	@echo "release 1.0 $*: the current RTL elaborates to the released revision"
	@touch $@
