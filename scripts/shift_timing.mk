SHIFT_SDC ?= constraints/shift.sdc

.PHONY: check-shift-timing check-shift-timing-fault

checks: check-shift-timing
checks-faults: check-shift-timing-fault

# SHIFT TIMING
check-shift-timing:
	NETLIST=$(FINAL_NETLIST) SDC=$(SHIFT_SDC) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_shift_timing.tcl

# FAULT
# The shift SDC of release 1.2.1 held scan_en at its port, which stops the clock at every gate
SHIFT_TIMING_FAULT_DIR = $(FAULT_DIR)/shift_timing

check-shift-timing-fault:
	mkdir -p $(SHIFT_TIMING_FAULT_DIR)
	cp $(SHIFT_SDC) $(SHIFT_TIMING_FAULT_DIR)/shift.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(SHIFT_TIMING_FAULT_DIR)/shift.sdc
	! $(FAULT_MAKE) check-shift-timing SHIFT_SDC=$(SHIFT_TIMING_FAULT_DIR)/shift.sdc \
	  > $(SHIFT_TIMING_FAULT_DIR)/check.log 2>&1
	grep -E "^FAIL SI setup: [1-9][0-9]* of [0-9]+ scan flops have no setup check" $(SHIFT_TIMING_FAULT_DIR)/check.log
	grep -E "^FAIL SI hold: [1-9][0-9]* of [0-9]+ scan flops have no hold check" $(SHIFT_TIMING_FAULT_DIR)/check.log
	grep -x "check_shift_timing: FAIL" $(SHIFT_TIMING_FAULT_DIR)/check.log
	@echo "check-shift-timing failed on the shift SDC with scan_en held at its port, as it must"
