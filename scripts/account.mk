# BUFFER ACCOUNT

BUILD ?= $(DESIGN_DIR)
FULL ?= 0  # 1 asks for every stage database up to final.odb
ACCOUNT_DIR = $(BUILD)/account
BENCH_SOURCES := tb/iti_canceller_tb.sv $(wildcard tb/models/*.v)
WORKLOAD_CASES := tests/cases/workload.in.hex tests/cases/workload.out.hex
ACCOUNT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

.PHONY: buffer-account buffer-account-fault

# WORKLOAD RUNS
# The bench's workload test writes a SAIF file of the design through a bound module, so the testbench
# stays as it is. Verilator 5.046 stops with an internal error in V3Localize when it traces this testbench
# with its optimizations on, hence -O0.
# Arguments: name, design sources
define workload_run
	@mkdir -p $(ACCOUNT_DIR)
	printf '%s\n' 'module $(1)_trace;' '  initial begin' '    $$dumpfile("$(ACCOUNT_DIR)/$(1).saif");' \
	  '    $$dumpvars(0, iti_canceller_tb.dut);' '  end' 'endmodule' 'bind iti_canceller_tb $(1)_trace trace ();' \
	  > $(ACCOUNT_DIR)/$(1)_trace.sv
	verilator --binary --timing --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 8192 -O0 \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module iti_canceller_tb -Mdir $(ACCOUNT_DIR)/$(1)_obj \
	  -o $(1)_bench $(ACCOUNT_DIR)/$(1)_trace.sv $(BENCH_SOURCES) $(2) > $(ACCOUNT_DIR)/$(1)_build.log 2>&1 \
	  || { tail -20 $(ACCOUNT_DIR)/$(1)_build.log; exit 1; }
	rm -f $(ACCOUNT_DIR)/$(1).saif
	$(ACCOUNT_DIR)/$(1)_obj/$(1)_bench +test=workload +period_ns=1 > $(ACCOUNT_DIR)/$(1)_workload.log 2>&1
	grep -v '^- ' $(ACCOUNT_DIR)/$(1)_workload.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(ACCOUNT_DIR)/$(1)_workload.log
endef

$(ACCOUNT_DIR)/rtl.saif: $(BENCH_SOURCES) $(WORKLOAD_CASES) $(RTL_FILES)
	$(call workload_run,rtl,$(RTL_FILES))

# The synthesized netlist is simulated with the cell functions of the Liberty files and with the bench's
# own models of the clock gate and the SRAM. It takes about 20 minutes, against one for the RTL.
$(ACCOUNT_DIR)/gates.saif: $(BENCH_SOURCES) $(WORKLOAD_CASES) $(BUILD)/synth.v
	@mkdir -p $(ACCOUNT_DIR)
	TMPDIR=/tmp yosys -q -l $(ACCOUNT_DIR)/gates_yosys.log -p "read_verilog -lib $(wildcard tb/models/*.v); \
	  $(foreach lib,$(ACCOUNT_LIBERTY),read_liberty -ignore_redef -ignore_miss_func $(lib);) \
	  read_verilog $(BUILD)/synth.v; hierarchy -top iti_canceller; flatten; hierarchy -top iti_canceller; \
	  write_verilog -noattr $(ACCOUNT_DIR)/gates.v" > /dev/null
	$(call workload_run,gates,$(ACCOUNT_DIR)/gates.v)

$(ACCOUNT_DIR)/activity.txt: $(ACCOUNT_DIR)/rtl.saif $(ACCOUNT_DIR)/gates.saif scripts/buffer_account.py
	$(PYTHON) scripts/buffer_account.py --scope iti_canceller_tb/dut --rtl $(ACCOUNT_DIR)/rtl.saif \
	  --gates $(ACCOUNT_DIR)/gates.saif $@

# ACCOUNT
buffer-account: $(ACCOUNT_DIR)/activity.txt
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) FULL=$(strip $(FULL)) ACTIVITY=$< REPORT=$(BUILD)/reports/buffer_account.rpt \
	  $(OPENROAD) scripts/buffer_account.tcl > $(ACCOUNT_DIR)/account.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1' $(ACCOUNT_DIR)/account.log | tail -20; exit 1; }
	cat $(BUILD)/reports/buffer_account.rpt

# The account must stop on a placed database in which one synthesized buffer carries a name that no step
# gives
buffer-account-fault:
	@mkdir -p $(ACCOUNT_DIR)/fault
	rm -f $(ACCOUNT_DIR)/fault/*
	ln -s $(abspath $(BUILD))/synth.v $(ACCOUNT_DIR)/fault/synth.v
	printf '%s\n' 'read_db $(BUILD)/place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[regexp {^_[0-9]+_$$} [$$inst getName]] && [regexp {^(BUF|INV)} [[$$inst getMaster] getName]]} {' \
	  '    $$inst rename renamed_buffer' '    break' '  }' '}' \
	  'write_db $(ACCOUNT_DIR)/fault/place.odb' > $(ACCOUNT_DIR)/fault/rename.tcl
	$(OPENROAD) $(ACCOUNT_DIR)/fault/rename.tcl > $(ACCOUNT_DIR)/fault/rename.log 2>&1
	! BUILD=$(ACCOUNT_DIR)/fault ACTIVITY=$(ACCOUNT_DIR)/fault/none REPORT=$(ACCOUNT_DIR)/fault/account.rpt \
	  $(OPENROAD) scripts/buffer_account.tcl > $(ACCOUNT_DIR)/fault/account.log 2>&1
	grep -q "renamed_buffer (.*, new in place)" $(ACCOUNT_DIR)/fault/account.log
	grep -q "fall in no class" $(ACCOUNT_DIR)/fault/account.log
	test ! -e $(ACCOUNT_DIR)/fault/account.rpt
	@echo "buffer_account stopped on the renamed buffer, as it must"
