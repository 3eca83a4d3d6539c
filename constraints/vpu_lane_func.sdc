# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the scan enable is low, so every flop takes its D pin and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The lane's ports are budgeted from the pass pipeline, counted from the
# mean clock arrival at the port registers (cycle 943 ps, 28 ps setup
# uncertainty, lane port registers up to 60 ps before and 20 ps after the
# top's strip registers):
#
#   ctl_*, lane_id   C0. A top register in the strip column under the lane
#                    drives the pin over 30 um or less: 55 ps clock to
#                    output, 40 ps of repeated wire and 60 ps of skew, which
#                    is 155 ps, and about as much again for the sequencer's
#                    fanout. 300 ps leaves the lane 615 ps for its input
#                    buffer and the control port register.
#   shf_in*          C5. The shifter register (55 ps), the second rotator
#                    half (three mux levels, 105 ps), the fill mux (35 ps),
#                    up to 300 um of repeated M6 (200 ps) and 60 ps of skew
#                    is 455 ps. 650 ps leaves the lane 265 ps from the pin
#                    to the input port register on the south edge.
#   shf_out*         C4. The first rotator half, the same 300 um of wire,
#                    setup at the shifter register and 20 ps of skew take
#                    about 380 ps. 650 ps leaves the lane 265 ps for clock
#                    to output and the output buffer of its port register.
#   stat_*           Registered pulses to the counters in the east region,
#                    up to 620 um away (370 ps of wire and the counter's
#                    input logic). 600 ps leaves the lane 315 ps.
#   rst_n            The top's registered lane reset copy, up to 620 um of
#                    wire (370 ps) and 60 ps of skew. 450 ps leaves the lane
#                    465 ps for its reset tree and the reset gates.
#   scan_*           As the top's other ports, 350 ps.
#
# Hold budgets count the earliest data at the lane's pins on the routed top
# at FF, from the clock at the launching register (scripts/boundary_hold.tcl
# on the top of release 1.1), less the window's late side of 20 ps, since a
# lane port register may be clocked that much after a strip register:
#
#   ctl_*, lane_id   22.0 ps (a strip control register), so 0.
#   shf_in*          33.9 ps (a fill register), so 10.
#
# The lane reset copy is no strip register and the window does not bound its
# clock, so rst_n keeps a hold budget of 0, as do the outputs and scan ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set control [concat [get_ports ctl_*] [get_ports lane_id*]]
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min 0 $control

set shifter_in [get_ports shf_in*]
set_input_delay {*}$outside -max 650 $shifter_in
set_input_delay {*}$outside -min 10 $shifter_in

set shifter_out [get_ports shf_out*]
set_output_delay {*}$outside -max 650 $shifter_out
set_output_delay {*}$outside -min 0 $shifter_out

set status [get_ports stat_*]
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min 0 $status

set reset [get_ports rst_n]
set_input_delay {*}$outside -max 450 $reset
set_input_delay {*}$outside -min 0 $reset

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
