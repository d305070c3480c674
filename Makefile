# PHYSICAL DESIGN

DESIGN := iti_canceller
DESIGN_DIR ?= build/$(DESIGN)
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD := openroad -no_init -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)
export DESIGN_DIR THREADS RTL_FILES
.DEFAULT_GOAL := place

SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/settings.tcl flow/report.tcl flow/image.py constraints/func.sdc $(DESIGN_DIR)/synth.sha256
PDN_INPUTS := flow/pdn.tcl flow/settings.tcl constraints/func.sdc $(DESIGN_DIR)/floorplan.sha256
PLACE_INPUTS := flow/place.tcl flow/clock_port.tcl flow/settings.tcl flow/report.tcl flow/image.py constraints/func.sdc $(DESIGN_DIR)/pdn.sha256

# A stage reruns when the hash of its inputs, tool and recipe differs from the one kept beside its output,
# not when a file is newer, so a fresh checkout over a current build folder rebuilds nothing, and a change
# to a stage's command alone reruns that stage. The recipe is hashed as make expands it.
# Arguments: stage name, output, inputs, tool version command, command.
define stage
	@mkdir -p $(DESIGN_DIR)
	@hash=$$({ sha256sum $(3); $(4); printf '%s\n' '$(subst ','\'',$(5))'; } | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(DESIGN_DIR)/$(2) ] && [ "$$(cat $(DESIGN_DIR)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(DESIGN_DIR)/$(1).log"; \
	  rm -f $(DESIGN_DIR)/$(1).sha256; \
	  ( $(5) ) > $(DESIGN_DIR)/$(1).log 2>&1 || { tail -30 $(DESIGN_DIR)/$(1).log; exit 1; }; \
	  echo $$hash > $(DESIGN_DIR)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-fault

synth:
	$(call stage,synth,synth.v,$(SYNTH_INPUTS),yosys -V,TMPDIR=/tmp yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,floorplan.odb,$(FLOORPLAN_INPUTS),openroad -version,$(OPENROAD) flow/floorplan.tcl && $(PYTHON) flow/image.py floorplan)

pdn: floorplan
	$(call stage,pdn,pdn.odb,$(PDN_INPUTS),openroad -version,$(OPENROAD) flow/pdn.tcl)

# An SDC name that matches nothing is only a warning in OpenSTA, so the log is searched for it. Liberty
# warnings that an arc is not found in the other corner's cell name no object in quotes and are not counted.
SDC_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*'[^']*' not found

place: pdn
	$(call stage,place,place.odb,$(PLACE_INPUTS),openroad -version,$(OPENROAD) flow/place.tcl && { grep -E "$(SDC_UNMATCHED)" $(DESIGN_DIR)/place.log > $(DESIGN_DIR)/place.unmatched; test ! -s $(DESIGN_DIR)/place.unmatched; } && $(PYTHON) flow/image.py place)

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed database whose first SRAM is turned to R0 and has a flop in its channel
check-floorplan-fault: place
	FAULT_ODB=$(CHECKS_DIR)/fault/floorplan/place.odb $(OPENROAD) scripts/fault_floorplan.tcl
	! PLACED_DB=$(CHECKS_DIR)/fault/floorplan/place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/fault/floorplan/check.log 2>&1
	grep -q "FAIL orientation" $(CHECKS_DIR)/fault/floorplan/check.log
	grep -q "FAIL channel_contents.*channel of pair 1" $(CHECKS_DIR)/fault/floorplan/check.log
	@echo "check_floorplan failed on the turned SRAM and on the flop in the channel, as it must"

include flow/backend.mk
include scripts/checks.mk
include scripts/shift_timing.mk
include scripts/gate_slew.mk
include formal/formal.mk
include flow/handoff.mk
include scripts/views.mk
include scripts/account.mk

# VERIFICATION

.PHONY: bench cases table-check ci signoff

bench:
	bash tests/run_bench.sh

# The vectors are generated from the model and committed
cases:
	python3 tests/gen_cases.py

table-check:
	python3 model/symbol_table.py --check-only

ci:
	bash scripts/ci.sh

# SIGN-OFF
# Rebuilds every stage that is out of date, then runs the sign-off command, which records its figures in
# runs/signoff.csv, and the project's own checks

signoff: handoff
	status=0; \
	signoff run signoff/iti_canceller.toml -j 8 --record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

