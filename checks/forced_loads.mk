# FORCED LOADS
# Each row of the table forces one load condition of the low-power stepping
# in a copy of the RTL. Most forced loads change nothing at the ports, so a
# case passes only when the bench run fails and its log holds the message of
# the assertion that ties the condition to its event.
.PHONY: forced-loads forced-loads-runs

FORCED_LOADS_TSV ?= tests/cases/forced_loads.tsv
FORCED_LOADS := build/forced_loads
FORCED_LOADS_DESIGN := designs/srr_lp.json
FORCED_LOADS_DEFINES := $(LP_DEFINES)
FORCED_LOADS_PLUSARGS := +test=config
FORCED_LOADS_CONFIG :=
FORCED_LOADS_CASES = $(shell awk -F '\t' 'NR > 1 && NF { print $$1 }' $(FORCED_LOADS_TSV) 2>/dev/null)

forced-loads:
	@test -n "$(FORCED_SIM)" || { echo "FORCED_SIM is not set"; exit 1; }
	@test -f "$(FORCED_LOADS_TSV)" || { echo "no table $(FORCED_LOADS_TSV)"; exit 1; }
	@test -n "$(filter SRR_LOW_POWER,$(FORCED_LOADS_DEFINES))" || { echo "SRR_LOW_POWER is not among the defines"; exit 1; }
	@test -n "$(FORCED_LOADS_CASES)" || { echo "no cases in $(FORCED_LOADS_TSV)"; exit 1; }
	@rm -rf $(FORCED_LOADS)
	@mkdir -p $(FORCED_LOADS)
	@$(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j 4) forced-loads-runs
	@for name in $(FORCED_LOADS_CASES); do \
	  cat $(FORCED_LOADS)/$$name/result 2>/dev/null || echo "FAIL $$name: no result"; \
	done > $(FORCED_LOADS)/summary.txt
	@cat $(FORCED_LOADS)/summary.txt
	@passed=$$(grep -c '^PASS' $(FORCED_LOADS)/summary.txt); \
	failed=$$(grep -vc '^PASS' $(FORCED_LOADS)/summary.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

forced-loads-runs: $(foreach name,$(FORCED_LOADS_CASES),$(FORCED_LOADS)/$(name)/result)

# ONE CASE
# Every failure is written to the result and the recipe still succeeds, so
# that the other cases run and the summary counts this one. A result written
# while the copy is made ends the case before the run.
$(FORCED_LOADS)/%/result: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@awk -F '\t' -v name='$*' -v dir='$(@D)' \
	  'NR > 1 && $$1 == name { rows++; print $$2 > (dir "/file"); print $$3 > (dir "/line"); \
	     print $$4 > (dir "/forced"); print $$5 > (dir "/message") } \
	   END { print rows + 0 > (dir "/rows") }' $(FORCED_LOADS_TSV)

	@rows=$$(cat $(@D)/rows); \
	if [ "$$rows" != 1 ]; then echo "FAIL $*: $$rows rows" > $@; exit 0; fi; \
	file=$$(cat $(@D)/file); \
	case $$file in rtl/*) ;; *) echo "FAIL $*: $$file is not under rtl/" > $@; exit 0 ;; esac; \
	cp -r rtl $(@D)/rtl; \
	if [ ! -f $(@D)/$$file ]; then echo "FAIL $*: no file $$file" > $@; exit 0; fi; \
	LINE=$$(cat $(@D)/line) FORCED=$$(cat $(@D)/forced) awk -v dir='$(@D)' \
	  'function trim(text) { gsub(/^[ \t]+|[ \t\r]+$$/, "", text); return text } \
	   trim($$0) == trim(ENVIRON["LINE"]) { match($$0, /^[ \t]*/); print substr($$0, 1, RLENGTH) trim(ENVIRON["FORCED"]); found++; next } \
	   { print } \
	   END { print found + 0 > (dir "/found") }' $(@D)/$$file > $(@D)/forced.sv; \
	found=$$(cat $(@D)/found); \
	if [ "$$found" != 1 ]; then echo "FAIL $*: line found $$found times in $$file" > $@; exit 0; fi; \
	mv $(@D)/forced.sv $(@D)/$$file

	@test ! -f $@ || exit 0; \
	message=$$(cat $(@D)/message); \
	if [ -z "$$message" ]; then echo "FAIL $*: no message" > $@; exit 0; fi; \
	FORCED_SIM_CONFIG="$(FORCED_LOADS_CONFIG)" $(FORCED_SIM) $(@D)/sim $(@D)/rtl $(FORCED_LOADS_DESIGN) "$(FORCED_LOADS_DEFINES)" \
	  $(FORCED_LOADS_PLUSARGS); \
	status=$$?; \
	log=$(@D)/sim/srr_tb.log; \
	fired=$$(MESSAGE="$$message" awk 'substr($$0, length($$0) - length(ENVIRON["MESSAGE"]) + 1) == ENVIRON["MESSAGE"]' $$log 2>/dev/null | wc -l); \
	if [ $$status -eq 0 ]; then echo "FAIL $*: the bench passed" > $@; \
	elif [ $$status -ne 1 ]; then echo "FAIL $*: no run ($$(tail -1 $$log 2>/dev/null))" > $@; \
	elif [ $$fired -eq 0 ]; then echo "FAIL $*: the bench failed without \"$$message\"" > $@; \
	else ports=$$(grep -q '^BENCH FAIL' $$log && echo ", and the bench failed at the ports"); \
	  echo "PASS $*: \"$$message\" $$fired times$$ports" > $@; fi

# A forced load fails its assertion in most cycles, so the log is compressed
# once it has been read.
	@gzip -f $(@D)/sim/srr_tb.log 2>/dev/null || true

# The same cases on the merged-memory derivative, whose report queue has the
# hold and low-word conditions and restated done and capture conditions.
.PHONY: forced-loads-merged

forced-loads-merged:
	+$(MAKE) --no-print-directory forced-loads FORCED_LOADS_TSV=tests/cases/forced_loads_merged.tsv \
	  FORCED_LOADS_DESIGN=designs/srr_merged.json FORCED_LOADS_DEFINES="$(MERGED_DEFINES)" \
	  FORCED_LOADS=build/forced_loads_merged

# The memory-test derivative's own load conditions, run with the project's
# SRAM models from its sign-off configuration and a config test that sends one
# memory-test request. A capture net is driven by a collar output, and its row
# forces the net itself in place of an assignment.
.PHONY: forced-loads-mbist

forced-loads-mbist:
	+$(MAKE) --no-print-directory forced-loads FORCED_LOADS_TSV=tests/cases/forced_loads_mbist.tsv \
	  FORCED_LOADS_DESIGN=designs/srr_mbist.json FORCED_LOADS_DEFINES="$(MBIST_DEFINES)" \
	  FORCED_LOADS_CONFIG=signoff/srr_mbist.toml FORCED_LOADS_PLUSARGS="+test=config +mbist=traffic" \
	  FORCED_LOADS=build/forced_loads_mbist
