# Chalk-CSU back end

SHIFT_SDC ?= flow/constraints/chalk_csu_shift.sdc
PYTHON_EXE ?= python3
VIEWS := $(PNR)/views
BACKEND_TCL := flow/corners.tcl flow/report.tcl flow/clock_cells.tcl
export SHIFT_SDC

.PHONY: cts route eco finish gds views handoff signoff

# Clock tree, useful skew at the SRAMs, and repair at SS and FF
# SCAN_EN_FREE lets the repair see the shift paths, so hold is mended there too.
cts: $(PNR)/4_cts.odb
$(PNR)/4_cts.odb: $(PNR)/3_place.odb flow/cts.tcl $(BACKEND_TCL) $(FUNC_SDC)
	SCAN_EN_FREE=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR)/4_cts.log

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

# Repair slew, setup and hold on the routed database and route the change
eco: $(PNR)/5_eco.odb
$(PNR)/5_eco.odb: $(PNR)/5_route.odb $(PNR)/5_route.spef $(PNR)/5_read_net_gates.txt flow/eco.tcl $(BACKEND_TCL)
	SCAN_EN_FREE=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR)/5_eco.log

# Final database, DEF, netlist, parasitics, abstract and functional constraints
finish: $(PNR)/6_final.odb
$(PNR)/6_final.odb: $(PNR)/5_eco.odb flow/finish.tcl $(BACKEND_TCL)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR)/6_finish.log

# Stream with the kit's cells as instances, and draw the layout
gds: $(PNR)/6_final.gds
$(PNR)/6_final.gds: $(PNR)/6_final.odb flow/stream.py flow/picture.py
	$(PYTHON_EXE) flow/stream.py 2>&1 | tee $(PNR)/6_stream.log
	$(PYTHON_EXE) flow/picture.py

# Timing models and timing reports, one session a corner, and the shift constraints
views: $(VIEWS)/chalk_csu_ss.lib $(VIEWS)/chalk_csu_ff.lib $(VIEWS)/chalk_csu_shift.sdc \
  $(PNR)/reports/6_final_ss.txt $(PNR)/reports/6_final_ff.txt
$(VIEWS)/chalk_csu_%.lib: $(PNR)/6_final.odb flow/views.tcl
	CORNERS=$* MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_views_$*.log
$(PNR)/reports/6_final_%.txt: $(PNR)/6_final.odb flow/views.tcl flow/report.tcl
	CORNERS=$* MODE=report $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_report_$*.log
$(VIEWS)/chalk_csu_shift.sdc: $(PNR)/6_final.odb flow/views.tcl $(SHIFT_SDC)
	CORNERS=ss MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/6_views_shift.log

handoff: gds views

# Rebuild every stage from a clean tree, then judge it
# Every step runs even after a failure, and the target fails if any did.
signoff:
	$(MAKE) clean
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/chalk_csu.toml || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status
