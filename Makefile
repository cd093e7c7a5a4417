# Saffron-DIR build. Every stage writes under build/ and is redone when the content of its inputs changes.

SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/saffron_dir.toml
SIGNOFF_OUT := build/signoff-runs

.PHONY: all test bench lint model signoff ci clean

all: final views

include flow/flow.mk
include model/model.mk
include own.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module saffron_dir -f rtl/files.f models/*.v tb/cells/*.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

test:
	bash .ci/run

# SIGN-OFF
SIGNOFF_JOBS ?= 12
signoff: final views
	signoff run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out build/signoff/saffron_dir; \
	  status=$$?; $(MAKE) own-checks; own=$$?; exit $$(( status || own ))

clean:
	rm -rf build/*
