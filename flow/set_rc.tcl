source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at its average of 51 mohm/um, while the
# tree is routed from M4 up and mostly on M5, which has 19. Clock wires are
# estimated as M5 so that the tree builder does not overbuffer for a wire it
# will not get.
set_wire_rc -clock -layer M5

# SUPPLY MESH LAYERS
# M8 and M9 carry only the supply mesh. The platform gives them no
# resistance, which stops the IR analysis of the final report (PSM-0021), so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
