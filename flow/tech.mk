# MACRO LIST
# Every SRAM shape of the memory release that the design may use. The withdrawn
# 256x128 shape is dropped from whatever the list holds, so an instance of it
# has no view and synthesis stops at the hierarchy check.
ACL_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ACL_MACRO_SHAPES = fakeram_256x64 fakeram7_64x256 fakeram7_256x32
ACL_WITHDRAWN_SHAPES = fakeram_256x128

ACL_MACROS := $(filter-out $(ACL_WITHDRAWN_SHAPES),$(ACL_MACRO_SHAPES))
ACL_MACRO_LEFS := $(foreach macro,$(ACL_MACROS),$(ACL_PLATFORM_DIR)/lef/$(macro).lef)
ACL_MACRO_LIBS := $(foreach macro,$(ACL_MACROS),$(ACL_PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ACL_MISSING_VIEWS := $(filter-out $(wildcard $(ACL_MACRO_LEFS) $(ACL_MACRO_LIBS)),$(ACL_MACRO_LEFS) $(ACL_MACRO_LIBS))
ifneq ($(ACL_MISSING_VIEWS),)
  $(error macro views missing from the platform: $(ACL_MISSING_VIEWS))
endif

# CELLS THE TOOLS MAY NOT PICK
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. The platform bars every
# xp cell, which includes the HB delay cells. Synthesis and placement keep
# that bar, because ABC otherwise takes HB1xp67 as its cheapest buffer (9,000
# of them in the first trial netlist). The stages that repair hold, from the
# clock tree on, take ACL_DONT_USE_HOLD instead, which names the xp cells one
# by one less HB and the filler, which has no timing view.
ACL_NO_SCAN_TWIN = DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
ACL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(ACL_NO_SCAN_TWIN)

ACL_XP_CELLS := $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[A-Za-z0-9]*\)_ASAP7_75t_L *$$/\1/p' \
                  $(ACL_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef | grep -v '^HB\|^FILLER')
ACL_DONT_USE_HOLD := *x1p*_ASAP7* $(foreach cell,$(ACL_XP_CELLS),$(cell)_ASAP7*) SDF* ICG* $(ACL_NO_SCAN_TWIN)
