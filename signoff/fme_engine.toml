# The 1.125 GHz grade (888.8 ps). signoff/fme_engine_1250.toml judges the same layout at 1.25 GHz.
include = "signoff/fme_engine.limits.toml"
design = "designs/fme_engine.json"

[files]
synth = "build/fme_engine/synth/synth.v"
def = "build/fme_engine/6_final.def"
gds = "build/fme_engine/6_final.gds"

# the abstract must equal release 1.1's, so that the chip takes this release as a drop-in replacement
[[rebuilt]]
committed = "views/fme_engine.lef"
built = "build/fme_engine/fme_engine.lef"

[[mode]]
name = "func"
sdc = ["constraints/fme_engine.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/fme_engine.sdc"]
vars = { GRADE = "1125" }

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"]
reason = "bits 255:251 of a fill beat are reserved and must be 0 by the interface, so the engine never reads them"

# port budgets, each from the mean clock arrival at the engine's registers
[[timing.port]]
name = ["ring_in*", "ring_out*"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["rst_n", "ring_rst_n", "scan_en", "test_mode"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in its own fme_reset_ctrl"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*"]
reason = "weight-word request toggle from ring_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold*"]
reason = "weight word held stable in ring_clk while the synchronized request toggle enables its capture in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_seen$*", "u_ring_node.weights_valid$*"]
reason = "weight-word acknowledge and shadow-loaded flag from clk into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_jobs_done.gray*"]
reason = "Gray-coded job count from clk into ring_clk, one bit changing per count"
