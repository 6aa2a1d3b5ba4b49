PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = epoch_engine
export PLATFORM = asap7
# a run repeats exactly only at the same thread count, so each level has its own
override NUM_CORES := 4

# synthesis
export VERILOG_FILES = $(shell tclsh $(PROJECT_DIR)/flow/scripts/rtl_files.tcl $(PROJECT_DIR)/rtl epoch_engine)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/epoch_engine.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# corners
# the macros have one typical view, which serves both corners
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# floorplan
# the engine is as tall as the slice stack: four slice outlines of 52.92 um and three 2.16 um gaps
export CORE_UTILIZATION = 54
export CORE_HEIGHT = 216.00
# the engine's die goal leaves no room for a wider engine, so it keeps the die of 56.484 x 218.160 um
# that the top was planned with, and its utilization rises instead
export CORE_WIDTH_MAX = 54.324
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export MACRO_CHANNEL = 6.48
export MACRO_EDGE_STRIP = 4.32
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# power grid
export SUPPLY_PIN_LAYER = M6
# M5 straps over the register files at a third of the core's pitch, for the flag queue's static drop
export MACRO_STRAP_PITCH = 1.8

# placement
# the scan chains stitched here, by position or by clock
export SCAN_DOMAINS = position position
export PLACE_DENSITY = 0.64
export MAX_ROUTING_LAYER = M6
export SETUP_SLACK_MARGIN = 0

# clock tree
# the tree is built from LVT buffers, the flops' own threshold
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# flat timing reads hold 4 to 6 ps worse inside a partition than the partition alone
export HOLD_SLACK_MARGIN = 10
export ROUTE_SETUP_MARGIN = 0
# slew and load repaired to 75% and 80% of the limits ahead of routing
export REPAIR_SLEW_MARGIN = 25
export REPAIR_CAP_MARGIN = 20
# repaired once more after the timing repair of the global route
export REPAIR_DESIGN_AFTER_TIMING = 1

# routing
export ROUTE_ADJUST_M2 = 0.5
export ROUTE_ADJUST = 0.25

# repair on the routed layout
export ECO_SETUP_MARGIN = 10

# timing views
# a slew limit on every input pin of the views (ps), because their setup and hold arcs are scalars
# taken at the driving cell's edge; a 60 ps edge cost a slice's input paths 20 ps
export VIEW_MAX_TRANSITION = 60
