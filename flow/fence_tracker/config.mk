PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_VIEWS := $(PROJECT_DIR)/build

export DESIGN_NAME = fence_tracker
export PLATFORM = asap7
# a run repeats exactly only at the same thread count, so each level has its own
override NUM_CORES := 7

# synthesis
# the partitions are black boxes, known by the abstracts of their placed layouts
export VERILOG_FILES = $(shell tclsh $(PROJECT_DIR)/flow/scripts/rtl_files.tcl $(PROJECT_DIR)/rtl fence_tracker line_slice epoch_engine)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/fence_tracker.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = line_slice epoch_engine
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/line_slice/abstract/line_slice.lef \
  $(PARTITION_VIEWS)/epoch_engine/abstract/epoch_engine.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/line_slice/abstract/line_slice_slow.lib \
  $(PARTITION_VIEWS)/epoch_engine/abstract/epoch_engine_slow.lib

# continuous integration synthesizes the top before any partition is placed, with the partitions
# known only by their RTL ports
ifeq ($(TOP_WITHOUT_VIEWS),1)
export VERILOG_FILES = $(shell tclsh $(PROJECT_DIR)/flow/scripts/rtl_files.tcl $(PROJECT_DIR)/rtl fence_tracker)
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
endif

# corners
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(PARTITION_VIEWS)/line_slice/abstract/line_slice_fast.lib \
  $(PARTITION_VIEWS)/epoch_engine/abstract/epoch_engine_fast.lib
export TYPICAL_MACRO_LIBS = $(PARTITION_VIEWS)/line_slice/abstract/line_slice_typical.lib \
  $(PARTITION_VIEWS)/epoch_engine/abstract/epoch_engine_typical.lib

# floorplan
# the top's own cells are sized at half of the area left to them; the north reserve is added on top
export CORE_UTILIZATION = 50
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export SLICE_GAP = 2.16
export WEST_COLUMN = 3.24
export WEST_CHANNEL = 10.8
export SOUTH_STRIP = 12.96
export EAST_STRIP_MIN = 10.8
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# placement
# the scan chains stitched here, by position or by clock
export SCAN_DOMAINS = core_clk hclk
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M7
export SETUP_SLACK_MARGIN = 0

# clock tree
# the partitions' clock pins are sinks whose insertion delay comes from their timing views
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# each strip has a tree of its own below a tap, and the early branches are padded ahead of their
# taps in steps of about one tree buffer's delay at SS (ps)
export CLOCK_PAD_STEP = 20
# the last two pads of a branch take whichever of these lands it nearest its aim
export CLOCK_PAD_MASTERS = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L
# the slices are clocked this much after the rest (ps). Their write inputs were the worst paths in
# flat timing, and their outputs had 80 ps of setup and their inputs 45 ps of hold to spare.
export CLOCK_SLICE_LAG = 20
# partition taps more than this from the trunk are fed through repeaters, and a register more than
# this from its leaf buffer gets a leaf of its own (um)
export CLOCK_TRUNK_REACH = 100
export CLOCK_LEAF_REACH = 45
export HOLD_SLACK_MARGIN = 10
# the input ports' hold paths get this much more (ps): scan_in[0] missed hold by 9.8 ps at SS once
# routed, into a register clocked 57 ps after the mean arrival that its budget counts from
export PORT_HOLD_MARGIN = 30
# the partitions' views read their input paths up to about 20 ps short at the pins' slew limit
export ROUTE_SETUP_MARGIN = 15
# the views' setup arcs leave out the derates inside the partitions: scaled by this factor in the
# layout flow, the slice input with the worst path read 21.3 ps short on the views, against 20.6 ps
# short in flat timing of the same layout
export VIEW_CHECK_DERATE = 1.15
# slew and load repaired to 75% and 80% of the limits ahead of routing, since 13 pins broke the
# slew limit once routed at full margin
export REPAIR_SLEW_MARGIN = 25
export REPAIR_CAP_MARGIN = 20

# routing
# the partitions' abstracts block M1 to M6, so the top crosses them on M7 only
export ROUTE_ADJUST_M2 = 0.5
export ROUTE_ADJUST = 0.25

# stream out
export PARTITION_GDS = $(PARTITION_VIEWS)/line_slice/final.gds $(PARTITION_VIEWS)/epoch_engine/final.gds

# repair on the routed layout
export ECO_SETUP_MARGIN = 10
# the AHB-Lite inputs missed hold at FF by up to 6 ps at sign-off, and the flow reads them about
# 4 ps better, so routed-layout hold is repaired to 10 ps
export ECO_HOLD_MARGIN = 10
# endpoints that still miss hold at any corner in either mode get this cell ahead of them
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# a partition input pin past its slew limit once routed gets this buffer beside it
export ECO_PIN_BUFFER = BUFx4f_ASAP7_75t_SL
# and halfway along the net where its driver is further than this (um)
export ECO_PIN_REACH = 60

# hand-off timing views
# the setup and hold arcs of a view are scalars taken at the driving cell's edge, so its input
# pins carry a slew limit (ps) that the integrating design must meet
export VIEW_MAX_TRANSITION = 60
