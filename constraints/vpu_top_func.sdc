# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]

# AXI4-LITE CLOCK
# axi_clk is clk gated by the divider's clock gate, whose enable is high in
# every other cycle, so it rises on edges 1 and 5 of clk and falls on edge 2
# (1,886 ps). It is declared on the gate's output pin, found by its cell
# under u_divider, because no port carries it.
set divider_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp {^u_divider[./]} [get_full_name $cell]]} {
        lappend divider_gates $cell
    }
}
if {[llength $divider_gates] != 1} {
    error "vpu_top_func.sdc: expected one clock gate under u_divider, found [llength $divider_gates]"
}
set axi_clock_pin [get_pins -of_objects [lindex $divider_gates 0] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_clock_pin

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

# The staging buffers have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# External delays count from the mean clock arrival at the port registers.
# Hold budgets are 0 at every port.
source /opt/signoff/sdc.tcl

proc port_budget {patterns clock delay} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Issue and scalar
port_budget {rst_n issue_* scalar_*} clk 350

# Load and store
port_budget {ld_* st_*} clk 470

# AXI4-Lite
port_budget axil_clk_en clk 350
port_budget {axil_aresetn axil_aw* axil_w* axil_b* axil_ar* axil_r*} axi_clk 850

# Scan
port_budget {scan_en scan_in* scan_out*} clk 350
