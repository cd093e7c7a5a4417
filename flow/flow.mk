include flow/config.mk

export DESIGN RTL_FILE_LIST FLOW_BUILD THREADS PLATFORM_DIR ASAP7_USE_VT DONT_USE_CELLS
export SLOW_CORNER FAST_CORNER CLOCK_PERIOD_PS SLVT_MAX_PCT
export DIE_WIDTH DIE_HEIGHT CORE_ORIGIN CORE_WIDTH CORE_HEIGHT
export M7_TRACK_PITCH M7_TRACK_OFFSET M7_RESERVE_EVERY MACRO_HALO BANK_CHANNEL NORTH_BAND
export SCAN_CHAINS PLACE_DENSITY TARGET_UTIL_PCT MAX_UTIL_PCT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
STAGE_LOG = $(FLOW_BUILD)/logs

# RTL SOURCES
RTL_FILES = $(foreach file,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null),\
  $(if $(wildcard $(file)),$(file),$(dir $(RTL_FILE_LIST))$(file)))
SDC_FILES := constraints/$(DESIGN).common.sdc constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
PIN_FILES := flow/$(DESIGN).pin_order.csv flow/$(DESIGN).pin_groups.csv

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes; the stamp keeps its date otherwise.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

define run_stage
	@mkdir -p $(STAGE_LOG)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(STAGE_LOG)/$(1).log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(STAGE_LOG)/$(1).log; \
	  tail -n 1 $(STAGE_LOG)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(STAGE_LOG)/$(1).log; exit $$status; fi
endef

FORCE:

# KIT
KIT_STAMP := $(FLOW_BUILD)/kit/unpacked
$(KIT_STAMP):
	@mkdir -p $(@D)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_[SF][SF]_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	@for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do \
	  sed -e "s/^library *( *$$macro *)/library($${macro}_fast)/" $(PLATFORM_DIR)/lib/NLDM/$$macro.lib > $(@D)/$${macro}_fast.lib; \
	done
	@touch $@

# SYNTHESIS
SYNTH_OUT := $(FLOW_BUILD)/1_synth/$(DESIGN).v
$(FLOW_BUILD)/1_synth/inputs.sha256: $(KIT_STAMP) FORCE
	$(call content_stamp,$(RTL_FILE_LIST) $(RTL_FILES) flow/synth.tcl flow/setup.tcl,\
	  $(ASAP7_USE_VT) $(DONT_USE_CELLS) $(SLOW_CORNER) $(CLOCK_PERIOD_PS))

$(SYNTH_OUT): $(FLOW_BUILD)/1_synth/inputs.sha256 $(KIT_STAMP)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# FLOORPLAN
FLOORPLAN_OUT := $(FLOW_BUILD)/2_floorplan/$(DESIGN).odb
$(FLOW_BUILD)/2_floorplan/inputs.sha256: $(SYNTH_OUT) FORCE
	$(call content_stamp,$(SYNTH_OUT) flow/setup.tcl flow/session.tcl flow/floorplan.tcl flow/pins.tcl $(PIN_FILES) \
	  flow/pdn.tcl flow/scan.tcl flow/checks.tcl $(SDC_FILES),\
	  $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_ORIGIN) $(CORE_WIDTH) $(CORE_HEIGHT) $(M7_TRACK_PITCH) \
	  $(M7_TRACK_OFFSET) $(M7_RESERVE_EVERY) $(MACRO_HALO) $(BANK_CHANNEL) $(NORTH_BAND) $(DONT_USE_CELLS))

$(FLOORPLAN_OUT): $(FLOW_BUILD)/2_floorplan/inputs.sha256 $(SYNTH_OUT)
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

# GLOBAL PLACEMENT AND SCAN STITCHING
GLOBAL_OUT := $(FLOW_BUILD)/3_place/global.odb
$(FLOW_BUILD)/3_place/global.sha256: $(FLOORPLAN_OUT) FORCE
	$(call content_stamp,$(FLOORPLAN_OUT) flow/setup.tcl flow/session.tcl flow/place.tcl flow/scan.tcl flow/checks.tcl $(SDC_FILES),\
	  $(PLACE_DENSITY) $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(GLOBAL_OUT): $(FLOW_BUILD)/3_place/global.sha256 $(FLOORPLAN_OUT)
	$(call run_stage,3_1_global_place,$(OPENROAD_RUN) flow/place.tcl)

# PLACEMENT OPTIMIZATION
PLACE_OUT := $(FLOW_BUILD)/3_place/$(DESIGN).odb
$(FLOW_BUILD)/3_place/inputs.sha256: $(GLOBAL_OUT) FORCE
	$(call content_stamp,$(GLOBAL_OUT) flow/setup.tcl flow/session.tcl flow/resize.tcl flow/clone_gates.tcl $(SDC_FILES),)

$(PLACE_OUT): $(FLOW_BUILD)/3_place/inputs.sha256 $(GLOBAL_OUT)
	$(call run_stage,3_2_resize,$(OPENROAD_RUN) flow/resize.tcl)

# CLOCK TREE
CTS_OUT := $(FLOW_BUILD)/4_cts/$(DESIGN).odb
$(FLOW_BUILD)/4_cts/inputs.sha256: $(PLACE_OUT) FORCE
	$(call content_stamp,$(PLACE_OUT) flow/setup.tcl flow/session.tcl flow/clock.tcl flow/balance_leaves.tcl flow/scan.tcl \
	  $(SDC_FILES),$(SCAN_CHAINS))

$(CTS_OUT): $(FLOW_BUILD)/4_cts/inputs.sha256 $(PLACE_OUT)
	$(call run_stage,4_cts,$(OPENROAD_RUN) flow/clock.tcl)

# GLOBAL ROUTING AND REPAIR
GROUTE_OUT := $(FLOW_BUILD)/5_route/global.odb
$(FLOW_BUILD)/5_route/global.sha256: $(CTS_OUT) FORCE
	$(call content_stamp,$(CTS_OUT) flow/setup.tcl flow/session.tcl flow/checks.tcl flow/shift_hold.tcl flow/global_route.tcl \
	  flow/scan_out_gate.tcl $(SDC_FILES),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(SCAN_CHAINS))

$(GROUTE_OUT): $(FLOW_BUILD)/5_route/global.sha256 $(CTS_OUT)
	$(call run_stage,4_shift_hold,$(OPENROAD_RUN) flow/shift_hold.tcl)
	$(call run_stage,5_1_global_route,$(OPENROAD_RUN) flow/global_route.tcl)

# DETAILED ROUTING
ROUTE_OUT := $(FLOW_BUILD)/5_route/$(DESIGN).odb
$(FLOW_BUILD)/5_route/inputs.sha256: $(GROUTE_OUT) FORCE
	$(call content_stamp,$(GROUTE_OUT) flow/setup.tcl flow/session.tcl flow/checks.tcl flow/route.tcl,\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ROUTE_OUT): $(FLOW_BUILD)/5_route/inputs.sha256 $(GROUTE_OUT)
	$(call run_stage,5_2_detailed_route,$(OPENROAD_RUN) flow/route.tcl)

# ELECTRICAL ECO ON THE ROUTED DATABASE
# It comes ahead of the threshold swaps: where it changes cells, every net is routed again, and the
# swaps then judge the wires as they end.
ELECTRICAL_OUT := $(FLOW_BUILD)/5_route/electrical.odb
$(FLOW_BUILD)/5_route/electrical.sha256: $(ROUTE_OUT) FORCE
	$(call content_stamp,$(ROUTE_OUT) flow/setup.tcl flow/session.tcl flow/checks.tcl flow/eco_electrical.tcl \
	  flow/eco_electrical_route.tcl $(SDC_FILES),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ELECTRICAL_OUT): $(FLOW_BUILD)/5_route/electrical.sha256 $(ROUTE_OUT)
	$(call run_stage,5_3_eco_electrical,$(OPENROAD_RUN) flow/eco_electrical.tcl)
	$(call run_stage,5_4_eco_electrical_route,$(OPENROAD_RUN) flow/eco_electrical_route.tcl)

# THRESHOLD-SWAP ECO ON THE ROUTED DATABASE
ECO_OUT := $(FLOW_BUILD)/5_route/eco.odb
$(FLOW_BUILD)/5_route/eco.sha256: $(ELECTRICAL_OUT) FORCE
	$(call content_stamp,$(ELECTRICAL_OUT) flow/setup.tcl flow/session.tcl flow/checks.tcl flow/eco.tcl flow/eco_shift.tcl \
	  flow/eco_modes.tcl flow/hold_swaps.tcl flow/eco_apply.tcl $(SDC_FILES),)

$(ECO_OUT): $(FLOW_BUILD)/5_route/eco.sha256 $(ELECTRICAL_OUT)
	$(call run_stage,5_5_eco,$(OPENROAD_RUN) flow/eco.tcl)
	$(call run_stage,5_5_eco_shift,$(OPENROAD_RUN) flow/eco_shift.tcl)
	$(call run_stage,5_6_eco_apply,$(OPENROAD_RUN) flow/eco_apply.tcl)

# FILL AND GDS
FINAL_OUT := $(FLOW_BUILD)/6_final/$(DESIGN).gds
$(FLOW_BUILD)/6_final/inputs.sha256: $(ECO_OUT) FORCE
	$(call content_stamp,$(ECO_OUT) flow/setup.tcl flow/session.tcl flow/final.tcl flow/stream.py,$(ASAP7_USE_VT))

$(FINAL_OUT): $(FLOW_BUILD)/6_final/inputs.sha256 $(ECO_OUT)
	$(call run_stage,6_final,$(OPENROAD_RUN) flow/final.tcl)
	$(call run_stage,6_stream,python3 flow/stream.py)

# HAND-OFF VIEWS
VIEWS_OUT := $(FLOW_BUILD)/views/$(DESIGN).lef
$(FLOW_BUILD)/views/inputs.sha256: $(FINAL_OUT) FORCE
	$(call content_stamp,$(FINAL_OUT) flow/setup.tcl flow/session.tcl flow/views.tcl $(SDC_FILES) $(PIN_FILES),\
	  $(M7_TRACK_PITCH) $(M7_TRACK_OFFSET) $(M7_RESERVE_EVERY))

$(VIEWS_OUT): $(FLOW_BUILD)/views/inputs.sha256 $(FINAL_OUT)
	$(call run_stage,7_views_fast,VIEW_CORNER=fast $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,7_views_slow,VIEW_CORNER=slow $(OPENROAD_RUN) flow/views.tcl)

# The check's log is kept only when it passes, so a failed abstract is checked again on the next run.
VIEWS_CHECK := $(FLOW_BUILD)/views/lef_check.log
$(VIEWS_CHECK): $(VIEWS_OUT) scripts/check_lef.py scripts/pin_order.py $(PIN_FILES) flow/config.mk
	python3 scripts/check_lef.py $(VIEWS_OUT) --macro $(DESIGN) --config flow/config.mk \
	  --pin-order $(firstword $(PIN_FILES)) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# TARGETS
.PHONY: synth floorplan global-place place cts global-route route eco eco-electrical final views ci-flow check-floorplan picture picture-units
synth: $(SYNTH_OUT)
floorplan: $(FLOORPLAN_OUT)
global-place: $(GLOBAL_OUT)
place: $(PLACE_OUT)
cts: $(CTS_OUT)
global-route: $(GROUTE_OUT)
route: $(ROUTE_OUT)
eco: $(ECO_OUT)
eco-electrical: $(ELECTRICAL_OUT)
final: $(FINAL_OUT)
views: $(VIEWS_CHECK)

check-floorplan: $(GLOBAL_OUT)
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --def $(FLOW_BUILD)/3_place/global.def --chains $(FLOW_BUILD)/3_place/scan_chains.txt \
	  --pin-order $(firstword $(PIN_FILES)) --global-placement

ci-flow: $(GLOBAL_OUT) check-floorplan

# LAYOUT PICTURE
PICTURE_STAGE ?= 5_route/$(DESIGN)
PICTURE_WIDTH ?= 900
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_BUILD)/$(PICTURE_STAGE).odb PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_FILE=$(FLOW_BUILD)/$(PICTURE_STAGE).png $(OPENROAD_RUN) flow/picture.tcl

# ANALYSIS SCRIPT IN THE FLOW'S SETTINGS
# make run-tcl SCRIPT=file.tcl runs a script of one's own with every setting that the stages see.
.PHONY: run-tcl
run-tcl:
	$(OPENROAD_RUN) $(SCRIPT)

# UNIT PICTURE
# Either a database or a DEF can be drawn. The cells are coloured by unit and no wires are drawn.
UNITS_DESIGN ?= $(FLOW_BUILD)/$(PICTURE_STAGE).odb
UNITS_PICTURE ?= $(basename $(UNITS_DESIGN))_units.png
picture-units:
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1000 openroad -python -no_init -no_splash -exit \
	  flow/picture_units.py $(UNITS_DESIGN) $(UNITS_PICTURE)
	@ls -l $(UNITS_PICTURE)
