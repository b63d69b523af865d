.DEFAULT_GOAL := place

include tools/tools.mk
include flow/config.mk

export BUILD ?= build
STAMP = python3 flow/stamp.py

.PHONY: synth floorplan place picture check-floorplan tool-versions

# SYNTHESIS
synth:
	$(STAMP) $(BUILD)/synth/stamp --log $(BUILD)/synth/synth.log \
	  --inputs $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(SLOW_LIBS) \
	  --env DESIGN RTL_FILES SLOW_LIBS SYNTH_DONT_USE TOOL_THREADS \
	  --outputs $(BUILD)/synth/$(DESIGN).v \
	  -- $(SYNTH_RUN)

# FLOORPLAN, PINS, SCAN SWAP AND POWER GRID
FLOORPLAN_FILES = flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pdn.tcl \
                  flow/macro_place.py flow/pin_place.py
FLOORPLAN_ENV = DESIGN SLOW_LIBS TECH_LEF CELL_LEF MACRO_LEFS SITE SITE_WIDTH ROW_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_AREA_MAX \
                SCAN_TWINS MACRO_HALO_PINS MACRO_HALO MACRO_CHANNEL PINS_NORTH PINS_EAST PINS_WEST \
                PIN_LAYER_NORTH PIN_LAYER_SIDE RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH \
                STRAP_OFFSET MACRO_STRAP_LAYER MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SPINE_ROOM COLUMN_GAP

floorplan: synth
	$(STAMP) $(BUILD)/floorplan/stamp --log $(BUILD)/floorplan/floorplan.log \
	  --inputs $(BUILD)/synth/$(DESIGN).v $(FLOORPLAN_FILES) $(PNR_TOOL_FILES) \
	  --env $(FLOORPLAN_ENV) \
	  --outputs $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).def \
	  -- $(PNR_RUN) flow/floorplan.tcl

# GLOBAL PLACEMENT, SCAN STITCH, REPAIR AND DETAILED PLACEMENT
PLACE_FILES = flow/place.tcl flow/libraries.tcl flow/hooks.tcl flow/memory_registers.tcl flow/scan_stitch.tcl \
              flow/scan_stitch.py flow/timing_report.tcl $(FUNC_SDC)
PLACE_ENV = DESIGN SLOW_LIBS RC_SETUP MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_DONT_USE MACRO_HALO_PINS \
            SCAN_CHAINS SCAN_CHAIN_MAX SCAN_LOCKUP SCAN_TIE_HIGH SYNC_FIRST_STAGE SCAN_TWINS STALL_NET

place: floorplan
	$(STAMP) $(BUILD)/place/stamp --log $(BUILD)/place/place.log \
	  --inputs $(BUILD)/floorplan/$(DESIGN).odb $(PLACE_FILES) $(PNR_TOOL_FILES) \
	  --env $(PLACE_ENV) \
	  --outputs $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).v \
	  -- $(PNR_RUN) flow/place.tcl

# PICTURE AND CHECKS
picture: place
	$(STAMP) $(BUILD)/picture/stamp --log $(BUILD)/picture/picture.log \
	  --inputs $(BUILD)/place/$(DESIGN).def flow/picture.tcl \
	  --env DESIGN TECH_LEF CELL_LEF MACRO_LEFS \
	  --outputs $(BUILD)/picture/$(DESIGN)_placed.png \
	  -- $(PICTURE_RUN) flow/picture.tcl

check-floorplan: place
	python3 flow/check_floorplan.py --config flow/config.mk --def $(BUILD)/place/$(DESIGN).def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	python3 scripts/ci.py
