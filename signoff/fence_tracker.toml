include = ["signoff/fence_tracker.limits.toml", "signoff/fence_tracker.bumps.toml"]
design = "design.json"

[files]
synth = "build/fence_tracker/synth.v"
odb = "build/fence_tracker/final.odb"
gds = "build/fence_tracker/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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
sdc = ["flow/sdc/fence_tracker.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fence_tracker.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# hardened partitions; their abstracts come from the partitions' own layouts
[[macro]]
name = "line_slice"
lef = "build/line_slice/abstract/line_slice.lef"
gds = "build/line_slice/final.gds"
lib = { slow = "build/line_slice/abstract/line_slice_slow.lib", typical = "build/line_slice/abstract/line_slice_typical.lib", fast = "build/line_slice/abstract/line_slice_fast.lib" }

[[macro]]
name = "epoch_engine"
lef = "build/epoch_engine/abstract/epoch_engine.lef"
gds = "build/epoch_engine/final.gds"
lib = { slow = "build/epoch_engine/abstract/epoch_engine_slow.lib", typical = "build/epoch_engine/abstract/epoch_engine_typical.lib", fast = "build/epoch_engine/abstract/epoch_engine_fast.lib" }

# the supply bumps, written from the top's power grid by flow/scripts/bumps.tcl (make bumps)
[[rebuilt]]
committed = "signoff/fence_tracker.bumps.toml"
built = "build/fence_tracker/bumps.toml"
