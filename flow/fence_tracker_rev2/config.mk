include $(dir $(lastword $(MAKEFILE_LIST)))../fence_tracker/config.mk

# second revision
# the north tenth of the base outline is ceded to the link controller; every pin keeps its place in
# the base revision's layout, the error outputs theirs along the new north edge
export DESIGN_NICKNAME = fence_tracker_rev2
export NORTH_RESERVE = 0
export PIN_FILE = $(PROJECT_DIR)/flow/fence_tracker/pins.csv
