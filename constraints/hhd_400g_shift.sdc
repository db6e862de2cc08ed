# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 55 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The tester drives both clock pins through separate chip-level branches, and chains that change
# clock cross between them. Those paths get 20 ps more for the skew that the block can't see.
set_clock_uncertainty -setup 75 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -setup 75 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN INTERFACE
# The tester takes 2 ns of the 10 ns shift cycle on each side of the scan pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# CORE INTERFACE
# The functional pins keep their budgets against the shift clocks, so that no endpoint goes untimed.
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

# RESETS
# Both resets are asynchronous at their pins and enter two-flop synchronizers beside them. Only
# the wire to the first stage is bounded, and its hold is not checked.
set_max_delay 826 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1652 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
