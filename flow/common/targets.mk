# The project's own reports and views, run inside ORFS so that they see its variables

.PHONY: run-report-synth run-report-stage run-eco run-abstract run-gds-image

run-report-synth:
	$(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/report_synth.tcl \
	  2>&1 | tee $(REPORTS_DIR)/synth_cells.log

# MXQ_STAGE is place, cts, route, eco or final
run-report-stage:
	MXQ_STAGE=$(MXQ_STAGE) $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/report_stage.tcl \
	  2>&1 | tee $(LOG_DIR)/report_$(MXQ_STAGE).log
	$(KLAYOUT_CMD) -zz -r $(MXQ_FLOW)/common/layout_image.py \
	  -rd boxes=$(REPORTS_DIR)/$(MXQ_STAGE)_boxes.txt -rd image=$(REPORTS_DIR)/$(MXQ_STAGE).png

# last fixes on the routed database
run-eco:
	MXQ_ECO_STEP=hold $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/eco_timing.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_hold.log
	$(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	for step in slew apply; do \
	  MXQ_ECO_STEP=$$step $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/eco_timing.tcl \
	    2>&1 | tee $(LOG_DIR)/5_4_eco_$$step.log || exit 1; \
	done

# timing views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

run-abstract:
	for corner in slow fast typical; do \
	  MXQ_VIEW_CORNER=$$corner $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/common/abstract.tcl \
	    2>&1 | tee $(LOG_DIR)/abstract_$$corner.log || exit 1; \
	done

# picture of the routed block
run-gds-image:
	$(KLAYOUT_CMD) -zz -r $(MXQ_FLOW)/common/gds_image.py -rd gds=$(RESULTS_DIR)/6_final.gds \
	  -rd image=$(MXQ_IMAGE)
