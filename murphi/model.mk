# Murphi models of the ordering protocol: make model, make model-faults

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(patsubst %/,%,$(dir $(abspath $(MODEL_DIR))))
MODEL_BUILD ?= $(MODEL_ROOT)/build/murphi
MODELS := mxq_messages mxq_pipeline
MODEL_FAULTS := $(sort $(wildcard $(MODEL_ROOT)/tests/cases/murphi_*.patch))
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# model_run SOURCE, OUTPUT_STEM, THREADS: generate, compile and run one verifier,
# leaving the verifier's exit code in STEM.rc and its output in STEM.log
define model_run
$(RUMUR) --quiet --pack-state off --threads $(3) --output $(2).c $(1) \
  && $(MODEL_CC) -O2 -mcx16 -o $(2) $(2).c -lpthread \
  && { timeout $(MODEL_TIMEOUT) $(2) > $(2).log 2>&1; echo $$? > $(2).rc; }
endef

.PHONY: model model-faults

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for m in $(MODELS); do \
	  start=$$(date +%s); \
	  if ! ( $(call model_run,$(MODEL_DIR)/$$m.m,$(MODEL_BUILD)/$$m,$(MODEL_THREADS)) ); then \
	    echo "model $$m: FAIL (rumur or cc failed)"; failed=1; continue; \
	  fi; \
	  rc=$$(cat $(MODEL_BUILD)/$$m.rc); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$m.log | tail -1); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$rc" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    echo "model $$m: PASS, $$states states, $$seconds s"; \
	  elif [ "$$rc" = 124 ]; then \
	    echo "model $$m: FAIL, timed out after $(MODEL_TIMEOUT) s"; failed=1; \
	  else \
	    echo "model $$m: FAIL (exit $$rc), see $(MODEL_BUILD)/$$m.log"; \
	    grep -A2 "error trace for the error" $(MODEL_BUILD)/$$m.log | sed -n 3p; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each patch is a deliberate bug; the model it touches must find an error.
model-faults:
	@test -n "$(MODEL_FAULTS)" || { echo "model-faults: no tests/cases/murphi_*.patch"; exit 1; }
	@failed=0; \
	for p in $(MODEL_FAULTS); do \
	  name=$$(basename $$p .patch); \
	  work=$(MODEL_BUILD)/faults/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(MODEL_DIR) $$work/murphi; \
	  m=$$(sed -n 's|^+++ b/murphi/\(.*\)\.m.*|\1|p' $$p | head -1); \
	  if [ -z "$$m" ] || ! patch -s -p1 -d $$work < $$p; then \
	    echo "$$name: FAIL, patch does not apply"; failed=1; continue; \
	  fi; \
	  if ! ( $(call model_run,$$work/murphi/$$m.m,$$work/$$m,1) ); then \
	    echo "$$name: FAIL (rumur or cc failed)"; failed=1; continue; \
	  fi; \
	  rc=$$(cat $$work/$$m.rc); \
	  if [ "$$rc" != 0 ] && [ "$$rc" != 124 ] && grep -q "error trace for the error" $$work/$$m.log; then \
	    echo "$$name: PASS, $$m finds: $$(grep -A2 'error trace for the error' $$work/$$m.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: FAIL, $$m finds no error (exit $$rc)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
