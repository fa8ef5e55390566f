# nlc functional mode, times in ps, loads in fF

# Mode
# test_mode and scan_en are held low in functional mode, so both clock
# muxes pass the functional clocks and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# clk_cfg is divided by two from the source of clk_core and edge-aligned
# with it, so paths between the two are timed as synchronous.
create_clock -name clk_cfg -period 1818 [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {adc_ready coef_data* coef_valid}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# West: sample bus and coefficient port
set outside [at_mean_arrival clk_core]
set west_inputs [get_ports {adc_data* adc_valid coef_ready}]
set west_outputs [get_ports {adc_ready coef_data* coef_valid}]
set_input_delay {*}$outside -max 320 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 365 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East: AXI4-Lite and interrupt
set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 910 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Resets
# rst_core_n and rst_cfg_n are asynchronous at the pin and only feed the
# first stage of their synchronisers. We bound the pin to that stage at one
# clk_core period, so an edge is sampled in a known cycle give or take one.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_cfg_n}]
# An asynchronous pin has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Scan
# scan_in is static in functional mode, where scan_en = 0 keeps it from every
# flop's data, so it has no clock here. We bound it to its first flops as the
# resets are bound to their synchronisers.
set_max_delay -ignore_clock_latency 909 -from [get_ports {scan_in*}]
# A static pin has no clock edge to hold against.
set_false_path -hold -from [get_ports {scan_in*}]
# scan_out is gated low by scan_en and needs nothing here.
