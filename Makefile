# Juvisy-PMS: RTL to GDS for the pms hard macro
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/pms.toml
SIGNOFF_CORES := 8

.PHONY: help test ci model-test vectors bench mutants early signoff lint four-state scan-shift power-windows \
  block-figures routed-checks

help:
	@echo "make test       what CI runs: model tests, bench and mutants, flow through global placement, early sign-off"
	@echo "make bench      signoff's lock, design and bench checks on the RTL"
	@echo "make place      synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make cts        clock trunk, regional trees and timing repair"
	@echo "make route      global and detailed routing"
	@echo "make gds        fill, final database and GDS"
	@echo "make views      hand-off views from the routed database"
	@echo "make clock-report  insertion, skew, gate enables and gated share per region"
	@echo "make signoff    every stage to GDS and the views, then the whole sign-off and the project's own checks"
	@echo "make routed-checks  scan shift, four-state, clock report, block figures and idle power on the routed block"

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# threshold-voltage shares (SLVT at most 35% of cells) and utilisation of the
# routed block; the self-test must fail under a limit below any share
BLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
block-figures:
	@mkdir -p $(BUILD)/figures
	@status=0; PMS_ODB=$(BLOCK_ODB) openroad -no_init -no_splash -exit scripts/block_figures.tcl \
	  > $(BUILD)/figures/block.log 2>&1 || status=1; \
	sed -n '/^Block figures/,$$p' $(BUILD)/figures/block.log; grep '^FAIL' $(BUILD)/figures/block.log; \
	if PMS_SLVT_LIMIT_PCT=-1 PMS_ODB=$(BLOCK_ODB) openroad -no_init -no_splash -exit scripts/block_figures.tcl \
	  > $(BUILD)/figures/self_test.log 2>&1; then echo "FAIL block-figures self-test passed under a limit of -1%"; status=1; \
	else grep -q '^FAIL SLVT share' $(BUILD)/figures/self_test.log \
	  || { echo "FAIL block-figures self-test failed for another reason"; tail -3 $(BUILD)/figures/self_test.log; status=1; }; fi; \
	exit $$status

# the project's own checks on the routed block
ROUTED_CHECKS := scan-shift four-state clock-report block-figures power-windows
routed-checks:
	@status=0; for check in $(ROUTED_CHECKS); do \
	  echo "== make $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL make $$check"; status=1; }; \
	done; exit $$status

# every stage to GDS and the views, the whole sign-off in both modes, then
# the project's own checks; a failing step does not stop the ones after it
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pms || status=1; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/views.mk
