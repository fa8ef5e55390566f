# nlc scan shift mode, times in ps, loads in fF

# Mode
# test_mode = 1 puts clk_scan on both clock roots. scan_en is left free,
# because OpenSTA passes no rising edge through a clock gate whose test
# enable is held at 1, and the registers behind it would go untimed.
set_case_analysis 1 [get_ports test_mode]

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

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

# Scan and every other data port
# The test controller drives and samples every pin on clk_scan while
# shifting, so the functional ports get the scan budget too.
set outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_en scan_in* adc_data* adc_valid coef_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set scan_outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Resets
# rst_core_n and rst_cfg_n stay asynchronous in shift mode and only feed the
# first stage of their synchronisers. We keep the functional bound of one
# clk_core period from the pin to that stage.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_cfg_n}]
# An asynchronous pin has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
