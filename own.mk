# PROJECT CHECKS AFTER SIGN-OFF
SHELL := /bin/bash
OWN_FLOW_BUILD   ?= $(or $(FLOW_BUILD),build/saffron_dir)
OWN_BUILD        ?= build/own-checks
OWN_TOP          ?= saffron_dir
OWN_NETLIST      ?= $(OWN_FLOW_BUILD)/6_final/$(OWN_TOP).v
OWN_ODB          ?= $(OWN_FLOW_BUILD)/6_final/$(OWN_TOP).odb
OWN_DEF          ?= $(OWN_FLOW_BUILD)/6_final/$(OWN_TOP).def
OWN_CHAINS       ?= $(OWN_FLOW_BUILD)/6_final/scan_chains.txt
OWN_LEF          ?= $(OWN_FLOW_BUILD)/views/$(OWN_TOP).lef
OWN_PIN_ORDER    ?= flow/$(OWN_TOP).pin_order.csv
OWN_RTL_FILES    ?= rtl/files.f
OWN_FUNC_SDC     ?= constraints/$(OWN_TOP).func.sdc
OWN_SHIFT_SDC    ?= constraints/$(OWN_TOP).shift.sdc
OWN_MACRO_MODELS ?= $(wildcard models/fakeram_*.v models/fakeregfile_*.v)
OWN_THREADS      ?= 4

# LIMITS
SLVT_MAX_PCT     ?= 28
MAX_UTIL_PCT     ?= 60
SCAN_CHAINS      ?= 16
# Skew and insertion limits per clock, as NAME=SKEW_PS:INSERTION_PS, with :MACRO_LEAD_PS where the
# memories' clock pins have their own target ahead of the registers. A clock without one fails.
# Limits of the plan's section "Scan and clock gating", in ps
CLOCK_LIMITS_FUNC  ?= clk=60:450:100 cfg_clk=100:600
CLOCK_LIMITS_SHIFT ?= scan_clk=150:600:100

OWN_CHECKS := slvt reserved-tracks lef clock-tree-func clock-tree-shift scan-shift reset-xsim reset-xsim-rtl reset-fanout
MODEL_OPTIONS = $(foreach model,$(OWN_MACRO_MODELS),--model $(model))
OWN_LOG = $(OWN_BUILD)/$@.log

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@mkdir -p $(OWN_BUILD); failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(OWN_CHECKS)"

own-slvt:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/check_slvt.py $(OWN_NETLIST) --top $(OWN_TOP) --max-pct $(SLVT_MAX_PCT) \
	  2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-reserved-tracks:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/check_reserved_tracks.py $(if $(wildcard $(OWN_DEF)),--def $(OWN_DEF),--odb $(OWN_ODB)) \
	  --layer M7 --every 3 --work $(OWN_BUILD)/reserved_tracks 2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-lef:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/check_lef.py $(OWN_LEF) --macro $(OWN_TOP) --config flow/config.mk --pin-order $(OWN_PIN_ORDER) \
	  2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-clock-tree-func own-clock-tree-shift: own-clock-tree-%:
	@mkdir -p $(OWN_BUILD)
	ODB_FILE=$(OWN_ODB) MODE=$* MAX_UTIL_PCT=$(MAX_UTIL_PCT) \
	  SDC_FILES="$(if $(filter func,$*),$(OWN_FUNC_SDC),$(OWN_SHIFT_SDC))" \
	  CLOCK_LIMITS="$(if $(filter func,$*),$(CLOCK_LIMITS_FUNC),$(CLOCK_LIMITS_SHIFT))" \
	  FREE_PORTS="$(if $(filter shift,$*),scan_en)" \
	  openroad -exit -no_init -no_splash -threads $(OWN_THREADS) scripts/check_clock_tree.tcl \
	  > $(OWN_LOG) 2>&1; status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $(OWN_LOG); \
	  if [ $$status -eq 0 ] && ! tail -n 1 $(OWN_LOG) | grep -q '^CLOCK TREE PASS'; then status=1; fi; \
	  if ! grep -q '^CLOCK TREE ' $(OWN_LOG); then echo "CLOCK TREE FAIL: mode $*: openroad ended without a verdict"; fi; \
	  exit $$status

own-scan-shift:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/scan_shift_sim.py $(OWN_NETLIST) --chains $(OWN_CHAINS) --top $(OWN_TOP) \
	  --expect-chains $(SCAN_CHAINS) $(MODEL_OPTIONS) --threads $(OWN_THREADS) \
	  --work $(OWN_BUILD)/scan_shift 2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-reset-xsim:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/reset_xsim.py --netlist $(OWN_NETLIST) --top $(OWN_TOP) $(MODEL_OPTIONS) \
	  --work $(OWN_BUILD)/reset_xsim 2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-reset-xsim-rtl:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/reset_xsim.py --rtl $(OWN_RTL_FILES) --top $(OWN_TOP) $(MODEL_OPTIONS) \
	  --work $(OWN_BUILD)/reset_xsim_rtl 2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

own-reset-fanout:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/check_reset_fanout.py --rtl $(OWN_RTL_FILES) --top $(OWN_TOP) $(MODEL_OPTIONS) \
	  --work $(OWN_BUILD)/reset_fanout 2>&1 | tee $(OWN_LOG); exit $${PIPESTATUS[0]}

# FLOORPLAN FIGURES
# Crossbar wires and slack, M7 use and the clock at the port registers from the routed database, then
# the sign-off figures that the floorplan note quotes from the run's report.
FIGURES_ODB        ?= $(OWN_ODB)
FIGURES_SPEF       ?= $(OWN_FLOW_BUILD)/6_final/$(OWN_TOP).spef
FIGURES_CLOCK_TREE ?= 1
FIGURES_REPORT     ?= build/signoff/$(OWN_TOP)

.PHONY: floorplan-figures
floorplan-figures:
	@mkdir -p $(OWN_BUILD)
	ODB_FILE=$(FIGURES_ODB) SPEF_FILE=$(FIGURES_SPEF) CLOCK_TREE_BUILT=$(FIGURES_CLOCK_TREE) \
	  openroad -python -exit -no_init -no_splash -threads $(OWN_THREADS) scripts/floorplan_figures.py \
	  > $(OWN_BUILD)/floorplan_figures.log 2>&1; status=$$?; \
	  grep -v -e '^\[INFO' -e '^\[WARNING' $(OWN_BUILD)/floorplan_figures.log; \
	  if [ $$status -eq 0 ] && ! tail -n 1 $(OWN_BUILD)/floorplan_figures.log | grep -q '^FLOORPLAN FIGURES DONE'; then \
	    echo "FLOORPLAN FIGURES FAIL: openroad ended without the figures"; status=1; fi; \
	  [ $$status -eq 0 ] || exit $$status
	python3 scripts/signoff_figures.py --report $(FIGURES_REPORT) 2>&1 | tee $(OWN_BUILD)/signoff_figures.log; \
	  exit $${PIPESTATUS[0]}

# HAND-OFF VIEWS READ BACK
# Each view is read in a fresh session of its own tool.
VIEWS_DIR        ?= $(OWN_FLOW_BUILD)/views
READ_BACK_VIEWS  := lef liberty_slow liberty_fast netlist spef sdc_func sdc_shift pins

.PHONY: read-back-views
read-back-views:
	@mkdir -p $(OWN_BUILD); failed=""; \
	for view in $(READ_BACK_VIEWS); do \
	  log=$(OWN_BUILD)/read_back_$$view.log; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW=$$view openroad -exit -no_init -no_splash -threads $(OWN_THREADS) \
	    scripts/read_back_views.tcl > $$log 2>&1; status=$$?; \
	  grep -v -e '^\[INFO' -e '^\[WARNING' -e '^$$' $$log | tail -n 4; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^READ BACK PASS'; then failed="$$failed $$view"; fi; \
	done; \
	log=$(OWN_BUILD)/read_back_gds.log; \
	klayout -b -r scripts/read_back_gds.py -rd gds=$(VIEWS_DIR)/$(OWN_TOP).gds -rd design=$(OWN_TOP) > $$log 2>&1; \
	  status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^READ BACK PASS'; then failed="$$failed gds"; fi; \
	if [ -n "$$failed" ]; then echo "READ BACK FAIL:$$failed"; exit 1; fi; \
	echo "READ BACK PASS: $(READ_BACK_VIEWS) gds"

# CELLS PER UNIT
# Synthesis as in the flow, with the plan's units kept as modules, for the plan's unit table.
UNITS_BUILD ?= $(OWN_BUILD)/synth_units

.PHONY: synth-units
synth-units: $(KIT_STAMP)
	@mkdir -p $(UNITS_BUILD)
	UNITS_BUILD=$(UNITS_BUILD) yosys -c scripts/synth_units.tcl > $(UNITS_BUILD)/synth.log 2>&1 || \
	  { tail -n 20 $(UNITS_BUILD)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_BUILD)/stat.rpt
