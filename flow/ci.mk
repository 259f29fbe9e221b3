# Checks that CI runs on every landing (flow/scripts/ci.py lists them in order)

SIGNOFF ?= signoff
SIGNOFF_THREADS := 4
SLICE_RESULTS := $(call results,mxq_slice)
TOP_RESULTS := $(call results,mxq)

.PHONY: ci model-test check-slew-tables signoff-function-slice signoff-function-top check-place-slice \
	signoff-early-slice signoff-early-top check-plan-slice check-plan-top check-plan-bad

ci:
	$(PYTHON) $(PROJECT)/flow/scripts/ci.py

model-test:
	/usr/bin/python3 -m pytest -q $(PROJECT)/model

# An engine that goes on writing the rows of an operation from before a reset must stop the bench at
# the top's lane_write_held assertion. The target fails when the bench cannot be built or run, when
# the engine model made no such write, or when the assertion did not fire.
BAD_ENGINE := $(BUILD)/bench_bad_engine
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(PROJECT)/design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))" | sed 's|rtl/|$(RTL_DIR)/|g')

.PHONY: bench-bad-engine
bench-bad-engine:
	rm -rf $(BAD_ENGINE)
	mkdir -p $(BAD_ENGINE)
	cd $(PROJECT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SIGNOFF_THREADS) --Mdir $(BAD_ENGINE)/obj \
	  --top-module mxq_tb -o bench -Itb -I$(RTL_DIR) tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v \
	  tb/cells/ICGx2_ASAP7_75t_L.v $(BENCH_FILES) > $(BAD_ENGINE)/build.log 2>&1
	cd $(PROJECT) && timeout 120 $(BAD_ENGINE)/obj/bench +test=reset_clk +engine_stale_writes +period_ns=1.111 \
	  > $(BAD_ENGINE)/run.log 2>&1; echo "exit $$?" >> $(BAD_ENGINE)/run.log
	grep -q "^test reset_clk" $(BAD_ENGINE)/run.log
	grep -q "^engine: lane .* before the reset" $(BAD_ENGINE)/run.log
	grep -q "Assertion failed.*lane_write_held" $(BAD_ENGINE)/run.log
	! grep -q "^BENCH PASS" $(BAD_ENGINE)/run.log

# The slice view's slew tables (flow/scripts/slew_tables.py): a frame and a checks file give the
# reference view, and checks with no constraint in the frame are refused.
SLEW_CASES := $(PROJECT)/tests/cases/slew_tables
.PHONY: check-slew-tables
check-slew-tables:
	rm -rf $(BUILD)/slew_tables && mkdir -p $(BUILD)/slew_tables
	$(PYTHON) $(PROJECT)/flow/scripts/slew_tables.py --out $(BUILD)/slew_tables/good.lib --max-transition 320 \
	  --frame $(SLEW_CASES)/blk_slow_frame.lib --checks $(SLEW_CASES)/blk_slow_checks.txt
	cmp $(SLEW_CASES)/expected.lib $(BUILD)/slew_tables/good.lib
	! $(PYTHON) $(PROJECT)/flow/scripts/slew_tables.py --out $(BUILD)/slew_tables/bad.lib --max-transition 320 \
	  --frame $(SLEW_CASES)/blk_slow_frame.lib --checks $(SLEW_CASES)/bad_blk_slow_checks.txt 2> $(BUILD)/slew_tables/bad.log
	grep -q "4 checks have no constraint in the frame, such as d\[1\] hold fall" $(BUILD)/slew_tables/bad.log

# RTL, bench and mutants, at each level
signoff-function-slice:
	$(SIGNOFF) run signoff/mxq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_ci/mxq_slice

signoff-function-top:
	$(SIGNOFF) run signoff/mxq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_ci/mxq

# constraints and taps before routing: the slice on its placed database, the top on its netlist
signoff-early-slice: place-slice
	$(SIGNOFF) run signoff/mxq_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_ci/mxq_slice.early

signoff-early-top: ci-synth-top
	$(SIGNOFF) run signoff/mxq.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_THREADS) \
	  -D slice_views=build/ci_views --out $(BUILD)/signoff_ci/mxq.early

# The top's netlist for CI, synthesised against timing views of the placed slice, so that CI need not
# route the slice. The signed-off top is synthesised against the routed slice's views (synth-top).
CI_VIEWS := $(BUILD)/ci_views

.PHONY: ci-slice-views ci-synth-top
ci-slice-views: place-slice
	mkdir -p $(CI_VIEWS)
	MXQ_VIEW_DB=$(SLICE_RESULTS)/3_place.odb MXQ_VIEW_DIR=$(CI_VIEWS) $(call orfs,mxq_slice) run-abstract

ci-synth-top: ci-slice-views
	$(call orfs,mxq) SLICE_RESULTS=$(CI_VIEWS) do-yosys-canonicalize do-yosys do-1_synth

# unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
check-place-slice: place-slice
	cd $(BUILD)/mxq_slice && MXQ_ODB=$(SLICE_RESULTS)/3_place.odb MXQ_SDC=$(SLICE_RESULTS)/3_place.sdc \
	  MXQ_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) $(PROJECT)/flow/common/check_place.tcl

# floorplan and scan plan
check-plan-slice: place-slice
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq_slice \
	  --placed $(SLICE_RESULTS)/3_place.odb --floorplan $(SLICE_RESULTS)/2_floorplan.odb \
	  --config $(PROJECT)/flow/mxq_slice/config.mk

check-plan-top: place-top
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq \
	  --placed $(TOP_RESULTS)/3_place.odb --config $(PROJECT)/flow/mxq/config.mk

# The checker must reject a slice whose macro column is turned away from the datapath.
check-plan-bad: place-slice
	MXQ_IN=$(SLICE_RESULTS)/3_place.odb MXQ_OUT=$(BUILD)/check_plan_bad.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 $(PROJECT)/tests/cases/bad_floorplan.tcl
	$(OPENROAD) -python -exit $(PROJECT)/flow/scripts/check_plan.py --level mxq_slice \
	  --placed $(BUILD)/check_plan_bad.odb --floorplan $(SLICE_RESULTS)/2_floorplan.odb \
	  --config $(PROJECT)/flow/mxq_slice/config.mk > $(BUILD)/check_plan_bad.log; test $$? -eq 1
	grep -q "^FAIL .*pins facing the centre" $(BUILD)/check_plan_bad.log
