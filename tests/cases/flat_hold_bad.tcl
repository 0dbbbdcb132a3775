# ----------------------------------------------------------------------------
# flat_hold_bad.tcl : a parent that asks more hold margin of core_clk
# ----------------------------------------------------------------------------
# The flat hold check must fail when sign-off's slack plus the parent's
# effect falls below zero. Hold inside the block is repaired to 5 ps, so
# 50 ps more hold uncertainty on core_clk in the parent alone lowers its
# worst endpoints well below zero.

set_clock_uncertainty -hold 0.058 [get_clocks core_clk]
puts "case: core_clk hold uncertainty raised from 8 to 58 ps"
