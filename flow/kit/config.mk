# A level on the updated kit, for its kit-update ECO variant: the level's own ORFS settings (KIT_LEVEL),
# read with PLATFORM_DIR at the updated platform, and the ECO's sessions.
include $(PROJECT_DIR)/flow/$(KIT_LEVEL)/config.mk

.PHONY: run-kit-eco

# repairs, then the route in a session without the timing data; each session's time and peak
# memory go to a file beside its log
run-kit-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	/usr/bin/time -v -o $(LOG_DIR)/5_4_kit_eco.time $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/kit/eco_kit.tcl \
	  2>&1 | tee $(LOG_DIR)/5_4_kit_eco.log
	/usr/bin/time -v -o $(LOG_DIR)/5_4_kit_eco_route.time $(OPENROAD_CMD) -no_splash $(MXQ_FLOW)/kit/eco_kit_route.tcl \
	  2>&1 | tee $(LOG_DIR)/5_4_kit_eco_route.log
