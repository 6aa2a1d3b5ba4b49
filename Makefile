SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
PARTITIONS := line_slice epoch_engine
TOPS := fence_tracker fence_tracker_rev2
LEVELS := $(PARTITIONS) $(TOPS)
# the second revision has the base revision's RTL and testbench
DESIGNS := $(PARTITIONS) fence_tracker

export FLOW_HOME PLATFORM_DIR NUM_CORES

.PHONY: all place ci-place bumps FORCE
all: place

FORCE:

# levels
# each target runs a make of its own for one level, which reads that level's settings

place: $(addprefix place-,$(LEVELS))

synth-%:
	$(MAKE) --no-print-directory LEVEL=$* level-synth
floorplan-%:
	$(MAKE) --no-print-directory LEVEL=$* level-floorplan
pdn-%:
	$(MAKE) --no-print-directory LEVEL=$* level-pdn
global-place-%:
	$(MAKE) --no-print-directory LEVEL=$* level-global-place
place-%:
	$(MAKE) --no-print-directory LEVEL=$* level-place
cts-%:
	$(MAKE) --no-print-directory LEVEL=$* level-cts
groute-%:
	$(MAKE) --no-print-directory LEVEL=$* level-groute
final-%:
	$(MAKE) --no-print-directory LEVEL=$* level-final
gds-%:
	$(MAKE) --no-print-directory LEVEL=$* level-gds
abstract-%:
	$(MAKE) --no-print-directory LEVEL=$* level-abstract
bumps:
	$(foreach top,$(TOPS),$(MAKE) --no-print-directory LEVEL=$(top) level-bumps;)
check-floorplan-%:
	$(MAKE) --no-print-directory LEVEL=$* level-check-floorplan
check-final-%:
	$(MAKE) --no-print-directory LEVEL=$* level-check-final
check-floorplan-faults:
	$(MAKE) --no-print-directory LEVEL=fence_tracker level-check-floorplan-faults
handoff: $(addprefix handoff-,$(LEVELS))
handoff-%:
	$(MAKE) --no-print-directory LEVEL=$* level-handoff
script-%:
	$(MAKE) --no-print-directory LEVEL=$* level-script
image-%:
	$(MAKE) --no-print-directory LEVEL=$* level-image

# the top is synthesized and floorplanned against its partitions' abstracts, so they are placed first
$(foreach top,$(TOPS),$(addsuffix -$(top),synth floorplan pdn global-place place cts groute final gds check-floorplan image)): \
  $(addprefix abstract-,$(PARTITIONS)) $(addprefix gds-,$(PARTITIONS))

# the second revision keeps the base revision's pins, taken from its layout
pins-%:
	$(MAKE) --no-print-directory LEVEL=$* level-pins

# continuous integration
# the main partition goes through global placement, and a line of its logs or reports that shows
# an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply fails
ci-place:
	$(MAKE) --no-print-directory LEVEL=line_slice level-global-place level-ci-check

ifneq ($(LEVEL),)

include flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

REPAIR_SLEW_MARGIN ?= 0
REPAIR_CAP_MARGIN ?= 0
export REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN

BUILD_DIR := $(abspath build/$(LEVEL))
SCRIPTS := $(abspath flow/scripts)
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(LEVEL)/base
RUN := $(LEVEL)-$(shell date -u +%Y%m%d-%H%M)

# the platform overwrites DONT_USE_CELLS in its own file, so synthesis gets it on the command line;
# DFFHQx4 has no scan twin, and SDF and ICG cells are instantiated by name only
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export BUILD_DIR
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(if $(TYPICAL_MACRO_LIBS),$(TYPICAL_MACRO_LIBS),$(SLOW_MACRO_LIBS))

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# a stage reruns when the hash of its input files and settings changes, not their dates. The new
# hash has a file of the shell's own, since both tops' makes check the partitions' stamps at once
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { cat $(1) | sha256sum; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

define openroad
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cd $(BUILD_DIR) && $(OPENROAD) $(SCRIPTS)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log
endef

# synthesis
# ORFS starts from a clean environment, so that none of this make's exports is added twice
SYNTH_VARIABLES := DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_BLACKBOXES CORNER ASAP7_USE_VT \
  ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LEFS ADDITIONAL_LIBS SYNTH_DONT_USE

$(BUILD_DIR)/synth.hash: FORCE
	$(call stamp,$(VERILOG_FILES) $(ADDITIONAL_LIBS) $(SCRIPTS)/rtl_files.tcl,$(SYNTH_VARIABLES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	rm -rf $(ORFS_WORK)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' TOP_WITHOUT_VIEWS=$(TOP_WITHOUT_VIEWS) \
	  $(ORFS_RESULTS)/1_2_yosys.v \
	  2>&1 | tee $(BUILD_DIR)/logs/synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	awk '/cells$$/ && !cells {cells = $$1} /Chip area/ {area = $$NF} \
	  END {printf "$(RUN),$(LEVEL),synth,n/a,n/a,n/a,n/a,%.1f,n/a,%d,$(NUM_CORES),n/a\n", area, cells}' \
	  $(BUILD_DIR)/reports/synth_stat.txt >> runs/runs.csv

# floorplan
FLOORPLAN_VARIABLES := CORE_UTILIZATION CORE_HEIGHT CORE_WIDTH_MAX CORE_MARGIN MACRO_HALO MACRO_CHANNEL MACRO_EDGE_STRIP MACRO_STACK_GAP \
  SLICE_GAP WEST_COLUMN WEST_CHANNEL SOUTH_STRIP EAST_STRIP_MIN PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL CLOCK_PIN_Y ADDITIONAL_LEFS

FLOORPLAN_INPUTS := $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(ADDITIONAL_LEFS)
ifdef PIN_FILE
FLOORPLAN_VARIABLES += NORTH_RESERVE
FLOORPLAN_INPUTS += $(PIN_FILE)
endif

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS),$(FLOORPLAN_VARIABLES))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call openroad,floorplan)

# power grid
$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl,SUPPLY_PIN_LAYER MACRO_HALO MACRO_STRAP_PITCH)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call openroad,pdn)

# pin order of a top, which the next revision keeps
$(BUILD_DIR)/pins.csv: $(BUILD_DIR)/final.odb scripts/export_pins.tcl
	PINS_ODB=$< PINS_OUT=$@ PINS_LEVEL=$(LEVEL) $(OPENROAD) scripts/export_pins.tcl

# supply bumps of the top, as sign-off's feed points
$(BUILD_DIR)/bumps.toml: $(BUILD_DIR)/pdn.odb $(SCRIPTS)/bumps.tcl
	$(call openroad,bumps)

# placement
# the timing views of macros and partitions are inputs too, so a partition's new view replaces the top's placement
PLACE_VARIABLES := PLACE_DENSITY MAX_ROUTING_LAYER SETUP_SLACK_MARGIN SCAN_DOMAINS SLOW_LIB_FILES FAST_LIB_FILES FLOW_DONT_USE
ifdef VIEW_CHECK_DERATE
PLACE_VARIABLES += VIEW_CHECK_DERATE
endif

$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SCRIPTS)/load.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/global_place.tcl $(ADDITIONAL_LIBS) $(FAST_MACRO_LIBS),$(PLACE_VARIABLES))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	$(call openroad,global_place)

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/global_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SCRIPTS)/load.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/place.tcl $(ADDITIONAL_LIBS) $(FAST_MACRO_LIBS),$(PLACE_VARIABLES))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.hash
	$(call openroad,place)
	tail -n +2 $(BUILD_DIR)/reports/place.csv | sed 's/^[^,]*/$(RUN),$(LEVEL)/; s/$$/,n\/a/' >> runs/runs.csv

# clock tree
CTS_VARIABLES := CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_PAD_STEP ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN \
  REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN \
  MAX_ROUTING_LAYER SLOW_LIB_FILES FAST_LIB_FILES FLOW_DONT_USE

# the top builds its own trunk and taps
CTS_SCRIPTS := $(SCRIPTS)/load.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/stage_figures.tcl
ifdef CLOCK_TRUNK_REACH
CTS_SCRIPTS += $(SCRIPTS)/top_clock.tcl
CTS_VARIABLES += CLOCK_TRUNK_REACH CLOCK_LEAF_REACH CLOCK_PAD_MASTERS CLOCK_SLICE_LAG VIEW_CHECK_DERATE PORT_HOLD_MARGIN
endif

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(CTS_SCRIPTS),$(CTS_VARIABLES))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash
	$(call openroad,cts)
	tail -n +2 $(BUILD_DIR)/reports/cts.csv | sed 's/^[^,]*/$(RUN),$(LEVEL)/' >> runs/runs.csv

# global route
ROUTE_VARIABLES := ROUTE_ADJUST_M2 ROUTE_ADJUST REPAIR_DESIGN_AFTER_TIMING $(CTS_VARIABLES)

$(BUILD_DIR)/groute.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SCRIPTS)/load.tcl $(SCRIPTS)/groute.tcl $(SCRIPTS)/stage_figures.tcl,$(ROUTE_VARIABLES))

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.hash
	$(call openroad,groute)
	tail -n +2 $(BUILD_DIR)/reports/groute.csv | sed 's/^[^,]*/$(RUN),$(LEVEL)/' >> runs/runs.csv

# detailed route and fill
# at the top, hold misses left at any corner in either mode get delay cells and slew misses larger
# drivers, routed incrementally in the router's own database
DROUTE_SCRIPTS := $(SCRIPTS)/load.tcl $(SCRIPTS)/droute.tcl $(SCRIPTS)/stage_figures.tcl
DROUTE_VARIABLES := $(ROUTE_VARIABLES) FILL_CELLS
ifdef ECO_HOLD_BUFFER
DROUTE_SCRIPTS += $(SCRIPTS)/eco_hold.tcl $(SCRIPTS)/hold_groute.tcl $(SCRIPTS)/hold_droute.tcl
DROUTE_VARIABLES += ECO_HOLD_BUFFER ECO_PIN_BUFFER ECO_HOLD_MARGIN TYPICAL_LIB_FILES ADDITIONAL_LIBS ECO_PIN_REACH
endif

$(BUILD_DIR)/droute.hash: $(BUILD_DIR)/groute.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(DROUTE_SCRIPTS),$(DROUTE_VARIABLES))

# a repair is routed again from a global route of its own, and routed.odb is taken away when a
# later step fails, so that the stage runs again
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/droute.hash
	$(call openroad,droute)
ifdef ECO_HOLD_BUFFER
	rm -f $(BUILD_DIR)/hold_placed.odb $(BUILD_DIR)/hold_groute.odb
	cd $(BUILD_DIR) && $(OPENROAD) $(SCRIPTS)/eco_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_hold.log || { rm -f $@; exit 1; }
	if [ -f $(BUILD_DIR)/hold_placed.odb ]; then \
	  cd $(BUILD_DIR) && $(OPENROAD) $(SCRIPTS)/hold_groute.tcl 2>&1 | tee $(BUILD_DIR)/logs/hold_groute.log && \
	  $(OPENROAD) $(SCRIPTS)/hold_droute.tcl 2>&1 | tee $(BUILD_DIR)/logs/hold_droute.log || { rm -f $@; exit 1; }; fi
endif
	tail -n +2 $(BUILD_DIR)/reports/droute.csv | sed 's/^[^,]*/$(RUN),$(LEVEL)/' >> runs/runs.csv

# repair on the routed layout
ECO_VARIABLES := ECO_SETUP_MARGIN ECO_HOLD_MARGIN $(ROUTE_VARIABLES) FILL_CELLS

# the swaps are found on the routed database and applied to its DEF, which is read back whole
ECO_SCRIPTS := $(SCRIPTS)/load.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_def.tcl $(SCRIPTS)/eco_apply.tcl \
  $(SCRIPTS)/stage_figures.tcl scripts/apply_swaps.py

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/routed.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(ECO_SCRIPTS),$(ECO_VARIABLES))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.hash
	$(call openroad,eco)
	python3 scripts/apply_swaps.py $(BUILD_DIR)/eco_swaps.txt $(BUILD_DIR)/routed.def $(BUILD_DIR)/eco.def
	$(call openroad,eco_def)
	$(call openroad,eco_apply)
	tail -n +2 $(BUILD_DIR)/reports/eco.csv | sed 's/^[^,]*/$(RUN),$(LEVEL)/' >> runs/runs.csv

# stream out
# the flow's layer map and technology file, with the cells', macros' and partitions' layouts merged in
GDS_INPUTS := $(GDS_FILES) $(PARTITION_GDS)
export GDS_ALLOW_EMPTY := fake.*

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/gds
	cp $(TECH_LEF) $(BUILD_DIR)/gds/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(BUILD_DIR)/gds/klayout.lyt --lef-files $(BUILD_DIR)/gds/tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/gds/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log

# abstract views
# one session a corner, because with both loaded the fast view gets the slow clock-to-output
$(BUILD_DIR)/abstract.hash: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl,SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES VIEW_MAX_TRANSITION)

$(BUILD_DIR)/abstract/$(DESIGN_NAME).lef: $(BUILD_DIR)/abstract.hash
	cd $(BUILD_DIR) && for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl 2>&1 | tee logs/abstract_$$corner.log; done

# hand-off views
# for each level: layout, abstract, timing views and parasitics by corner, netlist, constraints by
# mode and the pin order, gathered in build/handoff/LEVEL. The kit has one set of extraction rules,
# so the three corners' parasitics are copies of one extraction.
HANDOFF := $(PROJECT_DIR)/build/handoff/$(LEVEL)
$(BUILD_DIR)/handoff/%.sdc: $(BUILD_DIR)/final.odb $(SDC_FILE) $(SCRIPTS)/handoff_sdc.tcl
	@mkdir -p $(@D)
	cd $(BUILD_DIR) && HANDOFF_MODE=$* HANDOFF_SDC=$@ $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl 2>&1 | tee logs/handoff_$*.log

level-handoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/abstract/$(DESIGN_NAME).lef $(BUILD_DIR)/pins.csv \
  $(BUILD_DIR)/handoff/func.sdc $(BUILD_DIR)/handoff/shift.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD_DIR)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD_DIR)/abstract/$(DESIGN_NAME).lef $(HANDOFF)/$(LEVEL).lef
	for corner in slow typical fast; do \
	  scripts/handoff_liberty.sh $(BUILD_DIR)/abstract/$(DESIGN_NAME)_$$corner.lib $(HANDOFF)/$(LEVEL)_$$corner.lib; done
	cp $(BUILD_DIR)/final.v $(HANDOFF)/$(LEVEL).v
	for corner in slow typical fast; do cp $(BUILD_DIR)/final.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; done
	for mode in func shift; do cp $(BUILD_DIR)/handoff/$$mode.sdc $(HANDOFF)/$(LEVEL)_$$mode.sdc; done
	cp $(BUILD_DIR)/pins.csv $(HANDOFF)/$(LEVEL)_pins.csv
	$(if $(PARTITION_GDS),scripts/handoff_partitions.sh write $(HANDOFF)/PARTITIONS.sha256 $(PARTITION_GDS) \
	  $(filter-out $(PLATFORM_DIR)/%,$(ADDITIONAL_LEFS) $(SLOW_MACRO_LIBS) $(TYPICAL_MACRO_LIBS) $(FAST_MACRO_LIBS)))
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "hand-off views of $(LEVEL) in $(HANDOFF)"

# checks
# an object that a constraint names and the timer can't find, a macro that global_place.tcl
# finds out of place, or a supply pin off its net; check_setup's report must be empty
CI_PATTERNS := (port|pin|instance|net|clock|cell|lib cell|library) '[^']*' not found|no valid objects|illegal macro|unconnected supply|\[ERROR

.PHONY: level-synth level-floorplan level-pdn level-global-place level-place level-cts level-groute level-final \
  level-gds level-abstract level-bumps level-pins level-check-final level-script \
  level-check-floorplan level-ci-check level-image level-handoff

level-synth: $(BUILD_DIR)/synth.v
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_stat.txt | head -2
level-floorplan: $(BUILD_DIR)/floorplan.odb
level-pdn: $(BUILD_DIR)/pdn.odb
level-global-place: $(BUILD_DIR)/global_place.odb
level-place: $(BUILD_DIR)/placed.odb
level-cts: $(BUILD_DIR)/cts.odb
level-groute: $(BUILD_DIR)/groute.odb
level-final: $(BUILD_DIR)/final.odb
level-gds: $(BUILD_DIR)/final.gds
level-abstract: $(BUILD_DIR)/abstract/$(DESIGN_NAME).lef
level-bumps: $(BUILD_DIR)/bumps.toml
level-pins: $(BUILD_DIR)/pins.csv

level-ci-check:
	@if grep -HE "$(CI_PATTERNS)" $(BUILD_DIR)/logs/{floorplan,pdn,global_place}.log \
	    || grep -H . $(BUILD_DIR)/reports/check_setup.rpt; then \
	  echo "ci-place: FAIL"; exit 1; fi
	@echo "ci-place: pass"

level-check-floorplan: $(BUILD_DIR)/placed.odb
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --def $(BUILD_DIR)/placed.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# a script of one's own in the level's settings, for inspection
level-script:
	cd $(BUILD_DIR) && $(OPENROAD) $(abspath $(SCRIPT))

level-check-final: $(BUILD_DIR)/final.odb
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --def $(BUILD_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# each damaged copy of a top's routed layout must fail its own rule. The layouts are read as they
# stand and are not prerequisites, so that the check never starts a build of them.
level-check-floorplan-faults:
	python3 scripts/check_floorplan_faults.py --source build --work build/check_floorplan_faults \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# the picture is reduced to 16 colours to stay under 200 kB
IMAGE_STAGE ?= placed

level-image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	cd $(BUILD_DIR) && QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(BUILD_DIR)/$(IMAGE_STAGE).png IMAGE_STAGE=$(IMAGE_STAGE) \
	  openroad -gui -no_init $(SCRIPTS)/image.tcl 2>&1 | tee logs/image.log
	convert $(BUILD_DIR)/$(IMAGE_STAGE).png -colors 16 PNG8:runs/$(LEVEL)_$(IMAGE_STAGE).png

endif

# verification
# the sign-off command judges the bench, coverage and mutants; make only starts it
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model model-test function-% early-% ci ci-function ci-early ci-line_slice ci-early-epoch_engine ci-early-fence_tracker ci-synth-top four-state scan-shift-% flat-timing flat-timing-rev2

model:
	model/run_models.sh build/model

model-test:
	python3 model/test_ftr_model.py

# the top's mutants take most of the time, so the top gets more jobs than the partitions
FUNCTION_JOBS_fence_tracker ?= 8
function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(or $(FUNCTION_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff/function_$*

# continuous integration
# the main partition is placed; the engine is judged on its netlist, and the top on a netlist
# synthesized with its partitions known only by their RTL ports
# the black-boxed partitions come out with their local parameters as overrides, which the timer
# can't read, so they are dropped from the instances
ci-synth-top:
	$(MAKE) --no-print-directory LEVEL=fence_tracker TOP_WITHOUT_VIEWS=1 \
	  BUILD_DIR=$(abspath build/fence_tracker_ci) level-synth
	perl -0pi -e 's/\b(line_slice|epoch_engine) #\(.*?\n\s*\) (u_\w+)/$$1 $$2/gs' build/fence_tracker_ci/synth.v

early-line_slice: place-line_slice
	signoff run signoff/line_slice.toml --early build/line_slice/placed.odb -j $(SIGNOFF_JOBS)
early-epoch_engine: synth-epoch_engine
	signoff run signoff/epoch_engine.toml --early build/epoch_engine/synth.v -j $(SIGNOFF_JOBS)
early-fence_tracker: ci-synth-top
	signoff run signoff/fence_tracker.toml --early build/fence_tracker_ci/synth.v -j $(SIGNOFF_JOBS)

# read-back of each level's hand-off views in a fresh session, from build/handoff and the kit only
handoff-check: $(addprefix handoff-check-,$(LEVELS)) handoff-check-partitions
	@:
handoff-check-%:
	@mkdir -p build/handoff_check
	HANDOFF_LEVEL=$* openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl 2>&1 | tee build/handoff_check/$*.log

# both revisions must list the same partition views, and those must be the partitions' own hand-off
handoff-check-partitions:
	@mkdir -p build/handoff_check
	scripts/handoff_partitions.sh compare build/handoff 2>&1 | tee build/handoff_check/partitions.log

# four-state simulation of the RTL, in which no control output may be unknown after reset
four-state:
	scripts/four_state_sim.sh --out build/four_state

# the register file's own testbench
# its dut is not a sign-off top, so it is built and judged here. The clock gate is taken from the
# gate-level models, because Verilator can't read the kit's latch primitive. Lines that start with
# '- ' are Verilator's own, printed after $finish, and are left out when the last line is read.
# Functions are not split, because Verilator splits the bench's long initial block and then loses a
# fork's handle between the parts (the C++ compile fails).
UNIT_REGS_DIR := build/unit_regs
UNIT_REGS_BENCH ?= tb/unit/fence_tracker_regs_tb.sv
UNIT_REGS_FILES := rtl/ftr_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sampled_reset_sync.sv rtl/clock_gate.sv rtl/ftr_handshake.sv \
  rtl/ftr_errors.sv rtl/ftr_core_regs.sv rtl/ftr_ahb_regs.sv rtl/ftr_register_file.sv

.PHONY: unit-regs
unit-regs:
	rm -rf $(UNIT_REGS_DIR)
	mkdir -p $(UNIT_REGS_DIR)
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' scripts/scan_cells.v > $(UNIT_REGS_DIR)/icg.v
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 0 --top-module fence_tracker_regs_tb \
	  --Mdir $(UNIT_REGS_DIR)/obj -o bench $(UNIT_REGS_DIR)/icg.v $(UNIT_REGS_FILES) $(UNIT_REGS_BENCH) \
	  > $(UNIT_REGS_DIR)/build.log 2>&1 || { tail -n 20 $(UNIT_REGS_DIR)/build.log; exit 1; }
	$(UNIT_REGS_DIR)/obj/bench > $(UNIT_REGS_DIR)/run.log 2>&1 || { cat $(UNIT_REGS_DIR)/run.log; exit 1; }
	@cat $(UNIT_REGS_DIR)/run.log
	@if grep -q 'BENCH FAIL' $(UNIT_REGS_DIR)/run.log || \
	    [ "$$(grep -v '^- ' $(UNIT_REGS_DIR)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "unit-regs: FAIL"; exit 1; fi
	@echo "unit-regs: PASS"

# the same testbench with a model of the synchronizer whose first stage takes a changing input one
# edge late at random, so that bits which cross together can resolve a cycle apart. Each seed gives
# every synchronizer a stream of its own. A seed passes with one BENCH PASS line, no BENCH FAIL line
# and at least one late edge, so that a model that never acts fails too.
UNIT_SYNC_DIR := build/unit_regs_sync
UNIT_SYNC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
UNIT_SYNC_FILES := $(filter-out rtl/sync_2ff.sv,$(UNIT_REGS_FILES)) tb/models/sync_2ff_late.sv

.PHONY: unit-regs-sync
unit-regs-sync:
	rm -rf $(UNIT_SYNC_DIR)
	mkdir -p $(UNIT_SYNC_DIR)
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' scripts/scan_cells.v > $(UNIT_SYNC_DIR)/icg.v
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 0 --top-module fence_tracker_regs_tb \
	  --Mdir $(UNIT_SYNC_DIR)/obj -o bench $(UNIT_SYNC_DIR)/icg.v $(UNIT_SYNC_FILES) $(UNIT_REGS_BENCH) \
	  > $(UNIT_SYNC_DIR)/build.log 2>&1 || { tail -n 20 $(UNIT_SYNC_DIR)/build.log; exit 1; }
	@failed=0; \
	for seed in $(UNIT_SYNC_SEEDS); do \
	  log=$(UNIT_SYNC_DIR)/run_$$seed.log; \
	  $(UNIT_SYNC_DIR)/obj/bench +sync_seed=$$seed > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	  late=$$(awk '/^sync_2ff / {n += $$3} END {print n + 0}' $$log); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ] || [ $$late = 0 ]; then \
	    result=FAIL; failed=1; else result=PASS; fi; \
	  echo "seed $$seed: $$result, $$late late edges, $$(grep -m 1 '^FIGURE mask' $$log || echo 'no mask figure')"; \
	  grep -m 10 'BENCH FAIL' $$log || true; \
	done; \
	if [ $$failed != 0 ]; then echo "unit-regs-sync: FAIL"; exit 1; fi
	@echo "unit-regs-sync: PASS"

# the top-level testbench with the same model, on the error and reset crossing cases. It is built
# without C++ optimization, so that the build takes about a minute, since these runs are short.
BENCH_SYNC_DIR := build/bench_sync
BENCH_SYNC_RUNS ?= $(foreach seed,1 2 3 4 5 6 7 8,+test=errors+sync_seed=$(seed)) +test=resets_handshakes+seed=3+sync_seed=1
BENCH_SYNC_FILES = $(filter-out rtl/sync_2ff.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
  models/fakeram7_128x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/models/sync_2ff_late.sv tb/fence_tracker_tb.sv

.PHONY: bench-sync
bench-sync:
	rm -rf $(BENCH_SYNC_DIR)
	mkdir -p $(BENCH_SYNC_DIR)
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' scripts/scan_cells.v > $(BENCH_SYNC_DIR)/icg.v
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal --top-module fence_tracker_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(BENCH_SYNC_DIR)/obj -o bench $(BENCH_SYNC_DIR)/icg.v $(BENCH_SYNC_FILES) \
	  > $(BENCH_SYNC_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_SYNC_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_SYNC_RUNS); do \
	  plusargs=$$(echo "$$run" | sed 's/+/ +/g; s/^ //'); log=$(BENCH_SYNC_DIR)/$$(echo "$$run" | sed 's/^+//' | tr -c 'a-z0-9_\n' '_').log; \
	  $(BENCH_SYNC_DIR)/obj/bench $$plusargs > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	  late=$$(awk '/^sync_2ff / {n += $$3} END {print n + 0}' $$log); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ] || [ $$late = 0 ]; then \
	    result=FAIL; failed=1; else result=PASS; fi; \
	  echo "$$plusargs: $$result, $$late late edges$$(grep -m 1 '^mask rewrites' $$log | sed 's/^/, /')"; \
	  grep -m 10 'BENCH FAIL' $$log || true; \
	done; \
	if [ $$failed != 0 ]; then echo "bench-sync: FAIL"; exit 1; fi
	@echo "bench-sync: PASS"

# the steering's own testbench, with the flag bits of the top
UNIT_STEER_DIR := build/unit_steer
UNIT_STEER_FILES := rtl/ftr_pkg.sv rtl/clock_gate.sv rtl/ftr_steer.sv rtl/ftr_flag_order.sv tb/unit/ftr_steer_tb.sv

.PHONY: unit-steer
unit-steer:
	rm -rf $(UNIT_STEER_DIR)
	mkdir -p $(UNIT_STEER_DIR)
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' scripts/scan_cells.v > $(UNIT_STEER_DIR)/icg.v
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal --top-module ftr_steer_tb \
	  --Mdir $(UNIT_STEER_DIR)/obj -o bench $(UNIT_STEER_DIR)/icg.v $(UNIT_STEER_FILES) \
	  > $(UNIT_STEER_DIR)/build.log 2>&1 || { tail -n 20 $(UNIT_STEER_DIR)/build.log; exit 1; }
	$(UNIT_STEER_DIR)/obj/bench > $(UNIT_STEER_DIR)/run.log 2>&1 || { cat $(UNIT_STEER_DIR)/run.log; exit 1; }
	@cat $(UNIT_STEER_DIR)/run.log
	@if grep -q 'BENCH FAIL' $(UNIT_STEER_DIR)/run.log || \
	    [ "$$(grep -v '^- ' $(UNIT_STEER_DIR)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "unit-steer: FAIL"; exit 1; fi
	@echo "unit-steer: PASS"

# flat timing across the hierarchy, from the levels' final netlists and parasitics as sign-off wrote them
flat-timing:
	scripts/flat_timing.sh --out build/flat_timing --results build/signoff
flat-timing-rev2:
	scripts/flat_timing.sh --out build/flat_timing_rev2 --results build/signoff --top-level fence_tracker_rev2

# static drop of a top's grid, with each partition's current entering at its M6/M7 vias, where
# sign-off's solver puts it at one node in the partition's centre
top-ir-%:
	TOP_IR_ODB=build/$*/final.odb TOP_IR_BUMPS=signoff/$*.bumps.toml \
	  TOP_IR_TOP_REPORT=build/signoff/$*/report.json TOP_IR_SDC=flow/sdc/fence_tracker.sdc \
	  TOP_IR_SPEF=build/$*/final.spef TOP_IR_OUT=build/top_ir/$* \
	  TOP_IR_PARTITIONS="line_slice=build/signoff/line_slice/report.json epoch_engine=build/signoff/epoch_engine/report.json" \
	  openroad -exit -no_init -threads 4 scripts/top_ir.tcl

# scan shift through every chain of a level's final netlist, as sign-off wrote it
scan-shift-%:
	scripts/scan_shift_sim.py $* build/signoff/$*/layout/final.v --out build/scan_shift/$*
scan-shift-fence_tracker_rev2:
	scripts/scan_shift_sim.py fence_tracker build/signoff/fence_tracker_rev2/layout/final.v \
	  --out build/scan_shift/fence_tracker_rev2

# sign-off
# every level is rebuilt to its stream-out, the partitions first, and judged in full by the sign-off
# command; the project's own checks follow. A failure is recorded and the rest still runs, and the
# summary's last line gives the outcome.
SIGNOFF_RECORD := build/signoff/summary.txt

.PHONY: signoff
# the partitions first, side by side, then their views. The partitions' sign-off runs beside the two
# builds of the top. The second revision's sign-off compares its pin file with the base revision's
# layout, so that is written out first. A top's sign-off peaks at about 15 GB, so the tops' two runs go with only the
# light own checks beside them. Scan shift, flat timing and the drop check read what sign-off wrote
# (netlists, parasitics, power), so they come last.
AFTER_SIGNOFF := $(addprefix scan-shift-,$(LEVELS)) flat-timing flat-timing-rev2 $(addprefix top-ir-,$(TOPS))
OWN_CHECKS := $(addprefix check-final-,$(LEVELS)) check-floorplan-faults four-state $(AFTER_SIGNOFF)

signoff:
	$(MAKE) --no-print-directory -j 2 gds-line_slice gds-epoch_engine
	$(MAKE) --no-print-directory -j 2 abstract-line_slice abstract-epoch_engine
	@mkdir -p build/signoff
	-$(MAKE) --no-print-directory -k -j 4 gds-fence_tracker gds-fence_tracker_rev2 \
	  $(addprefix signoff-run-,$(PARTITIONS))
	$(MAKE) --no-print-directory bumps
	$(MAKE) --no-print-directory pins-fence_tracker
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-run-,$(TOPS)) \
	  $(addprefix signoff-check-,$(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS)))
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-check-,$(AFTER_SIGNOFF))
	@: > $(SIGNOFF_RECORD)
	@for level in $(LEVELS); do echo "$$level: $$(tail -n 1 build/signoff/$$level.log)" | tee -a $(SIGNOFF_RECORD); done
	@for check in $(OWN_CHECKS); do echo "$$check: $$(cat build/signoff/$$check.result)" | tee -a $(SIGNOFF_RECORD); done
	@if grep -qv -e ": SIGNOFF PASS" -e ": PASS" $(SIGNOFF_RECORD); then echo "make signoff: not signed off"; exit 1; fi
	@echo "make signoff: every level passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, after a change that moves the figures
signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1

# the release bars on one level, beside its sign-off: nothing may be open, so a pending row fails here
.PHONY: release
release: $(addprefix release-run-,$(LEVELS))
release-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_$* > build/signoff/release_$*.log 2>&1

# an own check that can't run fails, so its result is FAIL unless it ends well
signoff-check-%:
	@echo FAIL > build/signoff/$*.result
	$(MAKE) --no-print-directory $* > build/signoff/$*.log 2>&1
	@echo PASS > build/signoff/$*.result

ci-function: model-test four-state unit-regs unit-regs-sync bench-sync unit-steer $(addprefix function-,$(DESIGNS))

ci-early: $(addprefix early-,$(DESIGNS))

ci:
	$(MAKE) --no-print-directory -j 8 ci-function ci-line_slice ci-early-epoch_engine ci-early-fence_tracker

# each level's layout checks run in a chain of their own, beside the function checks
ci-line_slice: ci-place
	$(MAKE) --no-print-directory early-line_slice
	$(MAKE) --no-print-directory check-floorplan-line_slice
ci-early-epoch_engine:
	$(MAKE) --no-print-directory early-epoch_engine
ci-early-fence_tracker:
	$(MAKE) --no-print-directory early-fence_tracker
