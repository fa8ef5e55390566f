# Functional constraints with a clock slew limit far below what the tree gives

source constraints/func.sdc
set_max_transition -clock_path 10 [get_clocks clk_core]
