# Hand-off views from the routed database

VIEWS_DIR := $(abspath $(BUILD)/views)
VIEWS_ODB := $(FLOW_RESULTS)/6_final.odb
VIEWS_CORNERS := SS FF TT

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pms_$(corner).lib)
VIEWS_EARLY_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pms_$(corner)_early.lib)

.PHONY: views views-check
views: $(VIEWS_DIR)/pms.gds $(VIEWS_LIBS) $(VIEWS_EARLY_LIBS)
	cp constraints/pms_func.sdc constraints/pms_shift.sdc $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/pms.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The Liberty and LEF get a first line naming their generator, so that the
# copies committed in views/ equal the built ones byte for byte. One session
# writes a corner's late and early views.
$(VIEWS_LIBS): $(VIEWS_DIR)/pms_%.lib: $(VIEWS_ODB) flow/scripts/views.tcl flow/scripts/corner_liberty.tcl \
  constraints/pms_func.sdc
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/pms_$*_early.lib
	PMS_CORNER=$* PMS_VIEWS=$(VIEWS_DIR) PMS_ODB=$(VIEWS_ODB) PMS_SDC=$(abspath constraints/pms_func.sdc) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { rm -f $@ $(VIEWS_DIR)/pms_$*_early.lib; tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/views_$*.log
	sed -i '1i /* Written by make views (flow/scripts/views.tcl, write_timing_model at $*) */' $@
	sed -i '1i /* Written by make views (flow/scripts/views.tcl, early view at $*) */' $(VIEWS_DIR)/pms_$*_early.lib
	$(if $(filter SS,$*),sed -i '1i # Written by make views (flow/scripts/views.tcl, write_abstract_lef)' $(VIEWS_DIR)/pms.lef)

$(VIEWS_EARLY_LIBS): $(VIEWS_DIR)/pms_%_early.lib: $(VIEWS_DIR)/pms_%.lib
	@test -f $@ || { echo "FAIL no $@: remove $< and run make views again"; exit 1; }

# The views read and timed at the chip level, each corner against the block's
# own port timing. The self-test slows one clock-to-output arc, puts the late
# arcs of one output into the early view and drops one LEF pin, and each copy
# must fail for that reason.
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_CHECK_THREADS := 4
VIEWS_CHECK_RUN = openroad -no_init -no_splash -exit -threads $(VIEWS_CHECK_THREADS) scripts/views_check.tcl

$(VIEWS_CHECK)/block_%.txt: $(VIEWS_DIR)/pms_%.lib scripts/views_block.tcl flow/scripts/corner_liberty.tcl \
  constraints/pms_func.sdc
	@mkdir -p $(VIEWS_CHECK)
	PMS_CORNER=$* PMS_ODB=$(VIEWS_ODB) PMS_SPEF=$(VIEWS_DIR)/pms_$*.spef PMS_FIGURES=$@.part \
	  openroad -no_init -no_splash -exit -threads $(VIEWS_CHECK_THREADS) scripts/views_block.tcl \
	  > $(VIEWS_CHECK)/block_$*.log 2>&1 || { grep -E '^(FAIL|Error)' $(VIEWS_CHECK)/block_$*.log; exit 1; }
	mv $@.part $@

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/block_$(corner).txt)
	@status=0; summary=$(VIEWS_CHECK)/summary.txt; \
	echo "# Written by make views-check from $(BUILD)/views" > $$summary; \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(VIEWS_CHECK)/summary_$$corner.txt; \
	  PMS_CORNER=$$corner PMS_VIEWS=$(VIEWS_DIR) PMS_FIGURES=$(VIEWS_CHECK)/block_$$corner.txt PMS_OUT=$(VIEWS_CHECK) \
	    $(VIEWS_CHECK_RUN) > $(VIEWS_CHECK)/check_$$corner.log 2>&1 || status=1; \
	  if [ -f $(VIEWS_CHECK)/summary_$$corner.txt ]; then cat $(VIEWS_CHECK)/summary_$$corner.txt >> $$summary; \
	  else echo "Views check at $$corner: FAIL, no result" >> $$summary; status=1; \
	    grep -E '^(FAIL|Error)' $(VIEWS_CHECK)/check_$$corner.log | head -3 >> $$summary; fi; \
	  grep '^FAIL' $(VIEWS_CHECK)/check_$$corner.log | head -5; \
	done; \
	mkdir -p $(VIEWS_CHECK)/self_test; \
	$(PYTHON) scripts/views_fault.py liberty $(VIEWS_DIR)/pms_SS.lib $(VIEWS_CHECK)/self_test/pms_SS.lib --pin cmd_ready \
	  && $(PYTHON) scripts/views_fault.py early $(VIEWS_DIR)/pms_SS_early.lib $(VIEWS_CHECK)/self_test/pms_SS_early.lib \
	    --late $(VIEWS_DIR)/pms_SS.lib --pin cmd_ready \
	  && $(PYTHON) scripts/views_fault.py lef $(VIEWS_DIR)/pms.lef $(VIEWS_CHECK)/self_test/pms.lef --pin 'ring_in[3]' \
	  || { echo "FAIL views-check self-test: the faulty views could not be written"; exit 1; }; \
	for fault in "liberty:PMS_LIBERTY=$(VIEWS_CHECK)/self_test/pms_SS.lib:FAIL output cmd_ready from clk_seq (rise)" \
	  "early:PMS_LIBERTY_EARLY=$(VIEWS_CHECK)/self_test/pms_SS_early.lib:FAIL output_min cmd_ready from clk_seq (rise)" \
	  "lef:PMS_LEF=$(VIEWS_CHECK)/self_test/pms.lef:FAIL LEF has no pin ring_in[3]"; do \
	  IFS=: read kind setting expected <<< "$$fault"; \
	  if env $$setting PMS_CORNER=SS PMS_VIEWS=$(VIEWS_DIR) PMS_FIGURES=$(VIEWS_CHECK)/block_SS.txt \
	    PMS_OUT=$(VIEWS_CHECK)/self_test $(VIEWS_CHECK_RUN) > $(VIEWS_CHECK)/self_test/$$kind.log 2>&1; then \
	    result="FAIL views-check self-test passed with the faulty $$kind view"; status=1; \
	  elif ! grep -qF "$$expected" $(VIEWS_CHECK)/self_test/$$kind.log; then \
	    result="FAIL views-check self-test with the faulty $$kind view failed for another reason"; status=1; \
	  elif grep -qF "$$expected" $(VIEWS_CHECK)/check_SS.log; then \
	    result="FAIL views-check self-test: the views as built already fail with '$$expected'"; status=1; \
	  else result="views-check self-test: the faulty $$kind view fails ($$expected)"; fi; \
	  echo "$$result"; echo "$$result" >> $$summary; \
	done; \
	sed 1d $$summary; exit $$status
