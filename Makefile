# Chalk-CSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD THREADS PLATFORM_DIR

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
RTL := $(wildcard rtl/*.sv)

.PHONY: all synth floorplan pdn place bench bench-lanes8 model check-floorplan picture clean ci

all: place

# synthesis
synth: $(SYNTH)/chalk_csu.v
$(SYNTH)/chalk_csu.v: $(RTL) flow/synth.tcl
	mkdir -p $(SYNTH)
	TMPDIR=/tmp yosys -q -l $(SYNTH)/synth.log -c flow/synth.tcl

# back-end tools and constraints
FUNC_SDC ?= flow/constraints/chalk_csu_func.sdc
export FUNC_SDC
OPENROAD := openroad -no_init -threads $(THREADS) -exit
ODB_PYTHON := openroad -python -exit

# floorplan, macros, pins and taps
floorplan: $(PNR)/1_floorplan.odb
$(PNR)/1_floorplan.odb: $(SYNTH)/chalk_csu.v flow/floorplan.tcl flow/liberty.tcl
	mkdir -p $(PNR)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR)/1_floorplan.log

# power grid
pdn: $(PNR)/2_pdn.odb
$(PNR)/2_pdn.odb: $(PNR)/1_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR)/2_pdn.log

# scan swap and the bank registers
$(PNR)/3_1_scan.odb: $(PNR)/2_pdn.odb flow/scan_swap.py
	$(ODB_PYTHON) flow/scan_swap.py $< $@ 2>&1 | tee $(PNR)/3_1_scan.log
$(PNR)/3_2_registers.odb: $(PNR)/3_1_scan.odb flow/place_registers.py
	$(ODB_PYTHON) flow/place_registers.py $< $@ $(PNR)/register_sites.csv 2>&1 | tee $(PNR)/3_2_registers.log

# spare cells for metal-only ECOs
$(PNR)/3_2_spares.odb: $(PNR)/3_2_registers.odb flow/spare_cells.py
	$(ODB_PYTHON) flow/spare_cells.py $< $@ $(PNR)/spare_cells.csv 2>&1 | tee $(PNR)/3_2_spares.log

# global placement, reset copies, scan stitching, repair and legalization
$(PNR)/3_3_global.odb: $(PNR)/3_2_spares.odb flow/place.tcl $(FUNC_SDC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR)/3_3_global.log
$(PNR)/3_4_reset.odb: $(PNR)/3_3_global.odb flow/reset_clone.py
	$(ODB_PYTHON) flow/reset_clone.py $< $@ 2>&1 | tee $(PNR)/3_4_reset.log
$(PNR)/3_5_stitched.odb: $(PNR)/3_4_reset.odb flow/scan_stitch.py
	$(ODB_PYTHON) flow/scan_stitch.py $< $@ $(PNR)/scan_chains.txt 2>&1 | tee $(PNR)/3_5_stitched.log
place: $(PNR)/3_place.odb
$(PNR)/3_6_legal.odb: $(PNR)/3_5_stitched.odb flow/detail_place.tcl flow/scan_enable_tree.tcl $(FUNC_SDC) flow/constraints/chalk_csu_shift.sdc
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(PNR)/3_6_legal.log
# flop mirroring in a session of its own, which repeats on equal input
$(PNR)/3_place.odb: $(PNR)/3_6_legal.odb flow/mirror_place.tcl $(FUNC_SDC)
	$(OPENROAD) flow/mirror_place.tcl 2>&1 | tee $(PNR)/3_place.log

# floorplan and scan targets on the placed block
check-floorplan: $(PNR)/3_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py --db $<

# placed layout picture for runs/
picture: $(PNR)/3_place.odb
	$(ODB_PYTHON) scripts/layout_picture.py $< runs/chalk_csu_place.png

# bench at the other lane count
bench-lanes8:
	bash scripts/bench_lanes.sh 8

# protocol models, outside CI
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# clock tree, routing, finishing, views and sign-off
include flow/backend.mk
