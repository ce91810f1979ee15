# Juvisy-PMS: RTL to GDS for the pms hard macro
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/pms.toml
SIGNOFF_CORES := 8

.PHONY: help test ci model-test vectors bench mutants early signoff lint four-state scan-shift power-windows \
  gate-check gate-check-rtl bench-faults block-figures routed-checks handoff

help:
	@echo "make test       what CI runs: model tests, bench and mutants, gate check, flow through global placement, early sign-off"
	@echo "make bench      signoff's lock, design and bench checks on the RTL"
	@echo "make bench-faults  one-line faults in copies of the RTL, each caught by its bench run"
	@echo "make place      synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make cts        clock trunk, regional trees and timing repair"
	@echo "make route      global and detailed routing"
	@echo "make gds        fill, final database and GDS"
	@echo "make views      hand-off views from the routed database"
	@echo "make clock-report  insertion, skew, gate enables and gated share per region"
	@echo "make power-windows  idle and full-load power by region, and the idle share against full load"
	@echo "make gate-check     each regional gate closed when idle and open for commands, routed netlist and mutants"
	@echo "make gate-check-rtl the same on the RTL, with the mutants"
	@echo "make signoff    every stage to GDS and the views, then the whole sign-off and the project's own checks"
	@echo "make routed-checks  scan shift, four-state, clock report, gate check, block figures, power and views on the routed block"
	@echo "make handoff    copy the hand-off reports of the routed block into handoff/"

test: ci

ci: model-test bench bench-faults four-state gate-check-rtl ci-flow early check-placed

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

# idle and full-load power by region, and the idle share of standard-cell
# power; the reports go to PMS_HANDOFF (build/handoff/power by default)
power-windows:
	scripts/power_windows.sh

# no control output unknown after any reset, in a four-state simulator
four-state:
	scripts/four_state.sh
	scripts/four_state.sh --self-test

# each regional gate closed in the workload's idle window and open for its
# commands; the three gate mutants under tests/gate_mutants must fail
gate-check:
	scripts/gate_check.sh
	scripts/gate_check.sh --self-test

gate-check-rtl:
	scripts/gate_check.sh --rtl
	scripts/gate_check.sh --self-test

# one-line faults in copies of the RTL, each caught by the bench run that its
# patch under tests/bench_faults names; the self-test's patch changes no
# behaviour and must be reported as not caught
bench-faults:
	scripts/bench_faults.sh
	scripts/bench_faults.sh --self-test

# sign-off checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# constraints, macros and taps on the global placement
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
ROUTED_CHECKS := scan-shift four-state clock-report gate-check block-figures power-windows views-check
routed-checks:
	@status=0; for check in $(ROUTED_CHECKS); do \
	  echo "== make $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL make $$check"; status=1; }; \
	done; exit $$status

# every stage to GDS and the views, the whole sign-off in both modes, then
# the project's own checks and the records; a failing step does not stop the
# ones after it. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
# The project's checks run beside the sign-off, each with its own threads.
signoff: gds views
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(MAKE) --no-print-directory -k routed-checks worst-paths pictures > $(BUILD)/signoff/routed_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pms || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/routed_checks.log; \
	exit $$status

# Hand-off reports from the routed block's checks, committed under handoff/
HANDOFF := handoff
handoff:
	@for report in $(BUILD)/handoff/clock/clock_SS.txt $(BUILD)/handoff/clock/clock_FF.txt \
	  $(BUILD)/handoff/clock/clock_stages.txt $(BUILD)/handoff/power/power_full.txt \
	  $(BUILD)/handoff/power/power_idle.txt $(BUILD)/views/check/summary.txt; do \
	  test -f $$report || { echo "FAIL no $$report: run make routed-checks first"; exit 1; }; done
	mkdir -p $(HANDOFF)/clock $(HANDOFF)/power $(HANDOFF)/views
	cp $(BUILD)/handoff/clock/clock_SS.txt $(BUILD)/handoff/clock/clock_FF.txt \
	  $(BUILD)/handoff/clock/clock_stages.txt $(HANDOFF)/clock/
	cp $(BUILD)/handoff/power/power_full.txt $(BUILD)/handoff/power/power_idle.txt $(HANDOFF)/power/
	cp $(BUILD)/views/check/summary.txt $(HANDOFF)/views/views_check.txt
	cp $(BUILD)/views/pms.lef $(foreach corner,SS FF TT,$(BUILD)/views/pms_$(corner).lib $(BUILD)/views/pms_$(corner)_early.lib) \
	  views/

-include flow/flow.mk
-include flow/views.mk

# The project's scripts read the released block's results
export PMS_RESULTS := $(FLOW_RESULTS)
