# Cancan-TRE block

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute route eco gds views early check-floorplan check-floorplan-bad equivalence picture picture-route clean FORCE

include tools/tools.mk

FLOW := build/flow
KIT_ECO := build/kit_eco
RTL_FILES ?= rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SCRIPTS := flow/setup.tcl flow/kit.tcl flow/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SIGNOFF_CONFIG := signoff/cancan_tre.toml
ROUTER_ENV = FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/cancan_tre.v

# Content sums: a stage is redone only when the sum of its inputs changes, not when a date moves
define content_sum
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) | sed 's/^\([0-9a-f]*\) .*/\1/' > $$new; \
	  echo "$(RTL_FILES)" >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
$(FLOW)/sums/synth: $(RTL_FILES) tools/synth.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	$(content_sum)

$(FLOW)/synth/cancan_tre.v: $(FLOW)/sums/synth
	@mkdir -p $(FLOW)/synth
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW)/synth/files.f
	$(SYNTHESIS_RUN) $(FLOW)/synth $(FLOW)/synth/files.f constraints/func.sdc > $(FLOW)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/synth/synth.log
	@awk '/^  [A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) /{n++; if ($$1 ~ /_SL$$/) s++} \
	  END {printf "synthesis: %d cells, %d SLVT (%.1f%%)\n", n, s, 100*s/n}' $@ | tee $(FLOW)/synth/flavours.rpt

synth: $(FLOW)/synth/cancan_tre.v

# Layout stages, each from the database of the one before
# Usage: $(call stage,NAME,SCRIPT,PREVIOUS DATABASE,EXTRA INPUTS,RUN COMMAND VARIABLE)
define stage
$(FLOW)/sums/$(1): $(3) flow/$(2).tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(4) FORCE
	$$(content_sum)

$(FLOW)/$(1).odb: $(FLOW)/sums/$(1)
	@mkdir -p $(FLOW)/logs
	$(ROUTER_ENV) $$($(or $(5),ROUTER_RUN)) flow/$(2).tcl > $(FLOW)/logs/$(1).log 2>&1 || (tail -20 $(FLOW)/logs/$(1).log; exit 1)
	@grep -E '^(Cells|Core|Macro row|Pins|scan|Slow corner)' $(FLOW)/logs/$(1).log || true
endef

$(eval $(call stage,2_floorplan,floorplan,$(FLOW)/synth/cancan_tre.v))
$(eval $(call stage,3_taps,taps,$(FLOW)/2_floorplan.odb))
$(eval $(call stage,4_pins,pins,$(FLOW)/3_taps.odb,flow/pin_order.txt))
$(eval $(call stage,5_grid,grid,$(FLOW)/4_pins.odb))
$(eval $(call stage,6_scan,scan_swap,$(FLOW)/5_grid.odb))
$(eval $(call stage,7_place,place,$(FLOW)/6_scan.odb,flow/scan_stitch.tcl flow/macro_registers.tcl flow/lane_config_regions.tcl flow/queue_regions.tcl flow/placement_regions_remove.tcl tools/repair_settings.tcl tools/placement_seed.tcl))
$(eval $(call stage,8_cts,cts,$(FLOW)/7_place.odb,tools/repair_settings.tcl tools/router_commands.tcl))
$(eval $(call stage,9_groute,groute,$(FLOW)/8_cts.odb,tools/repair_settings.tcl tools/wire_estimate.tcl))
# Detailed routing runs on eight threads, a fixed count so that its result repeats
$(eval $(call stage,10_route,route,$(FLOW)/9_groute.odb,tools/router_commands.tcl,ROUTER_RUN_WIDE))
$(eval $(call stage,11_eco,eco,$(FLOW)/10_route.odb,flow/useful_skew.tcl tools/router_commands.tcl tools/eco_repair_settings.tcl,ROUTER_RUN_WIDE))

# Committed pin order, written again only on request
.PHONY: pin-order
pin-order:
	python3 flow/pin_order.py flow/pin_order.txt

floorplan: $(FLOW)/6_scan.odb
place: $(FLOW)/7_place.odb
cts: $(FLOW)/8_cts.odb
groute: $(FLOW)/9_groute.odb
route: $(FLOW)/10_route.odb
eco: $(FLOW)/11_eco.odb

# GDS: the routed DEF merged with the cells' layouts
# The memories have no layout in the kit, so their cells stay empty. The technology file's LEF paths count from
# the DEF's folder, so it is written there.
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
# Usage: $(call merge_gds,FOLDER OF THE FINAL DEF,LOG)
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(1)/cancan_tre.lyt --reference-dir $(1) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x32.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cancan_tre -rd in_def=$(1)/cancan_tre.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd out_file=$(1)/cancan_tre.part.gds -rd tech_file=$(1)/cancan_tre.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2) 2>&1 || (tail -20 $(2); exit 1)
	mv $(1)/cancan_tre.part.gds $(1)/cancan_tre.gds
endef

$(FLOW)/final/cancan_tre.gds: $(FLOW)/11_eco.odb
	$(call merge_gds,$(FLOW)/final,$(FLOW)/logs/gds.log)

gds: $(FLOW)/final/cancan_tre.gds

# Hand-off views: layout, abstract, netlist and pin order, the constraints of each mode, and a timing model and
# parasitics per corner
# A first session writes what the corners share, and each corner then runs in a session of its own.
VIEW_CORNERS := SS FF TT
VIEW_FILES := cancan_tre.gds cancan_tre.lef cancan_tre.v cancan_tre_pin_order.txt cancan_tre_func.sdc \
  cancan_tre_shift.sdc $(foreach corner,$(VIEW_CORNERS),cancan_tre_$(corner).lib cancan_tre_$(corner).spef)
CHECK_VIEWS = tclsh flow/check_views.tcl
.PHONY: views-bad

# Usage: $(call write_views,BUILD FOLDER,ENVIRONMENT OF THE VIEW SCRIPTS)
# The views go to BUILD FOLDER/views, from BUILD FOLDER/final for the layout and the netlist.
define write_views
	rm -rf $(1)/views $(1)/views_work && mkdir -p $(1)/views $(1)/views_work $(1)/logs
	cp $(1)/final/cancan_tre.gds $(1)/final/cancan_tre.v $(1)/views/
	@start=$$(date +%s); \
	FLOW_BUILD=$(1) $(2) $(ROUTER_RUN) flow/views_shared.tcl > $(1)/logs/views_shared.log 2>&1 \
	  || { tail -20 $(1)/logs/views_shared.log; exit 1; }; \
	grep -E '^(views: database|pin order: )' $(1)/logs/views_shared.log; \
	echo "views: shared views in $$(( $$(date +%s) - start )) s"
	rm -f $(1)/views_work/shared.spef
	grep -v '^set_driving_cell' $(1)/views/cancan_tre_func.sdc > $(1)/views_work/model_func.sdc
	@if ! grep -q '^set_load' $(1)/views_work/model_func.sdc; then echo "views: model_func.sdc has no loads"; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  FLOW_BUILD=$(1) $(2) VIEWS_DIR=$(1)/views VIEWS_CORNER=$$corner VIEWS_MODEL_SDC=$(1)/views_work/model_func.sdc \
	    $(ROUTER_RUN) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	  echo "views: corner $$corner in $$(( $$(date +%s) - start )) s"; \
	done
	$(CHECK_VIEWS) $(1)/views $(VIEW_FILES)
endef

# Views of both databases: the frozen design's in build/flow/views, the kit update ECO's in build/kit_eco/views
views: frozen-views kit-eco-views

.PHONY: frozen-views kit-eco-views
frozen-views: $(FLOW)/final/cancan_tre.gds
	$(call write_views,$(FLOW),)

# The kit update ECO's views: its database, the updated Liberty views and the updated extraction rules
kit-eco-views: $(KIT_ECO)/final/cancan_tre.gds
	$(call write_views,$(KIT_ECO),$(KIT_ECO_VIEWS_ENV))

# Timing of the views at one corner: model arcs against the block's own paths, the slack at the ports and
# between the clocks on the written constraints, the model written with the input drivers, and the model in a
# top of one instance
# Reads the views of the last make views.
VIEWS_TIMING_CORNER ?= SS
VIEWS_TOP = sta -no_splash -exit flow/views_top.tcl

# Usage: $(call time_views,BUILD FOLDER,ENVIRONMENT OF THE VIEW SCRIPTS)
define time_views
	FLOW_BUILD=$(1) $(2) VIEWS_CORNER=$(VIEWS_TIMING_CORNER) $(ROUTER_RUN) flow/views_arcs.tcl > $(1)/logs/views_arcs.log 2>&1 \
	  || { tail -20 $(1)/logs/views_arcs.log; exit 1; }
	@grep '^views arcs: ' $(1)/logs/views_arcs.log
	FLOW_BUILD=$(1) $(2) VIEWS_CORNER=$(VIEWS_TIMING_CORNER) $(ROUTER_RUN) flow/views_ports.tcl > $(1)/logs/views_ports.log 2>&1 \
	  || { tail -20 $(1)/logs/views_ports.log; exit 1; }
	@grep '^views ports: ' $(1)/logs/views_ports.log
	rm -rf $(1)/views_work/driven && mkdir -p $(1)/views_work/driven
	FLOW_BUILD=$(1) $(2) VIEWS_DIR=$(1)/views_work/driven VIEWS_CORNER=$(VIEWS_TIMING_CORNER) \
	  VIEWS_MODEL_SDC=$(1)/views/cancan_tre_func.sdc $(ROUTER_RUN) flow/views.tcl > $(1)/logs/views_driven.log 2>&1 \
	  || { tail -20 $(1)/logs/views_driven.log; exit 1; }
	@if cmp -s $(1)/views/cancan_tre_$(VIEWS_TIMING_CORNER).lib $(1)/views_work/driven/cancan_tre_$(VIEWS_TIMING_CORNER).lib; then \
	  echo "views-timing: the $(VIEWS_TIMING_CORNER) model written with the input drivers is the same file"; \
	else echo "views-timing: the $(VIEWS_TIMING_CORNER) model written with the input drivers differs in \
	  $$(diff $(1)/views/cancan_tre_$(VIEWS_TIMING_CORNER).lib $(1)/views_work/driven/cancan_tre_$(VIEWS_TIMING_CORNER).lib | grep -c '^<') lines"; fi
	rm -f $(1)/views_work/driven/*.spef
	FLOW_BUILD=$(1) VIEWS_CORNER=$(VIEWS_TIMING_CORNER) $(VIEWS_TOP) > $(1)/logs/views_top.log 2>&1 \
	  || { tail -20 $(1)/logs/views_top.log; exit 1; }
	@grep '^views top: ' $(1)/logs/views_top.log
endef

KIT_ECO_VIEWS_ENV = VIEWS_DATABASE=$(KIT_ECO)/12_kit_eco.odb VIEWS_LIBERTY_DIR=$(KIT_ECO)/kit/lib \
  VIEWS_RCX_RULES=$(KIT_ECO)/kit/rcx_patterns.rules
.PHONY: views-timing kit-eco-views-timing
views-timing:
	$(call time_views,$(FLOW),)

kit-eco-views-timing:
	$(call time_views,$(KIT_ECO),$(KIT_ECO_VIEWS_ENV))

# The bad case lacks one view, holds an empty one, reads constraints from outside and has a broken pin line
VIEWS_BAD := tests/cases/views_bad
VIEWS_BAD_FAULTS := 'cancan_tre_TT.spef is missing' 'cancan_tre_FF.lib is empty' \
  'cancan_tre_func.sdc line [0-9]* reads /opt/signoff/sdc.tcl, outside' \
  'cancan_tre_shift.sdc line [0-9]* reads ../../../constraints/common.sdc, outside' \
  'cancan_tre_pin_order.txt line [0-9]* cannot be read'
views-bad:
	@mkdir -p build/views_bad
	@if $(CHECK_VIEWS) $(VIEWS_BAD) $(VIEW_FILES) > build/views_bad/check.log; then \
	  cat build/views_bad/check.log; echo "views-bad: the check passed the bad views"; exit 1; fi
	@cat build/views_bad/check.log
	@for fault in $(VIEWS_BAD_FAULTS); do \
	  if ! grep -q "^check-views: $$fault" build/views_bad/check.log; then \
	    echo "views-bad: the check did not report: $$fault"; exit 1; fi; \
	done
	@echo "views-bad: the check failed each fault of the bad views, as it must"

# Checks of the floorplan and scan targets, on the placed design and on a bad case that must fail
PICTURE = openroad -no_splash -exit -threads 4 flow/picture.tcl
CHECK_FLOORPLAN = openroad -no_splash -exit -threads 4 flow/check_floorplan.tcl

check-floorplan: $(FLOW)/7_place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW)/2_floorplan.def CHECK_PLACED_DEF=$(FLOW)/7_place.def \
	  CHECK_SETTINGS=flow/settings.tcl $(CHECK_FLOORPLAN)

BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	@if CHECK_FLOORPLAN_DEF=$(BAD_FLOORPLAN)/layout.def CHECK_PLACED_DEF=$(BAD_FLOORPLAN)/layout.def \
	  CHECK_SETTINGS=$(BAD_FLOORPLAN)/settings.tcl $(CHECK_FLOORPLAN); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed the bad floorplan, as it must"; fi

# Early sign-off on the placed DEF
early: $(FLOW)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/7_place.def --out build/signoff/cancan_tre.early

# Equivalence of the last netlist of the flow with the RTL
EQUIVALENCE_DIR := $(FLOW)/equivalence
equivalence: $(FLOW)/11_eco.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	tclsh flow/kit_list.tcl liberty SS > $(EQUIVALENCE_DIR)/in/liberty.txt
	$(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_DIR)/in/liberty.txt $(RTL_FILES)
	$(EQUIVALENCE_NETLIST) scan_out $(FLOW)/final/cancan_tre.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(FLOW)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(EQUIVALENCE_RUN) $(EQUIVALENCE_DIR)

# Pictures of the placed design: the grid, and the placement density
picture: $(FLOW)/7_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/7_place.def PICTURE_WIDTH=1200 PICTURE_LAYERS=M5,M9 \
	  PICTURE_PNG=$(abspath $(FLOW))/7_place.png $(PICTURE) > $(FLOW)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/7_place.def PICTURE_WIDTH=1200 PICTURE_LAYERS= \
	  PICTURE_HEATMAP="Placement Density" PICTURE_PNG=$(abspath $(FLOW))/7_place_density.png $(PICTURE) >> $(FLOW)/logs/picture.log 2>&1
	@ls $(FLOW)/7_place.png $(FLOW)/7_place_density.png

# Picture of the routed design, placement density and macros
picture-route: $(FLOW)/11_eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final/cancan_tre.def PICTURE_WIDTH=800 PICTURE_LAYERS= \
	  PICTURE_HEATMAP="Placement Density" PICTURE_PNG=$(abspath $(FLOW))/final/route.png $(PICTURE) > $(FLOW)/logs/picture_route.log 2>&1
	@ls $(FLOW)/final/route.png

# Picture of the kit update ECO
.PHONY: picture-kit-eco
picture-kit-eco: $(KIT_ECO)/12_kit_eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(KIT_ECO)/final/cancan_tre.def PICTURE_WIDTH=800 PICTURE_LAYERS= \
	  PICTURE_HEATMAP="Placement Density" PICTURE_PNG=$(abspath $(KIT_ECO))/final/route.png $(PICTURE) > $(KIT_ECO)/logs/picture.log 2>&1

# Slack of every end on the global routes against the extracted routed design, and the layer values of both
# The estimate routes the global-route database again as detailed routing does. Outside CI.
CORRELATE := $(FLOW)/correlate
CORRELATE_RUN = FLOW_BUILD=$(FLOW) $(ROUTER_RUN) flow/correlate.tcl
.PHONY: correlate
correlate: $(FLOW)/10_route.odb
	@mkdir -p $(FLOW)/logs
	CORRELATE_STAGE=9_groute CORRELATE_MODEL=estimate CORRELATE_NAME=estimate $(CORRELATE_RUN) \
	  > $(FLOW)/logs/correlate_estimate.log 2>&1 || (tail -20 $(FLOW)/logs/correlate_estimate.log; exit 1)
	CORRELATE_STAGE=10_route CORRELATE_MODEL=extract CORRELATE_NAME=extract $(CORRELATE_RUN) \
	  > $(FLOW)/logs/correlate_extract.log 2>&1 || (tail -20 $(FLOW)/logs/correlate_extract.log; exit 1)
	@grep -h '^correlate:' $(FLOW)/logs/correlate_estimate.log $(FLOW)/logs/correlate_extract.log
	python3 flow/wire_fit.py ends $(CORRELATE)/extract/ends.txt $(CORRELATE)/estimate/ends.txt > $(CORRELATE)/ends.rpt
	python3 flow/wire_fit.py compare $(CORRELATE)/estimate/wires_slow.spef $(CORRELATE)/extract/wires.spef \
	  > $(CORRELATE)/nets.rpt
	python3 flow/wire_fit.py fit $(FLOW)/10_route.def $(CORRELATE)/extract/wires.spef > $(CORRELATE)/layers.rpt
	@cat $(CORRELATE)/ends.rpt $(CORRELATE)/nets.rpt $(CORRELATE)/layers.rpt | grep -v '^wire-fit: reading' 

# Local cell density of the repaired routed design along the rows, held to the 70% that the kit update needs,
# with the width that the kit update's swaps add in each bin
DENSITY_RUN = $(ROUTER_RUN) flow/density.tcl
.PHONY: density check-density-bad
density: $(FLOW)/11_eco.odb
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	python3 eco/kit_update.py $(FLOW)/kit_update > $(FLOW)/logs/density_kit.log 2>&1 \
	  || (tail -5 $(FLOW)/logs/density_kit.log; exit 1)
	DENSITY_DESIGN=$(FLOW)/11_eco.odb DENSITY_SWAPS=$(FLOW)/kit_update/banned.tsv DENSITY_REPORT=$(FLOW)/reports/density.rpt \
	  $(DENSITY_RUN) > $(FLOW)/logs/density.log 2>&1; status=$$?; grep '^density:' $(FLOW)/logs/density.log; exit $$status

check-density-bad:
	@mkdir -p build
	@if DENSITY_DESIGN=tests/cases/density_bad/layout.def DENSITY_REPORT=build/density_bad.rpt $(DENSITY_RUN) > build/density_bad.log 2>&1; then \
	  echo "check-density-bad: the check passed a row over the limit"; exit 1; \
	elif grep '^density: FAIL, 1 bins over 70%' build/density_bad.log; then \
	  echo "check-density-bad: the check failed the crowded row, as it must"; \
	else tail -5 build/density_bad.log; echo "check-density-bad: the check did not run to its end"; exit 1; fi

# Picture of global route congestion, from OpenROAD's own global route of the routed stage's DEF at the flow's reserve
GROUTE_RESERVE = $(shell sed -n 's/^set groute_reserve {\(.*\)}$$/\1/p' flow/setup.tcl)
.PHONY: picture-congestion
picture-congestion: $(FLOW)/9_groute.odb
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/9_groute.def PICTURE_RESERVE="$(GROUTE_RESERVE)" PICTURE_WIDTH=1400 \
	  PICTURE_PNG=$(abspath $(FLOW))/9_groute_congestion.png openroad -no_splash -exit -threads 4 flow/congestion_picture.tcl \
	  > $(FLOW)/logs/picture_congestion.log 2>&1 || (tail -20 $(FLOW)/logs/picture_congestion.log; exit 1)
	@ls $(FLOW)/9_groute_congestion.png

# Kit update trial on a copy of the placed design, which a later rebuild cannot change under it
ECO := build/eco
.PHONY: eco-trial
eco-trial: $(FLOW)/7_place.odb
	rm -rf $(ECO) && mkdir -p $(ECO)/placed
	cp $(FLOW)/7_place.odb $(FLOW)/7_place.def $(ECO)/placed/
	cp $(FLOW)/sums/7_place $(ECO)/placed/7_place.sum
	python3 eco/kit_update.py $(ECO)/kit
	ECO_BUILD=$(ECO) $(ROUTER_RUN) eco/extraction_check.tcl > $(ECO)/extraction_check.log 2>&1 \
	  || (grep -E '^extraction check' $(ECO)/extraction_check.log; tail -5 $(ECO)/extraction_check.log; exit 1)
	@grep -E '^extraction check: (PASS|every)' $(ECO)/extraction_check.log
	FLOW_BUILD=$(ECO)/placed ECO_BUILD=$(ECO) $(ROUTER_RUN) eco/trial.tcl > $(ECO)/trial.log 2>&1 \
	  || (tail -20 $(ECO)/trial.log; exit 1)
	FLOW_BUILD=$(ECO)/placed ECO_BUILD=$(ECO) ECO_TRIAL_UPDATE=0 $(ROUTER_RUN) eco/trial.tcl > $(ECO)/control.log 2>&1 \
	  || (tail -20 $(ECO)/control.log; exit 1)
	@cat $(ECO)/reports_trial/trial.rpt $(ECO)/reports_control/control.rpt

# Kit update ECO on a copy of the frozen routed database
# The copy and the derived views are made afresh on every run, so that a rebuild of the frozen flow cannot change
# them under the ECO. The extraction check first proves the derived rules on the placed design.
KIT_ECO_START ?= $(FLOW)/11_eco.odb
KIT_ECO_PLACED ?= $(FLOW)/7_place.odb
KIT_ECO_SCRIPTS := eco/kit_eco.tcl tools/router_commands.tcl eco/kit_update.py eco/extraction_check.tcl flow/kit.tcl flow/settings.tcl \
  tools/eco_repair_settings.tcl
.PHONY: kit-eco kit-eco-gds kit-eco-checks check-banned check-banned-bad check-extraction-bad kit-eco-equivalence

# The sum lies outside the ECO's folder, which every run empties.
$(FLOW)/sums/kit_eco: $(KIT_ECO_START) $(KIT_ECO_PLACED) $(KIT_ECO_SCRIPTS) $(CONSTRAINTS) FORCE
	$(content_sum)

$(KIT_ECO)/12_kit_eco.odb: $(FLOW)/sums/kit_eco
	rm -rf $(KIT_ECO) && mkdir -p $(KIT_ECO)/frozen $(KIT_ECO)/placed $(KIT_ECO)/logs
	cp $(KIT_ECO_START) $(KIT_ECO)/frozen/11_eco.odb
	cp $(KIT_ECO_START:.odb=.def) $(KIT_ECO)/frozen/11_eco.def
	cp $(KIT_ECO_PLACED) $(KIT_ECO)/placed/7_place.odb
	python3 eco/kit_update.py $(KIT_ECO)/kit > $(KIT_ECO)/logs/kit_update.log 2>&1 \
	  || (tail -5 $(KIT_ECO)/logs/kit_update.log; exit 1)
	@grep -E '^kit_update: (banned|.* Liberty views)' $(KIT_ECO)/logs/kit_update.log
	ECO_BUILD=$(KIT_ECO) $(ROUTER_RUN) eco/extraction_check.tcl > $(KIT_ECO)/logs/extraction_check.log 2>&1 \
	  || (grep -E '^extraction check' $(KIT_ECO)/logs/extraction_check.log; exit 1)
	@grep -E '^extraction check: (PASS|every)' $(KIT_ECO)/logs/extraction_check.log
	KIT_ECO_BUILD=$(KIT_ECO) $(ROUTER_RUN_WIDE) eco/kit_eco.tcl > $(KIT_ECO)/logs/kit_eco.log 2>&1 \
	  || (tail -20 $(KIT_ECO)/logs/kit_eco.log; exit 1)
	@cat $(KIT_ECO)/reports/kit_eco.rpt

$(KIT_ECO)/final/cancan_tre.gds: $(KIT_ECO)/12_kit_eco.odb
	$(call merge_gds,$(KIT_ECO)/final,$(KIT_ECO)/logs/gds.log)

kit-eco: $(KIT_ECO)/12_kit_eco.odb
kit-eco-gds: $(KIT_ECO)/final/cancan_tre.gds

# Banned instances in the ECO's netlist; the frozen netlist and a small committed one must fail
BANNED_CHECK = python3 checks/banned_cells.py --netlist $(1) --banned $(KIT_ECO)/kit/banned.tsv $(shell tclsh flow/kit_list.tcl lef)

check-banned: $(KIT_ECO)/12_kit_eco.odb
	$(call BANNED_CHECK,$(KIT_ECO)/final/cancan_tre.v)

check-banned-bad: $(KIT_ECO)/12_kit_eco.odb
	@for netlist in tests/cases/banned_present/netlist.v $(dir $(KIT_ECO_START))final/cancan_tre.v; do \
	  if $(call BANNED_CHECK,$$netlist); then \
	    echo "check-banned-bad: the check passed $$netlist"; exit 1; \
	  else echo "check-banned-bad: the check failed $$netlist, as it must"; fi; \
	done

# The extraction check given the kit's own rules as the updated ones must fail on every layer
check-extraction-bad: $(KIT_ECO)/12_kit_eco.odb
	@if ECO_BUILD=$(KIT_ECO) ECO_RULES_AFTER=$(KIT)/rcx_patterns.rules $(ROUTER_RUN) eco/extraction_check.tcl \
	  > $(KIT_ECO)/logs/extraction_check_bad.log 2>&1; then \
	  echo "check-extraction-bad: the check passed the kit's own rules"; exit 1; \
	elif grep -q '^extraction check: 6 layers failed' $(KIT_ECO)/logs/extraction_check_bad.log; then \
	  echo "check-extraction-bad: the check failed the kit's own rules on every layer, as it must"; \
	else tail -5 $(KIT_ECO)/logs/extraction_check_bad.log; echo "check-extraction-bad: the check did not run"; exit 1; fi

# Router violations and slack of the ECO, each passing only while signoff/pending lists its miss
.PHONY: check-kit-eco
check-kit-eco: $(KIT_ECO)/12_kit_eco.odb
	tclsh flow/check_route.tcl $(KIT_ECO)/reports/kit_eco_drc.rpt $(SIGNOFF_PENDING) kit_eco_drc_violations
	tclsh flow/check_slack.tcl $(KIT_ECO)/reports/kit_eco_wns.rpt $(SIGNOFF_PENDING) kit_eco_setup_slack kit_eco_hold_slack

# The project's own checks on the ECO's netlist and database, with the frozen flow's scan report
KIT_ECO_CHECK_VARS = CHECK_NETLIST=$(KIT_ECO)/final/cancan_tre.v CHECK_DATABASE=$(KIT_ECO)/12_kit_eco.odb CHECKS=build/checks/kit_eco
kit-eco-checks: $(KIT_ECO)/12_kit_eco.odb
	@status=0; \
	$(MAKE) --no-print-directory check-banned check-banned-bad check-extraction-bad check-kit-eco || status=1; \
	$(MAKE) --no-print-directory $(KIT_ECO_CHECK_VARS) checks checks-bad || status=1; \
	$(MAKE) --no-print-directory kit-eco-equivalence || status=1; \
	exit $$status

# Equivalence of the ECO's netlist with the frozen RTL
KIT_ECO_EQUIVALENCE_DIR := $(KIT_ECO)/equivalence
kit-eco-equivalence: $(KIT_ECO)/12_kit_eco.odb
	rm -rf $(KIT_ECO_EQUIVALENCE_DIR) && mkdir -p $(KIT_ECO_EQUIVALENCE_DIR)/in
	tclsh flow/kit_list.tcl liberty SS > $(KIT_ECO_EQUIVALENCE_DIR)/in/liberty.txt
	$(EQUIVALENCE_REFERENCE) $(KIT_ECO_EQUIVALENCE_DIR)/in/ref.v $(KIT_ECO_EQUIVALENCE_DIR)/in/liberty.txt $(RTL_FILES)
	$(EQUIVALENCE_NETLIST) scan_out $(KIT_ECO)/final/cancan_tre.v $(KIT_ECO_EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(FLOW)/synth/stages $(KIT_ECO_EQUIVALENCE_DIR)/in/stages
	$(EQUIVALENCE_RUN) $(KIT_ECO_EQUIVALENCE_DIR)

# Testbench and protocol models
include tb/tb.mk
include model/model.mk

# The project's own checks beside sign-off, each with the bad case that it must fail
include checks/checks.mk
.PHONY: own-checks
own-checks: check-proof check-proof-bad finish-idle finish-idle-bad checks checks-bad check-floorplan check-floorplan-bad density check-density-bad

# Sign-off: the whole command on the routed design, then the project's own scripts, for the frozen design and the ECO
# Every part always runs, and the target fails if any does.
SIGNOFF_OUT := build/signoff/cancan_tre
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
KIT_ECO_SIGNOFF_CONFIG := signoff/cancan_tre_eco.toml
KIT_ECO_SIGNOFF_OUT := build/signoff/cancan_tre_eco
.PHONY: signoff signoff-command kit-eco-signoff-command
signoff-command: $(FLOW)/final/cancan_tre.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

kit-eco-signoff-command: $(KIT_ECO)/final/cancan_tre.gds
	signoff run $(KIT_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(KIT_ECO_SIGNOFF_OUT)

# The frozen design signs off first, then the kit update ECO on its routed database
signoff: $(FLOW)/final/cancan_tre.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory kit-eco-signoff-command || status=1; \
	$(MAKE) --no-print-directory kit-eco-checks || status=1; \
	exit $$status

# Continuous integration: sign-off's function checks, then the flow at full size through detailed routing and the repair ECO
SIGNOFF_PENDING := signoff/pending
LAYOUT_CHECKS := placement,macros,grid,routing,constrained,sdc,exceptions,slack
.PHONY: ci ci-function ci-flow ci-layout check-slack check-slack-bad check-route check-route-bad check-eco

ci: ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory check-proof check-proof-bad finish-idle finish-idle-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/cancan_tre.function

ci-flow:
	$(MAKE) --no-print-directory synth floorplan place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-slack check-slack-bad early
	$(MAKE) --no-print-directory groute
	$(MAKE) --no-print-directory check-groute check-overflow-bad
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory check-route check-route-bad
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory check-eco equivalence

# The routed design against sign-off's layout and timing checks; misses pass only while signoff/pending lists them
ci-layout: $(FLOW)/11_eco.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out build/signoff/cancan_tre.layout

# Global route overflow, route violations and slack, each passing only while signoff/pending lists its miss
.PHONY: check-groute check-overflow-bad
check-groute: $(FLOW)/9_groute.odb
	tclsh flow/check_overflow.tcl $(FLOW)/reports/groute_congestion_final.rpt $(SIGNOFF_PENDING) groute_overflow
	tclsh flow/check_slack.tcl $(FLOW)/reports/groute_wns.rpt $(SIGNOFF_PENDING) groute_setup_slack groute_hold_slack

check-route: $(FLOW)/10_route.odb
	tclsh flow/check_route.tcl $(FLOW)/reports/route_drc.rpt $(SIGNOFF_PENDING) route_drc_violations
	tclsh flow/check_slack.tcl $(FLOW)/reports/route_wns.rpt $(SIGNOFF_PENDING) route_setup_slack route_hold_slack

check-eco: $(FLOW)/11_eco.odb
	tclsh flow/check_route.tcl $(FLOW)/reports/eco_drc.rpt $(SIGNOFF_PENDING) eco_drc_violations
	tclsh flow/check_slack.tcl $(FLOW)/reports/eco_wns.rpt $(SIGNOFF_PENDING) eco_setup_slack eco_hold_slack

check-route-bad:
	@if tclsh flow/check_route.tcl tests/cases/route_bad/drc.rpt tests/cases/route_bad/pending route_drc_violations; then \
	  echo "check-route-bad: the check passed unlisted route violations"; exit 1; \
	else echo "check-route-bad: the check failed the unlisted route violations, as it must"; fi

check-overflow-bad:
	@if tclsh flow/check_overflow.tcl tests/cases/overflow_bad/congestion.rpt tests/cases/overflow_bad/pending groute_overflow; then \
	  echo "check-overflow-bad: the check passed an unlisted overflow"; exit 1; \
	else echo "check-overflow-bad: the check failed the unlisted overflow, as it must"; fi

# Placed setup slack passes only while signoff/pending lists it
check-slack: $(FLOW)/7_place.odb
	tclsh flow/check_slack.tcl $(FLOW)/reports/place_wns.rpt $(SIGNOFF_PENDING) place_setup_slack

check-slack-bad:
	@if tclsh flow/check_slack.tcl tests/cases/slack_bad/place_wns.rpt tests/cases/slack_bad/pending place_setup_slack; then \
	  echo "check-slack-bad: the check passed an unlisted miss"; exit 1; \
	else echo "check-slack-bad: the check failed the unlisted miss, as it must"; fi
	@if tclsh flow/check_slack.tcl tests/cases/hold_bad/groute_wns.rpt tests/cases/hold_bad/pending groute_setup_slack groute_hold_slack; then \
	  echo "check-slack-bad: the check passed an unlisted hold miss"; exit 1; \
	else echo "check-slack-bad: the check failed the unlisted hold miss, as it must"; fi


clean:
	rm -rf $(FLOW) $(KIT_ECO) build/signoff/cancan_tre.early
