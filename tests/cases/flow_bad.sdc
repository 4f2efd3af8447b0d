create_clock -name clock -period 869 [get_ports clock]
set_input_delay -clock clock 100 [get_ports data]
set_output_delay -clock clock 100 [get_ports result]

# a false path to a register that the netlist does not have
set_false_path -to [get_cells retired_register]
