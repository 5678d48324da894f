# The timing models must not count a driving cell into their arcs, and
# OpenSTA can't take one off a port once it is set. So set_driving_cell does
# nothing while the functional constraints are read, and every input gets a
# fixed transition instead.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell { args } {}
source flow/mandyas_acl_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell

# About what the functional BUFx4 gives the clk port at the typical corner.
# The models hold for this transition at the pins only.
set_input_transition 30 [all_inputs]
