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

.PHONY: checks check-clock-tree check-clock-tree-cts check-latency check-stage-slack check-fanout check-vt check-scan check-reset \
  check-read-path check-scan-cts taps-study

checks: check-clock-tree check-clock-tree-cts check-latency check-stage-slack check-fanout check-vt check-scan check-reset \
  check-read-path check-scan-cts

# CLOCK TREE
# One corner a session, because a session with both mixes their clock latencies
CLOCK_TREE_ODB ?= $(firstword $(wildcard $(FINAL_ODB)) $(CTS_ODB))

check-clock-tree:
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(CLOCK_TREE_ODB) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# The tree stage's own targets, on the database that the tree stage wrote
check-clock-tree-cts:
	@status=0; \
	for corner in slow fast; do \
	  TREE_STAGE=1 CORNER=$$corner ODB=$(CTS_ODB) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# REGISTER STAGES
SYNTH_NETLIST ?= $(DESIGN_DIR)/synth.v
STAGE_SLACK_ODB ?= $(firstword $(wildcard $(FINAL_ODB) $(ROUTED_ODB)) $(PLACED_ODB))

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

# READ PATH
check-read-path: ODB ?= $(PLACED_ODB)
check-read-path:
	ODB=$(ODB) REPORT=$(CHECKS_DIR)/read_path/report.txt $(CHECK_OPENROAD) scripts/check_read_path.tcl

# SCAN SHIFT
# The tree stage orders each chain by leaf net and writes the order again, so the chains are shifted on
# the tree stage's netlist as well as on the hand-off netlist
FINAL_NETLIST ?= $(DESIGN_DIR)/handoff/iti_canceller.v
SCAN_REPORT ?= $(DESIGN_DIR)/reports/scan_chains_cts.txt

check-scan:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan $(SCAN_REPORT)

check-scan-cts:
	mkdir -p $(CHECKS_DIR)/scan_cts
	echo 'read_db $(CTS_ODB); write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $(CHECKS_DIR)/scan_cts/cts.v' \
	  | $(CHECK_OPENROAD) > $(CHECKS_DIR)/scan_cts/netlist.log 2>&1
	python3 scripts/scan_shift.py $(CHECKS_DIR)/scan_cts/cts.v $(CHECKS_DIR)/scan_cts $(SCAN_REPORT)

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

# FAULTS
# Each check runs unchanged on a bad input in a folder of its own and must fail with the message of the planted fault
FAULT_DIR := $(CHECKS_DIR)/fault
FAULT_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(FAULT_DIR)

.PHONY: checks-faults check-clock-tree-fault check-latency-fault check-stage-slack-fault check-fanout-fault \
  check-vt-fault check-vt-stage-fault check-scan-fault check-reset-fault check-read-path-fault

checks-faults: check-clock-tree-fault check-latency-fault check-stage-slack-fault check-fanout-fault check-vt-fault \
  check-vt-stage-fault check-scan-fault check-reset-fault check-read-path-fault

# Buffers ahead of the latest clk leaf in a copy of the CTS database open the skew at both corners
check-clock-tree-fault:
	CORNER=slow ODB=$(CTS_ODB) SDC=$(CHECK_SDC) FAULT_ODB=$(FAULT_DIR)/clock-tree/cts.odb \
	  $(CHECK_OPENROAD) scripts/fault_clock_tree.tcl
	! $(FAULT_MAKE) check-clock-tree CLOCK_TREE_ODB=$(FAULT_DIR)/clock-tree/cts.odb > $(FAULT_DIR)/clock-tree/check.log 2>&1
	awk '$$1 == "clk" && $$2 == "skew" {print; over += $$3 > $$4} END {exit over != 2}' $(FAULT_DIR)/clock-tree/check.log
	@echo "check-clock-tree failed on the delayed leaf at both corners, as it must"

# An extra register ahead of det_residual[0] makes the path from smp_data 5 stages long
check-latency-fault:
	mkdir -p $(FAULT_DIR)/latency
	python3 scripts/fault_latency.py $(SYNTH_NETLIST) $(FAULT_DIR)/latency/synth.v
	! $(FAULT_MAKE) check-latency SYNTH_NETLIST=$(FAULT_DIR)/latency/synth.v > $(FAULT_DIR)/latency/check.log 2>&1
	grep -E "^smp_data to det_residual +5 +4$$" $(FAULT_DIR)/latency/check.log
	@echo "check-latency failed on the extra register, as it must"

# Buffers ahead of the worst U2 register in a copy of the placed database widen the spread of stage slacks
check-stage-slack-fault:
	CORNER=slow ODB=$(PLACED_ODB) SDC=$(CHECK_SDC) FAULT_ODB=$(FAULT_DIR)/stage-slack/place.odb \
	  $(CHECK_OPENROAD) scripts/fault_stage_slack.tcl
	! $(FAULT_MAKE) check-stage-slack STAGE_SLACK_ODB=$(FAULT_DIR)/stage-slack/place.odb \
	  > $(FAULT_DIR)/stage-slack/check.log 2>&1
	grep "^U2 " $(FAULT_DIR)/stage-slack/check.log | grep -F -- "$$(cat $(FAULT_DIR)/stage-slack/endpoint.txt)"
	awk '$$1 == "spread" && $$2 > $$4 {print; found = 1} END {exit !found}' $(FAULT_DIR)/stage-slack/check.log
	@echo "check-stage-slack failed on the delayed U2 register, as it must"

# The nine error-sign copies of lane 0 are merged onto copy 0 in a copy of the placed database
check-fanout-fault:
	ODB=$(PLACED_ODB) FAULT_ODB=$(FAULT_DIR)/fanout/place.odb $(CHECK_OPENROAD) scripts/fault_fanout.tcl
	! $(FAULT_MAKE) check-fanout FANOUT_ODBS=$(FAULT_DIR)/fanout/place.odb > $(FAULT_DIR)/fanout/check.log 2>&1
	awk '$$1 == "error_sign" && index($$4, "g_sign_lane[0].g_sign_copy[0].") {worst = $$3; line = $$0} \
	  $$1 == "limit" {limit = $$2} END {print line; exit !(limit && worst > limit)}' $(FAULT_DIR)/fanout/check.log
	@echo "check-fanout failed on the merged error-sign copies, as it must"

# 40% of the logic cells turn SLVT in a copy of the placed database
check-vt-fault:
	ODB=$(PLACED_ODB) FAULT_ODB=$(FAULT_DIR)/vt/place.odb $(CHECK_OPENROAD) scripts/fault_vt.tcl
	! $(FAULT_MAKE) check-vt VT_ODBS=$(FAULT_DIR)/vt/place.odb > $(FAULT_DIR)/vt/check.log 2>&1
	awk '$$1 == "SLVT" && $$2 == "limit" {limit = $$3 + 0} $$1 == "SLVT" && $$2 != "limit" {share = $$3 + 0; line = $$0} \
	  END {print line; exit !(limit && share > limit)}' $(FAULT_DIR)/vt/check.log
	@echo "check-vt failed on the SLVT share, as it must"

# The threshold-voltage stage (flow/vt.tcl) runs unchanged on the ECO's result in a folder of its own, with
# scripts/fault_vt_stage.tcl moving the cells of the 20 worst hold paths to SLVT after its swaps. Its closing
# test must refuse the result: no vt.odb, the result kept as vt_violations.odb and the stage's error. The
# stage swaps one cell at a time, so this takes about as long as make vt.
VT_STAGE_FAULT_DIR := $(FAULT_DIR)/vt-stage
check-vt-stage-fault:
	rm -rf $(VT_STAGE_FAULT_DIR) && mkdir -p $(VT_STAGE_FAULT_DIR)
	for file in eco.odb eco_slow.spef eco_fast.spef; do \
	  test -f $(DESIGN_DIR)/$$file && ln -s $(abspath $(DESIGN_DIR))/$$file $(VT_STAGE_FAULT_DIR)/$$file || exit 1; \
	done
	! DESIGN_DIR=$(VT_STAGE_FAULT_DIR) THREADS=$(CHECK_THREADS) VT_FAULT=scripts/fault_vt_stage.tcl \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -exit flow/vt.tcl > $(VT_STAGE_FAULT_DIR)/vt.log 2>&1
	grep "^Fault: " $(VT_STAGE_FAULT_DIR)/vt.log
	grep "the threshold-voltage swaps broke a limit" $(VT_STAGE_FAULT_DIR)/vt.log
	test -f $(VT_STAGE_FAULT_DIR)/vt_violations.odb && test ! -e $(VT_STAGE_FAULT_DIR)/vt.odb
	cat $(VT_STAGE_FAULT_DIR)/reports/vt.txt
	@echo "the threshold-voltage stage refused the result with SLVT cells on its worst hold paths, as it must"

# Two flops of chain 3 trade places in a netlist written from a copy of the placed database
check-scan-fault:
	ODB=$(CTS_ODB) SCAN_REPORT=$(SCAN_REPORT) FAULT_NETLIST=$(FAULT_DIR)/scan/iti_canceller.v \
	  $(CHECK_OPENROAD) scripts/fault_scan.tcl
	! $(FAULT_MAKE) check-scan FINAL_NETLIST=$(FAULT_DIR)/scan/iti_canceller.v > $(FAULT_DIR)/scan/check.log 2>&1
	grep -x "chain 3: netlist and scan report differ from position 10" $(FAULT_DIR)/scan/check.log
	@echo "check-scan failed on the reordered chain, as it must"

# axil_bvalid loses its reset value in a copy of the RTL, so it is unknown after reset
check-reset-fault:
	python3 scripts/fault_reset.py $(FAULT_DIR)/reset/rtl $(RTL_FILES)
	! $(FAULT_MAKE) check-reset RTL_FILES="$(addprefix $(FAULT_DIR)/reset/rtl/,$(notdir $(RTL_FILES)))" \
	  > $(FAULT_DIR)/reset/check.log 2>&1
	grep -m 1 "axil_bvalid is unknown" $(FAULT_DIR)/reset/check.log
	@echo "check-reset failed on the missing reset value, as it must"

# A low_part flop moves into the column east of bank 7 in a copy of the placed database
check-read-path-fault:
	ODB=$(PLACED_ODB) FAULT_ODB=$(FAULT_DIR)/read_path/place.odb $(CHECK_OPENROAD) scripts/fault_read_path.tcl
	! $(FAULT_MAKE) check-read-path ODB=$(FAULT_DIR)/read_path/place.odb > $(FAULT_DIR)/read_path/check.log 2>&1
	grep -E "^FAIL east: [0-9]+ read-path cells east of " $(FAULT_DIR)/read_path/check.log
	awk '$$1 == "low_part" && $$6 > 0 {print; found = 1} END {exit !found}' $(FAULT_DIR)/read_path/check.log
	grep -x "check_read_path: FAIL.*" $(FAULT_DIR)/read_path/check.log
	@echo "check-read-path failed on the read-data register east of bank 7, as it must"
