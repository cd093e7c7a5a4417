# Saffron-DIR build. Every stage writes under build/ and is redone when the content of its inputs changes.

SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/saffron_dir.toml
SIGNOFF_OUT := build/signoff-runs

.PHONY: all test bench lint model signoff ci clean occupancy function-rate-unchecked

all: final views

include flow/flow.mk
include model/model.mk
include own.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module saffron_dir -f rtl/files.f models/*.v tb/cells/*.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Coverage, mutants and the netlist runs need every bench run to pass, and the workload run misses the
# sustained rate, so these checks are also run on a design file whose workload run leaves that check
# out. The design file is written from design.json.
RATE_UNCHECKED_DESIGN := build/design.rate_unchecked.json
RATE_UNCHECKED_CHECKS ?= design,bench,coverage,mutants

function-rate-unchecked:
	@mkdir -p build
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  runs = d["bench"]["plusargs"]; i = runs.index("+test=workload"); runs[i] += " +rate_unchecked"; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(RATE_UNCHECKED_DESIGN)
	signoff run $(CONFIG) -D design_file=$(RATE_UNCHECKED_DESIGN) -D power_workload=test=workload,rate_unchecked --only $(RATE_UNCHECKED_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/rate-unchecked

# Collector occupancy by phase, from a monitor bound into the design, on the saturation run and on
# the directed occupancy run, whose window holds every collection
OCCUPANCY_BUILD ?= build/occupancy
OCCUPANCY_JOBS ?= 4
OCCUPANCY_FILES = $(shell cat rtl/files.f) models/*.v tb/cells/*.sv tb/saffron_dir_tb.sv tb/collector_occupancy.sv
OCCUPANCY_RUNS ?= saturation occupancy
OCCUPANCY_ARGS_occupancy ?= +occupancy_skip=0 +occupancy_window=0

occupancy:
	@mkdir -p $(OCCUPANCY_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --output-groups $(OCCUPANCY_JOBS) --output-split-cfuncs 1000 \
	  -j $(OCCUPANCY_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module saffron_dir_tb \
	  --Mdir $(OCCUPANCY_BUILD)/obj -o bench $(OCCUPANCY_FILES) > $(OCCUPANCY_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(OCCUPANCY_BUILD)/build.log; echo "OCCUPANCY FAIL: the bench did not build"; exit 1; }
	@failed=""; \
	$(foreach run,$(OCCUPANCY_RUNS),echo "=== $(run)"; log=$(OCCUPANCY_BUILD)/$(run).log; \
	  $(OCCUPANCY_BUILD)/obj/bench +verilator+seed+1 +test=$(run) +period_ns=1.25 $(OCCUPANCY_ARGS_$(run)) > $$log 2>&1; \
	  grep -e '^OCCUPANCY' -e '^FIGURE' -e '^BENCH' -e 'Assertion' $$log; \
	  grep -q '^BENCH PASS' $$log && grep -q '^OCCUPANCY PASS' $$log || failed="$$failed $(run)";) \
	if [ -n "$$failed" ]; then echo "OCCUPANCY RUNS FAIL:$$failed"; exit 1; fi; \
	echo "OCCUPANCY RUNS PASS: $(OCCUPANCY_RUNS)"

test:
	bash .ci/run

# SIGN-OFF
SIGNOFF_JOBS ?= 12
signoff: final views
	signoff run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out build/signoff/saffron_dir; \
	  status=$$?; $(MAKE) own-checks; own=$$?; exit $$(( status || own ))

clean:
	rm -rf build/*
