# Juvisy-PMS: RTL to GDS for the pms hard macro
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/pms.toml

.PHONY: help test ci model-test vectors bench mutants early signoff lint four-state scan-shift power-windows

help:
	@echo "make test       what CI runs: model tests, bench and mutants, flow through global placement, early sign-off"
	@echo "make bench      signoff's lock, design and bench checks on the RTL"
	@echo "make place      synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make cts        clock trunk, regional trees and timing repair"
	@echo "make route      global and detailed routing"
	@echo "make gds        fill, final database and GDS"
	@echo "make views      hand-off views from the routed database"
	@echo "make clock-report  insertion, skew, gate enables and gated share per region"
	@echo "make signoff    every stage to GDS, then the whole sign-off and the project's own checks"

test: ci

ci: model-test bench four-state ci-flow early check-placed

# reference model
model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) tests/cases/generate.py

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
lint:
	verilator --lint-only -Wall -Wno-fatal --bbox-unsup --top-module pms $$($(PYTHON) scripts/design_files.py) \
	  tb/models/fakeram7_128x64.sv $(KIT_VERILOG)/fakeram7_256x34.v $(KIT_VERILOG)/fakeram_256x64.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# a pattern through every scan chain of the routed netlist
scan-shift:
	scripts/scan_shift.sh
	scripts/scan_shift.sh --self-test

# standard-cell power of the workload's idle window against its full-load window
power-windows:
	scripts/power_windows.sh

# no control output unknown after any reset, in a four-state simulator
four-state:
	scripts/four_state.sh
	scripts/four_state.sh --self-test

# sign-off checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/pms

-include flow/flow.mk
-include flow/views.mk
