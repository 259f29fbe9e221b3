# The project's own sign-off checks (signoff/scripts/README.rst). They read the flow's databases
# and never run a flow stage, so run them after the flow.

OWN := $(BUILD)/own
OWN_SCRIPTS := $(PROJECT)/signoff/scripts
OWN_CASES := $(PROJECT)/tests/cases/own_checks
OWN_CHECKS := check-scan check-xprop check-flat-timing check-clock-tree check-vt check-floorplan-final
OWN_BAD := $(addsuffix -bad,$(OWN_CHECKS))

# a level's latest database: routed if there is one, else placed
own_db = $(or $(wildcard $(call results,$(1))/6_final.odb),$(call results,$(1))/3_place.odb)
own_netlist = OWN_DB=$(call own_db,$(1)) OWN_NETLIST=$(2) \
	$(OPENROAD) -no_splash -exit -threads 1 $(OWN_SCRIPTS)/write_netlist.tcl

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_BAD) check-scan-slice check-scan-top own-netlist-slice

# Every check runs even when an earlier one fails.
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; test $$failed -eq 0

own-checks-bad:
	@failed=0; for check in $(OWN_BAD); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks on bad inputs: $$(($(words $(OWN_BAD)) - failed)) passed, $$failed failed"; test $$failed -eq 0

# scan shift through every chain
own-netlist-slice:
	mkdir -p $(OWN)/mxq_slice
	$(call own_netlist,mxq_slice,$(OWN)/mxq_slice/scan.v)

check-scan-slice: own-netlist-slice
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --netlist $(OWN)/mxq_slice/scan.v --top mxq_slice \
	  --out $(OWN)/scan/mxq_slice

# The top's chains 0 to 15 run through the slices' netlists.
check-scan-top: own-netlist-slice
	mkdir -p $(OWN)/mxq
	$(call own_netlist,mxq,$(OWN)/mxq/scan.v)
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --netlist $(OWN)/mxq/scan.v --netlist $(OWN)/mxq_slice/scan.v \
	  --top mxq --out $(OWN)/scan/mxq --timeout 7200

check-scan: check-scan-slice check-scan-top

# One flop that captures instead of shifting, then one chain left open.
check-scan-bad: own-netlist-slice
	mkdir -p $(OWN)/scan_bad
	$(PYTHON) $(OWN_CASES)/scan_break.py $(OWN)/mxq_slice/scan.v $(OWN)/scan_bad/se_tied.v $(OWN)/scan_bad/si_open.v
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --netlist $(OWN)/scan_bad/se_tied.v --top mxq_slice \
	  --out $(OWN)/scan_bad/se_tied > $(OWN)/scan_bad/se_tied.log; test $$? -eq 1
	grep -q "^FAIL  scan_out\[.*bits wrong" $(OWN)/scan_bad/se_tied.log
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --netlist $(OWN)/scan_bad/si_open.v --top mxq_slice \
	  --out $(OWN)/scan_bad/si_open > $(OWN)/scan_bad/si_open.log; test $$? -eq 1
	grep -q "^FAIL  mxq_slice: the chain from scan_in\[.*reaches 0 scan inputs" $(OWN)/scan_bad/si_open.log

# unknown control outputs after reset
check-xprop:
	$(PYTHON) $(OWN_SCRIPTS)/xprop.py --rtl-dir $(RTL_DIR) --out $(OWN)/xprop/rtl

check-xprop-bad:
	mkdir -p $(OWN)/xprop
	$(PYTHON) $(OWN_SCRIPTS)/xprop.py --rtl-dir $(RTL_DIR) \
	  --swap rtl/mxq_reset_sync.sv=tests/cases/own_checks/xprop_reset_stuck.sv \
	  --out $(OWN)/xprop/bad > $(OWN)/xprop/bad.log; test $$? -eq 1
	grep -q "^FAIL .* unknown control outputs" $(OWN)/xprop/bad.log

# flat timing and the flat clock tree, from one set of sta sessions on the routed levels
# Each level's netlist is the one written beside its database.
FLAT := $(OWN)/flat
FLAT_SPEF := $(OWN)/spef
FLAT_TOP_DB ?= $(call results,mxq)/6_final.odb
FLAT_SLICE_DB ?= $(call results,mxq_slice)/6_final.odb
FLAT_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLAT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_THREADS ?= 3

# The same checks on the ECO'd levels, extracted and timed with the updated kit (make kit).
FLAT_ECO := $(OWN)/flat_eco
FLAT_ECO_SPEF := $(OWN)/flat_eco/spef
FLAT_ECO_TOP_DB ?= $(BUILD)/mxq/results/asap7/mxq/kit/6_final.odb
FLAT_ECO_SLICE_DB ?= $(BUILD)/mxq_slice/results/asap7/mxq_slice/kit/6_final.odb
FLAT_ECO_RCX_RULES ?= $(BUILD)/kit/asap7/rcx_patterns.rules
FLAT_ECO_LIBERTY ?= $(BUILD)/kit/asap7/lib/NLDM

own_extract = mkdir -p $(dir $(2)) && OWN_DB=$(1) OWN_SPEF=$(2) OWN_RCX_RULES=$(3) \
	$(OPENROAD) -no_splash -exit -threads $(FLAT_THREADS) $(OWN_SCRIPTS)/extract.tcl > $(2).log 2>&1 \
	|| { rm -f $(2); tail -5 $(2).log; exit 1; }

# $(1) variable prefix, $(2) target suffix
define flat_checks
.PHONY: check-flat-timing$(2) check-clock-tree$(2)

$($(1)_SPEF)/mxq_slice.spef: $($(1)_SLICE_DB) $($(1)_RCX_RULES) $(OWN_SCRIPTS)/extract.tcl
	$$(call own_extract,$($(1)_SLICE_DB),$$@,$($(1)_RCX_RULES))

$($(1)_SPEF)/mxq.spef: $($(1)_TOP_DB) $($(1)_RCX_RULES) $(OWN_SCRIPTS)/extract.tcl
	$$(call own_extract,$($(1)_TOP_DB),$$@,$($(1)_RCX_RULES))

$($(1))/sessions.done: $(basename $($(1)_TOP_DB)).v $(basename $($(1)_SLICE_DB)).v \
  $($(1)_SPEF)/mxq.spef $($(1)_SPEF)/mxq_slice.spef \
  $(PROJECT)/constraints/mxq.func.sdc $(PROJECT)/constraints/mxq.shift.sdc \
  $(OWN_SCRIPTS)/flat_timing.tcl $(OWN_SCRIPTS)/flat_timing.py
	rm -f $$@
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py sessions --out $($(1)) --liberty $($(1)_LIBERTY) \
	  --top-netlist $(basename $($(1)_TOP_DB)).v --slice-netlist $(basename $($(1)_SLICE_DB)).v \
	  --top-spef $($(1)_SPEF)/mxq.spef --slice-spef $($(1)_SPEF)/mxq_slice.spef
	touch $$@

check-flat-timing$(2): $($(1))/sessions.done
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py timing --out $($(1)) --liberty $($(1)_LIBERTY) \
	  --rcx-rules $($(1)_RCX_RULES)

check-clock-tree$(2): $($(1))/sessions.done
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py clock --out $($(1)) --liberty $($(1)_LIBERTY) \
	  --rcx-rules $($(1)_RCX_RULES)
endef

$(eval $(call flat_checks,FLAT,))
$(eval $(call flat_checks,FLAT_ECO,-eco))

# The bad case: the top's synthesized netlist over the routed slice, whose top has no clock tree,
# timed against a 300 ps clock with 300 ps of hold uncertainty, at both corners.
FLAT_BAD := $(OWN)/flat_bad

$(FLAT_BAD)/sessions.done: $(call results,mxq)/1_2_yosys.v $(basename $(FLAT_SLICE_DB)).v \
  $(OWN_CASES)/flat_tight_clock.sed $(OWN_SCRIPTS)/flat_timing.tcl $(OWN_SCRIPTS)/flat_timing.py
	rm -f $@
	mkdir -p $(FLAT_BAD)/sdc
	sed -f $(OWN_CASES)/flat_tight_clock.sed $(PROJECT)/constraints/mxq.func.sdc > $(FLAT_BAD)/sdc/mxq.func.sdc
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py sessions --out $(FLAT_BAD) --modes func --liberty $(FLAT_LIBERTY) \
	  --top-netlist $(call results,mxq)/1_2_yosys.v --slice-netlist $(basename $(FLAT_SLICE_DB)).v \
	  --sdc-dir $(FLAT_BAD)/sdc --no-parasitics --ideal-clocks
	touch $@

check-flat-timing-bad: $(FLAT_BAD)/sessions.done
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py timing --out $(FLAT_BAD) --modes func --liberty $(FLAT_LIBERTY) \
	  > $(FLAT_BAD)/timing.log; test $$? -eq 1
	grep -q "^FAIL  func slow setup: worst slack -" $(FLAT_BAD)/timing.log
	grep -q "^FAIL  func fast setup: worst slack -" $(FLAT_BAD)/timing.log
	grep -q "^FAIL  func slow hold: worst slack -" $(FLAT_BAD)/timing.log
	grep -q "^FAIL  func fast hold: worst slack -" $(FLAT_BAD)/timing.log
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py timing --out $(FLAT_BAD) --modes func --liberty $(FLAT_ECO_LIBERTY) \
	  > $(FLAT_BAD)/timing_kit.log; test $$? -eq 1
	grep -q "^FAIL  func fast: Liberty from .*, not $(FLAT_ECO_LIBERTY)" $(FLAT_BAD)/timing_kit.log

check-clock-tree-bad: $(FLAT_BAD)/sessions.done
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py clock --out $(FLAT_BAD) --liberty $(FLAT_LIBERTY) \
	  > $(FLAT_BAD)/clock.log; test $$? -eq 1
	grep -q "^FAIL  slow: the clock tree is not built" $(FLAT_BAD)/clock.log
	grep -q "^FAIL  fast: the clock tree is not built" $(FLAT_BAD)/clock.log
	grep -q "^FAIL  slow: insertion .* over 595 ps" $(FLAT_BAD)/clock.log
	grep -q "^FAIL  fast: insertion .* over 595 ps" $(FLAT_BAD)/clock.log
	grep -q "^FAIL  slow: skew .* over 100 ps" $(FLAT_BAD)/clock.log
	grep -q "^FAIL  fast: skew .* over 100 ps" $(FLAT_BAD)/clock.log

# Vt mix at each level
check-vt:
	$(OPENROAD) -python -exit $(OWN_SCRIPTS)/vt_mix.py --db $(call own_db,mxq_slice) --level mxq_slice
	$(OPENROAD) -python -exit $(OWN_SCRIPTS)/vt_mix.py --db $(call own_db,mxq) --level mxq

check-vt-bad:
	mkdir -p $(OWN)/vt
	OWN_IN=$(call own_db,mxq_slice) OWN_OUT=$(OWN)/vt/mxq_slice_slvt.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 $(OWN_CASES)/vt_swap.tcl
	$(OPENROAD) -python -exit $(OWN_SCRIPTS)/vt_mix.py --db $(OWN)/vt/mxq_slice_slvt.odb --level mxq_slice \
	  > $(OWN)/vt/bad.log; test $$? -eq 1
	grep -q "^FAIL  mxq_slice: SLVT .* over 25%" $(OWN)/vt/bad.log

# floorplan on the latest databases: the plan's items by check_plan.py, then what it leaves out
check-floorplan-final:
	@failed=0; \
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq_slice \
	  --placed $(call own_db,mxq_slice) --floorplan $(call results,mxq_slice)/2_floorplan.odb \
	  --config $(PROJECT)/flow/mxq_slice/config.mk || failed=1; \
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq \
	  --placed $(call own_db,mxq) --config $(PROJECT)/flow/mxq/config.mk || failed=1; \
	$(OPENROAD) -python -exit $(OWN_SCRIPTS)/floorplan_final.py --slice $(call own_db,mxq_slice) \
	  --floorplan $(call results,mxq_slice)/2_floorplan.odb --top $(call own_db,mxq) || failed=1; \
	test $$failed -eq 0

# The top with slice 3 moved 5 um east, which widens its channel past the limit, and down onto the
# south edge, clk on the north edge, scan_in[0] on the west edge and eng_row_slot[1] under slice 0.
# A second copy has a lane port a track off its slice pin and a strip rail without vias.
check-floorplan-final-bad:
	mkdir -p $(OWN)/floorplan
	OWN_IN=$(call own_db,mxq) OWN_OUT=$(OWN)/floorplan/mxq_wide_channel.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 $(OWN_CASES)/floorplan_wide_channel.tcl
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq \
	  --placed $(OWN)/floorplan/mxq_wide_channel.odb --config $(PROJECT)/flow/mxq/config.mk \
	  > $(OWN)/floorplan/bad.log; test $$? -eq 1
	grep -q "^FAIL  channel u_slice2 to u_slice3 1[2-9]\." $(OWN)/floorplan/bad.log
	grep -q "^FAIL  u_slice3 over the lane strip (bottom at 0.000 um" $(OWN)/floorplan/bad.log
	grep -q "^FAIL  clk on the west edge above the slices (north " $(OWN)/floorplan/bad.log
	grep -q "^FAIL  scan chain pins above their slice, .* 1 elsewhere: scan_in\[0\]" $(OWN)/floorplan/bad.log
	grep -q "^FAIL  lane pins under their slice, .* elsewhere: eng_row_slot\[1\] " $(OWN)/floorplan/bad.log
	OWN_IN=$(call own_db,mxq) OWN_OUT=$(OWN)/floorplan/mxq_lane_strip.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 $(OWN_CASES)/floorplan_lane_strip.tcl
	$(OPENROAD) -python -exit $(OWN_SCRIPTS)/floorplan_final.py --slice $(call own_db,mxq_slice) \
	  --floorplan $(call results,mxq_slice)/2_floorplan.odb --top $(OWN)/floorplan/mxq_lane_strip.odb \
	  > $(OWN)/floorplan/bad_final.log; test $$? -eq 1
	grep -q "^FAIL  lane ports on the south edge at their slice pin's x (.* 1 misplaced, .*: eng_wdata\[5\] (x " $(OWN)/floorplan/bad_final.log
	grep -q "^FAIL  strip rails on the grid (.* 2 with none: VDD M1 y [0-9.]*, VDD M2 y " $(OWN)/floorplan/bad_final.log
