# DESIGN
ACL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = mandyas_acl
export DESIGN_NICKNAME = mandyas_acl
export VERILOG_FILES ?= $(sort $(wildcard $(ACL_ROOT)/rtl/*.v))
export SDC_FILE = $(ACL_ROOT)/flow/mandyas_acl_flow.sdc

include $(ACL_ROOT)/flow/tech.mk
export ADDITIONAL_LEFS = $(ACL_MACRO_LEFS)
export ADDITIONAL_LIBS = $(ACL_MACRO_LIBS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_MEMORY_MAX_BITS = 16384

# LATER STAGES
include $(ACL_ROOT)/flow/floorplan.mk
include $(ACL_ROOT)/flow/place.mk
include $(ACL_ROOT)/flow/cts.mk
include $(ACL_ROOT)/flow/route.mk
