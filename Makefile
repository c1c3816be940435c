# Bluetail-EQ build, flow and checks

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FFE_TAPS ?= 12
SIGNOFF_CORES ?= 8
FLOW_VARIANT ?= base

CONFIG := signoff/bluetail_eq.toml
RESULTS := build/flow/results/sky130hd/bluetail_eq/$(FLOW_VARIANT)
# the routed design after the post-route ECO stage, which sign-off reads
FINAL_VARIANT ?= $(FLOW_VARIANT)_eco
FINAL := build/flow/results/sky130hd/bluetail_eq/$(FINAL_VARIANT)
REPORTS := build/reports

# ORFS in a fixed process environment
# This OpenROAD build's global placement changes its result with the heap
# layout of the process, which follows the length of the environment and of the
# paths that it reads, and with address randomization. Every flow step
# therefore runs with randomization off, a fixed set of variables and the
# checkout reached through an alias of fixed length, so that any clone repeats
# the same layout at the same thread count.
HERE := /tmp/bluetail-eq-$(shell printf %s '$(CURDIR)' | md5sum | cut -c1-12)/repo
$(shell mkdir -p $(dir $(HERE)) && ln -sfn '$(CURDIR)' $(HERE))
FLOW_ENV := env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
            PDK=sky130A PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) PYTHON_EXE=$(or $(PYTHON_EXE),/usr/bin/python3) \
            setarch $(shell uname -m) -R
ORFS := $(FLOW_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HERE)/flow/config.mk \
        WORK_HOME=$(HERE)/build/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) FFE_TAPS=$(FFE_TAPS)

.PHONY: all ci cases model-test bench bench-open function cell-list synth floorplan place cts route \
        finish extract eco views views-abstract views-sdc views-design views-commit signoff signoff-run signoff-record check-cells check-cells-routed check-cells-fails check-floorplan \
        check-floorplan-fails early clock-report targets targets-fails scan-shift scan-shift-fails reset-sim reset-sim-rtl reset-sim-fails \
        counter-test counter-test-fails link-reset-test link-reset-test-fails check-sram-derate check-sram-derate-fails report-placed picture clock-picture output-report area-record clean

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

# Cases that fail on the design as it stands, each a row of tb/pending. They run as the
# variant bluetail_eq-open, whose bench has only these cases, because coverage and mutants
# need every run of the main bench to pass. With the list empty the target only says so,
# because a bench with no plusargs still runs once, with no case, and fails.
OPEN_CASES :=
OPEN := build/bench_open

bench-open:
ifeq ($(strip $(OPEN_CASES)),)
	@echo "bench-open: no open case"
else
	mkdir -p $(OPEN)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"]["plusargs"] = ["+case=" + name for name in sys.argv[2:]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(OPEN)/design.json $(OPEN_CASES)
	sed 's#^design = .*#name = "bluetail_eq-open"\ndesign = "$(OPEN)/design.json"#' $(CONFIG) > $(OPEN)/bluetail_eq.toml
	signoff run $(OPEN)/bluetail_eq.toml --only design,bench --out build/signoff/bench_open -j $(SIGNOFF_CORES)
endif

# flow stages (ORFS saves a database after each)

cell-list:
	$(MAKE) -f flow/cell_list.mk cell-list

synth: cell-list
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# post-route ECO on the routed database (after make extract), written as a
# variant of its own with sign-off's extraction of the routed design; a run that stops on a pin without
# access records the net, and the next attempt routes it again with the edited ones
EXTRACT := build/signoff/extract

extract: finish
	signoff run $(CONFIG) --only parasitics -D flow=$(FLOW_VARIANT) -D variant=$(FLOW_VARIANT) --out $(EXTRACT) -j $(SIGNOFF_CORES)

eco:
	test -s $(EXTRACT)/parasitics/ss_100C_1v60.spef -a -s $(EXTRACT)/parasitics/ff_n40C_1v95.spef
	rm -f $(FINAL)/6_1_fill.odb $(FINAL)/6_eco_antenna_left.txt
	for attempt in 1 2 3; do \
	  $(ORFS) run FLOW_VARIANT=$(FINAL_VARIANT) RUN_SCRIPT=$(HERE)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(HERE)/$(RESULTS) \
	    ECO_SPEF_SLOW=$(HERE)/$(EXTRACT)/parasitics/ss_100C_1v60.spef \
	    ECO_SPEF_FAST=$(HERE)/$(EXTRACT)/parasitics/ff_n40C_1v95.spef && break; \
	  test -s $(FINAL)/6_0_eco_unroute.txt || exit 1; \
	done
	test -f $(FINAL)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-6_report do-gds
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	if test -s $(FINAL)/6_eco_antenna_left.txt; then \
	  echo "eco: antenna violations left on these pins, see 6_eco_antennas.log:"; cat $(FINAL)/6_eco_antenna_left.txt; exit 1; fi

# hand-off views
# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model gets the slow clock-to-output. Every
# view starts with a line naming the stage it was written from, and
# views-commit copies them to views/ only from 6_final. VIEWS_SOURCE names
# another stage of FINAL_VARIANT for a trial of the mechanics. The timing
# models come from a copy of the stage's SDC without set_driving_cell, since
# the tool counts the driving cell into every arc of the model, and the chip
# puts its own driver on each input. write_abstract_lef gives the pins no
# antenna figures, so flow/lef_antenna.py adds the gate and diffusion area that
# each pin's net reaches inside the block.
VIEWS := build/views
VIEWS_SOURCE ?= 6_final
VIEWS_LOGS := build/flow/logs/sky130hd/bluetail_eq/$(FINAL_VARIANT)
VIEW_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_FILES := bluetail_eq.lef bluetail_eq_ss_100C_1v60.lib bluetail_eq_tt_025C_1v80.lib \
              bluetail_eq_ff_n40C_1v95.lib bluetail_eq_func.sdc bluetail_eq_shift.sdc
VIEW_ORIGIN := Generated by make views from $(VIEWS_SOURCE); do not edit.

# The GDS and the SPEF carry the Unix epoch as their date rather than the time
# of writing, so that views of one layout repeat byte for byte. The SPEF gets
# it in flow/eco_extract.tcl.
views: views-abstract views-sdc views-design
	python3 flow/gds_date.py $(FINAL)/6_final.gds $(VIEWS)/6_final.gds
	cp $(FINAL)/6_final.v $(FINAL)/6_final.sdc $(VIEWS)/

# the netlist with supply pins, and the SPEF of each corner from the kit's OpenRCX
# rules (max at ss, nominal at tt, min at ff), each extraction in a process of its own
RCX_RULES := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SPEF_CORNERS := max:ss_100C_1v60 nom:tt_025C_1v80 min:ff_n40C_1v95

views-design:
	test -f $(FINAL)/6_final.odb
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	rm -f $(VIEWS)/6_final_pwr.v $(VIEWS)/6_final_*.spef
	ODB=$(FINAL)/6_final.odb NETLIST_OUT=$(VIEWS)/6_final_pwr.v \
	  openroad -exit -no_init -no_splash flow/write_netlist_pwr.tcl > $(VIEWS_LOGS)/write_netlist_pwr.log
	test -s $(VIEWS)/6_final_pwr.v
	for pair in $(SPEF_CORNERS); do \
	  rules=$${pair%%:*}; name=$${pair#*:}; \
	  ECO_EXTRACT_ODB=$(FINAL)/6_final.odb ECO_EXTRACT_RULES=$(RCX_RULES).$$rules.calibre \
	  ECO_EXTRACT_SPEF=$(VIEWS)/6_final_$$name.spef \
	    openroad -exit -no_init -no_splash flow/eco_extract.tcl > $(VIEWS_LOGS)/extract_$$name.log & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for pair in $(SPEF_CORNERS); do test -s $(VIEWS)/6_final_$${pair#*:}.spef || exit 1; done

views-abstract: cell-list
	test -f $(FINAL)/$(VIEWS_SOURCE).odb
	mkdir -p $(VIEWS)
	ln -sfn $(VIEWS_SOURCE).odb $(FINAL)/$(VIEWS_SOURCE)_model.odb
	if [ -f $(FINAL)/$(VIEWS_SOURCE).spef ]; then ln -sfn $(VIEWS_SOURCE).spef $(FINAL)/$(VIEWS_SOURCE)_model.spef; fi
	grep -v '^set_driving_cell ' $(FINAL)/$(VIEWS_SOURCE).sdc > $(FINAL)/$(VIEWS_SOURCE)_model.sdc
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$(VIEWS_SOURCE)_model || exit 1; \
	  { echo "/* $(VIEW_ORIGIN) */"; sed "s/^library (bluetail_eq)/library (bluetail_eq_$$name)/" $(FINAL)/bluetail_eq_$$corner.lib; } > $(VIEWS)/bluetail_eq_$$name.lib || exit 1; \
	done
	{ echo "# $(VIEW_ORIGIN)"; python3 flow/lef_antenna.py $(FINAL)/bluetail_eq.lef $(FINAL)/$(VIEWS_SOURCE).v \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef build/flow/sram_views/*.lef; } > $(VIEWS)/bluetail_eq.lef.new
	mv $(VIEWS)/bluetail_eq.lef.new $(VIEWS)/bluetail_eq.lef

views-sdc: cell-list
	test -f $(FINAL)/$(VIEWS_SOURCE).odb
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) ODB=$(FINAL)/$(VIEWS_SOURCE).odb MODE=$$mode SDC_OUT=$(FINAL)/bluetail_eq_$$mode.sdc \
	    openroad -exit -threads $(NUM_CORES) flow/write_mode_sdc.tcl > $(VIEWS_LOGS)/write_sdc_$$mode.log || exit 1; \
	  { echo "# $(VIEW_ORIGIN)"; cat $(FINAL)/bluetail_eq_$$mode.sdc; } > $(VIEWS)/bluetail_eq_$$mode.sdc || exit 1; \
	done

views-commit:
	for file in $(VIEW_FILES); do \
	  head -n 1 $(VIEWS)/$$file | grep -q "Generated by make views from 6_final;" || { echo "views-commit: $(VIEWS)/$$file is not from 6_final"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) views/

# sign-off: the whole flow from this checkout, the command, then the project's own checks
signoff:
	bash flow/signoff.sh

# the sign-off command compares its figures with runs/signoff.csv (record);
# RELEASE=1 runs it with the release bars, under which nothing may be open;
# after a change that moves the figures, make signoff-record writes the file anew, and
# make signoff RECORD=1 does so in the sign-off run of the whole flow
SIGNOFF_RUN_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_RUN := signoff run $(CONFIG) -D flow=$(FLOW_VARIANT) -D variant=$(FINAL_VARIANT) --out build/signoff/full -j $(SIGNOFF_CORES)

signoff-run:
	$(SIGNOFF_RUN) $(SIGNOFF_RUN_FLAGS)

signoff-record:
	$(SIGNOFF_RUN) --record

# project checks

PLACED_STAGES := 1_2_yosys.v 2_floorplan.odb 3_place.odb
ROUTED_STAGES := $(PLACED_STAGES) 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.v

check-cells: cell-list
	for design in $(addprefix $(RESULTS)/,$(PLACED_STAGES)); do \
	  python3 flow/check_cell_list.py --allowed build/cell_list/allowed.txt $$design || exit 1; \
	done

check-cells-routed: cell-list
	for design in $(addprefix $(RESULTS)/,$(ROUTED_STAGES)) $(FINAL)/6_final.odb $(FINAL)/6_final.v; do \
	  python3 flow/check_cell_list.py --allowed build/cell_list/allowed.txt $$design || exit 1; \
	done

check-cells-fails:
	$(MAKE) -f flow/cell_list.mk cell-list-test

# The sign-off's sdc check takes an early -cell_check factor under 1 as easing a check, but the
# SRAMs' hold times are negative, so 0.90 makes them harder. This check reads the views' tables.
check-sram-derate:
	python3 flow/check_sram_derate.py flow/constraints/bluetail_eq.sdc

# it must fail on a copy whose early check derate is 1.10, which eases every SRAM hold check
check-sram-derate-fails:
	@mkdir -p build/derate
	@sed 's/-early 0.90 -cell_check/-early 1.10 -cell_check/' flow/constraints/bluetail_eq.sdc > build/derate/eased.sdc
	@if python3 flow/check_sram_derate.py build/derate/eased.sdc > build/derate/eased.log 2>&1; then \
	  cat build/derate/eased.log; echo "check-sram-derate-fails: the eased copy passed"; exit 1; fi
	@grep -m 1 "hold values less than 10% harder" build/derate/eased.log || { cat build/derate/eased.log; echo "check-sram-derate-fails: the eased copy failed for another reason"; exit 1; }
	@echo "check-sram-derate-fails: the eased copy failed as expected"

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(HERE)/flow/check_floorplan.tcl

# the check must fail on a damaged copy of the placed design
check-floorplan-fails:
	@if $(ORFS) run RUN_SCRIPT=$(HERE)/flow/check_floorplan.tcl DAMAGE=1 > build/check_floorplan_damaged.log 2>&1; then \
	  cat build/check_floorplan_damaged.log; echo "check-floorplan-fails: the damaged design passed"; exit 1; fi
	@grep FAIL build/check_floorplan_damaged.log
	@echo "check-floorplan-fails: the damaged design failed as expected"

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# own sign-off checks on the routed design
CLOCK_ODB ?= $(FINAL)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/full/report.json

clock-report: cell-list
	mkdir -p $(REPORTS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  ODB=$(CLOCK_ODB) CORNER=$$corner REPORT=$(REPORTS)/clock_$$corner.txt \
	    openroad -exit -threads $(NUM_CORES) flow/clock_report.tcl > $(REPORTS)/clock_$$corner.log || exit 1; \
	done

targets: clock-report
	FINAL_ODB=$(FINAL)/6_final.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  CLOCK_REPORT_SS=$(REPORTS)/clock_ss_100C_1v60.txt CLOCK_REPORT_FF=$(REPORTS)/clock_ff_n40C_1v95.txt \
	  python3 flow/check_targets.py

# the check must fail on a damaged copy
targets-fails:
	@if DAMAGE=1 $(MAKE) --no-print-directory targets > build/targets_damaged.log 2>&1; then \
	  cat build/targets_damaged.log; echo "targets-fails: the damaged design passed"; exit 1; fi
	@grep FAIL build/targets_damaged.log
	@echo "targets-fails: the damaged design failed as expected"

NETLIST ?= $(FINAL)/6_final.v

# gate-level simulations (Icarus, four-state)
scan-shift:
	python3 flow/scan_shift.py --netlist $(NETLIST) --work build/scan_shift

# the shift must fail on a copy with chain 3 cut and on one with a flop's scan enable tied low
scan-shift-fails:
	@mkdir -p build/scan_shift
	@for damage in cut enable; do \
	  log=build/scan_shift/damaged_$$damage.log; \
	  if python3 flow/scan_shift.py --netlist $(NETLIST) --work build/scan_shift/$$damage --damage $$damage > $$log 2>&1; then \
	    cat $$log; echo "scan-shift-fails: the $$damage copy passed"; exit 1; fi; \
	  grep -E -m 1 "chain 3 breaks|^chain 3: edge" $$log || { cat $$log; echo "scan-shift-fails: the $$damage copy failed for another reason"; exit 1; }; \
	done
	@echo "scan-shift-fails: both damaged copies failed as expected"

reset-sim:
	python3 flow/reset_sim.py --netlist $(NETLIST) --work build/reset_sim

reset-sim-rtl:
	python3 flow/reset_sim.py --rtl --work build/reset_sim_rtl

# the reset check must fail on a copy whose link flops have lost their reset
reset-sim-fails:
	@mkdir -p build/reset_sim
	@if python3 flow/reset_sim.py --netlist $(NETLIST) --work build/reset_sim/damaged --damage > build/reset_sim/damaged.log 2>&1; then \
	  cat build/reset_sim/damaged.log; echo "reset-sim-fails: the damaged copy passed"; exit 1; fi
	@grep -m 1 "control X or Z" build/reset_sim/damaged.log || { cat build/reset_sim/damaged.log; echo "reset-sim-fails: the damaged copy failed for another reason"; exit 1; }
	@echo "reset-sim-fails: the damaged copy failed as expected"

# directed RTL test of the control's event counters at saturation
counter-test:
	python3 flow/unit_sim.py --work build/unit

# the counter test must fail on a copy whose S1 miss counter does not hold at 0xFFFF
counter-test-fails:
	python3 flow/unit_sim.py --work build/unit/damaged --patch tests/cases/faults/s1_saturate_rtl.patch \
	  --expect "^S1_MISSES .*FAIL"

# directed RTL test of the link's resets against requests, with synchronizers that may take one
# edge more, at five sys_clk periods (Verilator)
link-reset-test:
	python3 flow/unit_sim.py --test link_reset --work build/unit/link_reset

# the link test must fail on a copy that makes a request it should have dropped at a sys_clk reset
link-reset-test-fails:
	python3 flow/unit_sim.py --test link_reset --work build/unit/link_reset_damaged \
	  --patch tests/cases/faults/link_drop_rtl.patch --expect "ERROR request taken as"

# reports

report-placed:
	mkdir -p $(REPORTS)
	ODB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/placed_timing.txt openroad -exit -threads $(NUM_CORES) flow/report_placed.tcl

# the placed design by default; PICTURE_ODB=$(FINAL)/6_final.odb PICTURE_NAME=final draws the routed one
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE_NAME ?= placed

picture:
	mkdir -p $(REPORTS)
	ODB=$(PICTURE_ODB) BOXES=$(REPORTS)/$(PICTURE_NAME).boxes openroad -exit flow/layout_picture.tcl
	python3 flow/layout_picture.py $(REPORTS)/$(PICTURE_NAME).boxes $(REPORTS)/$(PICTURE_NAME).png

# the upper sym_clk tree (port buffer to taps, with the gates and parents they
# drive) of the routed design, or drawn as straight lines on an unrouted one
CLOCK_PICTURE_ODB ?= $(FINAL)/6_final.odb

clock-picture:
	mkdir -p $(REPORTS)
	ODB=$(CLOCK_PICTURE_ODB) LINES=$(REPORTS)/clock_tree.lines openroad -exit flow/clock_picture.tcl
	python3 flow/clock_picture.py $(REPORTS)/clock_tree.lines $(REPORTS)/clock_tree.png

# the decision outputs' clock-to-pin delay and slack at ss and ff, on the routed
# design with the sign-off command's parasitics (make signoff-run writes them)
OUTPUT_SPEF_DIR ?= build/signoff/full/parasitics

output-report: cell-list
	mkdir -p $(REPORTS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  ODB=$(FINAL)/6_final.odb CORNER=$$corner SPEF=$(OUTPUT_SPEF_DIR)/$$corner.spef \
	    REPORT=$(REPORTS)/outputs_$$corner.txt \
	    openroad -exit -threads $(NUM_CORES) flow/output_timing.tcl > $(REPORTS)/outputs_$$corner.log || exit 1; \
	  tail -n 1 $(REPORTS)/outputs_$$corner.txt; \
	done

# cells and cell area of every stage, by unit and by what the flow added
AREA_STAGES := synthesis:$(RESULTS)/1_synth.odb floorplan:$(RESULTS)/2_floorplan.odb \
               placement:$(RESULTS)/3_place.odb clock_tree:$(RESULTS)/4_cts.odb \
               global_route:$(RESULTS)/5_1_grt.odb detailed_route:$(RESULTS)/5_route.odb \
               eco:$(FINAL)/6_final.odb

area-record:
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/area_record.txt
	for entry in $(AREA_STAGES); do \
	  STAGE=$${entry%%:*} ODB=$${entry#*:} SYNTH_NAMES=$(REPORTS)/area_synth_names.txt \
	    REPORT=$(REPORTS)/area_record.txt openroad -exit -no_init flow/area_record.tcl > $(REPORTS)/area_$${entry%%:*}.log || exit 1; \
	done
	cat $(REPORTS)/area_record.txt

ci:
	bash .ci/steps.sh

clean:
	rm -rf build/flow build/signoff build/cell_list build/reports build/ci
