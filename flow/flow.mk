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
# DFFHQx4 has no scan twin. SLVT serves the clock trees only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)" "PMS_VERILOG_FILES=$(FLOW_RTL)" $(FLOW_OVERRIDES)

# Stage inputs
# ORFS takes the SDC at synthesis, but synthesis reads only the clock period
# from the configuration, so the floorplan stage points it at the current SDC.
FLOW_RTL := $(shell flow/rtl_files.py)
FLOW_SYNTH_INPUTS := $(FLOW_RTL) flow/config.mk flow/rtl_files.py
FLOW_FLOORPLAN_INPUTS := flow/floorplan.mk flow/scripts/regions.tcl flow/scripts/floorplan.tcl \
  flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl constraints/pms_func.sdc constraints/pms_flow.sdc
FLOW_PLACE_INPUTS := flow/place.mk flow/scripts/regions.tcl flow/scripts/pins.tcl \
  flow/scripts/place.tcl flow/scripts/connect_supply.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/scan_place.tcl flow/scripts/place_regions.tcl flow/scripts/release_regions.tcl \
  flow/scripts/net_order.tcl flow/scripts/free_lists.tcl
FLOW_CTS_INPUTS := flow/cts.mk flow/scripts/regions.tcl flow/scripts/clock_trunk.tcl \
  flow/scripts/clock_sinks.tcl flow/scripts/clock_balance.tcl flow/scripts/post_cts.tcl \
  flow/scripts/free_lists.tcl constraints/pms_func.sdc constraints/pms_flow.sdc
FLOW_ROUTE_INPUTS := flow/route.mk flow/scripts/global_route.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/net_order.tcl flow/scripts/clock_sinks.tcl flow/scripts/free_lists.tcl \
  constraints/pms_func.sdc constraints/pms_flow.sdc
FLOW_ECO_INPUTS := flow/route.mk flow/scripts/eco_find.tcl flow/scripts/eco_apply.tcl flow/scripts/eco.tcl
FLOW_FINAL_INPUTS := flow/final.mk flow/scripts/final_report.tcl

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when its hash moves.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(ORFS) $(FLOW_RTL)'; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place cts grt route final gds clock-report pictures placement-picture worst-paths ci-flow place-ci check-placed flow-summary flow-force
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

# Free object numbers put in one order in a stage's database
# (flow/scripts/free_lists.tcl), in a session of its own, so that the next
# stage numbers its new objects alike in every run.
define flow_free_lists
	@mkdir -p $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)
	PMS_ODB=$(FLOW_RESULTS)/$(1).odb openroad -no_init -no_splash -exit flow/scripts/free_lists.tcl \
	  > $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/$(1)_free_lists.log 2>&1 \
	  && grep '^free_lists:' $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/$(1)_free_lists.log \
	  || { tail -5 $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/$(1)_free_lists.log; \
	       echo "flow: free_lists.tcl did not finish on $(1).odb"; rm -f $(FLOW_RESULTS)/$(1).odb; exit 1; }
endef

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
	$(call flow_free_lists,3_3_place_gp)

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_free_lists,3_place)

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts
	$(call flow_free_lists,4_cts)

grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt
	$(call flow_free_lists,5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route
	$(call flow_free_lists,5_2_route)

# ECO on the routed database (flow/scripts/eco_find.tcl, eco_apply.tcl):
# the first session names the nets, extracts the wires and lists delay cells
# for hold and buffers for slew; the second places and routes them and puts
# in the fill. The flow's own run step pipes its log, so success is read
# from each log's last lines.
define flow_run
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
	@tail -n 5 $(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/$(2).log | grep -q '^$(3): done' \
	  || { rm -f $(4); echo "flow: $(notdir $(1)) did not finish (logs/$(2).log)"; exit 1; }
endef

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/eco_edits.txt
	$(call flow_run,flow/scripts/eco_find.tcl,5_3_eco_find,eco_find,$@)
	@test -f $(FLOW_RESULTS)/eco_edits.txt || { echo "flow: the ECO wrote no edit list"; exit 1; }
	rm -f $(FLOW_RESULTS)/eco_clear.txt
	@for attempt in 1 2 3 4; do \
	  stem=5_3_eco_apply$$([ $$attempt -gt 1 ] && echo _$$attempt); \
	  log=$(FLOW_WORK)/logs/asap7/pms/$(FLOW_VARIANT)/$$stem.log; \
	  $(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/scripts/eco_apply.tcl) \
	    RUN_LOG_NAME_STEM=$$stem; \
	  if tail -n 5 $$log | grep -q '^eco_apply: done'; then exit 0; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then rm -f $@; echo "flow: eco_apply.tcl did not finish (logs/$$stem.log)"; exit 1; fi; \
	  if grep -qxF "$$pin" $(FLOW_RESULTS)/eco_clear.txt 2>/dev/null; then \
	    rm -f $@; echo "flow: the ECO's detailed route stopped at $$pin again (DRT-1231)"; exit 1; fi; \
	  echo "$$pin" >> $(FLOW_RESULTS)/eco_clear.txt; \
	  echo "flow: the ECO's detailed route stopped at $$pin (DRT-1231); the ECO runs again with its cell's nets cleared"; \
	done; \
	rm -f $@; echo "flow: the ECO's detailed route did not finish in 4 attempts"; exit 1

# Routed database: the wires are extracted and timed once more.
route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $@ $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route_in.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route_in.sdc
	$(call flow_run,flow/scripts/eco.tcl,5_4_eco,eco,$@)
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
	@status=0; export PMS_ODB=$(FLOW_RESULTS)/$(FLOW_REPORTED).odb FLOW_HOME=$(FLOW_HOME) \
	  $(if $(wildcard $(FLOW_RESULTS)/$(FLOW_REPORTED).spef),PMS_SPEF=$(FLOW_RESULTS)/$(FLOW_REPORTED).spef); \
	PMS_HANDOFF=$(or $(PMS_HANDOFF),$(abspath $(BUILD))/handoff/clock) openroad -threads 1 -no_init -no_splash -exit \
	  scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_$(FLOW_REPORTED).log 2>&1 || status=1; \
	cat $(FLOW_REPORTS)/clock_$(FLOW_REPORTED).log; \
	if env -u PMS_DOC PMS_INSERTION_LIMIT_PS=0 PMS_HANDOFF=$(FLOW_REPORTS)/clock_self_test openroad -threads 1 -no_init \
	  -no_splash -exit scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_self_test.log 2>&1; then \
	  echo "FAIL clock report self-test passed under an insertion limit of 0 ps"; status=1; \
	elif ! grep -q '^FAIL clk_syn insertion [0-9.]* ps over 0.0 ps' $(FLOW_REPORTS)/clock_self_test.log; then \
	  echo "FAIL clock report self-test failed for another reason"; tail -3 $(FLOW_REPORTS)/clock_self_test.log; status=1; \
	else echo "clock report self-test: fails on clk_syn insertion under a limit of 0 ps"; fi; \
	exit $$status

# Layout pictures: cells by region with the memories, the gates and the
# clk_syn trunk (from the clock tree stage on), and the final routing on M4
# to M7
FLOW_PICTURES := $(FLOW_WORK)/pictures
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x34.lef fakeram_256x64.lef fakeram7_128x64.lef)
PICTURE_STAGE ?= 6_final
PICTURE_TITLE ?= $(PICTURE_STAGE).odb
placement-picture:
	@mkdir -p $(FLOW_PICTURES)
	PMS_ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PMS_CELLS=$(FLOW_PICTURES)/placement_$(PICTURE_STAGE).txt \
	  openroad -no_init -no_splash -exit -threads 4 scripts/placement_picture.tcl
	klayout -zz -rd cells=$(FLOW_PICTURES)/placement_$(PICTURE_STAGE).txt \
	  -rd picture=$(FLOW_PICTURES)/placement_$(PICTURE_STAGE).png -rd title="$(PICTURE_TITLE)" \
	  -r scripts/placement_picture.py

pictures: $(FLOW_RESULTS)/6_final.gds placement-picture
	@mkdir -p $(FLOW_PICTURES)
	klayout -zz -rd layout=$(FLOW_RESULTS)/6_final.def -rd picture=$(FLOW_PICTURES)/routed.png \
	  -rd lefs="$(FLOW_LEFS)" -rd layers="M4 M5 M6 M7" -r scripts/layout_picture.py

# Worst setup and hold paths per clock pair on a routed database and its SPEF
WORST_PATHS_STAGE ?= 6_final
worst-paths:
	@mkdir -p $(FLOW_REPORTS)
	PMS_ODB=$(FLOW_RESULTS)/$(WORST_PATHS_STAGE).odb PMS_SPEF=$(FLOW_RESULTS)/$(WORST_PATHS_STAGE).spef \
	  PMS_WORST_PATHS=$(FLOW_REPORTS)/worst_paths_$(WORST_PATHS_STAGE).txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/worst_paths.tcl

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
