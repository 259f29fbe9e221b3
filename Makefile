# prestwick-MXQ build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Every tool in the flow runs on this many threads, so that runs repeat exactly.
THREADS := 8

# RTL_DIR and FLOW_VARIANT may be set on the command line to run another copy of the RTL.
RTL_DIR ?= $(PROJECT)/rtl
FLOW_VARIANT ?= base
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SLICE_RTL := $(wildcard $(addprefix $(RTL_DIR)/,mxq_slice.sv mxq_slice_bank.sv mxq_transpose_stage.sv mxq_sram_256x64.sv))
# The top sees the slice through its Liberty view only.
TOP_RTL := $(filter-out $(SLICE_RTL),$(RTL))

.PHONY: all
all: place-top

# ---------------------------------------------------------------------------
# Physical design flow (flow/README.rst)
# ---------------------------------------------------------------------------

# The platform's own list first. DFFHQx4 has no scan twin, so it is kept out of synthesis
# and every flop is mapped to a DFFHQN that the scan swap can replace.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGE = $(PYTHON) $(PROJECT)/flow/scripts/stage.py
COMMON := $(PROJECT)/flow/common

# $(1) block: its RTL, ORFS call, folders, stage stamps and settings
rtl = $(if $(filter mxq_slice,$(1)),$(SLICE_RTL),$(TOP_RTL))
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) VERILOG_FILES="$(call rtl,$(1))" \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	PROJECT_DIR=$(PROJECT) RTL_DIR=$(RTL_DIR) $(if $(filter mxq,$(1)),SLICE_RESULTS=$(SLICE_VIEWS))
results = $(BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)

# The top reads the slice through its views, written by abstract-slice from the routed slice.
# SLICE_VIEWS can name another folder of views (mxq_slice.lef and the Liberty files) to start the
# top before the slice is routed, with -o abstract-slice on the command line.
SLICE_VIEWS ?= $(call results,mxq_slice)
slice_views = $(addprefix $(SLICE_VIEWS)/,mxq_slice.lef mxq_slice_slow.lib mxq_slice_fast.lib)
# The same views with each input constraint a table of the arriving slew (tables-slice), beside the
# slice's LEF and GDS
SLICE_TABLES ?= $(call results,mxq_slice)/views
slice_tables = $(addprefix $(SLICE_TABLES)/,mxq_slice.lef mxq_slice_slow.lib mxq_slice_fast.lib mxq_slice_typical.lib)
reports = $(BUILD)/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)
stamps = $(BUILD)/$(1)/stamps/$(FLOW_VARIANT)
config = $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/common/settings.mk
layout = $(PROJECT)/flow/$(1)/layout.mk $(PROJECT)/flow/common/layout.mk

# $(1) block, $(2) stage: the stage's own report and picture, made inside ORFS
report = $$(STAGE) --stamp $(call stamps,$(1))/report_$(2).sha \
	  --inputs $(call stamps,$(1))/$(2).sha $(COMMON)/targets.mk $(COMMON)/report_stage.tcl $(COMMON)/layout_image.py \
	  --outputs $(call reports,$(1))/$(2)_summary.txt $(call reports,$(1))/$(2).png \
	  -- $(call orfs,$(1)) $(3) run-report-stage MXQ_STAGE=$(2)

# $(1) block, $(2) name used in the targets, $(3) prerequisite, $(4) further inputs of synthesis,
# $(5) the last ECO stage if not eco, $(6) the final stage's further inputs, $(7) its further ORFS
# arguments
define block_flow
.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) eco-$(2) final-$(2)

synth-$(2): $(3)
	$$(STAGE) --stamp $(call stamps,$(1))/synth.sha \
	  --inputs $(call rtl,$(1)) $(PROJECT)/constraints/$(1).func.sdc $(call config,$(1)) $(4) \
	  --outputs $(call results,$(1))/1_synth.odb \
	  -- $(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth run-report-synth

floorplan-$(2): synth-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/floorplan.sha \
	  --inputs $(call stamps,$(1))/synth.sha $(call layout,$(1)) \
	    $(COMMON)/rc.tcl $(COMMON)/scan_swap.tcl $(PROJECT)/flow/$(1)/macros.tcl $(PROJECT)/flow/$(1)/pdn.tcl \
	  --outputs $(call results,$(1))/2_floorplan.odb \
	  -- $(call orfs,$(1)) do-floorplan

place-$(2): floorplan-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/place.sha \
	  --inputs $(call stamps,$(1))/floorplan.sha $(call layout,$(1)) \
	    $(COMMON)/rc.tcl $(PROJECT)/flow/$(1)/pins.tcl $(COMMON)/scan_stitch.tcl $(COMMON)/connect.tcl \
	    $(wildcard $(PROJECT)/flow/$(1)/regions.tcl $(PROJECT)/flow/$(1)/global_place.tcl) \
	  --outputs $(call results,$(1))/3_place.odb \
	  -- $(call orfs,$(1)) do-place
	$(call report,$(1),place)

cts-$(2): place-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/cts.sha \
	  --inputs $(call stamps,$(1))/place.sha $(COMMON)/cts.mk $(COMMON)/rc.tcl \
	    $(COMMON)/cts_detach.tcl $(COMMON)/cts_repair.tcl $(COMMON)/vt_recover.tcl $(COMMON)/connect.tcl \
	    $(wildcard $(PROJECT)/flow/$(1)/cts.* $(PROJECT)/flow/$(1)/cts_*.tcl) \
	  --outputs $(call results,$(1))/4_cts.odb \
	  -- $(call orfs,$(1)) do-cts
	$(call report,$(1),cts)

# Detailed routing starts only from a global route that grt_report.tcl lets through.
route-$(2): cts-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/grt.sha \
	  --inputs $(call stamps,$(1))/cts.sha $(COMMON)/route.mk $(COMMON)/grt_report.tcl $(COMMON)/vt_recover.tcl $(COMMON)/connect.tcl \
	    $(wildcard $(PROJECT)/flow/$(1)/route.mk $(PROJECT)/flow/$(1)/fastroute.tcl $(PROJECT)/flow/$(1)/grt_pre.tcl $(PROJECT)/flow/$(1)/hold_scan.tcl \
	      $(PROJECT)/flow/$(1)/grt_repair.tcl $(PROJECT)/flow/$(1)/cts_rebalance.tcl $(PROJECT)/flow/$(1)/cts_groups.tcl) \
	  --outputs $(call results,$(1))/5_1_grt.odb $(call reports,$(1))/grt_summary.txt \
	  -- $(call orfs,$(1)) do-5_1_grt
	grep "^detailed routing: go" $(call reports,$(1))/grt_summary.txt
	$$(STAGE) --stamp $(call stamps,$(1))/droute.sha \
	  --inputs $(call stamps,$(1))/grt.sha $(COMMON)/route.mk $(COMMON)/connect.tcl \
	    $(wildcard $(PROJECT)/flow/$(1)/droute.mk $(PROJECT)/flow/$(1)/droute_edge.tcl) \
	  --outputs $(call results,$(1))/5_2_route.odb \
	  -- $(call orfs,$(1)) do-5_2_route
	$$(STAGE) --stamp $(call stamps,$(1))/route.sha \
	  --inputs $(call stamps,$(1))/droute.sha \
	  --outputs $(call results,$(1))/5_route.odb \
	  -- $(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report,$(1),route)

# last fixes on the routed database (eco.tcl), which rewrite 5_route.odb from 5_3_fillcell.odb
eco-$(2): route-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/eco.sha \
	  --inputs $(call stamps,$(1))/route.sha $(COMMON)/targets.mk $(COMMON)/eco.tcl $(COMMON)/eco_timing.tcl $(COMMON)/connect.tcl \
	    $(wildcard $(PROJECT)/flow/$(1)/trunk_keep.tcl) \
	  --outputs $(call results,$(1))/5_route.odb \
	  -- $(call orfs,$(1)) run-eco
	$(call report,$(1),eco)

final-$(2): $(or $(5),eco)-$(2)
	$$(STAGE) --stamp $(call stamps,$(1))/final.sha \
	  --inputs $(call stamps,$(1))/$(or $(5),eco).sha $(COMMON)/route.mk $(6) \
	  --outputs $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds \
	  -- $(call orfs,$(1)) $(7) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call report,$(1),final,$(7))
endef

$(eval $(call block_flow,mxq_slice,slice))
# The top's stages up to the second ECO round read the slice's views with one scalar constraint an
# input (SLICE_VIEWS); the third round and the final stage read those with slew tables
# (SLICE_TABLES), which the next full run of the top is to read from its first stage.
$(eval $(call block_flow,mxq,top,abstract-slice,$(slice_views),eco3,$(slice_tables),SLICE_RESULTS=$(SLICE_TABLES)))

# Second ECO round of the top (flow/mxq/eco2.tcl): repairs on the extracted wires of the first
# round's route (5_4_eco1.odb, a copy of the ECO stage's 5_route.odb taken whenever that stage has
# run again), and a route of what they change. Its sessions run through the flow's own run target,
# whose log pipe hides a failure, so each one is judged by the file that it writes.
top_results := $(call results,mxq)
top_stamps := $(call stamps,mxq)
top_objects := $(BUILD)/mxq/objects/asap7/mxq/$(FLOW_VARIANT)
.PHONY: eco2-top
eco2-top: eco-top
	if [ ! -f $(top_results)/5_4_eco1.odb ] || [ $(top_stamps)/eco.sha -nt $(top_results)/5_4_eco1.odb ]; then \
	  cp $(top_results)/5_route.odb $(top_results)/5_4_eco1.odb && rm -f $(top_stamps)/eco2.sha; fi
	$(STAGE) --stamp $(top_stamps)/eco2.sha \
	  --inputs $(top_stamps)/eco.sha $(PROJECT)/flow/mxq/eco2.tcl $(PROJECT)/flow/mxq/eco2_extract.tcl $(PROJECT)/flow/mxq/trunk_keep.tcl $(COMMON)/wire_hold.tcl $(COMMON)/connect.tcl \
	  --outputs $(top_results)/5_route.odb \
	  -- sh -c 'rm -f $(top_objects)/eco2_timing.spef $(top_results)/5_5_eco2.odb \
	    && $(call orfs,mxq) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco2_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract \
	    && test -s $(top_objects)/eco2_timing.spef \
	    && $(call orfs,mxq) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	    && mv $(top_results)/5_5_eco2.odb $(top_results)/5_route.odb'

# Third ECO round of the top, on the second round's route (5_6_eco2.odb, a copy of its 5_route.odb
# taken whenever that stage has run again), with the slice's views with slew tables: repairs of
# slew, setup and hold on the extracted wires (flow/mxq/eco3_repair.tcl), the detailed route of every
# signal net along its guide (eco3_route.tcl), then setup and hold by threshold voltage alone on the
# new route's extracted wires and the M8 and M9 straps of flow/mxq/grid_straps.tcl (eco3.tcl). Its
# recipe has the second round's shape, but a shared macro would change the second round's command
# line, which its stamp covers.
eco3_orfs = $(call orfs,mxq) SLICE_RESULTS=$(SLICE_TABLES)
.PHONY: eco3-top
eco3-top: eco2-top tables-slice
	if [ ! -f $(top_results)/5_6_eco2.odb ] || [ $(top_stamps)/eco2.sha -nt $(top_results)/5_6_eco2.odb ]; then \
	  cp $(top_results)/5_route.odb $(top_results)/5_6_eco2.odb && rm -f $(top_stamps)/eco3.sha; fi
	$(STAGE) --stamp $(top_stamps)/eco3.sha \
	  --inputs $(top_stamps)/eco2.sha $(slice_tables) $(addprefix $(PROJECT)/flow/mxq/,eco3.tcl eco3_extract.tcl \
	      eco3_repair.tcl eco3_route.tcl legal_names.tcl grid_straps.tcl trunk_keep.tcl) \
	    $(addprefix $(COMMON)/,vt_setup.tcl slew_split.tcl wire_hold.tcl connect.tcl) $(PROJECT)/flow/kit/replace.tcl \
	  --outputs $(top_results)/5_route.odb \
	  -- sh -c 'rm -f $(top_objects)/eco3_timing.spef $(top_objects)/eco3_routed.spef $(top_results)/5_6_eco3_placed.odb \
	      $(top_results)/5_6_eco3_routed.odb $(top_results)/5_6_eco3.odb \
	    && $(eco3_orfs) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco3_extract.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract \
	      ECO3_DB=5_6_eco2.odb ECO3_SPEF=$(top_objects)/eco3_timing.spef \
	    && test -s $(top_objects)/eco3_timing.spef \
	    && $(eco3_orfs) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco3_repair.tcl RUN_LOG_NAME_STEM=5_6_eco3_repair \
	    && test -s $(top_results)/5_6_eco3_placed.odb \
	    && $(eco3_orfs) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco3_route.tcl RUN_LOG_NAME_STEM=5_6_eco3_route \
	    && test -s $(top_results)/5_6_eco3_routed.odb \
	    && $(eco3_orfs) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco3_extract.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract_routed \
	      ECO3_DB=5_6_eco3_routed.odb ECO3_SPEF=$(top_objects)/eco3_routed.spef \
	    && test -s $(top_objects)/eco3_routed.spef \
	    && $(eco3_orfs) run RUN_SCRIPT=$(PROJECT)/flow/mxq/eco3.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
	    && mv $(top_results)/5_6_eco3.odb $(top_results)/5_route.odb'

# The slice's timing and layout views for the top, from its routed database
.PHONY: abstract-slice
abstract-slice: final-slice
	$(STAGE) --stamp $(call stamps,mxq_slice)/abstract.sha \
	  --inputs $(call stamps,mxq_slice)/final.sha $(COMMON)/targets.mk $(COMMON)/abstract.tcl \
	  --outputs $(call results,mxq_slice)/mxq_slice.lef $(call results,mxq_slice)/mxq_slice_slow.lib \
	    $(call results,mxq_slice)/mxq_slice_fast.lib $(call results,mxq_slice)/mxq_slice_typical.lib \
	  -- $(call orfs,mxq_slice) run-abstract

# The slice's views with each input constraint a table of the arriving slew: abstract.tcl writes, one
# corner a session, the frame and each data input's setup and hold constraints at each slew of
# VIEW_SLEWS from its own checks, and slew_tables.py puts them into tables, with the design's slew
# limit where the slice stands (VIEW_LIMIT, ps) on each input.
# $(1) ORFS call, $(2) folder of the views, $(3) folder of the frames and checks
VIEW_SLEWS := 2 40 80 160 240 320 480
VIEW_LIMIT := 320
view_tables = rm -rf $(3) && mkdir -p $(2) $(3) \
	  $(foreach corner,slow fast typical,&& $(1) run RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_tables_$(corner) \
	    MXQ_VIEW_CORNER=$(corner) MXQ_VIEW_SLEWS="$(VIEW_SLEWS)" MXQ_VIEW_SLEW_DIR=$(3) \
	  && $(PYTHON) $(PROJECT)/flow/scripts/slew_tables.py --out $(2)/mxq_slice_$(corner).lib --max-transition $(VIEW_LIMIT) \
	    --frame $(3)/mxq_slice_$(corner)_frame.lib --checks $(3)/mxq_slice_$(corner)_checks.txt)

.PHONY: tables-slice
tables-slice: abstract-slice
	$(STAGE) --stamp $(call stamps,mxq_slice)/tables.sha \
	  --inputs $(call stamps,mxq_slice)/abstract.sha $(COMMON)/abstract.tcl $(PROJECT)/flow/scripts/slew_tables.py \
	  --outputs $(slice_tables) $(SLICE_TABLES)/6_final.gds \
	  -- sh -c '$(call view_tables,$(call orfs,mxq_slice),$(SLICE_TABLES),$(BUILD)/mxq_slice/objects/asap7/mxq_slice/$(FLOW_VARIANT)/slews) \
	    && cp $(call results,mxq_slice)/mxq_slice.lef $(SLICE_TABLES)/mxq_slice.lef \
	    && ln -sf ../6_final.gds $(SLICE_TABLES)/6_final.gds'

# The routed slice's picture for the README and the run records (generated, committed)
.PHONY: picture-slice
picture-slice: final-slice
	$(call orfs,mxq_slice) run-gds-image MXQ_IMAGE=$(PROJECT)/runs/mxq_slice.png

# The routed top's picture, the four slices included (generated, committed)
.PHONY: picture-top
picture-top: final-top
	$(call orfs,mxq) run-gds-image MXQ_IMAGE=$(PROJECT)/runs/mxq.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/mxq_slice $(BUILD)/mxq

# Sign-off of both levels from the RTL: each level to GDS, the slice's views, the signoff command on
# the slice and then on the top (which reads the slice's report), and our own checks; then each
# level's kit-update ECO, the slice's first, with its sign-off and the ECO's own checks
# (flow/kit/kit.mk). Every part runs whatever an earlier one gave, and the target fails if any of
# them failed. It runs outside CI.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top
signoff-slice: abstract-slice picture-slice
	$(SIGNOFF) run signoff/mxq_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/mxq_slice

signoff-top: final-top picture-top
	$(SIGNOFF) run signoff/mxq.toml -j $(THREADS) --out $(SIGNOFF_OUT)/mxq

signoff:
	@failed=""; \
	for part in signoff-slice signoff-top own-checks own-checks-bad signoff-eco-slice eco-check-slice-kit eco-check-bad \
	    signoff-eco-top eco-check-top-kit; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# CI checks and the protocol models
include $(PROJECT)/flow/ci.mk
-include $(PROJECT)/murphi/model.mk
-include $(PROJECT)/signoff/scripts/own.mk
-include $(PROJECT)/flow/kit/kit.mk
-include $(PROJECT)/flow/handoff.mk
