# Refinement unit top level at the 1.25 GHz grade: the limits of the requirement sheet with the main clock at 800 ps

kind = "block"
kit = "asap7"
cells = 24000   # twice the 12,000-cell spine estimate, as a ceiling

[limits]
ir_drop_pct = 2.0   # the top's share of the 3% per rail

[timing]
max_delay_ns = 0.800   # crossings and asynchronous inputs, one main period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_block"
max = 128

[[goal]]
figure = "die_area_um2"
max = 151571   # outline fixed at RTL freeze: 348.246 x 435.240 um, four engines of the frozen outline, the spine and a 9.96 um channel
