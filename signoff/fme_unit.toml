include = "signoff/fme_unit.limits.toml"
design = "designs/fme_unit.json"

[vars]
engine_views = "build/fme_unit/engine_views/routed"

[files]
synth = "build/fme_unit/synth/synth.v"
def = "build/fme_unit/6_final.def"
gds = "build/fme_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fme_unit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_unit.sdc"]

# shift keeps the functional budgets, and the scan ports have 40% of the 10 ns shift period
[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["job_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the engine partition, placed four times
[[macro]]
name = "fme_engine"
lef = "$engine_views/fme_engine.lef"
gds = "$engine_views/6_final.gds"
lib = { slow = "$engine_views/fme_engine_SS.lib", typical = "$engine_views/fme_engine_TT.lib", fast = "$engine_views/fme_engine_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan chains are stitched after placement, and the RTL ties their outputs low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_engine*.rst_n", "u_engine*.ring_rst_n"]
reason = "each engine takes both resets raw at its pins and synchronizes them itself, with a two-flop synchronizer of each clock that the engine's own sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "the tester leaves the scan inputs still in func, where scan_en holds every scan flop of the engines on its data input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester drives both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_dispatch.holding*", "u_fill.fill_link_up*", "u_ring.u_*.gray*"]
reason = "status bits and Gray-coded counters from clk, each bit into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "the tester holds both for the whole of each mode"

# chip bumps at a 50 um pitch, VDD and VSS on a checkerboard, as the floorplan places the M9 straps under them;
# each bump feeds its strap at three points along its 16 um pad
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 75.0, 19.0], ["M9", 125.0, 19.0], ["M9", 175.0, 19.0], ["M9", 225.0, 19.0], ["M9", 275.0, 19.0], ["M9", 325.0, 19.0],
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0],
  ["M9", 25.0, 31.0], ["M9", 75.0, 31.0], ["M9", 125.0, 31.0], ["M9", 175.0, 31.0], ["M9", 225.0, 31.0], ["M9", 275.0, 31.0], ["M9", 325.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 75.0, 69.0], ["M9", 125.0, 69.0], ["M9", 175.0, 69.0], ["M9", 225.0, 69.0], ["M9", 275.0, 69.0], ["M9", 325.0, 69.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0],
  ["M9", 25.0, 81.0], ["M9", 75.0, 81.0], ["M9", 125.0, 81.0], ["M9", 175.0, 81.0], ["M9", 225.0, 81.0], ["M9", 275.0, 81.0], ["M9", 325.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 75.0, 119.0], ["M9", 125.0, 119.0], ["M9", 175.0, 119.0], ["M9", 225.0, 119.0], ["M9", 275.0, 119.0], ["M9", 325.0, 119.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0],
  ["M9", 25.0, 131.0], ["M9", 75.0, 131.0], ["M9", 125.0, 131.0], ["M9", 175.0, 131.0], ["M9", 225.0, 131.0], ["M9", 275.0, 131.0], ["M9", 325.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 75.0, 169.0], ["M9", 125.0, 169.0], ["M9", 175.0, 169.0], ["M9", 225.0, 169.0], ["M9", 275.0, 169.0], ["M9", 325.0, 169.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0],
  ["M9", 25.0, 181.0], ["M9", 75.0, 181.0], ["M9", 125.0, 181.0], ["M9", 175.0, 181.0], ["M9", 225.0, 181.0], ["M9", 275.0, 181.0], ["M9", 325.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 75.0, 219.0], ["M9", 125.0, 219.0], ["M9", 175.0, 219.0], ["M9", 225.0, 219.0], ["M9", 275.0, 219.0], ["M9", 325.0, 219.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0],
  ["M9", 25.0, 231.0], ["M9", 75.0, 231.0], ["M9", 125.0, 231.0], ["M9", 175.0, 231.0], ["M9", 225.0, 231.0], ["M9", 275.0, 231.0], ["M9", 325.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 75.0, 269.0], ["M9", 125.0, 269.0], ["M9", 175.0, 269.0], ["M9", 225.0, 269.0], ["M9", 275.0, 269.0], ["M9", 325.0, 269.0],
  ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0], ["M9", 175.0, 275.0], ["M9", 225.0, 275.0], ["M9", 275.0, 275.0], ["M9", 325.0, 275.0],
  ["M9", 25.0, 281.0], ["M9", 75.0, 281.0], ["M9", 125.0, 281.0], ["M9", 175.0, 281.0], ["M9", 225.0, 281.0], ["M9", 275.0, 281.0], ["M9", 325.0, 281.0],
  ["M9", 25.0, 319.0], ["M9", 75.0, 319.0], ["M9", 125.0, 319.0], ["M9", 175.0, 319.0], ["M9", 225.0, 319.0], ["M9", 275.0, 319.0], ["M9", 325.0, 319.0],
  ["M9", 25.0, 325.0], ["M9", 75.0, 325.0], ["M9", 125.0, 325.0], ["M9", 175.0, 325.0], ["M9", 225.0, 325.0], ["M9", 275.0, 325.0], ["M9", 325.0, 325.0],
  ["M9", 25.0, 331.0], ["M9", 75.0, 331.0], ["M9", 125.0, 331.0], ["M9", 175.0, 331.0], ["M9", 225.0, 331.0], ["M9", 275.0, 331.0], ["M9", 325.0, 331.0],
  ["M9", 25.0, 369.0], ["M9", 75.0, 369.0], ["M9", 125.0, 369.0], ["M9", 175.0, 369.0], ["M9", 225.0, 369.0], ["M9", 275.0, 369.0], ["M9", 325.0, 369.0],
  ["M9", 25.0, 375.0], ["M9", 75.0, 375.0], ["M9", 125.0, 375.0], ["M9", 175.0, 375.0], ["M9", 225.0, 375.0], ["M9", 275.0, 375.0], ["M9", 325.0, 375.0],
  ["M9", 25.0, 381.0], ["M9", 75.0, 381.0], ["M9", 125.0, 381.0], ["M9", 175.0, 381.0], ["M9", 225.0, 381.0], ["M9", 275.0, 381.0], ["M9", 325.0, 381.0],
  ["M9", 25.0, 419.0], ["M9", 75.0, 419.0], ["M9", 125.0, 419.0], ["M9", 175.0, 419.0], ["M9", 225.0, 419.0], ["M9", 275.0, 419.0], ["M9", 325.0, 419.0],
  ["M9", 25.0, 425.0], ["M9", 75.0, 425.0], ["M9", 125.0, 425.0], ["M9", 175.0, 425.0], ["M9", 225.0, 425.0], ["M9", 275.0, 425.0], ["M9", 325.0, 425.0],
  ["M9", 25.0, 431.0], ["M9", 75.0, 431.0], ["M9", 125.0, 431.0], ["M9", 175.0, 431.0], ["M9", 225.0, 431.0], ["M9", 275.0, 431.0], ["M9", 325.0, 431.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 100.0, 44.0], ["M9", 150.0, 44.0], ["M9", 200.0, 44.0], ["M9", 250.0, 44.0], ["M9", 300.0, 44.0],
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0], ["M9", 300.0, 50.0],
  ["M9", 50.0, 56.0], ["M9", 100.0, 56.0], ["M9", 150.0, 56.0], ["M9", 200.0, 56.0], ["M9", 250.0, 56.0], ["M9", 300.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 100.0, 94.0], ["M9", 150.0, 94.0], ["M9", 200.0, 94.0], ["M9", 250.0, 94.0], ["M9", 300.0, 94.0],
  ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0], ["M9", 300.0, 100.0],
  ["M9", 50.0, 106.0], ["M9", 100.0, 106.0], ["M9", 150.0, 106.0], ["M9", 200.0, 106.0], ["M9", 250.0, 106.0], ["M9", 300.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 100.0, 144.0], ["M9", 150.0, 144.0], ["M9", 200.0, 144.0], ["M9", 250.0, 144.0], ["M9", 300.0, 144.0],
  ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0],
  ["M9", 50.0, 156.0], ["M9", 100.0, 156.0], ["M9", 150.0, 156.0], ["M9", 200.0, 156.0], ["M9", 250.0, 156.0], ["M9", 300.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 100.0, 194.0], ["M9", 150.0, 194.0], ["M9", 200.0, 194.0], ["M9", 250.0, 194.0], ["M9", 300.0, 194.0],
  ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0], ["M9", 200.0, 200.0], ["M9", 250.0, 200.0], ["M9", 300.0, 200.0],
  ["M9", 50.0, 206.0], ["M9", 100.0, 206.0], ["M9", 150.0, 206.0], ["M9", 200.0, 206.0], ["M9", 250.0, 206.0], ["M9", 300.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 100.0, 244.0], ["M9", 150.0, 244.0], ["M9", 200.0, 244.0], ["M9", 250.0, 244.0], ["M9", 300.0, 244.0],
  ["M9", 50.0, 250.0], ["M9", 100.0, 250.0], ["M9", 150.0, 250.0], ["M9", 200.0, 250.0], ["M9", 250.0, 250.0], ["M9", 300.0, 250.0],
  ["M9", 50.0, 256.0], ["M9", 100.0, 256.0], ["M9", 150.0, 256.0], ["M9", 200.0, 256.0], ["M9", 250.0, 256.0], ["M9", 300.0, 256.0],
  ["M9", 50.0, 294.0], ["M9", 100.0, 294.0], ["M9", 150.0, 294.0], ["M9", 200.0, 294.0], ["M9", 250.0, 294.0], ["M9", 300.0, 294.0],
  ["M9", 50.0, 300.0], ["M9", 100.0, 300.0], ["M9", 150.0, 300.0], ["M9", 200.0, 300.0], ["M9", 250.0, 300.0], ["M9", 300.0, 300.0],
  ["M9", 50.0, 306.0], ["M9", 100.0, 306.0], ["M9", 150.0, 306.0], ["M9", 200.0, 306.0], ["M9", 250.0, 306.0], ["M9", 300.0, 306.0],
  ["M9", 50.0, 344.0], ["M9", 100.0, 344.0], ["M9", 150.0, 344.0], ["M9", 200.0, 344.0], ["M9", 250.0, 344.0], ["M9", 300.0, 344.0],
  ["M9", 50.0, 350.0], ["M9", 100.0, 350.0], ["M9", 150.0, 350.0], ["M9", 200.0, 350.0], ["M9", 250.0, 350.0], ["M9", 300.0, 350.0],
  ["M9", 50.0, 356.0], ["M9", 100.0, 356.0], ["M9", 150.0, 356.0], ["M9", 200.0, 356.0], ["M9", 250.0, 356.0], ["M9", 300.0, 356.0],
  ["M9", 50.0, 394.0], ["M9", 100.0, 394.0], ["M9", 150.0, 394.0], ["M9", 200.0, 394.0], ["M9", 250.0, 394.0], ["M9", 300.0, 394.0],
  ["M9", 50.0, 400.0], ["M9", 100.0, 400.0], ["M9", 150.0, 400.0], ["M9", 200.0, 400.0], ["M9", 250.0, 400.0], ["M9", 300.0, 400.0],
  ["M9", 50.0, 406.0], ["M9", 100.0, 406.0], ["M9", 150.0, 406.0], ["M9", 200.0, 406.0], ["M9", 250.0, 406.0], ["M9", 300.0, 406.0],
]
