# second revision: the base revision's design on an outline without the north tenth, judged with the
# bumps that remain inside it
include = ["signoff/fence_tracker.limits.toml", "signoff/fence_tracker_rev2.bumps.toml"]
design = "design.json"

[files]
synth = "build/fence_tracker_rev2/synth.v"
odb = "build/fence_tracker_rev2/final.odb"
gds = "build/fence_tracker_rev2/final.gds"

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
committed = "signoff/fence_tracker_rev2.bumps.toml"
built = "build/fence_tracker_rev2/bumps.toml"

# the pins of the base revision's layout, which this revision keeps (make pins-fence_tracker)
[[rebuilt]]
committed = "flow/fence_tracker/pins.csv"
built = "build/fence_tracker/pins.csv"

# inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no writable register field lies above hwdata bit 6"

# crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.u_errors.error_status", "u_register_file.u_clear_handshake.request", "u_register_file.u_clear_handshake.acknowledge", "u_register_file.u_mask_handshake.request", "u_register_file.u_mask_handshake.acknowledge", "u_register_file.u_query_handshake.request", "u_register_file.u_query_handshake.acknowledge", "u_register_file.u_snapshot_handshake.request", "u_register_file.u_snapshot_handshake.acknowledge"]
reason = "two-flop synchronizers: the sticky error status crosses as levels, and each four-phase handshake's request and acknowledge cross on their own"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_ahb_regs.error_mask"]
to = ["u_register_file.u_core_regs.error_mask"]
reason = "the error mask is held stable from the mask request until its acknowledge, and the core takes it as one word on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_ahb_regs.query_request"]
to = ["u_register_file.u_core_regs.query_domain"]
reason = "the queried domain is held stable from the query request until its acknowledge, and the core samples it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_ahb_regs.clear_request"]
to = ["u_register_file.u_core_regs.clear_bits"]
reason = "the bits to clear are held stable from the clear request until its acknowledge, and the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_core_regs.query_result"]
to = ["u_register_file.u_ahb_regs.query_copy"]
reason = "the query result is held stable while the acknowledge is high, and the register file samples it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_core_regs.snapshot_occupancy"]
to = ["u_register_file.u_ahb_regs.occupancy_copy"]
reason = "the occupancy snapshot is held stable while the acknowledge is high, and the register file samples it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_core_regs.snapshot_count"]
to = ["u_register_file.u_ahb_regs.count_copy"]
reason = "the counter snapshot is held stable while the acknowledge is high, and the register file samples it on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.held", "u_hclk_reset.meta", "u_core_hclk_reset.u_sync.meta"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through its own two-flop synchronizer in hclk, and enters core_clk through a two-flop synchronizer without a clear, which clears the core's copy of ERR_MASK while the hclk reset lasts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta", "u_hclk_core_reset.u_sync.meta"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through a two-flop synchronizer in core_clk, and enters hclk through a two-flop synchronizer without a clear, which samples both its fall and its rise for the register file"

# the revision's own outline: the base outline without its north tenth, 332.586 x 233.550 um. Its pins
# stand where flow/fence_tracker/pins.csv puts them, the error outputs on the new north edge, which
# scripts/check_floorplan.py holds the routed layout to (make check-final-fence_tracker_rev2)
[[goal]]
figure = "die_area_um2"
max = 77676
