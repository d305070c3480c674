CHECKS_DIR ?= build/checks
DESIGN_DIR ?= build/iti_canceller
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)
CHECK_SDC ?= constraints/func.sdc

PLACED_ODB ?= $(DESIGN_DIR)/place.odb
CTS_ODB ?= $(DESIGN_DIR)/cts.odb
ROUTED_ODB ?= $(DESIGN_DIR)/route.odb
FINAL_ODB ?= $(DESIGN_DIR)/final.odb

.PHONY: checks check-clock-tree check-latency check-stage-slack check-fanout check-vt check-scan check-reset taps-study

checks: check-clock-tree check-latency check-stage-slack check-fanout check-vt check-scan check-reset

# CLOCK TREE
# One corner a session, because a session with both mixes their clock latencies
CLOCK_TREE_ODB ?= $(firstword $(wildcard $(FINAL_ODB)) $(CTS_ODB))

check-clock-tree:
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(CLOCK_TREE_ODB) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# REGISTER STAGES
SYNTH_NETLIST ?= $(DESIGN_DIR)/synth.v
STAGE_SLACK_ODB ?= $(firstword $(wildcard $(ROUTED_ODB) $(FINAL_ODB)) $(PLACED_ODB))

check-latency:
	timeout $(CHECK_TIMEOUT) python3 scripts/check_latency.py $(SYNTH_NETLIST) $(CHECKS_DIR)/latency

check-stage-slack:
	CORNER=slow ODB=$(STAGE_SLACK_ODB) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/stage_slack.tcl

# PLACED REGISTERS AND CELLS
FANOUT_ODBS ?= $(PLACED_ODB) $(FINAL_ODB)
VT_ODBS ?= $(PLACED_ODB) $(FINAL_ODB)

check-fanout:
	@status=0; \
	for odb in $(FANOUT_ODBS); do \
	  ODB=$$odb $(CHECK_OPENROAD) scripts/check_fanout.tcl || status=1; \
	done; \
	exit $$status

check-vt:
	@status=0; \
	for odb in $(VT_ODBS); do \
	  ODB=$$odb $(CHECK_OPENROAD) scripts/check_vt.tcl || status=1; \
	done; \
	exit $$status

# SCAN SHIFT
FINAL_NETLIST ?= $(DESIGN_DIR)/handoff/iti_canceller.v
SCAN_REPORT ?= $(DESIGN_DIR)/reports/scan_chains.txt

check-scan:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan $(SCAN_REPORT)

# FOUR-STATE RESET
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

check-reset:
	mkdir -p $(CHECKS_DIR)/reset
	iverilog -g2012 -o $(CHECKS_DIR)/reset/iti_reset_tb.vvp -s iti_reset_tb \
	  $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tests/iti_reset_tb.sv
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS_DIR)/reset/iti_reset_tb.vvp | tee $(CHECKS_DIR)/reset/iti_reset_tb.log
	grep -qx PASS $(CHECKS_DIR)/reset/iti_reset_tb.log

# TAPS STUDY
taps-study:
	RTL_FILES="$(RTL_FILES)" python3 scripts/taps_study.py $(CHECKS_DIR)/taps
