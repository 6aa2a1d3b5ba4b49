include = "signoff/epoch_engine.limits.toml"
design = "designs/epoch_engine.json"

[files]
synth = "build/epoch_engine/synth.v"
odb = "build/epoch_engine/final.odb"
gds = "build/epoch_engine/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the slices' macro, which the bench runs around this engine
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# the engine's own testbench, which drives retires, release credits and resets at the engine's ports:
# resets with a completion, a write and a release not yet done there, shorter resets, and a reset
# during the zeroing
[[extra_bench]]
top = "epoch_engine_tb"
files = ["tb/unit/epoch_engine_tb.sv"]
plusargs = ["+test=paths", "+test=flags", "+test=fences", "+test=resets", "+test=random +seed=1", "+test=random +seed=2"]

# scan
# the flops are swapped to scan flops and stitched after synthesis; the scan ports stand in the RTL,
# with scan_out tied low there
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow, after synthesis"

[[mode]]
name = "func"
sdc = ["flow/sdc/epoch_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/epoch_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition budgets, derived from the top's in the specification
[[timing.port]]
name = ["desc_*", "fc_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.965]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
