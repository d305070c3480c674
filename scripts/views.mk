# HAND-OFF VIEWS

VIEWS_DIR ?= $(DESIGN_DIR)/handoff
SIGNOFF_CONFIG ?= signoff/iti_canceller.toml

.PHONY: check-views check-views-fault check-views-arc-fault

checks: check-views
checks-faults: check-views-fault check-views-arc-fault

# The clock-tree arcs are measured against the final database and the SPEF beside it
check-views:
	VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(CHECKS_DIR)/views RTL_FILES="$(RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  FLOORPLAN_TCL=flow/floorplan.tcl FINAL_ODB=$(FINAL_ODB) CHECK_SDC=$(CHECK_SDC) ARRIVAL_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) scripts/check_views.tcl

# det_residual[17] is cut out of a copy of the abstract
check-views-fault:
	mkdir -p $(FAULT_DIR)/views
	cp $(VIEWS_DIR)/iti_canceller_slow.lib $(VIEWS_DIR)/iti_canceller_fast.lib $(FAULT_DIR)/views/
	awk '$$1 == "PIN" && $$2 == "det_residual[17]" {cut = 1} !cut {print} $$1 == "END" && $$2 == "det_residual[17]" {cut = 0}' \
	  $(VIEWS_DIR)/iti_canceller.lef > $(FAULT_DIR)/views/iti_canceller.lef
	test $$(grep -c '^  PIN ' $(FAULT_DIR)/views/iti_canceller.lef) -eq $$(($$(grep -c '^  PIN ' $(VIEWS_DIR)/iti_canceller.lef) - 1))
	! $(FAULT_MAKE) check-views VIEWS_DIR=$(FAULT_DIR)/views > $(FAULT_DIR)/views/check.log 2>&1
	grep -E '^FAIL port det_residual: .*lef misses 1 of 32 pins \(det_residual\[17\]\)' $(FAULT_DIR)/views/check.log
	grep -E '^check_views: [0-9]+ items, 1 failed$$' $(FAULT_DIR)/views/check.log
	grep -x FAIL $(FAULT_DIR)/views/check.log
	@echo "check-views failed on the missing pin, as it must"

# The max rise arc of clk in a copy of the slow view is 30 ps late
check-views-arc-fault:
	mkdir -p $(FAULT_DIR)/view-arcs
	cp $(VIEWS_DIR)/iti_canceller.lef $(VIEWS_DIR)/iti_canceller_fast.lib $(FAULT_DIR)/view-arcs/
	awk '/^    pin\("clk"\)/ {pin = 1} /^    pin\("ctl_clk"\)/ {pin = 0} \
	  pin && /timing_type : max_clock_tree_path;/ {arc = 1} \
	  arc && /^ *values\("/ {match($$0, /[-0-9.]+/); \
	    $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 30) substr($$0, RSTART + RLENGTH); \
	    arc = 0; edits++} \
	  {print} END {exit edits != 1}' $(VIEWS_DIR)/iti_canceller_slow.lib > $(FAULT_DIR)/view-arcs/iti_canceller_slow.lib
	! $(FAULT_MAKE) check-views VIEWS_DIR=$(FAULT_DIR)/view-arcs > $(FAULT_DIR)/view-arcs/check.log 2>&1
	grep -E '^FAIL slow_tree_clk: max rise arc [0-9.]+ ps against the latest sink arrival [0-9.]+ ps at \S+ \((2[5-9]|3[0-5])\.[0-9] ps off, limit 5 ps\)$$' \
	  $(FAULT_DIR)/view-arcs/check.log
	grep -E '^check_views: [0-9]+ items, 1 failed$$' $(FAULT_DIR)/view-arcs/check.log
	grep -x FAIL $(FAULT_DIR)/view-arcs/check.log
	@echo "check-views failed on the late clock-tree arc, as it must"
