# Bluetail-EQ build, flow and checks

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FFE_TAPS ?= 12
SIGNOFF_CORES ?= 8
FLOW_VARIANT ?= base

CONFIG := signoff/bluetail_eq.toml
RESULTS := build/flow/results/sky130hd/bluetail_eq/$(FLOW_VARIANT)
REPORTS := build/reports
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) FFE_TAPS=$(FFE_TAPS)

.PHONY: all ci cases model-test bench function cell-list synth floorplan place \
        check-cells check-cells-fails check-floorplan check-floorplan-fails early \
        report-placed picture clean

all: place

# model and bench

cases:
	python3 -m model.cases

model-test:
	python3 -m unittest model.test_model

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# flow stages (ORFS saves a database after each)

cell-list:
	$(MAKE) -f flow/cell_list.mk cell-list

synth: cell-list
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# project checks

check-cells: cell-list
	for design in $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb; do \
	  python3 flow/check_cell_list.py --allowed build/cell_list/allowed.txt $$design || exit 1; \
	done

check-cells-fails:
	$(MAKE) -f flow/cell_list.mk cell-list-test

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

# the check must fail on a damaged copy of the placed design
check-floorplan-fails:
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl DAMAGE=1 > build/check_floorplan_damaged.log 2>&1; then \
	  cat build/check_floorplan_damaged.log; echo "check-floorplan-fails: the damaged design passed"; exit 1; fi
	@grep FAIL build/check_floorplan_damaged.log
	@echo "check-floorplan-fails: the damaged design failed as expected"

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# reports

report-placed:
	mkdir -p $(REPORTS)
	ODB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/placed_timing.txt openroad -exit -threads $(NUM_CORES) flow/report_placed.tcl

picture:
	mkdir -p $(REPORTS)
	ODB=$(RESULTS)/3_place.odb BOXES=$(REPORTS)/placed.boxes openroad -exit flow/layout_picture.tcl
	python3 flow/layout_picture.py $(REPORTS)/placed.boxes $(REPORTS)/placed.png

ci:
	bash .ci/steps.sh

clean:
	rm -rf build/flow build/signoff build/cell_list build/reports build/ci
