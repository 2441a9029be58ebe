# Kanawha-LDC sign-off limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# Crossings and asynchronous inputs, one core period of the 990 MHz grade
max_delay_ns = 1.010

# Functional periods: the core at 990 MHz, 5/3 of the pixel clock, a grade
# that also serves the 891 MHz part; pixel and APB clocks as before
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.010

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 1.683

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 10.0

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty, hold then setup, in every mode
[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.010, 0.034]

[[timing.clock]]
name = ["clk_pix"]
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_apb"]
uncertainty_ns = [0.010, 0.300]

# Statistics stream
[[timing.port]]
name = ["stats_*"]
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]

# Predicted luminance stream
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Drive-code stream
[[timing.port]]
name = ["drive_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power on the workload's solve window, with macro power as estimates on abstract models
[power]
mode = "func"
workload = "test=workload"
from_ns = "solve_start_ns"
to_ns = "solve_end_ns"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.5

# Eight iterations within 1.0 ms of the last statistic, counted at the 891 MHz grade
[[goal]]
figure = "bench_solve_cycles"
max = 891000

# Outline fixed at RTL freeze: the 1.6:1 bounding box of the L, 307.584 x 192.240 um
[[goal]]
figure = "die_area_um2"
min = 59129.0
max = 59130.0

# Power budget on that window
[[goal]]
figure = "power_mw"
max = 92.0
