# Pupuke-DBF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
CONFIG := signoff/pupuke_dbf.toml

# flow locations
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK := $(ROOT)/build/flow
RESULTS := $(WORK)/results/asap7/pupuke_dbf/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/asap7/pupuke_dbf/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/pupuke_dbf/$(FLOW_VARIANT)
STAMPS := $(WORK)/stamps/$(FLOW_VARIANT)
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# stage inputs
RTL := rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl flow/clock_gate_map.v flow/synth_scan.tcl flow/pupuke_dbf.sdc constraints/func.sdc
FLOORPLAN_INPUTS := $(RESULTS)/1_2_yosys.v flow/config.mk flow/pupuke_dbf.sdc constraints/func.sdc flow/pupuke_dbf.pins \
  flow/floorplan_plan.tcl flow/floorplan_pins.tcl flow/macro_place.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_order.tcl flow/scan_stitch.tcl flow/place_connect.tcl
PLACE_INPUTS := $(RESULTS)/3_3_place_gp.odb flow/config.mk flow/place_connect.tcl
CTS_INPUTS := $(RESULTS)/3_place.odb flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/stage_report.tcl \
  flow/clock_wire_rc.tcl flow/port_registers.tcl \
  flow/pupuke_dbf.sdc constraints/func.sdc
GRT_INPUTS := $(RESULTS)/4_cts.odb flow/config.mk flow/grt_layers.tcl flow/grt_finish.tcl flow/stage_report.tcl flow/hold_mend.tcl \
  flow/clock_drive.tcl
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb flow/config.mk
ECO_INPUTS := $(RESULTS)/5_route.odb flow/config.mk flow/extract.tcl flow/shift_hold.tcl flow/eco.tcl flow/eco_route.tcl flow/grt_layers.tcl \
  flow/eco_finish.tcl flow/clock_drive.tcl flow/port_registers.tcl \
  flow/stage_report.tcl constraints/shift.sdc
RECOVER_INPUTS := $(RESULTS)/5_4_eco.odb flow/config.mk flow/extract.tcl flow/vt_recover.tcl flow/stage_report.tcl
FINAL_INPUTS := $(RESULTS)/5_5_recover.odb flow/config.mk flow/final_prepare.tcl flow/final_finish.tcl flow/stage_report.tcl
VIEW_INPUTS := $(RESULTS)/6_final.odb flow/config.mk flow/write_views.tcl constraints/func.sdc constraints/shift.sdc

# hand-off views
VIEWS := $(ROOT)/build/views
VIEW_FILES := $(VIEWS)/pupuke_dbf.gds $(VIEWS)/pupuke_dbf.lef $(VIEWS)/pupuke_dbf_slow.lib $(VIEWS)/pupuke_dbf_fast.lib \
  $(VIEWS)/pupuke_dbf.v $(VIEWS)/pupuke_dbf_slow.spef $(VIEWS)/pupuke_dbf_fast.spef $(VIEWS)/pupuke_dbf_func.sdc \
  $(VIEWS)/pupuke_dbf_shift.sdc

# The project's own sign-off scripts, as make targets; scripts/checks.mk adds them to this list.
FLOW_CHECKS := check
SIGNOFF_CHECKS :=
-include scripts/checks.mk

.PHONY: all cases model bench pins synth floorplan global-place place cts grt route final gds views place-checks place-report \
  image image-routed image-units image-clock early check ci-flow ci ir-place signoff signoff-checks-listed clean FORCE

all: place

# model and bench
cases:
	$(MAKE) -f model/Makefile cases

model:
	$(MAKE) -f model/Makefile selftest

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Write the west and south pin order from the interface port table.
pins:
	tclsh scripts/pin_order.tcl doc/interface.rst flow/pupuke_dbf.pins

# Renew a stage's stamp only when the content of its inputs or settings changed, so that a stage is redone for a change and never for a touch.
# Paths are written relative to the checkout, so that a database copied from another checkout is taken as built.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2) | sed 's| $(ROOT)/| |'; echo '$(3)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(DONT_USE) $(VERILOG_FILES))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE))

$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(DONT_USE))

$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),$(DONT_USE))

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS),$(DONT_USE) $(CTS_SETTINGS))

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_INPUTS),$(DONT_USE) $(GRT_SETTINGS))

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS),$(DONT_USE))

$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	$(call stamp,eco,$(ECO_INPUTS),$(DONT_USE) $(ECO_SETTINGS))

$(STAMPS)/recover: $(RESULTS)/5_4_eco.odb FORCE
	$(call stamp,recover,$(RECOVER_INPUTS),$(DONT_USE) $(RECOVER_SETTINGS))

$(STAMPS)/final: $(RESULTS)/5_5_recover.odb FORCE
	$(call stamp,final,$(FINAL_INPUTS),$(DONT_USE))

$(STAMPS)/views: $(RESULTS)/6_final.odb FORCE
	$(call stamp,views,$(VIEW_INPUTS),$(DONT_USE))

# synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/synth_scan.tcl RUN_LOG_NAME_STEM=1_3_scan
	grep -q "^synth_scan: passed" $(LOGS)/1_3_scan.log
	@grep -A200 "^=== pupuke_dbf" $(REPORTS)/synth_stat.txt | grep -E "cells$$|Chip area" | head -2

synth: $(RESULTS)/1_synth.odb

# floorplan, macros, taps, power grid and scan flops
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# global placement
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(RESULTS)/3_3_place_gp.odb

# repair and detailed placement
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# clock tree, with setup and hold repair on the built tree
# Every clock net is held to CTS_CLOCK_SLEW at the slow corner on the clock wire estimate, which leaves room for the spread between that estimate and the extraction (doc/plan.rst, Clock tree).
# Port registers are hung on a clock net of their own branch within CTS_PORT_REACH_UM where they lie farther than the specification's 44.45 ps (5% of the period) less CTS_PORT_SKEW_MARGIN from the mean register arrival.
CTS_CLOCK_SLEW := 48
CTS_SETTINGS := CTS_CLOCK_SLEW=$(CTS_CLOCK_SLEW) CTS_PORT_SKEW=44.45 CTS_PORT_SKEW_MARGIN=3 CTS_PORT_REACH_UM=60
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts $(CTS_SETTINGS)
	grep "^cts_finish: " $(LOGS)/4_1_cts.log | tail -8

cts: $(RESULTS)/4_cts.odb

# global route, with repair on its parasitics
# Repair in the hook instead of the stock step, whose hold repair stalled on shift-path endpoints: the worst stayed at -29.2 ps for over 600 iterations while buffers were still added.
# Clock nets are held to 56 ps on the guides, whose clock wire delay read about 10% over the extraction on route 1.
# Data loads are held to 220 ps on the guides (SLEW_MARGIN of 31.25% off Liberty's 320 ps), because the extraction read wire-bound loads at up to 1.31 times their guide slew, and the routed repair, which places buffers by a placement estimate, can leave such nets whole.
GRT_SETTINGS := SKIP_INCREMENTAL_REPAIR=1 GRT_HOLD_BUFFER_PERCENT=0.4 GRT_CLOCK_SLEW=56 SLEW_MARGIN=31.25
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt $(GRT_SETTINGS)
	grep "^grt_finish: " $(LOGS)/5_1_grt.log

grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill cells
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# repair on the extracted routed database, with incremental routing of the nets it breaks; clock tree pins are held to 54 ps at the slow corner, 10% under the 60 ps bar
# Port registers are held 10 ps inside the specification's 44.45 ps (5% of the period) from the mean clock arrival. Shift-mode hold misses are mended to a 10 ps margin, and each hand-placed hold buffer is counted as 10 ps, under the 12.8 ps that Liberty gives BUFx2 RVT at FF at its smallest slew and load.
# Functional hold on the extracted wires of the finished repair is mended to the shift mode's 10 ps, which leaves the top room for the clock entry and wires that it adds to the block's hold paths.
# The last round of the check on the extraction only checks, so that the stage ends on a routed database that it has timed.
ECO_FINISH_ROUNDS := 3
ECO_SETTINGS := ECO_FINISH_ROUNDS=$(ECO_FINISH_ROUNDS) ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=5 ECO_CLOCK_SLEW=54 ECO_CLOCK_LIMIT=60 ECO_ROUTE_END_ITERATION=16 \
  ECO_PORT_SKEW=44.45 ECO_PORT_SKEW_MARGIN=10 ECO_SHIFT_HOLD_MARGIN=10 ECO_HOLD_BUFFER_DELAY=10 ECO_EXTRACTED_HOLD_MARGIN=10
# Route a repaired database. Where the router stops on pins without an access point (DRT-1231), route again with the wires of those pins' nets taken off too, up to three times.
define eco_route
rm -f $(RESULTS)/$(2)_clear.txt; \
for attempt in 1 2 3; do \
  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(2) ECO_ROUTE_DB=$(1) ECO_ROUTE_CLEAR=$(RESULTS)/$(2)_clear.txt \
    $(ECO_SETTINGS) && break; \
  grep -q "DRT-1231" $(LOGS)/$(2).log && [ $$attempt -lt 3 ] || exit 1; \
  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOGS)/$(2).log >> $(RESULTS)/$(2)_clear.txt; \
  echo "eco_route: attempt $$attempt stopped on pins without access points: $$(tr '\n' ' ' < $(RESULTS)/$(2)_clear.txt)"; \
done; \
grep -q "^eco_route: done" $(LOGS)/$(2).log
endef
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract EXTRACT_DB=5_route.odb \
	  EXTRACT_SPEF=$(RESULTS)/5_4_eco_before.spef
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_4_shift_hold $(ECO_SETTINGS)
	grep "^shift_hold: " $(LOGS)/5_4_shift_hold.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS)
	grep "^eco" $(LOGS)/5_4_eco.log | tail -20
	$(call eco_route,5_4_eco_edit.odb,5_4_eco_route)
	for round in $$(seq 1 $(ECO_FINISH_ROUNDS)); do \
	  rm -f $(RESULTS)/5_4_eco_finish_edit.odb; \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_finish_extract_$$round EXTRACT_DB=5_4_eco.odb \
	    EXTRACT_SPEF=$(RESULTS)/5_4_eco_finish.spef || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_4_eco_finish_$$round ECO_FINISH_ROUND=$$round \
	    ECO_FINISH_SPEF=$(RESULTS)/5_4_eco_finish.spef $(ECO_SETTINGS) || exit 1; \
	  grep "^eco_finish: " $(LOGS)/5_4_eco_finish_$$round.log; \
	  [ -f $(RESULTS)/5_4_eco_finish_edit.odb ] || break; \
	  $(call eco_route,5_4_eco_finish_edit.odb,5_4_eco_finish_route_$${round}) || exit 1; \
	done

eco: $(RESULTS)/5_4_eco.odb

# threshold swaps: SLVT twins on the paths that miss setup by 5 ps on the extracted wires, then regular-threshold twins wherever setup keeps 8 ps at every corner and the loads stay 10% under Liberty's 320 ps slew
# Drivers whose loads still read over that bar then take faster twins, where hold through them keeps the routed repair's 10 ps.
RECOVER_SETTINGS := VT_SETUP_MARGIN=5 VT_SETUP_FLOOR=8 VT_THRESHOLDS=120,80,50,30,15 VT_SLEW_LIMIT=320 VT_SLEW_MARGIN=10 VT_HOLD_FLOOR=10
$(RESULTS)/5_5_recover.odb: $(STAMPS)/recover
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_recover_extract EXTRACT_DB=5_4_eco.odb \
	  EXTRACT_SPEF=$(RESULTS)/5_4_eco.spef
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_5_recover $(RECOVER_SETTINGS)
	grep "^vt_recover" $(LOGS)/5_5_recover.log

recover: $(RESULTS)/5_5_recover.odb

# extraction and the final report, on the recovered database
$(RESULTS)/6_final.odb: $(STAMPS)/final
	cp $(RESULTS)/5_5_recover.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	grep "^final_finish: " $(LOGS)/6_report.log

final: $(RESULTS)/6_final.odb

# layout
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

# Write each corner's Liberty and SPEF in a session with that corner alone, because with both loaded the fast view takes the slow clock-to-output.
$(VIEWS)/stamp: $(STAMPS)/views $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEWS_DIR=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEWS_DIR=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_func CORNERS=slow VIEWS_DIR=$(VIEWS) VIEW_MODE=func
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_shift CORNERS=slow VIEWS_DIR=$(VIEWS) VIEW_MODE=shift
	cp $(RESULTS)/6_final.gds $(VIEWS)/pupuke_dbf.gds
	ls $(VIEW_FILES)
	touch $@

views: $(VIEWS)/stamp

# Check the constraints, macros and supplies on the globally placed database.
place-checks: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	  CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb
	grep -q "^place_checks: passed" $(LOGS)/place_checks.log

# slack at both corners, Vt mix and worst paths after placement
place-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_DATABASE=$(RESULTS)/3_place.odb

# layout picture of the placed database
image: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(RESULTS)/3_place.odb IMAGE_FILE=$(REPORTS)/placed.png \
	  openroad -no_splash -exit scripts/layout_image.tcl

# layout picture of the routed database
image-routed: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(RESULTS)/6_final.odb IMAGE_FILE=$(REPORTS)/routed.png IMAGE_ROUTED=1 \
	  openroad -no_splash -exit scripts/layout_image.tcl

# unit and clock pictures of the routed database, with slow-corner arrivals from the hand-off SPEF
IMAGES := runs/images
IMAGE_TABLES := $(REPORTS)/layout_tables.txt
IMAGE_CAPTION ?= $(FLOW_VARIANT)/6_final.odb, drawn at commit $(shell git rev-parse --short HEAD)
DRAW_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_TABLES=$(IMAGE_TABLES) IMAGE_CAPTION='$(IMAGE_CAPTION)' \
  klayout -z -r scripts/layout_draw.py

$(IMAGE_TABLES): $(RESULTS)/6_final.odb $(VIEWS)/stamp scripts/layout_tables.tcl
	IMAGE_DATABASE=$(RESULTS)/6_final.odb IMAGE_TABLES=$@.part IMAGE_SPEF=$(VIEWS)/pupuke_dbf_slow.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit scripts/layout_tables.tcl
	mv $@.part $@

image-units: $(IMAGE_TABLES)
	IMAGE_PICTURE=units IMAGE_FILE=$(IMAGES)/units.png $(DRAW_IMAGE)

image-clock: $(IMAGE_TABLES)
	IMAGE_PICTURE=clock IMAGE_FILE=$(IMAGES)/clock_tree.png $(DRAW_IMAGE)
	IMAGE_PICTURE=arrival IMAGE_FILE=$(IMAGES)/clock_arrival.png $(DRAW_IMAGE)

# constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# floorplan and scan targets
check: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb
	grep -q "^floorplan_check: passed" $(LOGS)/floorplan_check.log

# the flow as CI runs it
ci-flow: place-checks

# every check that CI runs
ci:
	bash scripts/ci.sh

# static IR drop on the placed database
ir-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/ir_placed.tcl RUN_LOG_NAME_STEM=ir_placed \
	  IR_DATABASE=$(RESULTS)/3_place.odb IR_REPORT_DIR=$(REPORTS) IR_BANK_MW=5.0 IR_PARAM_MW=4.0
	grep -q "^ir_placed: passed" $(LOGS)/ir_placed.log

# Stop before the build where no own check is listed, because a check that can't run fails.
signoff-checks-listed:
	@if [ -z "$(strip $(SIGNOFF_CHECKS))" ]; then echo "signoff: no own checks listed in SIGNOFF_CHECKS"; exit 1; fi

# Build to GDS and the views, then run the sign-off command and every own check side by side, and fail where any fails.
# The own checks write only under build/checks and the flow's logs and reports, and the sign-off command only under its own folder, so they share no file; the command's output goes to its log and is shown when it ends.
SIGNOFF_ARGS ?=
SIGNOFF_LOG := build/signoff_run.log
signoff: signoff-checks-listed views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	echo "signoff: sign-off command started (process $$signoff_pid, log $(SIGNOFF_LOG))"; \
	for target in $(FLOW_CHECKS) $(SIGNOFF_CHECKS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	wait $$signoff_pid || { echo "signoff: the sign-off command failed"; status=1; }; \
	cat $(SIGNOFF_LOG); \
	echo "signoff: exit $$status"; \
	exit $$status

clean:
	rm -rf $(WORK) $(VIEWS)
