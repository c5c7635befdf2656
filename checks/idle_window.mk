# IDLE-POWER WINDOW
# The power with no echoes of the designs that report it is read from a window
# of the workload run. Each design's workload runs on its RTL with a monitor
# bound into the testbench, and the check passes when the last beat and the
# last report are taken before the window opens and no reset edge falls inside
# it. The bad case opens the low-power stepping's window at 85,000 ns, before
# its last report, and passes only when the check fails.
.PHONY: idle-window idle-window-bad

IDLE_WINDOW := build/idle_window
IDLE_DESIGNS := lp merged tall mbist

idle-window: $(foreach design,$(IDLE_DESIGNS),$(IDLE_WINDOW)/$(design)/verdict)
	@cat $^

$(IDLE_WINDOW)/%/verdict: FORCE
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; exit 1; }
	@mkdir -p $(@D)
	@python3 checks/idle_window.py files $* > $(@D)/run.txt
	@UNIT_SIM_SECONDS=600 $(UNIT_SIM) $(@D) srr_tb "$$(sed -n 1p $(@D)/run.txt)" $$(sed -n 2p $(@D)/run.txt) \
	  $$(sed -n 3p $(@D)/run.txt) || { tail -3 $(@D)/srr_tb.log; exit 1; }
	@python3 checks/idle_window.py judge $* $(@D)/srr_tb.log > $@ || { cat $@; rm -f $@; exit 1; }

idle-window-bad: $(IDLE_WINDOW)/lp/verdict
	@if IDLE_FROM_NS=85000 python3 checks/idle_window.py judge lp $(IDLE_WINDOW)/lp/srr_tb.log; then \
	  echo "the window check passed a window that opens before the last report"; exit 1; fi
	@echo "the window check fails on a window that opens before the last report, as it must"
