$a\
set_false_path -setup -from [get_clocks {core_clk ring_clk}]
