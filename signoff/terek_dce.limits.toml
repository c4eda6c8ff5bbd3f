# Terek-DCE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis: macro power per instance
[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0
fakeram7_64x256 = 2.5

# core clock, 1.188 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

# APB clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# fill stream
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.379]

# offset and mask stream
[[timing.port]]
name = ["offs_*"]
modes = ["func"]
input_ns = [0.0, 0.337]
output_ns = [0.0, 0.379]

# output stream; out_ready comes from a neighbor with a 379 ps output budget
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.379]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# interrupt: an APB-domain output, raised from the APB registers, with the APB budget
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 2.5]

# reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.379]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload, offsets within 8 pixels
[[goal]]
figure = "bench_taps_per_cycle"
min = 0.9

# outline fixed at RTL freeze: die 235.008 x 146.880 um from 54% starting utilization, width 1.6 times height
[[goal]]
figure = "die_area_um2"
min = 34517.0
max = 34519.0
