# The cut-point logic sits between registers of both clocks. It is mapped
# against the faster one.
create_clock -name clk -period 943
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
