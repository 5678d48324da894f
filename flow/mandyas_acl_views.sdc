# The timing models must count neither a driving cell nor a load into their
# arcs, since the top brings its own and the models would then hold them
# twice. OpenSTA can't take a driving cell off a port once it is set, and a
# load set on an output stays in the reduced parasitics of its net once the
# timer has run, even after write_timing_model sets the load aside. So
# set_driving_cell and set_load do nothing while the functional constraints
# are read, and every input gets a fixed transition instead.
#
# The skew between the clk and axi_clk pins is left out too, since the top
# times the ports against its own clock arrivals at the pins.
rename set_driving_cell functional_set_driving_cell
rename set_load functional_set_load
proc set_driving_cell { args } {}
proc set_load { args } {}
set sdc_mode func
source flow/mandyas_acl.sdc
rename set_driving_cell {}
rename set_load {}
rename functional_set_driving_cell set_driving_cell
rename functional_set_load set_load

# About what the functional BUFx4 gives the clk port at the typical corner.
# The models hold for this transition at the pins only.
set_input_transition 30 [all_inputs]
