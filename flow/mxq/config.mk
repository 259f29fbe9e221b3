# mxq top level, with four hardened mxq_slice copies and three queue macros

export DESIGN_NAME = mxq
export SDC_FILE = $(PROJECT_DIR)/constraints/mxq.func.sdc

# the slice's views come from its own placed run of the same variant
SLICE_RESULTS = $(WORK_HOME)/../mxq_slice/results/asap7/mxq_slice/$(FLOW_VARIANT)
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_RESULTS)/mxq_slice.lef

include $(PROJECT_DIR)/flow/common/settings.mk
include $(PROJECT_DIR)/flow/common/layout.mk
include $(PROJECT_DIR)/flow/mxq/layout.mk

export SLOW_LIB_FILES += $(SLICE_RESULTS)/mxq_slice_slow.lib
export FAST_LIB_FILES += $(SLICE_RESULTS)/mxq_slice_fast.lib
export ADDITIONAL_LIBS += $(SLICE_RESULTS)/mxq_slice_slow.lib
export SYNTH_BLACKBOXES = mxq_slice
# slang knows the Liberty cells only when they are named as black boxes; the clock gate
# wrapper instantiates this one
export SYNTH_SLANG_ARGS = --blackboxed-module ICGx2_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds

# the top's own routing range and floors, after the shared ones
include $(MXQ_FLOW)/mxq/route.mk

# hooks of detailed routing and fill only (droute.mk), which those stages list as inputs
include $(MXQ_FLOW)/mxq/droute.mk
