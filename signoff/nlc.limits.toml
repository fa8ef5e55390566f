# Madrona-NLC estimator, one level (flat). The figures are the specification's.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the estimated 50,000 placed cells

[limits]
ir_drop_pct = 2.5               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# Clocks, by mode. Uncertainty is [hold, setup].
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909               # 1,100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.818               # 550 MHz, edge-aligned with clk_core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz shift clock
uncertainty_ns = [0.008, 0.025]

# Port budgets, by mode.
[[timing.port]]
name = ["adc_*", "coef_*"]      # west: sample bus and coefficient port, on clk_core
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["s_axi_*", "irq"]       # east: AXI4-Lite and interrupt, on clk_cfg
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 0.910]

[[timing.port]]
name = ["*"]                    # scan shift: every timed port against clk_scan
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["adc_*", "coef_*"]      # abutting ADC back end
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                    # every other port, clocks included
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macro power for the IR analysis.
[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 1.6
fakeram7_128x64 = 1.1
fakeregfile_128x64 = 1.1
fakeram7_256x32 = 0.8

# Throughput: cycles from one record's coefficients to the next, sustained.
[[goal]]
figure = "bench_record_cycles"
max = 10752

# Outline, fixed at RTL freeze: 256.608 x 160.380 um, 1.6:1 at 53% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 41155
