include = "signoff/line_slice.limits.toml"
design = "designs/line_slice.json"

[files]
synth = "build/line_slice/synth.v"
odb = "build/line_slice/final.odb"
gds = "build/line_slice/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# macros of the rest of the design, which the bench runs around this slice
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# inputs that the slice does not read
[[allow]]
what = "unread_input"
names = ["sn_addr[0]", "sn_addr[1]"]
reason = "address bits 1:0 enter only the fold's slice bits, which the top has already used to steer the snoop; the slice compares the stored tag (bits 45:10) and reads its set from fold bits 9:2"

# the slice's own testbench, for states that the top never drives at the slice's ports: more than
# six immediate answers held, and core resets shorter than the input buffer takes to drain
[[extra_bench]]
top = "line_slice_tb"
files = ["tb/unit/line_slice_tb.sv"]
plusargs = ["+test=paths", "+test=random", "+test=answers", "+test=resets"]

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
sdc = ["flow/sdc/line_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/line_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition budgets, derived from the top's in the specification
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
