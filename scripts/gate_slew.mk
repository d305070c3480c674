# CLOCK-GATE SLEW

GATE_SLEW_ODB ?= $(FINAL_ODB)
GATE_SLEW_DIR = $(CHECKS_DIR)/gate-slew

.PHONY: check-gate-slew check-gate-slew-fault

checks: check-gate-slew
checks-faults: check-gate-slew-fault

# One corner a session. Every corner goes into the report, and only the typical one is judged.
check-gate-slew:
	@mkdir -p $(GATE_SLEW_DIR)
	@status=0; \
	report=$(GATE_SLEW_DIR)/gate_slew.rpt; \
	: > $$report; \
	for corner in typical slow fast; do \
	  log=$(GATE_SLEW_DIR)/$$corner.log; \
	  CORNER=$$corner ODB=$(GATE_SLEW_ODB) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/check_gate_slew.tcl \
	    > $$log 2>&1 || status=1; \
	  cat $$log; \
	  if grep -q "^clock-gate clock pins at the $$corner corner" $$log; then \
	    awk '/^clock-gate clock pins at the /{section = 1} section' $$log >> $$report; \
	  else \
	    tail -5 $$log >> $$report; \
	  fi; \
	  grep -Eq "^$$corner corner: (PASS|LISTED|FAIL)$$" $$log || { echo "$$corner corner: no result" >> $$report; status=1; }; \
	  echo >> $$report; \
	done; \
	echo "report in $$report"; \
	exit $$status

# In a copy of the CTS database the clk gate with the lowest slew moves 80 um away from its driver, onto an
# HB1xp67 of its own
check-gate-slew-fault:
	CORNER=slow ODB=$(CTS_ODB) SDC=$(CHECK_SDC) FAULT_ODB=$(FAULT_DIR)/gate-slew/cts.odb \
	  $(CHECK_OPENROAD) scripts/fault_gate_slew.tcl
	! $(FAULT_MAKE) check-gate-slew GATE_SLEW_ODB=$(FAULT_DIR)/gate-slew/cts.odb > $(FAULT_DIR)/gate-slew/check.log 2>&1
	grep -F "FAIL $$(cat $(FAULT_DIR)/gate-slew/gate.txt): " $(FAULT_DIR)/gate-slew/check.log
	grep -x "typical corner: FAIL" $(FAULT_DIR)/gate-slew/check.log
	@echo "check-gate-slew failed on the moved clock gate, as it must"
