include = "signoff/fence_tracker.limits.toml"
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

[[macro]]
name = "epoch_engine"
