# Chalk-CSU back end

SHIFT_SDC ?= flow/constraints/chalk_csu_shift.sdc
PYTHON_EXE ?= python3
VIEWS := $(PNR)/views
BACKEND_TCL := flow/corners.tcl flow/report.tcl flow/clock_cells.tcl flow/clock_balance.tcl flow/enable_clone.tcl
export SHIFT_SDC

.PHONY: cts route eco finish gds views handoff copy-views signoff

# Clock tree, useful skew at the SRAMs, and repair at SS and FF
# SCAN_EN_FREE lets the repair see the shift paths, so hold is mended there too.
# The balancing after the setup repair runs in a session of its own.
cts: $(PNR)/4_cts.odb
$(PNR)/4_cts_repaired.odb: $(PNR)/3_place.odb flow/cts.tcl $(BACKEND_TCL) $(FUNC_SDC)
	SCAN_EN_FREE=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR)/4_cts.log
$(PNR)/4_cts.odb: $(PNR)/4_cts_repaired.odb flow/cts_balance.tcl $(BACKEND_TCL) $(FUNC_SDC)
	SCAN_EN_FREE=1 $(OPENROAD) flow/cts_balance.tcl 2>&1 | tee $(PNR)/4_cts_balance.log

# Global and detailed routing with fill
route: $(PNR)/5_route.odb
$(PNR)/5_route.odb: $(PNR)/4_cts.odb flow/route.tcl $(BACKEND_TCL)
	SCAN_EN_FREE=1 $(OPENROAD) flow/route.tcl 2>&1 | tee $(PNR)/5_route.log

# Extract the routed parasitics for the ECO
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own.
$(PNR)/5_route.spef: $(PNR)/5_route.odb flow/eco.tcl $(BACKEND_TCL)
	MODE=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR)/5_eco_extract.log

# List the gates behind SRAM read nets that routed long
$(PNR)/5_read_net_gates.txt: $(PNR)/5_route.odb flow/read_net_gates.py
	$(ODB_PYTHON) flow/read_net_gates.py $< $@ 2>&1 | tee $(PNR)/5_read_net_gates.log

# Time the AXI4-Lite input hold without the reference register's credit, one corner a session
AXIL_HOLD := $(PNR)/5_axil_hold_ss.txt $(PNR)/5_axil_hold_ff.txt
$(AXIL_HOLD): $(PNR)/5_axil_hold_%.txt: $(PNR)/5_route.odb $(PNR)/5_route.spef flow/axil_hold.tcl flow/corners.tcl \
  $(FUNC_SDC)
	CORNERS=$* $(OPENROAD) flow/axil_hold.tcl 2>&1 | tee $(PNR)/5_axil_hold_$*.log

# Repair slew, setup and hold on the routed database and route the change
eco: $(PNR)/5_eco.odb
$(PNR)/5_eco_placed.odb: $(PNR)/5_route.odb $(PNR)/5_route.spef $(PNR)/5_read_net_gates.txt $(AXIL_HOLD) flow/eco.tcl \
  flow/electrical.tcl $(BACKEND_TCL)
	SCAN_EN_FREE=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR)/5_eco.log

# Route a repaired database in detail
# A try that stops on DRT-1231 (a pin without an access point) adds the pin's cell to the stage's nudge list, and the
# next try either moves each listed cell to a free site beside it (move) or routes its nets again in place (reroute)
# before it routes. Any other stop ends the tries, and the target fails if no try wrote the database. A failed try
# must not end the recipe, since the shell runs with -e and pipefail.
# Arguments: input stage, output stage, stage tag, nudge mode.
ECO_ROUTE_TRIES := 3
define route_tries
	rm -f $(PNR)/$(2).odb $(PNR)/$(3)_nudge.txt
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  ROUTE_STAGE="$(1) $(2) $(3)" ROUTE_NUDGE=$(4) $(OPENROAD) flow/eco_route.tcl 2>&1 | \
	    tee $(PNR)/$(3)_route$$try.log || true; \
	  if [ -e $(PNR)/$(2).odb ]; then break; fi; \
	  if ! grep -q 'DRT-1231' $(PNR)/$(3)_route$$try.log; then break; fi; \
	  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(PNR)/$(3)_route$$try.log | \
	    sed 's/^DRT-1231\] Pin \(.*\)\/[^/]* does not have access point$$/\1/' >> $(PNR)/$(3)_nudge.txt; \
	done
	test -e $(PNR)/$(2).odb
endef

# Extract, check both modes at SS, TT and FF, and mend what is still over a limit, until nothing is
# Each round extracts in a session of its own. A round that finds nothing writes the output stage, and the last round
# fails if it still finds pins.
# Arguments: routed stage, output stage, round tag.
ELECTRICAL_ROUNDS := 3
define electrical_rounds
	rm -f $(PNR)/$(2).odb
	for round in $$(seq $(ELECTRICAL_ROUNDS)); do \
	  export ROUND=$$round ROUNDS=$(ELECTRICAL_ROUNDS) ELECTRICAL_STAGE="$(1) $(2) $(3)"; \
	  MODE=extract $(OPENROAD) flow/eco_electrical.tcl 2>&1 | tee $(PNR)/$(3)$${round}_extract.log; \
	  CORNERS="ss tt ff" $(OPENROAD) flow/eco_electrical.tcl 2>&1 | tee $(PNR)/$(3)$$round.log; \
	  if [ -e $(PNR)/$(2).odb ]; then break; fi; \
	done
	test -e $(PNR)/$(2).odb
endef

$(PNR)/5_eco_routed.odb: $(PNR)/5_eco_placed.odb flow/eco_route.tcl $(BACKEND_TCL)
	$(call route_tries,5_eco_placed,5_eco_routed,5_eco,move)

$(PNR)/5_eco.odb: $(PNR)/5_eco_routed.odb flow/eco_electrical.tcl flow/electrical.tcl $(BACKEND_TCL) $(FUNC_SDC) \
  $(SHIFT_SDC)
	$(call electrical_rounds,5_eco_routed,5_eco,5_eco_round)

# Move registers left far out on upper tree nets, or over the slew bound at TT, to a nearer leaf net, and route the
# change
# The slew check reads the routed parasitics, extracted in a session of their own. When no register is listed, 5_eco
# goes on unchanged and the route and the electrical rounds are skipped.
$(PNR)/5_sinks_before.spef: $(PNR)/5_eco.odb flow/clock_sinks.tcl $(BACKEND_TCL) flow/electrical.tcl
	MODE=extract $(OPENROAD) flow/clock_sinks.tcl 2>&1 | tee $(PNR)/5_sinks_extract.log
$(PNR)/5_sinks_placed.odb: $(PNR)/5_eco.odb $(PNR)/5_sinks_before.spef flow/clock_sinks.tcl $(BACKEND_TCL) \
  flow/electrical.tcl $(FUNC_SDC)
	CORNERS=tt $(OPENROAD) flow/clock_sinks.tcl 2>&1 | tee $(PNR)/5_sinks.log

.PHONY: sinks-route sinks-electrical
sinks-route:
	$(call route_tries,5_sinks_placed,5_sinks_routed,5_sinks,reroute)
sinks-electrical:
	$(call electrical_rounds,5_sinks_routed,5_sinks,5_sinks_round)

$(PNR)/5_sinks.odb: $(PNR)/5_sinks_placed.odb flow/eco_route.tcl flow/eco_electrical.tcl flow/electrical.tcl \
  $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC)
	if grep -q . $(PNR)/5_sinks.txt; then \
	  $(MAKE) sinks-route && $(MAKE) sinks-electrical; \
	else \
	  echo "sinks: no register moved, 5_eco goes on unchanged"; \
	  cp $(PNR)/5_eco.odb $(PNR)/5_sinks.odb; \
	fi

# Final database, DEF, netlist, parasitics, abstract and functional constraints
FINISH_INPUT := $(PNR)/5_sinks.odb
finish: $(PNR)/6_final.odb
$(PNR)/6_final.odb: $(FINISH_INPUT) flow/finish.tcl $(BACKEND_TCL)
	FINISH_INPUT=$< $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR)/6_finish.log

# Stream with the kit's cells as instances, and draw the layout
gds: $(PNR)/6_final.gds
$(PNR)/6_final.gds: $(PNR)/6_final.odb flow/stream.py flow/picture.py
	$(PYTHON_EXE) flow/stream.py 2>&1 | tee $(PNR)/6_stream.log
	$(PYTHON_EXE) flow/picture.py

# Hand-off views of the final database, in $(VIEWS)
# finish.tcl writes the netlists, the SPEF, the functional constraints and the raw abstract beside the database.
# flow/lef_abstract.py makes the LEF from the raw abstract. The Liberty models of each mode (with their min libraries),
# the reports and the boundary slacks take one session a corner, and the shift constraints one over both corners.
CORNER_NAMES := ss ff
FUNC_LIBS := $(CORNER_NAMES:%=$(VIEWS)/chalk_csu_%.lib)
SHIFT_LIBS := $(CORNER_NAMES:%=$(VIEWS)/chalk_csu_shift_%.lib)
MIN_LIBS := $(FUNC_LIBS:.lib=_min.lib) $(SHIFT_LIBS:.lib=_min.lib)
STAGE_REPORTS := $(CORNER_NAMES:%=$(PNR)/reports/6_final_%.txt)
FUNC_PORTS := $(CORNER_NAMES:%=$(PNR)/reports/6_final_%_ports.txt)
SHIFT_PORTS := $(CORNER_NAMES:%=$(PNR)/reports/6_final_shift_%_ports.txt)
VIEW_FILES := $(VIEWS)/chalk_csu.lef $(FUNC_LIBS) $(SHIFT_LIBS) $(MIN_LIBS) $(VIEWS)/chalk_csu_func.sdc \
  $(VIEWS)/chalk_csu_shift.sdc
FINISH_VIEWS := $(VIEWS)/chalk_csu.v $(VIEWS)/chalk_csu_pwr.v $(VIEWS)/chalk_csu_func.sdc $(VIEWS)/chalk_csu_ss.spef \
  $(VIEWS)/chalk_csu_ff.spef $(PNR)/6_final_abstract.lef
MODEL_TCL := flow/views.tcl flow/model_arcs.tcl flow/corners.tcl
views: $(VIEW_FILES) $(FINISH_VIEWS) $(STAGE_REPORTS) $(FUNC_PORTS) $(SHIFT_PORTS)
$(FINISH_VIEWS): $(PNR)/6_final.odb
$(VIEWS)/chalk_csu.lef: $(PNR)/6_final.odb $(PNR)/6_final_abstract.lef flow/lef_abstract.py
	$(ODB_PYTHON) flow/lef_abstract.py $< $(PNR)/6_final_abstract.lef $@ 2>&1 | tee $(PNR)/6_views_lef.log
$(FUNC_LIBS): $(VIEWS)/chalk_csu_%.lib: $(PNR)/6_final.odb $(MODEL_TCL) $(FUNC_SDC)
	CORNERS=$* MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_views_$*.log
$(SHIFT_LIBS): $(VIEWS)/chalk_csu_shift_%.lib: $(PNR)/6_final.odb $(MODEL_TCL) $(SHIFT_SDC)
	CORNERS=$* MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_views_shift_$*.log
$(MIN_LIBS): %_min.lib: %.lib
$(STAGE_REPORTS): $(PNR)/reports/6_final_%.txt: $(PNR)/6_final.odb $(VIEWS)/chalk_csu_func.sdc flow/views.tcl \
  flow/report.tcl flow/port_slacks.tcl $(FUNC_SDC)
	CORNERS=$* MODE=report $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_report_$*.log
$(FUNC_PORTS): $(PNR)/reports/6_final_%_ports.txt: $(PNR)/reports/6_final_%.txt
$(SHIFT_PORTS): $(PNR)/reports/6_final_shift_%_ports.txt: $(PNR)/6_final.odb $(VIEWS)/chalk_csu_shift.sdc flow/views.tcl \
  flow/report.tcl flow/port_slacks.tcl $(SHIFT_SDC)
	CORNERS=$* MODE=shift_report $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_report_shift_$*.log
$(VIEWS)/chalk_csu_shift.sdc: $(PNR)/6_final.odb flow/views.tcl $(SHIFT_SDC)
	CORNERS="ss ff" MODE=sdc $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_views_shift_sdc.log

handoff: gds views

# Shift-mode hold on the final database, one corner a session
# The sessions read the clock gates' arcs as sign-off reads them (MENDED_GATES). Outside the default build.
SHIFT_HOLD := $(CORNER_NAMES:%=$(PNR)/reports/6_final_shift_hold_%.txt)
.PHONY: shift-hold
shift-hold: $(SHIFT_HOLD)
$(SHIFT_HOLD): $(PNR)/reports/6_final_shift_hold_%.txt: $(PNR)/6_final.odb flow/shift_report.tcl flow/shift_hold.tcl \
  flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC)
	MENDED_GATES=1 CORNERS=$* $(OPENROAD) flow/shift_report.tcl 2>&1 | tee $(PNR)/6_shift_hold_$*.log

# Clock figures of the integration notes at SS, one corner a session. Outside the default build.
.PHONY: clock-figures
clock-figures: $(PNR)/reports/clock_figures_ss.txt
$(PNR)/reports/clock_figures_ss.txt: $(PNR)/6_final.odb $(VIEWS)/chalk_csu_ss.spef flow/clock_figures.tcl flow/corners.tcl \
  $(FUNC_SDC)
	CORNERS=ss $(OPENROAD) flow/clock_figures.tcl 2>&1 | tee $(PNR)/6_clock_figures_ss.log

# Copy the small text views into views/ for a commit, from a closing run's build
copy-views: $(VIEW_FILES)
	mkdir -p views
	cp $(VIEW_FILES) views/

# Rebuild every stage from a clean tree, then judge it
# Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS is passed to the sign-off run: empty for the everyday bars,
# --release for the release bars (make signoff SIGNOFF_FLAGS=--release).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/chalk_csu.toml $(SIGNOFF_FLAGS) || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status
