# Akermanite-BCDR limits, from the specification's targets, with the outline frozen with the RTL
kind = "block"
kit = "asap7"

# planned size, about 50,000 cells
cells = 50000

[timing]
# every crossing and asynchronous input is bounded by one core period
max_delay_ns = 0.941

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets by interface
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["map_*", "rpt_*", "frame_pulse"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock, reset and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz, half the period outside as on the ring
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

# M8 and M9 belong to the chip's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# sustained throughput, valid symbols per 1000 cycles inside bursts (11.71 per cycle)
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 11700
max = 11720

# end-of-burst strobe to the next ONU's state live, largest in the run
[[goal]]
figure = "bench_turnaround_cycles"
max = 4

# die of 161.274 x 116.385 um frozen with the RTL, 54% starting utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 18770
