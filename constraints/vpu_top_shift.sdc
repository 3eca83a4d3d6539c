# CLOCK
# In shift the divider's clock gate is held open by scan_en, so clk reaches
# the AXI4-Lite registers too and no second clock exists.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the scan enable is high, so the chains shift and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging buffers have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is held to 3.0 ns of the 10 ns shift clock, from the mean clock
# arrival at the port registers, with hold budgets of 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [delete_from_list $inputs [get_ports clk]]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
