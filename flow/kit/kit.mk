# Kit update: an updated copy of the ASAP7 platform under build/kit, written from the installed one
# by kit_update.py. The installed platform is never changed.

KIT := $(BUILD)/kit
KIT_PLATFORM := $(KIT)/asap7
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_SCRIPTS := $(PROJECT)/flow/kit

# the banned cells, for DONT_USE_CELLS of a flow on the updated kit
KIT_DONT_USE = $(shell cat $(KIT)/dont_use.txt)

.PHONY: kit kit-check kit-check-bad

kit: $(KIT)/kit.done

$(KIT)/kit.done: $(KIT_SCRIPTS)/kit_update.py $(INSTALLED_PLATFORM)/setRC.tcl \
  $(INSTALLED_PLATFORM)/rcx_patterns.rules $(wildcard $(INSTALLED_PLATFORM)/lib/NLDM/asap7sc7p5t_*)
	rm -f $@
	mkdir -p $(KIT)
	$(PYTHON) $(KIT_SCRIPTS)/kit_update.py --platform $(INSTALLED_PLATFORM) --out $(KIT_PLATFORM) \
	  > $(KIT)/kit_update.log 2>&1; status=$$?; cat $(KIT)/kit_update.log; exit $$status
	touch $@

# each change of the kit against the installed one
kit-check: kit
	$(PYTHON) $(KIT_SCRIPTS)/kit_check.py --kit $(KIT_PLATFORM) --installed $(INSTALLED_PLATFORM) \
	  --ban-list $(KIT)/ban_families.txt

# The installed kit in place of the updated one must fail on every change.
kit-check-bad: kit
	$(PYTHON) $(KIT_SCRIPTS)/kit_check.py --kit $(INSTALLED_PLATFORM) --installed $(INSTALLED_PLATFORM) \
	  --ban-list $(KIT)/ban_families.txt > $(KIT)/check_bad.log; test $$? -eq 1
	grep -q "^FAIL  AOI22x1_ASAP7_75t_L is banned but not dont_use in asap7sc7p5t_AO_LVT_FF" $(KIT)/check_bad.log
	grep -q "^FAIL  setRC.tcl M2 capacitance .* (x1.0000, expected x1.08)" $(KIT)/check_bad.log
	grep -q "^FAIL  rcx_patterns.rules Metal 4: .* rows not scaled by x1.05" $(KIT)/check_bad.log
	grep "^FAIL" $(KIT)/check_bad.log

# Trial of the ECO on copies of the routed databases of both levels: each banned instance replaced
# (trial_replace.tcl), then setup, hold, slew and the clock tree measured at SS and at FF, one
# corner a session, on the frozen database with the installed kit, the frozen database with the
# updated kit, and the replaced database with the updated kit. No timing repair.
TRIAL := $(KIT)/trial
TRIAL_THREADS := 2
TRIAL_FILL := $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
	DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# the level's global routing layers, as its layout.mk, cts.mk and fastroute.tcl set them
trial_route_mxq_slice = KIT_FASTROUTE_TCL=$(INSTALLED_PLATFORM)/fastroute.tcl MIN_ROUTING_LAYER=M2 \
	MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4
trial_route_mxq = KIT_FASTROUTE_TCL=$(PROJECT)/flow/mxq/fastroute.tcl MIN_ROUTING_LAYER=M2 \
	MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6

# $(1) database, $(2) SPEF, $(3) rules, $(4) threads if not the trial's
trial_extract = OWN_DB=$(1) OWN_SPEF=$(2) OWN_RCX_RULES=$(3) \
	$(OPENROAD) -no_splash -exit -threads $(or $(4),$(TRIAL_THREADS)) $(PROJECT)/signoff/scripts/extract.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }

# The functional constraints of each level; another file can be named on the command line, such
# as the version that the routed database was built with.
TRIAL_SDC_mxq_slice ?= $(PROJECT)/constraints/mxq_slice.func.sdc
TRIAL_SDC_mxq ?= $(PROJECT)/constraints/mxq.func.sdc

# the slice's timing views for the top's sessions: those that the routed top was built with
TRIAL_SLICE_VIEWS ?= $(call results,mxq_slice)

# $(1) level, $(2) state, $(3) corner, $(4) database, $(5) SPEF, $(6) platform, $(7) folder if not the trial's,
# $(8) the slice's views if not the trial's
define trial_session
$(or $(7),$(TRIAL)/$(1))/$(2)_$(3)/session.log: $(4) $(5) $(TRIAL_SDC_$(1)) $(KIT_SCRIPTS)/trial_timing.tcl $(KIT_SCRIPTS)/trial.py \
  $(if $(8),$(8)/mxq_slice_typical.lib)
	mkdir -p $$(@D)
	libs=$$$$($(PYTHON) $(KIT_SCRIPTS)/trial.py libs --platform $(6) --corner $(3) --level $(1) \
	  --slice-views $(or $(8),$(TRIAL_SLICE_VIEWS))) || exit 1; \
	KIT_LIBS="$$$$libs" KIT_DB=$(4) KIT_SPEF=$(5) KIT_SDC=$(TRIAL_SDC_$(1)) KIT_OUT=$$(@D) \
	  $(OPENROAD) -no_splash -exit -threads $(TRIAL_THREADS) $(KIT_SCRIPTS)/trial_timing.tcl > $$@ 2>&1; \
	grep "^TRIAL" $$@; grep -q "^TRIAL done" $$@ || { mv $$@ $$@.failed; exit 1; }
endef

# slack through the banned instances of the frozen database, with the updated kit
# $(1) level, $(2) corner
define trial_slack
$(TRIAL)/$(1)/slack_$(2)/session.log: $(TRIAL)/$(1)/frozen.odb $(TRIAL)/$(1)/frozen_kit.spef $(TRIAL_SDC_$(1)) \
  $(KIT_SCRIPTS)/trial_slack.tcl
	mkdir -p $$(@D)
	libs=$$$$($(PYTHON) $(KIT_SCRIPTS)/trial.py libs --platform $(KIT_PLATFORM) --corner $(2) --level $(1) \
	  --slice-views $(TRIAL_SLICE_VIEWS)) || exit 1; \
	KIT_LIBS="$$$$libs" KIT_DB=$(TRIAL)/$(1)/frozen.odb KIT_SPEF=$(TRIAL)/$(1)/frozen_kit.spef \
	  KIT_SDC=$(TRIAL_SDC_$(1)) KIT_BANNED=$(KIT)/dont_use.txt \
	  $(OPENROAD) -no_splash -exit -threads $(TRIAL_THREADS) $(KIT_SCRIPTS)/trial_slack.tcl > $$@ 2>&1; \
	grep -q "^SLACK done" $$@ || { mv $$@ $$@.failed; exit 1; }
endef

# $(1) level, $(2) name in the targets
define trial_level
.PHONY: kit-trial-$(2) kit-trial-$(2)-frozen

$(TRIAL)/$(1)/frozen.odb: $(call results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(TRIAL)/$(1)/frozen_installed.spef: $(TRIAL)/$(1)/frozen.odb
	$(call trial_extract,$$<,$$@,$(INSTALLED_PLATFORM)/rcx_patterns.rules)

$(TRIAL)/$(1)/frozen_kit.spef: $(TRIAL)/$(1)/frozen.odb $(KIT)/kit.done
	$(call trial_extract,$$<,$$@,$(KIT_PLATFORM)/rcx_patterns.rules)

$(TRIAL)/$(1)/eco.odb: $(TRIAL)/$(1)/frozen.odb $(KIT)/kit.done $(KIT_SCRIPTS)/trial_replace.tcl $(KIT_SCRIPTS)/replace.tcl
	KIT_IN=$$< KIT_PLACED=$(TRIAL)/$(1)/placed.odb KIT_OUT=$$@ KIT_REPLACEMENTS=$(KIT)/replacements.txt KIT_FILL_CELLS="$(TRIAL_FILL)" \
	  KIT_REPORT=$$(@D) $(trial_route_$(1)) \
	  $(OPENROAD) -no_splash -exit $(KIT_SCRIPTS)/trial_replace.tcl > $(TRIAL)/$(1)/replace.log 2>&1 \
	  || { rm -f $$@; tail -20 $(TRIAL)/$(1)/replace.log; exit 1; }
	grep "FLW-080[345]\|DRT-0199" $(TRIAL)/$(1)/replace.log | tail -20

$(TRIAL)/$(1)/eco_kit.spef: $(TRIAL)/$(1)/eco.odb
	$(call trial_extract,$$<,$$@,$(KIT_PLATFORM)/rcx_patterns.rules)

$(foreach corner,slow fast,$(eval $(call trial_session,$(1),installed,$(corner),$(TRIAL)/$(1)/frozen.odb,$(TRIAL)/$(1)/frozen_installed.spef,$(INSTALLED_PLATFORM))))
$(foreach corner,slow fast,$(eval $(call trial_session,$(1),kit,$(corner),$(TRIAL)/$(1)/frozen.odb,$(TRIAL)/$(1)/frozen_kit.spef,$(KIT_PLATFORM))))
$(foreach corner,slow fast,$(eval $(call trial_session,$(1),eco,$(corner),$(TRIAL)/$(1)/eco.odb,$(TRIAL)/$(1)/eco_kit.spef,$(KIT_PLATFORM))))

$(foreach corner,slow fast,$(eval $(call trial_slack,$(1),$(corner))))

# The capacitance alone and the slack through the banned instances, without the replaced
# database, whose route takes about 13 GB and an hour and a half on 2 threads at the top.
kit-trial-$(2)-frozen: $(foreach state,installed kit,$(foreach corner,slow fast,$(TRIAL)/$(1)/$(state)_$(corner)/session.log)) \
  $(foreach corner,slow fast,$(TRIAL)/$(1)/slack_$(corner)/session.log)
	$(PYTHON) $(KIT_SCRIPTS)/trial.py table --out $(TRIAL)/$(1) --states installed,kit | tee $(TRIAL)/$(1)/table_frozen.txt
	$(PYTHON) $(KIT_SCRIPTS)/trial.py slack --out $(TRIAL)/$(1) | tee -a $(TRIAL)/$(1)/table_frozen.txt
	grep -q "^kit trial: slack written" $(TRIAL)/$(1)/table_frozen.txt

kit-trial-$(2): $(foreach state,installed kit eco,$(foreach corner,slow fast,$(TRIAL)/$(1)/$(state)_$(corner)/session.log))
	$(PYTHON) $(KIT_SCRIPTS)/trial.py table --out $(TRIAL)/$(1) | tee $(TRIAL)/$(1)/table.txt
	grep -q "^kit trial: table written" $(TRIAL)/$(1)/table.txt
endef

$(eval $(call trial_level,mxq_slice,slice))
$(eval $(call trial_level,mxq,top))

# ECO checks (signoff/scripts/eco_check.py): the ECO'd database of each level against its frozen copy,
# the trial's replaced database of each level against its copy of the level's routed database, and
# four bad inputs made from the slice's ECO'd database (eco-kit-slice), each of which must fail its
# own item and no other.
ECO_CHECK := $(PROJECT)/signoff/scripts/eco_check.py
ECO_OUT := $(KIT)/eco_check
ECO_BAD := banned_cell many_changes moved_macro cut_grid
eco_check = $(PYTHON) $(ECO_CHECK) --frozen $(1) --eco $(2) --ban-list $(KIT)/dont_use.txt --level $(3) --out $(4)

# Kit-update ECO of each level on a copy of its frozen routed database (eco_kit.tcl), in the variant
# kit of its own folders, read with the updated platform (config.mk). The frozen database stays as
# the flow built it, so make still rebuilds it, and a new one makes the ECO run again. The slice goes
# first: the top's ECO reads the slice's views after its ECO, and its GDS takes in the slice's.
KIT_VARIANT := kit
KIT_FROZEN_VARIANT := base
KIT_THREADS := 4
# The top's detailed route takes most of its ECO: 43.5 minutes on 8 threads for the whole top in
# the flow's route stage (mxq-route-13).
kit_threads_mxq_slice := $(KIT_THREADS)
kit_threads_mxq := 8
kit_results = $(BUILD)/$(1)/results/asap7/$(1)/$(KIT_VARIANT)
kit_reports = $(BUILD)/$(1)/reports/asap7/$(1)/$(KIT_VARIANT)
kit_frozen = $(BUILD)/$(1)/results/asap7/$(1)/$(KIT_FROZEN_VARIANT)
KIT_SLICE := $(call kit_results,mxq_slice)
kit_orfs = $(call orfs,$(1)) FLOW_VARIANT=$(KIT_VARIANT) NUM_CORES=$(kit_threads_$(1)) \
	DESIGN_CONFIG=$(KIT_SCRIPTS)/config.mk KIT_LEVEL=$(1) PLATFORM_DIR=$(KIT_PLATFORM) \
	DONT_USE_CELLS="$(DONT_USE) $(KIT_DONT_USE)" $(if $(filter mxq,$(1)),SLICE_RESULTS=$(KIT_SLICE))

# the slice's views (the typical one is written last) and GDS after its ECO, which the top's ECO reads
kit_reads_mxq_slice :=
kit_reads_mxq := $(KIT_SLICE)/mxq_slice_typical.lib $(KIT_SLICE)/6_final.gds
kit_views_mxq_slice :=
kit_views_mxq := $(KIT_SLICE)

# $(1) level, $(2) state, $(3) database, $(4) SPEF: timing of a level with the updated kit, one corner a session
kit_timing = $(foreach corner,slow fast,$(eval $(call trial_session,$(1),$(2),$(corner),$(3),$(4),$(KIT_PLATFORM),$(call kit_reports,$(1))/timing,$(kit_views_$(1)))))

# Layers that the level's ECO sign-off holds ([frozen] layers), on which the frozen database must have
# no signal wire: at the top M8 and M9 and the vias up from M7, which carry only the grid once
# detailed routing keeps signals to M7 (mxq/droute_edge.tcl). The slice's grid shares its layers with
# signals, so it holds none.
kit_frozen_layers_mxq_slice :=
kit_frozen_layers_mxq := V7 M8 V8 M9

# At the top the routed ECO database then gets setup by threshold voltage on its extracted wires
# (eco_kit_vt.tcl), since the detailed route of every signal net gives back what the repairs gained
# on their estimate, and then the launch register of each path still under the ECO's setup goal
# (eco_kit_launch.tcl). The slice's ECO keeps its margin without them.
kit_vt_inputs_mxq_slice :=
kit_vt_inputs_mxq := $(KIT_SCRIPTS)/eco_kit_vt.tcl $(KIT_SCRIPTS)/eco_kit_launch.tcl $(COMMON)/vt_setup.tcl
kit_vt = $(call trial_extract,$(call kit_results,$(1))/5_route.odb,$(call kit_results,$(1))/5_route_kit.spef,$(KIT_PLATFORM)/rcx_patterns.rules,$(kit_threads_$(1))) \
	&& KIT_SPEF=$(call kit_results,$(1))/5_route_kit.spef $(call kit_orfs,$(1)) run RUN_SCRIPT=$(KIT_SCRIPTS)/eco_kit_vt.tcl \
	  RUN_LOG_NAME_STEM=5_4_kit_vt \
	&& test -f $(call kit_results,$(1))/5_4_kit_vt.odb && mv $(call kit_results,$(1))/5_4_kit_vt.odb $(call kit_results,$(1))/5_route.odb \
	&& $(call kit_launch,$(1))
# the launch step reads the threshold-voltage step's database with the wires extracted before it,
# which neither step changes
kit_launch = KIT_SPEF=$(call kit_results,$(1))/5_route_kit.spef $(call kit_orfs,$(1)) run RUN_SCRIPT=$(KIT_SCRIPTS)/eco_kit_launch.tcl \
	  RUN_LOG_NAME_STEM=5_4_kit_launch \
	&& test -f $(call kit_results,$(1))/5_4_kit_launch.odb && mv $(call kit_results,$(1))/5_4_kit_launch.odb $(call kit_results,$(1))/5_route.odb

# what the sign-off of each level's ECO needs besides its database: the slice's, its views for the top
kit_signoff_needs_mxq_slice := abstract-kit-slice
kit_signoff_needs_mxq :=

# $(1) level, $(2) name in the targets
define kit_eco
.PHONY: eco-kit-$(2) signoff-eco-$(2) eco-check-$(2)-kit

# From a clean checkout the frozen database is built by the flow first.
$(call kit_frozen,$(1))/6_final.odb $(call kit_frozen,$(1))/6_final.sdc:
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) final-$(2) FLOW_VARIANT=$(KIT_FROZEN_VARIANT)

$(call kit_results,$(1))/frozen.odb: $(call kit_frozen,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

# the SDC that the frozen database was built with, as the final stage reads it
$(call kit_results,$(1))/5_route.sdc: $(call kit_frozen,$(1))/6_final.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(call kit_results,$(1))/frozen_kit.spef: $(call kit_results,$(1))/frozen.odb $(KIT)/kit.done
	$(call trial_extract,$$<,$$@,$(KIT_PLATFORM)/rcx_patterns.rules,$(kit_threads_$(1)))

$(call kit_results,$(1))/5_route.odb: $(call kit_results,$(1))/frozen.odb $(call kit_results,$(1))/frozen_kit.spef \
  $(call kit_results,$(1))/5_route.sdc $(KIT)/kit.done $(KIT_SCRIPTS)/eco_kit.tcl $(KIT_SCRIPTS)/eco_kit_route.tcl \
  $(KIT_SCRIPTS)/replace.tcl $(KIT_SCRIPTS)/config.mk $(PROJECT)/flow/mxq/trunk_keep.tcl $(COMMON)/wire_hold.tcl \
  $(COMMON)/slew_split.tcl \
  $(kit_reads_$(1)) $(kit_vt_inputs_$(1))
	rm -f $$@
	KIT_SPEF=$(call kit_results,$(1))/frozen_kit.spef KIT_REPLACEMENTS=$(KIT)/replacements.txt \
	  KIT_FROZEN_LAYERS="$(kit_frozen_layers_$(1))" $$(call kit_orfs,$(1)) run-kit-eco
	test -f $$@
	$(if $(kit_vt_inputs_$(1)),$$(call kit_vt,$(1)))

# the final stage as the flow runs it: extraction with the updated rules, netlist, SPEF and GDS
$(call kit_results,$(1))/6_final.odb: $(call kit_results,$(1))/5_route.odb
	$$(call kit_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$$(call kit_orfs,$(1)) run-report-stage MXQ_STAGE=final

$(call kit_results,$(1))/6_final.gds $(call kit_results,$(1))/6_final.spef: $(call kit_results,$(1))/6_final.odb

# setup, hold, slew and the clock at SS and FF, before and after the ECO, with the updated kit
$(call kit_timing,$(1),kit,$(call kit_results,$(1))/frozen.odb,$(call kit_results,$(1))/frozen_kit.spef)
$(call kit_timing,$(1),final,$(call kit_results,$(1))/6_final.odb,$(call kit_results,$(1))/6_final.spef)

eco-kit-$(2): $(call kit_results,$(1))/6_final.gds \
  $(foreach state,kit final,$(foreach corner,slow fast,$(call kit_reports,$(1))/timing/$(state)_$(corner)/session.log))
	$(PYTHON) $(KIT_SCRIPTS)/trial.py table --out $(call kit_reports,$(1))/timing --states kit,final \
	  | tee $(call kit_reports,$(1))/timing/table.txt
	grep -q "^kit trial: table written" $(call kit_reports,$(1))/timing/table.txt

signoff-eco-$(2): eco-kit-$(2) $(kit_signoff_needs_$(1))
	$$(SIGNOFF) run signoff/$(1)_eco.toml -j $$(THREADS) --out $$(SIGNOFF_OUT)/$(1)_eco

# the ECO against its frozen copy
eco-check-$(2)-kit: $(call kit_results,$(1))/6_final.odb
	$$(call eco_check,$(call kit_results,$(1))/frozen.odb,$$<,$(1),$(ECO_OUT)/$(1)_kit)
endef

$(eval $(call kit_eco,mxq_slice,slice))
$(eval $(call kit_eco,mxq,top))

# the slice's views for the top's ECO, one corner a session, with the updated kit's Liberty: the
# LEF, then the views with slew tables (view_tables in the Makefile), the typical one last; the
# hand-off writes the top's own (flow/handoff.mk)
.PHONY: abstract-kit-slice
abstract-kit-slice: $(KIT_SLICE)/mxq_slice_typical.lib

$(KIT_SLICE)/mxq_slice_typical.lib: $(KIT_SLICE)/6_final.odb $(COMMON)/abstract.tcl $(PROJECT)/flow/scripts/slew_tables.py
	rm -f $@
	$(call kit_orfs,mxq_slice) run-abstract
	$(call view_tables,$(call kit_orfs,mxq_slice),$(KIT_SLICE),$(BUILD)/mxq_slice/objects/asap7/mxq_slice/$(KIT_VARIANT)/slews)

.PHONY: eco-check-slice eco-check-top eco-check-bad

eco-check-slice: $(TRIAL)/mxq_slice/eco.odb
	$(call eco_check,$(TRIAL)/mxq_slice/frozen.odb,$<,mxq_slice,$(ECO_OUT)/mxq_slice)

eco-check-top: $(TRIAL)/mxq/eco.odb
	$(call eco_check,$(TRIAL)/mxq/frozen.odb,$<,mxq,$(ECO_OUT)/mxq)

eco-check-bad: $(KIT_SLICE)/6_final.odb
	mkdir -p $(ECO_OUT)/bad
	for case in $(ECO_BAD); do \
	  OWN_IN=$< OWN_OUT=$(ECO_OUT)/bad/$$case.odb $(OPENROAD) -no_splash -exit -threads 1 \
	    $(PROJECT)/tests/cases/eco_$$case/modify.tcl > $(ECO_OUT)/bad/$$case.modify.log 2>&1 \
	    || { tail -5 $(ECO_OUT)/bad/$$case.modify.log; exit 1; }; \
	  $(call eco_check,$(KIT_SLICE)/frozen.odb,$(ECO_OUT)/bad/$$case.odb,mxq_slice,$(ECO_OUT)/bad/$$case) \
	    > $(ECO_OUT)/bad/$$case.log; test $$? -eq 1 || exit 1; \
	  grep "^FAIL" $(ECO_OUT)/bad/$$case.log; test $$(grep -c "^FAIL" $(ECO_OUT)/bad/$$case.log) -eq 1 || exit 1; \
	done
	grep -q "^FAIL  mxq_slice: 1 banned instances after the ECO (INVxp67_ASAP7_75t_R 1)" $(ECO_OUT)/bad/banned_cell.log
	grep -q "^FAIL  mxq_slice: .* instances changed beyond the replacements (.*): added [0-9]*, removed 0, resized" \
	  $(ECO_OUT)/bad/many_changes.log
	grep -q "^FAIL  mxq_slice: 4 macros, changed or gone" $(ECO_OUT)/bad/moved_macro.log
	grep -q "^FAIL  mxq_slice: VDD special wires and vias, .*: 1 missing, 0 new" $(ECO_OUT)/bad/cut_grid.log
