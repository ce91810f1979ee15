# Hand-off views from the routed database

VIEWS_DIR := $(abspath $(BUILD)/views)
VIEWS_ODB := $(FLOW_RESULTS)/6_final.odb
VIEWS_CORNERS := SS FF TT

.PHONY: views
views: $(VIEWS_DIR)/pms.gds $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pms_$(corner).lib)
	cp constraints/pms_func.sdc constraints/pms_shift.sdc $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/pms.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pms_%.lib: $(VIEWS_ODB) flow/scripts/views.tcl constraints/pms_func.sdc
	@mkdir -p $(VIEWS_DIR)
	PMS_CORNER=$* PMS_VIEWS=$(VIEWS_DIR) PMS_ODB=$(VIEWS_ODB) PMS_SDC=$(abspath constraints/pms_func.sdc) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
