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

.PHONY: all synth floorplan pdn place bench model check-floorplan clean

all: place

# synthesis
synth: $(SYNTH)/chalk_csu.v
$(SYNTH)/chalk_csu.v: $(RTL) flow/synth.tcl
	mkdir -p $(SYNTH)
	TMPDIR=/tmp yosys -q -l $(SYNTH)/synth.log -c flow/synth.tcl

# floorplan, macros and pins
floorplan: $(PNR)/1_floorplan.odb
$(PNR)/1_floorplan.odb: $(SYNTH)/chalk_csu.v flow/floorplan.tcl
	mkdir -p $(PNR)
	openroad -no_init -threads $(THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(PNR)/1_floorplan.log

# power grid
pdn: $(PNR)/2_pdn.odb
$(PNR)/2_pdn.odb: $(PNR)/1_floorplan.odb flow/pdn.tcl
	openroad -no_init -threads $(THREADS) -exit flow/pdn.tcl 2>&1 | tee $(PNR)/2_pdn.log

# scan swap, fixed registers, placement, scan stitching
place: $(PNR)/3_place.odb
$(PNR)/3_place.odb: $(PNR)/2_pdn.odb flow/place.tcl
	openroad -no_init -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(PNR)/3_place.log

# protocol models, outside CI
model:
	$(MAKE) -C murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr
