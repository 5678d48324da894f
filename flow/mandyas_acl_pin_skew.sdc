# CLOCK PIN SKEW
# The top brings the rising edges of clk and axi_clk to the block's pins
# within 20 ps of each other, in either order, at every corner. Both trees
# start at the pins, so every path between the two clocks gets the skew on
# top of the clock uncertainty, for setup and for hold in both directions.
# The integration notes derive the figure. An inter-clock uncertainty
# replaces the clocks' own on those paths, so it holds both.
set pin_skew 20
foreach { launch capture } { clk axi_clk axi_clk clk } {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr { 28 + $pin_skew }]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr { 8 + $pin_skew }]
}
