# Physical flow to GDS (ORFS on asap7)

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pms/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_THREADS := 8
# Detailed routing runs alone and takes most of the run: it gets 12 threads.
FLOW_ROUTE_THREADS := 12
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)" $(FLOW_OVERRIDES)

# Stage inputs
# ORFS takes the SDC at synthesis, but synthesis reads only the clock period
# from the configuration, so the floorplan stage points it at the current SDC.
FLOW_RTL := $(shell flow/rtl_files.py)
FLOW_SYNTH_INPUTS := $(FLOW_RTL) flow/config.mk flow/rtl_files.py
FLOW_FLOORPLAN_INPUTS := flow/floorplan.mk flow/scripts/regions.tcl flow/scripts/floorplan.tcl \
  flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl constraints/pms_func.sdc constraints/pms_flow.sdc
FLOW_PLACE_INPUTS := flow/place.mk flow/scripts/regions.tcl flow/scripts/pins.tcl \
  flow/scripts/place.tcl flow/scripts/connect_supply.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/scan_place.tcl
FLOW_CTS_INPUTS := flow/cts.mk flow/scripts/regions.tcl flow/scripts/clock_trunk.tcl \
  flow/scripts/clock_sinks.tcl flow/scripts/clock_balance.tcl flow/scripts/post_cts.tcl \
  constraints/pms_func.sdc constraints/pms_flow.sdc
FLOW_ROUTE_INPUTS := flow/route.mk flow/scripts/global_route.tcl
FLOW_ECO_INPUTS := flow/scripts/eco.tcl
FLOW_FINAL_INPUTS := flow/final.mk flow/scripts/final_report.tcl

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when its hash moves.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(ORFS) $(FLOW_RTL)'; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place cts grt route final gds clock-report pictures ci-flow place-ci check-placed flow-summary flow-force
flow-force:

$(FLOW_STAMPS)/synth.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/place.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_PLACE_INPUTS))
$(FLOW_STAMPS)/cts.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_CTS_INPUTS))
$(FLOW_STAMPS)/route.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_ROUTE_INPUTS))
$(FLOW_STAMPS)/eco.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_ECO_INPUTS))
$(FLOW_STAMPS)/final.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_FINAL_INPUTS))

# Stages
synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	echo "source $(abspath constraints/pms_flow.sdc)" > $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route do-5_3_fillcell

# Routed database (flow/scripts/eco.tcl): nets that share an instance's name
# are renamed, and the routed wires are extracted and timed. The flow's own
# run step pipes its log, so success is read from the log's last lines.
route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route_in.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route_in.sdc
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	@tail -n 5 $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/5_4_eco.log | grep -q '^eco: done' \
	  || { rm -f $@; echo "flow: the ECO did not finish (logs/5_4_eco.log)"; exit 1; }
	@test -f $(FLOW_RESULTS)/5_route.sdc || { rm -f $@; echo "flow: the ECO wrote no 5_route.sdc"; exit 1; }

# Final database, netlist and GDS under ORFS's names
final gds: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sha
	$(ORFS) do-finish do-gds

# Clock report on a stage's database, with its extracted parasitics when
# there are any
FLOW_REPORTED ?= 6_final
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/pms/$(FLOW_VARIANT)
clock-report:
	@mkdir -p $(FLOW_REPORTS)
	PMS_ODB=$(FLOW_RESULTS)/$(FLOW_REPORTED).odb FLOW_HOME=$(FLOW_HOME) \
	$(if $(wildcard $(FLOW_RESULTS)/$(FLOW_REPORTED).spef),PMS_SPEF=$(FLOW_RESULTS)/$(FLOW_REPORTED).spef) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_$(FLOW_REPORTED).log 2>&1; \
	  status=$$?; sed -n '/^Clock report/,$$p' $(FLOW_REPORTS)/clock_$(FLOW_REPORTED).log; \
	if PMS_CORNER=SS PMS_INSERTION_LIMIT_PS=0 PMS_ODB=$(FLOW_RESULTS)/$(FLOW_REPORTED).odb FLOW_HOME=$(FLOW_HOME) \
	  $(if $(wildcard $(FLOW_RESULTS)/$(FLOW_REPORTED).spef),PMS_SPEF=$(FLOW_RESULTS)/$(FLOW_REPORTED).spef) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_self_test.log 2>&1; then \
	  echo "FAIL clock report self-test passed under an insertion limit of 0 ps"; status=1; \
	elif ! grep -q '^FAIL clk_syn insertion' $(FLOW_REPORTS)/clock_self_test.log; then \
	  echo "FAIL clock report self-test failed for another reason"; status=1; \
	else echo "clock report self-test: fails under an insertion limit of 0 ps"; fi; \
	exit $$status

# Layout pictures of the placed design and of the final design's routing on M4 to M7
FLOW_PICTURES := $(FLOW_WORK)/pictures
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  fakeram7_256x34.lef fakeram_256x64.lef fakeram7_128x64.lef)
pictures: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_PICTURES)
	openroad -no_init -no_splash -exit <(echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_PICTURES)/placed.def")
	klayout -zz -rd layout=$(FLOW_PICTURES)/placed.def -rd picture=$(FLOW_PICTURES)/placed.png \
	  -rd lefs="$(FLOW_LEFS)" -r scripts/layout_picture.py
	klayout -zz -rd layout=$(FLOW_RESULTS)/6_final.def -rd picture=$(FLOW_PICTURES)/routed.png \
	  -rd lefs="$(FLOW_LEFS)" -rd layers="M4 M5 M6 M7" -r scripts/layout_picture.py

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
