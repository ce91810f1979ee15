# Physical flow through placement (ORFS on asap7)

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pms/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_THREADS := 8
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)" $(FLOW_OVERRIDES)

# Stage inputs
# ORFS takes the SDC at synthesis, but synthesis reads only the clock period
# from the configuration, so the floorplan stage copies in the current SDC.
FLOW_RTL := $(shell flow/rtl_files.py)
FLOW_SYNTH_INPUTS := $(FLOW_RTL) flow/config.mk flow/rtl_files.py
FLOW_FLOORPLAN_INPUTS := flow/floorplan.mk flow/scripts/regions.tcl flow/scripts/floorplan.tcl \
  flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl constraints/pms_func.sdc
FLOW_PLACE_INPUTS := flow/place.mk flow/scripts/regions.tcl flow/scripts/pins.tcl \
  flow/scripts/place.tcl flow/scripts/connect_supply.tcl

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when its hash moves.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(ORFS) $(FLOW_RTL)'; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place ci-flow place-ci check-placed flow-summary flow-force
flow-force:

$(FLOW_STAMPS)/synth.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/place.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_PLACE_INPUTS))

# Stages
synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	cp constraints/pms_func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CI: global placement, then the constraint, macro and supply checks
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory flow-summary FLOW_CHECKED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_UNLEGALISED=1

place-ci: ci-flow

FLOW_CHECKED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECKED_SDC ?= constraints/pms_func.sdc
FLOW_CHECKS ?= $(FLOW_WORK)/checks
FLOW_UNLEGALISED ?= 0
flow-summary:
	@mkdir -p $(FLOW_CHECKS)
	@status=0; \
	PMS_ODB=$(FLOW_CHECKED_ODB) PMS_SDC=$(FLOW_CHECKED_SDC) PMS_DEF=$(FLOW_CHECKS)/placed.def \
	PMS_SUMMARY=$(FLOW_CHECKS)/summary.txt PMS_FLOW_HOME=$(FLOW_HOME) \
	PMS_UNLEGALISED=$(FLOW_UNLEGALISED) PMS_CONGESTION=1 \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/ci_check.tcl \
	  > $(FLOW_CHECKS)/ci_check.log 2>&1 || status=1; \
	if grep -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* matched)' $(FLOW_CHECKS)/ci_check.log; then \
	  echo "FAIL a constraint matches nothing" >> $(FLOW_CHECKS)/summary.txt; status=1; fi; \
	grep -A12 'Final congestion report' $(FLOW_CHECKS)/ci_check.log | grep '^Total' \
	  | awk '{print "global route    usage " $$4 ", overflow H/V/total " $$5 $$6 $$7 $$8 $$9}' >> $(FLOW_CHECKS)/summary.txt; \
	cat $(FLOW_CHECKS)/summary.txt; \
	grep -E '^(Error|\[ERROR)' $(FLOW_CHECKS)/ci_check.log; \
	exit $$status

check-placed:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_CHECKS)/placed.def --config flow/config.mk
