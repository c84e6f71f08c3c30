# Refinement engine partition at the 1.25 GHz grade: the limits of the requirement sheet with the main clock at 800 ps

kind = "block"
kit = "asap7"
cells = 52000   # twice the 26,000-cell estimate, as a ceiling

[limits]
ir_drop_pct = 1.0   # the engine's share of the 3% per rail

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.333, fakeregfile_64x64 = 1.111 }   # 3 and 1 mW at 1.125 GHz, scaled with the access rate

[[goal]]
figure = "bench_cycles_per_candidate"
max = 32

[[goal]]
figure = "macro_area_um2"
min = 9570   # six 64x256 and one 64x64 SRAM

[[goal]]
figure = "die_area_um2"
max = 32149   # outline fixed at RTL freeze: 152.064 x 211.416 um, 54% of the frozen netlist's cell and SRAM area, 1:1.39
