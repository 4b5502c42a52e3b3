# csum: RTL to GDS with ORFS and our own stages

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
CPUS ?= 0-7
DESIGN_CPUS ?= $(CPUS)
BUILD := build/flow

# Size knob, passed to the slang front end as a top-level parameter. A second
# count builds beside the default one, for example
# make place LAYER_CHECKERS=4 FLOW_VARIANT=checkers4 NUM_CORES=4 CPUS=4-7
LAYER_CHECKERS ?= 3
FLOW_VARIANT ?= base
RESULTS := $(BUILD)/results/asap7/csum/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/asap7/csum/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/csum/$(FLOW_VARIANT)
export STAGE_STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard flow/sdc/*.sdc)

# The platform resets DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := taskset -c $(CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' \
	FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_TOP_PARAMS='LAYER_CHECKERS $(LAYER_CHECKERS)'
STAGE := tools/stage
ROUTE_LOCK := flock $(CURDIR)/build/route.lock

.PHONY: all synth floorplan place checks cts grt route eco eco-hold vt fix final own-checks signoff signoff-1.0
.PHONY: early check-floorplan picture density-picture congestion ci design clean

all: checks

# synthesis
synth:
	$(STAGE) synth $(RESULTS)/1_synth.odb $(RTL_FILES) flow/config.mk flow/synth.mk flow/synth_keep.tcl flow/csum_clock_gate.v $(SDC_FILES) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt

# floorplan, scan flops, macros, taps and grid
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(RESULTS)/1_synth.odb flow/config.mk flow/floorplan.mk \
	  flow/scripts/floorplan.tcl flow/scripts/library.tcl flow/scripts/scan.tcl flow/scripts/grid.tcl -- \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

# global placement, pins, scan chains, repair and legalisation
# A layout that takes its pins from another names the script and database in
# PLACE_INPUTS (mk/rev1_1.mk).
PLACE_INPUTS ?=
place: floorplan
	$(STAGE) place $(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/place.mk \
	  flow/scripts/pins.tcl flow/scripts/supplies.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_description.tcl $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

# timing at SS and the faults that stop the flow
checks: place
	$(STAGE) checks $(REPORTS)/3_checks.rpt $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/scripts/checks.tcl $(SDC_FILES) -- \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/checks.tcl RUN_LOG_NAME_STEM=3_checks

# trunk and H-tree, leaves, macro clocks and repair against the port budgets
CSUM_CLOCK_SIDES ?= cross
cts: place
	$(STAGE) cts $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/cts.mk \
	  flow/scripts/clock_tree.tcl flow/scripts/clock_repair.tcl $(SDC_FILES) -- \
	  $(ORFS) do-cts CSUM_CLOCK_SIDES=$(CSUM_CLOCK_SIDES)

# global route, which stops on overflow, and repair on its parasitics
grt: cts
	$(STAGE) grt $(RESULTS)/5_1_grt.odb $(RESULTS)/4_cts.odb flow/config.mk flow/cts.mk flow/route.mk flow/scripts/global_route_setup.tcl \
	  flow/scripts/clock_detour.tcl -- \
	  $(ORFS) do-5_1_grt

# detailed route and fill
route: grt
	$(STAGE) route $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.odb flow/config.mk flow/route.mk -- \
	  $(ROUTE_LOCK) $(ORFS) do-5_2_route do-5_3_fillcell

# repair on the extracted parasitics, then a route along the updated guides
eco: route
	$(STAGE) eco $(RESULTS)/5_4_eco.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/route.mk \
	  flow/scripts/eco.tcl flow/scripts/eco_common.tcl $(SDC_FILES) -- \
	  $(ROUTE_LOCK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# hold repair on the parasitics of the ECO's route and a route again, in up
# to two rounds; a round without a miss to repair passes the database on
eco-hold: eco
	$(STAGE) eco-hold1 $(RESULTS)/5_4_eco_hold1.odb $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_after.spef \
	  flow/config.mk flow/route.mk flow/scripts/eco_hold.tcl flow/scripts/eco_common.tcl $(SDC_FILES) -- \
	  $(ROUTE_LOCK) $(ORFS) run CSUM_HOLD_ROUND=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold1
	$(STAGE) eco-hold2 $(RESULTS)/5_4_eco_hold2.odb $(RESULTS)/5_4_eco_hold1.odb $(RESULTS)/5_4_eco_hold1.spef \
	  flow/config.mk flow/route.mk flow/scripts/eco_hold.tcl flow/scripts/eco_common.tcl $(SDC_FILES) -- \
	  $(ROUTE_LOCK) $(ORFS) run CSUM_HOLD_ROUND=2 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold2

# Revision 1.1's layout ends with a last repair of hold and slew on the
# routed database, which routes only the nets that it changes (CSUM_FIX=1,
# set in mk/rev1_1.mk); release 1.0's goes from the threshold swap to the
# final stage, as released.
CSUM_FIX ?= 0
ifeq ($(CSUM_FIX),1)
VT_OUTPUT := 5_5_vt
VT_ARGS := CSUM_VT_OUTPUT=$(VT_OUTPUT)
FINAL_FROM := fix
else
VT_OUTPUT := 5_route
VT_ARGS :=
FINAL_FROM := vt
endif

# LVT to SLVT swaps on the extracted parasitics, which need no new wires
vt: eco-hold
	$(STAGE) vt $(RESULTS)/$(VT_OUTPUT).odb $(RESULTS)/5_4_eco_hold2.odb $(RESULTS)/5_4_eco_hold2.spef flow/scripts/vt_swap.tcl \
	  flow/scripts/eco_common.tcl $(SDC_FILES) -- \
	  $(ORFS) run $(VT_ARGS) RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt

# hold and slew repair, and a route of the changed nets (CSUM_FIX=1 only)
fix: vt
	$(STAGE) fix $(RESULTS)/5_route.odb $(RESULTS)/5_5_vt.odb $(RESULTS)/5_4_eco_hold2.spef flow/scripts/eco_fix.tcl \
	  flow/scripts/eco_common.tcl $(SDC_FILES) -- \
	  $(ROUTE_LOCK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix

# final report and GDS
final: $(FINAL_FROM)
	$(STAGE) final $(RESULTS)/6_final.gds $(RESULTS)/5_route.odb flow/config.mk flow/route.mk flow/scripts/final_rc.tcl -- \
	  $(ORFS) do-finish do-gds

# the project's own checks on a final layout:
# $(call own_checks,FINAL,SCAN DESCRIPTION,START DATABASE,CPUS)
# Each check runs when one before it fails, and any failure fails the target
# (the third whole run stopped after the clock report and left the cell
# report out).
own_checks = status=0; \
	CSUM_SCAN_ODB=$(1).odb CSUM_SCAN_DESCRIPTION=$(2) taskset -c $(4) openroad -no_init -exit -threads 4 flow/scripts/scan_description.tcl || status=1; \
	taskset -c $(4) tools/scan_shift.py $(1).v $(2) --models models/*.sv --work $(dir $(2))dft/scan_shift || status=1; \
	taskset -c $(4) tools/xcheck.py $(1).v --models models/*.sv --work $(dir $(2))dft/xcheck || status=1; \
	CSUM_CLOCK_ODB=$(1).odb CSUM_CLOCK_SPEF=$(1).spef taskset -c $(4) openroad -no_init -exit -threads 4 tools/clock_report.tcl || status=1; \
	CSUM_CELL_START=$(3) CSUM_CELL_FINAL=$(1).odb CSUM_SCAN_DESCRIPTION=$(2) taskset -c $(4) openroad -no_init -exit tools/cell_report.tcl || status=1; \
	exit $$status

F := $(RESULTS)/6_final
SCAN := $(RESULTS)/csum_scan.txt
own-checks: final
	$(call own_checks,$(F),$(SCAN),$(RESULTS)/2_floorplan.odb,$(CPUS))

# Release 1.0 and revision 1.1 (mk/rev1_1.mk) are laid out side by side, and
# then signed off side by side, each on its own CPUs (CPUS and REV_CPUS). A
# detailed route takes about 24 GB at eight threads, and two at once do not
# fit in this 47 GB machine, so the routing stages of the two layouts take
# turns on a lock (ROUTE_LOCK in the route, eco and eco-hold stages). The
# sign-off command runs even when an own check fails, and any failure fails
# the target. SIGNOFF_ARGS=--record writes each configuration's figures to
# its record.
signoff:
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 final rev1_1 || { echo "signoff: the layouts failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "signoff: both layouts built in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -k -j2 signoff-1.0 signoff-1.1

signoff-1.0: final
	status=0; start=$$(date +%s); \
	taskset -c $(CPUS) signoff run signoff/csum.toml --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff-1.0: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

early: checks
	taskset -c $(CPUS) signoff run signoff/csum.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff-early

check-floorplan: place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_START=$(RESULTS)/2_floorplan.odb taskset -c $(CPUS) tools/check_floorplan

# placement picture, scan flops coloured by unit
picture: place
	CSUM_PICTURE_ODB=$(RESULTS)/3_place.odb CSUM_PICTURE_BOXES=$(REPORTS)/3_place_boxes.txt \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	taskset -c $(CPUS) klayout -zz -rd boxes=$(REPORTS)/3_place_boxes.txt -rd picture=$(REPORTS)/3_place.png \
	  -r flow/scripts/picture.py

# cell density and macros of the final layout, which the routed picture hides
density-picture: final
	CSUM_PICTURE_ODB=$(F).odb CSUM_PICTURE_BOXES=$(REPORTS)/6_final_density.txt \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit tools/density_picture.tcl
	taskset -c $(CPUS) klayout -zz -rd boxes=$(REPORTS)/6_final_density.txt -rd picture=$(REPORTS)/6_final_density.png \
	  -r tools/density_picture.py

# congestion map of the global route (needs the GUI, so it runs under xvfb-run)
congestion: grt
	CSUM_CONGESTION_PICTURE=$(CURDIR)/$(REPORTS)/5_1_grt_congestion.png xvfb-run -a $(ORFS) \
	  OPENROAD_CMD='openroad -gui -exit -threads 1' run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_congestion

design:
	taskset -c $(DESIGN_CPUS) signoff run signoff/csum.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-design

ci: design design-1.1 checks early check-floorplan

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps

# test, hand-off views and proofs, each in a file of its own
-include mk/*.mk

# cells and flops by unit, from a hierarchical synthesis beside the flow
.PHONY: units
UNITS := build/units
units:
	LAYER_CHECKERS=$(LAYER_CHECKERS) DONT_USE='$(DONT_USE)' FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(CPUS) tools/unit_cells.sh $(UNITS) $(wildcard $(REPORTS)/synth_stat.txt)
