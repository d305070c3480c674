# CLOCK TREE, ROUTING AND FINISHING

PYTHON_EXE ?= python3
export PYTHON_EXE

BACKEND_TCL := flow/settings.tcl flow/report.tcl flow/timing.tcl constraints/func.sdc
CTS_INPUTS := flow/cts.tcl $(BACKEND_TCL) $(DESIGN_DIR)/place.sha256
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(BACKEND_TCL) $(DESIGN_DIR)/cts.sha256
ROUTE_INPUTS := flow/route.tcl $(BACKEND_TCL) $(DESIGN_DIR)/global_route.sha256
ECO_INPUTS := flow/eco.tcl flow/eco_reroute.tcl flow/eco_output.tcl flow/extract.tcl flow/backend.mk $(BACKEND_TCL) $(DESIGN_DIR)/route.sha256
VT_INPUTS := flow/vt.tcl flow/extract.tcl $(BACKEND_TCL) $(DESIGN_DIR)/eco.sha256
FINISH_INPUTS := flow/finish.tcl flow/extract.tcl flow/final_report.tcl flow/stream.py flow/picture.py \
  $(BACKEND_TCL) $(DESIGN_DIR)/vt.sha256
KLAYOUT_VERSION := $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)'

.PHONY: cts global_route route eco vt finish

cts: place
	$(call stage,cts,cts.odb,$(CTS_INPUTS),openroad -version,$(OPENROAD) flow/cts.tcl)

# Congestion and slack are judged at global route, before detailed routing is paid for
global_route: cts
	$(call stage,global_route,global_route.odb,$(GLOBAL_ROUTE_INPUTS),openroad -version,$(OPENROAD) flow/global_route.tcl)

route: global_route
	$(call stage,route,route.odb,$(ROUTE_INPUTS),openroad -version,$(OPENROAD) flow/route.tcl)

# Five rounds of the ECO (flow/eco.tcl), each on the extraction of the one before; a round with nothing to
# repair passes its input on. The fifth round's result is extracted and logged too, and the stage keeps the
# round with the best setup among those with hold over its margin and no slew violation, the last on a tie.
# The recipe is among the stage's inputs.
eco: route
	$(call stage,eco,eco.odb,$(ECO_INPUTS),openroad -version,rm -f $(DESIGN_DIR)/reports/eco_rounds.txt \
	  && STAGE=route $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=route ECO_OUT=eco_1 $(OPENROAD) flow/eco.tcl && STAGE=eco_1 $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=eco_1 ECO_OUT=eco_2 $(OPENROAD) flow/eco.tcl && STAGE=eco_2 $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=eco_2 ECO_OUT=eco_3 $(OPENROAD) flow/eco.tcl && STAGE=eco_3 $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=eco_3 ECO_OUT=eco_4 $(OPENROAD) flow/eco.tcl && STAGE=eco_4 $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=eco_4 ECO_OUT=eco_5 $(OPENROAD) flow/eco.tcl && STAGE=eco_5 $(OPENROAD) flow/extract.tcl \
	  && ECO_IN=eco_5 ECO_OUT=none $(OPENROAD) flow/eco.tcl \
	  && best=$$(awk '$$1 != "route" && $$3 >= 15 && $$4 == 0 && (best == "" || $$2 >= slack) {best = $$1; slack = $$2} \
	    END {print best}' $(DESIGN_DIR)/reports/eco_rounds.txt) && test -n "$$best" \
	  && echo "ECO keeps $$best" && cp $(DESIGN_DIR)/$$best.odb $(DESIGN_DIR)/eco.odb)

# Threshold-voltage swaps on the ECO's result (flow/vt.tcl), timed on its extraction
vt: eco
	$(call stage,vt,vt.odb,$(VT_INPUTS),openroad -version,STAGE=eco $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/vt.tcl)

finish: vt
	$(call stage,finish,final.gds,$(FINISH_INPUTS),openroad -version; $(KLAYOUT_VERSION),$(OPENROAD) flow/finish.tcl && STAGE=final $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/final_report.tcl)
