create_clock -name core_clk -period 869 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

# a clock that arrives with a slow edge
set_input_transition 200 [get_ports core_clk]
