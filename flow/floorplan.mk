# FLOORPLAN
# The outline is set here and nowhere else. Height is a multiple of 4.32 um
# and width of 8.64 um, so rows, M4 tracks and M7 track triples all fit
# whole, and the core margin keeps the core origin on the M4 grid.
export ACL_DIE_WIDTH = 336.96
export ACL_DIE_HEIGHT = 168.48
export ACL_CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(ACL_DIE_WIDTH) $(ACL_DIE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { printf "%.3f %.3f %.3f %.3f", $(ACL_CORE_MARGIN), $(ACL_CORE_MARGIN), \
  $(ACL_DIE_WIDTH) - $(ACL_CORE_MARGIN), $(ACL_DIE_HEIGHT) - $(ACL_CORE_MARGIN) }')

# Cells with scan flops and the macros fill 48% of the die at the floorplan.
# Placement buffering may take that to 55%, and more means the outline must
# be derived again.
export ACL_MAX_UTILIZATION = 0.55

# The top's routes between pipelines use M7 tracks 0 mod 3 of the platform
# pattern (0.016 um plus 0.064 um steps) over the whole block.
export ACL_TOP_M7_TRACK_ORIGIN = 0.016
export ACL_TOP_M7_TRACK_PITCH = 0.192

export FOOTPRINT_TCL = $(ACL_ROOT)/flow/place_pins.tcl
export ACL_PIN_ORDER = $(ACL_ROOT)/flow/pin_order.cfg
export POST_FLOORPLAN_TCL = $(ACL_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ACL_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(ACL_ROOT)/flow/pdn.tcl

# ROUTING LAYERS
# Signals stay on M1 to M7, M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
