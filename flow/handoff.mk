# Hand-off views of both levels, before and after the kit-update ECO, with a manifest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_LEVELS ?= mxq_slice mxq
HANDOFF_THREADS ?= 4

# A top laid out before its slice's latest views stops the hand-off, unless this is warn.
HANDOFF_STALE ?= fail

# states, with their flow variant, platform and the makers of their inputs
handoff_variant_before := base
handoff_variant_after := kit
handoff_final_made_before := make final-slice or final-top
handoff_final_made_after := the kit-update ECO of that level (flow/kit/kit.mk)
handoff_views_made_before := make tables-slice
handoff_views_made_after := the slice's views after its kit-update ECO (flow/kit/kit.mk)
HANDOFF_PLATFORM_before ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_PLATFORM_after ?= $(BUILD)/kit/asap7

# $(1) level, $(2) state: its results, and the folder of its LEF and Liberty
handoff_results = $(or $(HANDOFF_RESULTS_$(1)_$(2)),$(BUILD)/$(1)/results/asap7/$(1)/$(handoff_variant_$(2)))
handoff_top_work = $(HANDOFF_WORK)/$(1)/mxq_views
handoff_top_views = $(call handoff_top_work,$(1))/results/asap7/mxq/$(handoff_variant_$(1))
# The slice's views with slew tables: before the kit update in the views folder beside its results
# (make tables-slice), after it in the results themselves (flow/kit/kit.mk)
handoff_slice_views_before = $(call handoff_results,mxq_slice,before)/views
handoff_slice_views_after = $(call handoff_results,mxq_slice,after)
handoff_views = $(if $(filter mxq,$(1)),$(call handoff_top_views,$(2)),$(handoff_slice_views_$(2)))

# $(1) level, $(2) state: the files, each as kind:corner or mode:copied from:name:made from
define handoff_files
gds:-:$(call handoff_results,$(1),$(2))/6_final.gds:$(2)/$(1)/$(1).gds:$(call handoff_results,$(1),$(2))/6_final.gds
lef:-:$(call handoff_views,$(1),$(2))/$(1).lef:$(2)/$(1)/$(1).lef:$(call handoff_results,$(1),$(2))/6_final.odb
liberty:SS:$(call handoff_views,$(1),$(2))/$(1)_slow.lib:$(2)/$(1)/$(1)_slow.lib:$(call handoff_results,$(1),$(2))/6_final.odb
liberty:TT:$(call handoff_views,$(1),$(2))/$(1)_typical.lib:$(2)/$(1)/$(1)_typical.lib:$(call handoff_results,$(1),$(2))/6_final.odb
liberty:FF:$(call handoff_views,$(1),$(2))/$(1)_fast.lib:$(2)/$(1)/$(1)_fast.lib:$(call handoff_results,$(1),$(2))/6_final.odb
netlist:-:$(call handoff_results,$(1),$(2))/6_final.v:$(2)/$(1)/$(1).v:$(call handoff_results,$(1),$(2))/6_final.odb
spef:SS,TT,FF:-:$(2)/$(1)/$(1).spef:$(call handoff_results,$(1),$(2))/6_final.odb
sdc:func:$(PROJECT)/constraints/$(1).func.sdc:$(2)/$(1)/$(1).func.sdc:$(PROJECT)/constraints/$(1).func.sdc
sdc:shift:$(PROJECT)/constraints/$(1).shift.sdc:$(2)/$(1)/$(1).shift.sdc:$(PROJECT)/constraints/$(1).shift.sdc
endef

handoff_script := script:-:$(PROJECT)/flow/kit/kit_update.py:kit_update.py:$(PROJECT)/flow/kit/kit_update.py
handoff_state_files = $(strip $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(1))))

# $(1) state
define handoff_top_age
	@top=$(call handoff_results,mxq,$(1)); slice=$(call handoff_results,mxq_slice,$(1)); \
	if [ $$$$top/6_final.gds -ot $$$$slice/mxq_slice.lef ]; then \
	  echo "handoff: the top in $$$$top was laid out before the slice's views in $$$$slice" >&2; \
	  test "$(HANDOFF_STALE)" = warn || exit 1; \
	  echo "handoff: going on as HANDOFF_STALE is warn" >&2; \
	fi
endef

# inputs of a state
# No flow stage runs from here, so that a hand-off never rebuilds a database. Every missing input is
# named with what makes it, and the state stops. The slice's views are inputs at either level,
# because the top's views read them.
# $(1) state
define handoff_inputs
.PHONY: handoff-inputs-$(1)
handoff-inputs-$(1):
	@missing=0; \
	for input in $(foreach level,$(sort $(HANDOFF_LEVELS) mxq_slice),$(addprefix $(call handoff_results,$(level),$(1))/,6_final.odb 6_final.gds 6_final.v)) \
	  $(addprefix $(handoff_slice_views_$(1))/,mxq_slice.lef mxq_slice_slow.lib mxq_slice_typical.lib mxq_slice_fast.lib) \
	  $(HANDOFF_PLATFORM_$(1))/config.mk $(HANDOFF_PLATFORM_$(1))/rcx_patterns.rules \
	  $(foreach level,$(HANDOFF_LEVELS),$(PROJECT)/constraints/$(level).func.sdc $(PROJECT)/constraints/$(level).shift.sdc) \
	  $(PROJECT)/flow/kit/kit_update.py $(PROJECT)/signoff/scripts/extract.tcl $(PROJECT)/flow/common/abstract.tcl; do \
	  test -f $$$$input && continue; \
	  case $$$$input in \
	    */rcx_patterns.rules|*/config.mk) made="the platform of state $(1) (make kit for the updated kit)" ;; \
	    */mxq_slice.lef|*/mxq_slice_*.lib) made="$(handoff_views_made_$(1))" ;; \
	    */results/*) made="$(handoff_final_made_$(1))" ;; \
	    *) made="the checkout" ;; \
	  esac; \
	  echo "handoff: missing $$$$input, from $$$$made" >&2; missing=$$$$((missing + 1)); \
	done; \
	test $$$$missing -eq 0 || { echo "handoff: state $(1) stops on $$$$missing missing inputs" >&2; exit 1; }
	@slice=$(handoff_slice_views_$(1)); \
	if [ $$$$slice/mxq_slice.lef -ot $$$$slice/6_final.gds ]; then \
	  echo "handoff: $$$$slice holds views older than its database, from $(handoff_views_made_$(1))" >&2; exit 1; \
	fi
$(if $(filter mxq,$(HANDOFF_LEVELS)),$(call handoff_top_age,$(1)))
endef

# Parasitics with the state's extraction rules. ASAP7 has one set of rules, so one SPEF serves the
# SS, TT and FF corners.
# $(1) level, $(2) state
define handoff_spef
$(HANDOFF)/$(2)/$(1)/$(1).spef: $(wildcard $(call handoff_results,$(1),$(2))/6_final.odb $(HANDOFF_PLATFORM_$(2))/rcx_patterns.rules) \
  $(PROJECT)/signoff/scripts/extract.tcl | handoff-inputs-$(2)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(2)/$(1)
	rm -f $$@
	OWN_DB=$(call handoff_results,$(1),$(2))/6_final.odb OWN_SPEF=$$@.part OWN_RCX_RULES=$(HANDOFF_PLATFORM_$(2))/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) $(PROJECT)/signoff/scripts/extract.tcl \
	  > $(HANDOFF_WORK)/$(2)/$(1)/extract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(2)/$(1)/extract.log; exit 1; }
	grep "RCX-0045" $(HANDOFF_WORK)/$(2)/$(1)/extract.log
	mv $$@.part $$@
endef

# The top's LEF and one Liberty view a corner, by the flow's run-abstract on the routed top with the
# parasitics above and the slice's views of the same state. The flow's timing corners leave out the
# slice's typical view, so it is added here.
# $(1) state
define handoff_top_rule
$(call handoff_top_work,$(1))/views.done: $(wildcard $(call handoff_results,mxq,$(1))/6_final.odb \
    $(addprefix $(handoff_slice_views_$(1))/,mxq_slice_slow.lib mxq_slice_typical.lib mxq_slice_fast.lib)) \
  $(HANDOFF)/$(1)/mxq/mxq.spef $(PROJECT)/flow/common/abstract.tcl $(PROJECT)/flow/common/targets.mk \
  $(PROJECT)/constraints/mxq.func.sdc | handoff-inputs-$(1)
	rm -rf $(call handoff_top_work,$(1))
	mkdir -p $(call handoff_top_views,$(1)) $(call handoff_top_work,$(1))/logs/asap7/mxq/$(handoff_variant_$(1)) \
	  $(call handoff_top_work,$(1))/objects/asap7/mxq/$(handoff_variant_$(1))
	ln -s $(call handoff_results,mxq,$(1))/6_final.odb $(call handoff_top_views,$(1))/6_final.odb
	ln -s $(HANDOFF)/$(1)/mxq/mxq.spef $(call handoff_top_views,$(1))/6_final.spef
	$(call orfs,mxq) WORK_HOME=$(call handoff_top_work,$(1)) FLOW_VARIANT=$(handoff_variant_$(1)) \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM_$(1)) SLICE_RESULTS=$(handoff_slice_views_$(1)) NUM_CORES=$(HANDOFF_THREADS) \
	  TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(MACRO_LIBS) $(handoff_slice_views_$(1))/mxq_slice_typical.lib' \
	  run-abstract
	for view in mxq.lef mxq_slow.lib mxq_typical.lib mxq_fast.lib; do \
	  test -s $(call handoff_top_views,$(1))/$$$$view || { echo "handoff: run-abstract wrote no $$$$view" >&2; exit 1; }; \
	done
	touch $$@
endef

# Copies from the results, made every time so that the folder follows the latest run
# $(1) state
define handoff_copy
.PHONY: handoff-copy-$(1)
handoff-copy-$(1): $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(1)/$(level)/$(level).spef) \
  $(if $(filter mxq,$(HANDOFF_LEVELS)),$(call handoff_top_work,$(1))/views.done) | handoff-inputs-$(1)
	@for entry in $(call handoff_state_files,$(1)) $(handoff_script); do \
	  from=$$$$(echo $$$$entry | cut -d: -f3); name=$$$$(echo $$$$entry | cut -d: -f4); \
	  test "$$$$from" = - && continue; \
	  mkdir -p $$$$(dirname $(HANDOFF)/$$$$name); \
	  cp $$$$from $(HANDOFF)/$$$$name || exit 1; \
	done
endef

# The manifest: the commit of the checkout and whether it was clean, each state's platform, then one
# line a file with its kind, level, state, corner or mode, size, SHA-256 and what it was made from.
# $(1) manifest, $(2) states
define handoff_manifest
	@commit=$$(git -C $(PROJECT) rev-parse HEAD) || { echo "handoff: no git commit in $(PROJECT)" >&2; exit 1; }; \
	changes=$$(git -C $(PROJECT) status --porcelain) || exit 1; \
	{ \
	  echo "# prestwick-MXQ hand-off views, levels $(HANDOFF_LEVELS)"; \
	  printf "commit\t%s\n" $$commit; \
	  if [ -z "$$changes" ]; then printf "tree\tclean\n"; \
	  else printf "tree\tmodified, %s paths\n" $$(echo "$$changes" | wc -l); echo "$$changes" | sed 's/^/changed\t/'; fi; \
	  $(foreach state,$(2),printf "state\t%s\tvariant %s\tplatform %s\n" $(state) $(handoff_variant_$(state)) $(HANDOFF_PLATFORM_$(state));) \
	  printf "file\tkind\tlevel\tstate\tcorner or mode\tbytes\tsha256\tmade from\n"; \
	} > $(1).part; \
	for entry in $(foreach state,$(2),$(foreach line,$(call handoff_state_files,$(state)),$(state):$(line))) -:$(handoff_script); do \
	  state=$$(echo $$entry | cut -d: -f1); kind=$$(echo $$entry | cut -d: -f2); corner=$$(echo $$entry | cut -d: -f3); \
	  name=$$(echo $$entry | cut -d: -f5); source=$$(echo $$entry | cut -d: -f6); \
	  level=$$(echo $$name | cut -d/ -f2 -s); test -n "$$level" || level=-; \
	  test -f $(HANDOFF)/$$name || { echo "handoff: $(HANDOFF)/$$name was not written" >&2; exit 1; }; \
	  test -f $$source || { echo "handoff: missing $$source" >&2; exit 1; }; \
	  printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" $$name $$kind $$level $$state $$corner \
	    $$(stat -c %s $(HANDOFF)/$$name) $$(sha256sum $(HANDOFF)/$$name | cut -d' ' -f1) $${source#$(PROJECT)/} >> $(1).part; \
	done; \
	mv $(1).part $(1); \
	awk -F'\t' 'body { count++; printf "handoff: wrote %-34s %-8s %-9s %11d bytes\n", $$1, $$2, $$5, $$6 } \
	  $$1 == "file" { body = 1 } END { printf "handoff: %d files in $(HANDOFF), manifest $(1)\n", count }' $(1)
endef

$(foreach state,before after,$(eval $(call handoff_inputs,$(state))))
$(foreach state,before after,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level),$(state)))))
$(foreach state,before after,$(if $(filter mxq,$(HANDOFF_LEVELS)),$(eval $(call handoff_top_rule,$(state)))))
$(foreach state,before after,$(eval $(call handoff_copy,$(state))))

.PHONY: handoff handoff-base handoff-kit

handoff-base: handoff-copy-before
	$(call handoff_manifest,$(HANDOFF)/manifest_before.txt,before)

handoff-kit: handoff-copy-after
	$(call handoff_manifest,$(HANDOFF)/manifest_after.txt,after)

handoff: handoff-base handoff-kit
	$(call handoff_manifest,$(HANDOFF)/manifest.txt,before after)
