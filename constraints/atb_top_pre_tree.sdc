# Constraints of the 900 MHz grade that hold only until the clock tree is built: synthesis, and the layout's
# floorplan and placement with their repair. Each takes up front what the built tree costs a path, which ideal
# clocks do not show. From the tree on, constraints/atb_top.sdc alone stands; it sets both delays again.
set pre_tree_period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 1250}]

# The ready output is refused combinationally on the offered beat's first, last and bank bits: 185 ps between
# the two budgets at 1111 ps. Once the tree stands, the budgets' reference register's clock OCV takes about 56 ps
# of that (its late arrival for the input budget, its early one for the output budget; runs grade900-sta-1 and
# top900-1), so the output budget is set 60 ps later here.
set_output_delay -clock clk -max [expr {0.4 * $pre_tree_period + 60}] [get_ports te_req_ready]

# The fabric's beat gate is a clock gate in front of 256 registers, so its clock pin runs about 138 ps ahead of
# the reference once the tree stands (run top900-1), and its enable from fab_in_valid loses that much. The input
# budget of fab_in_valid is set 140 ps later here.
set_input_delay -clock clk -max [expr {680 + 140}] [get_ports fab_in_valid]
