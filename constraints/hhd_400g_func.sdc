# CLOCKS
create_clock -name clk -period 826 [get_ports clk]
create_clock -name axi_clk -period 1652 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# axi_clk is divided from clk outside the block, and the two reach their ports through separate
# chip-level branches. Paths between them get 20 ps more for that skew, which the block can't see.
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -setup 75 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds every scan mux and clock-gate test input on its functional side.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# A BUFx4 input at the neighbour's pin (0.5 fF) and about 20 um of M4 wire along the edge.
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data[*]}]
set core_outputs [get_ports {desc_ready verdict_valid verdict_data[*]}]
set_input_delay {*}$core -max 331 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 373 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI INTERFACE
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 827 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 827 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN INTERFACE
# The scan pins are idle in this mode. They keep the descriptor and verdict budgets, so that the
# chain ends stay timed without an exception.
set_input_delay {*}$core -max 331 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 373 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# RESETS
# Both resets are asynchronous at their pins and enter two-flop synchronizers beside them. Only
# the wire to the first stage is bounded, to one period of its domain, and its hold is not checked.
set_max_delay 826 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1652 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
