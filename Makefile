.DEFAULT_GOAL := place

include tools/tools.mk
include flow/config.mk

export BUILD ?= build
DESIGN_JSON ?= design.json
STAMP = python3 flow/stamp.py

.PHONY: synth floorplan place cts route eco final views check-views reports ci-check picture layout-picture \
        check-floorplan integration-tables tool-versions

# SYNTHESIS
synth:
	$(STAMP) $(BUILD)/synth/stamp --log $(BUILD)/synth/synth.log \
	  --inputs $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(SLOW_LIBS) \
	  --env DESIGN RTL_FILES SLOW_LIBS SYNTH_DONT_USE TOOL_THREADS \
	  --outputs $(BUILD)/synth/$(DESIGN).v \
	  -- $(SYNTH_RUN)

# FLOORPLAN, PINS, SCAN SWAP AND POWER GRID
FLOORPLAN_FILES = flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pdn.tcl \
                  flow/macro_place.py $(PIN_TABLE)
FLOORPLAN_ENV = DESIGN SLOW_LIBS TECH_LEF CELL_LEF MACRO_LEFS SITE SITE_WIDTH ROW_HEIGHT DIE_AREA CORE_AREA PIN_TABLE \
                SCAN_TWINS MACRO_HALO_PINS MACRO_HALO MACRO_CHANNEL COLUMN_CHANNEL ARRAY_COLUMN_GAP \
                RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH \
                STRAP_OFFSET MACRO_STRAP_LAYER MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SPINE_ROOM COLUMN_GAP CURVE_GAP

floorplan: synth
	$(STAMP) $(BUILD)/floorplan/stamp --log $(BUILD)/floorplan/floorplan.log \
	  --inputs $(BUILD)/synth/$(DESIGN).v $(FLOORPLAN_FILES) $(PNR_TOOL_FILES) $(call hooks,floorplan) \
	  --env $(FLOORPLAN_ENV) \
	  --outputs $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).def \
	  -- $(PNR_RUN) flow/floorplan.tcl

# GLOBAL PLACEMENT, SCAN STITCH, REPAIR AND DETAILED PLACEMENT
PLACE_FILES = flow/place.tcl flow/libraries.tcl flow/hooks.tcl flow/memory_registers.tcl flow/scan_stitch.tcl \
              flow/scan_stitch.py flow/tie_cells.tcl flow/clock_roots.tcl flow/timing_report.tcl flow/spare_cells.tcl \
              $(FUNC_SDC)
PLACE_ENV = DESIGN SLOW_LIBS RC_SETUP MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_DONT_USE MACRO_HALO_PINS \
            SCAN_CHAINS SCAN_CHAIN_MAX SCAN_GROUP SCAN_LOCKUP SCAN_TIE_HIGH SYNC_FIRST_STAGE SCAN_TWINS STALL_NET TIE_CELLS TIE_FANOUT \
            CLOCK_ROOT_PORTS MACRO_HALO SPARE_PITCH SPARE_GATES SPARE_FLOP SPARE_AREA_MAX SPARE_GROUPS_MIN SPARE_GROUPS SCAN_BALANCE \
            ROUTING_ADJUSTMENTS SPINE_REGISTERS SPINE_REGISTER_ROWS SPINE_REGISTER_DENSITY PORT_REGISTERS

place: floorplan
	$(STAMP) $(BUILD)/place/stamp --log $(BUILD)/place/place.log \
	  --inputs $(BUILD)/floorplan/$(DESIGN).odb $(PLACE_FILES) $(PNR_TOOL_FILES) $(call hooks,place) \
	  --env $(PLACE_ENV) \
	  --outputs $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).v \
	  -- $(PNR_RUN) flow/place.tcl

# CLOCK TREES, MEMORY CLOCKS, SETUP AND HOLD REPAIR
SCENE_FILES = flow/scenes.tcl flow/scene_report.tcl constraints/func.sdc constraints/shift.sdc
CTS_FILES = flow/cts.tcl flow/cts_trial.tcl flow/memory_clocks.tcl flow/clock_taps.tcl flow/hold_cells.tcl flow/port_buffers.tcl flow/hooks.tcl $(SCENE_FILES)
CTS_ENV = DESIGN SLOW_LIBS TYP_LIBS FAST_LIBS RC_SETUP MODES CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PNR_DONT_USE \
          CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETERS CLOCK_ARRIVAL_REFERENCE CTS_MAX_SKEW CTS_MAX_SLEW \
          MEMORY_LEAD_MACROS MEMORY_READ_SLACK MEMORY_DOUT_LATE MEMORY_STAGES MEMORY_TAP_BUFFER MEMORY_LEAF_BUFFER \
          MEMORY_FEED_BUFFER MEMORY_DELAY_BUFFER MEMORY_DELAY_SIZES MEMORY_TAP_REACH SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_NAME_PATTERN CLOCK_PORTS PORT_BUFFER PORT_BUFFER_REACH ANTENNA_CELL

cts: place
	$(STAMP) $(BUILD)/cts/stamp --log $(BUILD)/cts/cts.log \
	  --inputs $(BUILD)/place/$(DESIGN).odb $(CTS_FILES) $(PNR_TOOL_FILES) $(call hooks,cts) \
	  --env $(CTS_ENV) \
	  --outputs $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).def $(BUILD)/cts/$(DESIGN).v \
	  $(BUILD)/cts/hold_cells.txt \
	  -- "$(foreach diameter,$(CTS_CLUSTER_DIAMETERS),CTS_TRIAL_DIAMETER=$(diameter) $(PNR_RUN) flow/cts_trial.tcl && ) \
	  $(PNR_RUN) flow/cts.tcl"

# EXTRACTION
# A routed stage is extracted as the sign-off extracts it, each corner takes its copy with the sign-off's
# capacitance scaling, and the stage's timing is reported on those
EXTRACT_FILES = flow/extract.tcl flow/spef_corners.py flow/stage_report.tcl flow/connectivity_report.tcl
extract = EXTRACT_STAGE=$(1) $(EXTRACT_RUN) flow/extract.tcl \
	  && python3 flow/spef_corners.py $(BUILD)/$(1)/$(DESIGN).spef --scale $(EXTRACTION_SCALE) \
	  --out $(BUILD)/$(1)/$(DESIGN)_{corner}.spef && REPORT_STAGE=$(1) $(PNR_RUN) flow/stage_report.tcl
corner_spefs = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(DESIGN)_$(corner).spef)

# GLOBAL ROUTE, REPAIR, ANTENNAS, FILL, DETAILED ROUTE AND EXTRACTION
ROUTE_FILES = flow/route.tcl flow/memory_align.tcl flow/clock_taps.tcl flow/hold_cells.tcl flow/port_buffers.tcl flow/hooks.tcl $(EXTRACT_FILES) $(SCENE_FILES)
ROUTE_ENV = DESIGN SLOW_LIBS TYP_LIBS FAST_LIBS RC_SETUP EXTRACTION_RULES EXTRACTION_SCALE TECH_LEF CELL_LEF MACRO_LEFS \
            MODES CORNERS MIN_ROUTING_LAYER \
            MAX_ROUTING_LAYER PNR_DONT_USE HOLD_CELLS SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENTS ANTENNA_CELL \
            ANTENNA_MARGIN FILL_CELLS HOLD_NAME_PATTERN CLOCK_PORTS PORT_BUFFER PORT_BUFFER_REACH \
            MEMORY_LEAD_MACROS MEMORY_ALIGN_SIZES MEMORY_ALIGN_SLEW MEMORY_ALIGN_TOLERANCE

route: cts
	$(STAMP) $(BUILD)/route/stamp --log $(BUILD)/route/route.log \
	  --inputs $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/hold_cells.txt $(ROUTE_FILES) $(PNR_TOOL_FILES) \
	  $(call hooks,route) \
	  --env $(ROUTE_ENV) \
	  --outputs $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).v \
	  $(BUILD)/route/$(DESIGN).spef $(call corner_spefs,route) $(BUILD)/route/hold_cells.txt \
	  -- "$(PNR_RUN) flow/route.tcl && $(call extract,route)"

# ECO ON THE ROUTED LAYOUT
ECO_FILES = flow/eco.tcl flow/memory_align.tcl flow/clock_taps.tcl flow/hold_cells.tcl flow/port_buffers.tcl flow/hooks.tcl $(EXTRACT_FILES) $(SCENE_FILES)

eco: route
	$(STAMP) $(BUILD)/eco/stamp --log $(BUILD)/eco/eco.log \
	  --inputs $(BUILD)/route/$(DESIGN).odb $(call corner_spefs,route) $(BUILD)/route/hold_cells.txt \
	  $(BUILD)/route/drc.rpt $(ECO_FILES) $(PNR_TOOL_FILES) $(call hooks,route) \
	  --env $(ROUTE_ENV) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	  --outputs $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def $(BUILD)/eco/$(DESIGN).v \
	  $(BUILD)/eco/$(DESIGN).spef $(call corner_spefs,eco) $(BUILD)/eco/hold_cells.txt $(BUILD)/eco/drc.rpt \
	  -- "ECO_SOURCE=route $(PNR_RUN) flow/eco.tcl && $(call extract,eco) \
	  && ECO_SOURCE=eco $(PNR_RUN) flow/eco.tcl && $(call extract,eco)"

# GDS AND PICTURE
# The GDS is merged from the last DEF and the kit's cell and memory layouts
export LAYOUT_STAGE = eco
CELL_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
LAYER_MAP = $(PLATFORM)/sg13g2.map

final: eco
	$(STAMP) $(BUILD)/final/stamp --log $(BUILD)/final/final.log \
	  --inputs $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def flow/gds_merge.py flow/picture.tcl \
	  --env DESIGN LAYOUT_STAGE TECH_LEF CELL_LEF MACRO_LEFS \
	  --outputs $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png \
	  -- "python3 flow/gds_merge.py --def $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) \
	  $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(DESIGN) --out $(BUILD)/final/$(DESIGN).gds \
	  && PICTURE_STAGE=$(LAYOUT_STAGE) PICTURE_OUT=$(BUILD)/final/$(DESIGN).png $(PICTURE_RUN) flow/picture.tcl"

# HAND-OFF VIEWS
# The GDS comes from the final stage, the parasitics of each corner from the ECO's extraction
VIEW_FILES = flow/views.tcl flow/lef_pin_access.py flow/timing_model.tcl flow/scenes.tcl constraints/func.sdc \
             constraints/shift.sdc
VIEW_PARASITICS = $(foreach corner,$(CORNERS),$(BUILD)/$(LAYOUT_STAGE)/$(DESIGN)_$(corner).spef)
VIEW_RUNS = VIEW_SOURCE=$(LAYOUT_STAGE) $(PNR_RUN) flow/views.tcl \
	  $(foreach corner,$(CORNERS),&& VIEW_SOURCE=$(LAYOUT_STAGE) VIEW_CORNER=$(corner) $(PNR_RUN) flow/timing_model.tcl)

views: final
	$(STAMP) $(BUILD)/views/stamp --log $(BUILD)/views/views.log \
	  --inputs $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb $(VIEW_PARASITICS) $(VIEW_FILES) \
	  $(PNR_TOOL_FILES) \
	  --env DESIGN LAYOUT_STAGE SLOW_LIBS TYP_LIBS FAST_LIBS MODES CORNERS FILL_CELLS \
	  --outputs $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_power.v \
	  $(foreach mode,$(MODES),$(BUILD)/views/$(DESIGN)_$(mode).sdc) \
	  $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib $(BUILD)/views/$(DESIGN)_$(corner).spef) \
	  -- "$(VIEW_RUNS)"

# CHECKS OF THE VIEWS
# The LEF against the GDS and the netlist's ports, each mode's written constraints against the source, each
# corner's Liberty against the sign-off's timing of function mode in SIGNOFF_OUT, and the LEF and Liberty against
# release 1.0. Every report is written before the target fails. check-lef runs the LEF check alone, on VIEW_LEF,
# and fails on release 1.0's own LEF, whose TopMetal1 obstruction covers every supply pin.
VIEW_SLEW = 0.05
VIEW_SETUP_TOLERANCE = 0.1
VIEW_HOLD_TOLERANCE = 0.05
VIEW_LEF ?= $(BUILD)/views/$(DESIGN).lef

CHECK_LEF = python3 flow/check_lef.py --lef $(VIEW_LEF) --gds $(BUILD)/final/$(DESIGN).gds \
	  --netlist $(BUILD)/views/$(DESIGN)_power.v --map $(LAYER_MAP) --tech $(TECH_LEF) --top $(DESIGN) \
	  --threads $(TOOL_THREADS) --out $(BUILD)/reports/lef_gds.txt

CHECK_VIEWS = mkdir -p $(BUILD)/reports; status=0; \
	$(CHECK_LEF) || status=1; \
	$(foreach mode,$(MODES),CHECK_MODE=$(mode) $(PNR_RUN) flow/check_sdc.tcl || status=1;) \
	python3 flow/check_liberty.py --views $(BUILD)/views --design $(DESIGN) --timing $(SIGNOFF_OUT)/timing/func \
	  --corners $(CORNERS) --slew $(VIEW_SLEW) --setup-tolerance $(VIEW_SETUP_TOLERANCE) \
	  --hold-tolerance $(VIEW_HOLD_TOLERANCE) --out $(BUILD)/reports/liberty.txt || status=1; \
	$(COMPARE_RELEASE) || status=1; \
	exit $$status

check-views: views
	$(CHECK_VIEWS)

.PHONY: check-lef

check-lef: views
	mkdir -p $(BUILD)/reports
	$(CHECK_LEF)

# RELEASE 1.2
# Release 2.0's pins, outline, port capacitances and arcs stand in doc/tables/release_2_0_*.csv, generated from the
# views of a build of its commit, 59b27ea (layout run r29, signed off as r30), given as RELEASE_VIEWS. Release 3.0
# keeps release 2.0's outline and pins, so the comparison fails on any change of outline or of a signal pin's
# place, edge, layer, size or order, and on a pin added or removed. It lists every arc that moved by more than
# RELEASE_ARC_TOLERANCE at the ports' transition and load, with its figure, and does not fail on them.
RELEASE_TABLES = doc/tables/release_2_0
RELEASE_TABLES_SOURCE = release 2.0, commit 59b27ea (layout run r29), built again from that commit
RELEASE_ARC_TOLERANCE = 0.1
RELEASE_CAPACITANCE_TOLERANCE = 0.001
VIEW_LOAD = 0.020

COMPARE_RELEASE = python3 flow/compare_release.py compare --views $(BUILD)/views --lef $(VIEW_LEF) \
	  --design $(DESIGN) --corners $(CORNERS) --reference $(RELEASE_TABLES) --threshold $(RELEASE_ARC_TOLERANCE) \
	  --capacitance $(RELEASE_CAPACITANCE_TOLERANCE) --out $(BUILD)/reports/release_compare.txt

.PHONY: compare-release release-reference

compare-release: views
	mkdir -p $(BUILD)/reports
	$(COMPARE_RELEASE)

release-reference:
	@test -n "$(RELEASE_VIEWS)" || { echo "release-reference: give RELEASE_VIEWS, the views of the release's commit"; exit 1; }
	python3 flow/compare_release.py table --views $(RELEASE_VIEWS) --design $(DESIGN) --corners $(CORNERS) \
	  --slew $(VIEW_SLEW) --load $(VIEW_LOAD) \
	  --source "$(RELEASE_TABLES_SOURCE)" --out $(RELEASE_TABLES)

# OUTLINE
# The core at the specification's utilization and aspect, derived from the cell area of the routed layout in
# OUTLINE_DEF, printed and written to $(BUILD)/outline/outline.txt. Its figures are copied into DIE_AREA and
# CORE_AREA by hand, and the pin table is then made again for that die with make pins. check-outline fails when
# the layout is outside the utilization or aspect band at the fixed outline, or the macro plan does not fit it.
OUTLINE_DEF ?= $(BUILD)/eco/$(DESIGN).def
OUTLINE = python3 flow/outline.py --config flow/config.mk --def $(OUTLINE_DEF) --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --limits signoff/wbe.limits.toml

.PHONY: outline check-outline pins
outline:
	$(OUTLINE) --out $(BUILD)/outline/outline.txt

check-outline:
	$(OUTLINE) --check --out $(BUILD)/outline/check.txt

pins:
	python3 flow/pin_table.py --def $(PIN_RELEASE_DEF) --source "$(RELEASE_SOURCE)" --die $(DIE_AREA) \
	  --out $(PIN_TABLE)

# RELEASE 1.0 OUTLINE
# The pin table and the frozen check's start DEF are generated from the final DEF of a build of release 1.0
# (commit 0066b4b), named by RELEASE_DEF
RELEASE_SOURCE = release 1.0 (commit 0066b4b, layout run r21, rebuilt from that commit)

.PHONY: release-outline
release-outline:
	@test -f "$(RELEASE_DEF)" || { echo "release-outline: name release 1.0's final DEF, RELEASE_DEF=FILE"; exit 1; }
	python3 flow/pin_table.py --def $(RELEASE_DEF) --source "$(RELEASE_SOURCE)" --die $(DIE_AREA) --out $(PIN_TABLE)
	python3 flow/outline_def.py --def $(RELEASE_DEF) --source "$(RELEASE_SOURCE)" --macros $(MACROS) \
	  --out signoff/release_1_0.def

# PICTURE AND CHECKS
# The README's picture of the routed layout is kept in the repository
layout-picture: eco
	PICTURE_OUT=doc/images/$(DESIGN)_layout.png $(PICTURE_RUN) flow/layout_picture.tcl

picture: place
	$(STAMP) $(BUILD)/picture/stamp --log $(BUILD)/picture/picture.log \
	  --inputs $(BUILD)/place/$(DESIGN).def flow/picture.tcl \
	  --env DESIGN TECH_LEF CELL_LEF MACRO_LEFS \
	  --outputs $(BUILD)/picture/$(DESIGN)_placed.png \
	  -- $(PICTURE_RUN) flow/picture.tcl

# Clock trees, hold buffers, port timing and utilization of the last layout, against the specification's limits,
# with each corner's extraction. Every report is written before the target fails.
REPORTS = status=0; \
	$(PNR_RUN) flow/clock_report.tcl || status=1; \
	$(PNR_RUN) flow/hold_report.tcl || status=1; \
	$(PNR_RUN) flow/port_report.tcl || status=1; \
	python3 flow/utilization.py --def $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --fill $(FILL_CELLS) --target $(UTILIZATION) --band $(UTILIZATION_BAND) --aspect $(CORE_ASPECT) \
	  --aspect-tolerance $(ASPECT_TOLERANCE) --out $(BUILD)/reports/utilization.txt || status=1; \
	exit $$status

reports: eco
	$(REPORTS)

# The five worst setup endpoints of each mode at the slow corner and hold endpoints at the fast one, with their
# units, from the sign-off run in SIGNOFF_OUT, for the run records
.PHONY: worst-paths
worst-paths:
	mkdir -p $(BUILD)/reports
	python3 flow/worst_paths.py --signoff $(SIGNOFF_OUT) --modes $(MODES) --out $(BUILD)/reports/worst_paths.txt \
	  --two-cycle 'bank=u_bank*.u_mem.rdata*:u_tap_align.corner_sum*' \
	  'curve=u_curve*.u_mem.rdata*:u_curve_interp.left_part*,u_curve_interp.px_word*'


# The sign-off's worst setup and hold endpoints of each mode and corner against the flow's timing of the same layout
.PHONY: correlation
correlation:
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(PNR_RUN) flow/correlation.tcl

# Router violations, slack that signoff/pending does not list, unconstrained endpoints, constraints that match
# nothing, illegal macros, unconnected supplies and unrouted nets
ci-check: eco
	python3 flow/ci_check.py --design $(DESIGN) --stage $(BUILD)/$(LAYOUT_STAGE) \
	  --logs $(BUILD)/place/place.log $(BUILD)/cts/cts.log $(BUILD)/route/route.log $(BUILD)/eco/eco.log \
	  --drc $(BUILD)/$(LAYOUT_STAGE)/drc.rpt --lef $(CELL_LEF) $(MACRO_LEFS) --orientations $(MACRO_ORIENTATIONS) \
	  --modes $(MODES) --messages tools/messages.txt --pending signoff/pending

check-floorplan: place
	python3 flow/check_floorplan.py --config flow/config.mk --def $(BUILD)/place/$(DESIGN).def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# INTEGRATION TABLES
# The generated tables of the integration notes, from the reports of make reports and make check-views and from
# the sign-off run in SIGNOFF_OUT, all of one layout, whose run RUN names
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the layout's run, RUN=NAME"; exit 1; }
	python3 flow/integration_tables.py --reports $(BUILD)/reports --lef $(BUILD)/views/$(DESIGN).lef \
	  --signoff $(SIGNOFF_OUT) --chains $(BUILD)/place/scan_chains.tsv --flops $(BUILD)/place/scan_flops.tsv \
	  --run $(RUN) --out doc/tables

# SETUP ENDPOINTS BY CLASS
# Every clk_core endpoint under ENDPOINT_SLACK_MAX at the slow corner of a placed or routed stage, grouped by the
# classes of the timing plan (flow/endpoint_classes.txt), with each class's count, worst slack and depth
ENDPOINT_STAGE ?= place
ENDPOINT_SLACK_MAX ?= 0.0
ENDPOINT_OUT = $(BUILD)/endpoints/$(ENDPOINT_STAGE)

.PHONY: endpoint-classes
endpoint-classes:
	mkdir -p $(ENDPOINT_OUT)
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) \
	  ENDPOINT_OUT=$(ENDPOINT_OUT)/slacks.txt $(PNR_RUN) flow/endpoint_slacks.tcl
	python3 flow/endpoint_classes.py $(ENDPOINT_OUT)/slacks.txt --classes flow/endpoint_classes.txt \
	  --out $(ENDPOINT_OUT)/classes.txt

# CLOCK GATE ENABLE DEPTH
# Logic levels from registers, memories, resets and ports to each gate's enable in the synthesized netlist, as
# information: each gate's own enable setup and hold are checked by the clock report

.PHONY: gate-enable-depth
gate-enable-depth: synth
	mkdir -p $(BUILD)/reports
	python3 flow/gate_enable_depth.py $(BUILD)/synth/$(DESIGN).v --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --out $(BUILD)/reports/gate_enable_depth.txt

# GLOBAL ROUTE CONGESTION MAP
# Edges over capacity by layer and region, and a picture of them, for a routed stage. The router's session
# reads CONGESTION_DB (the stage's database by default), the drawing session the stage's DEF.
CONGESTION_STAGE ?= route
CONGESTION_OUT = $(BUILD)/congestion/$(CONGESTION_STAGE)

.PHONY: congestion-map
congestion-map: $(CONGESTION_STAGE)
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_OUT=$(CONGESTION_OUT) $(PNR_RUN) flow/congestion_map.tcl
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_OUT=$(CONGESTION_OUT) \
	  CONGESTION_IMAGE=$(CONGESTION_OUT)/$(DESIGN)_congestion.png $(PICTURE_RUN) flow/congestion_map.tcl

# KIT DRC WITH ITS EXTRA RULES
# The kit's whole deck on the final GDS, run outside CI and the sign-off, which leave the extra rules out at this
# size. It takes hours. full-drc-run runs the rule tables and the density rules through the kit's runner, on
# TOOL_THREADS parts; full-drc-maximal runs the kit's maximal rule deck (the runner's extra rules) on its own, with
# the switches that the runner gives it, the deck's thread setting at DRC_THREADS and KLayout's verbosity at 11, so
# that its log (build/drc-maximal/maximal.log, each line led by the seconds since the start) shows the deck line
# that it has reached. Both write their result databases and a summary by rule.
PYTHON_EXE ?= python3
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DRC = $(KIT_DRC_DIR)/run_drc.py
KIT_DRC_MAXIMAL = $(KIT_DRC_DIR)/rule_decks/sg13g2_maximal.drc
DRC_THREADS ?= $(TOOL_THREADS)
DRC_GDS ?= $(abspath $(BUILD)/final/$(DESIGN).gds)

.PHONY: full-drc
full-drc: final
	$(MAKE) full-drc-run full-drc-maximal

# DRC_TABLES names rule tables to run alone (the runner then leaves density out), into build/drc-TABLE.
DRC_TABLES ?=
DRC_DIR = $(BUILD)/drc$(if $(DRC_TABLES),-$(subst $(space),-,$(strip $(DRC_TABLES))))
space := $(subst ,, )

.PHONY: full-drc-run
full-drc-run:
	rm -rf $(DRC_DIR) && mkdir -p $(DRC_DIR)
	md5sum $(DRC_GDS) > $(DRC_DIR)/gds.md5
	$(PYTHON_EXE) $(KIT_DRC) --path=$(DRC_GDS) --topcell=$(DESIGN) --disable_extra_rules \
	  $(addprefix --table=,$(DRC_TABLES)) \
	  --run_dir=$(abspath $(DRC_DIR)) --mp=$(TOOL_THREADS) > $(DRC_DIR)/drc.log 2>&1; status=$$?; \
	  grep -E "Violated rules|DRC Check|Total DRC Run time" $(DRC_DIR)/drc.log; \
	  python3 flow/drc_summary.py $(DRC_DIR) | tee $(DRC_DIR)/summary.txt; exit $$status

.PHONY: full-drc-maximal
full-drc-maximal:
	rm -rf $(BUILD)/drc-maximal && mkdir -p $(BUILD)/drc-maximal
	md5sum $(DRC_GDS) > $(BUILD)/drc-maximal/gds.md5
	test -f $(KIT_DRC_MAXIMAL)
	python3 flow/timed_log.py $(BUILD)/drc-maximal/maximal.log -- klayout -b -d 11 -r $(KIT_DRC_MAXIMAL) \
	  -rd input=$(DRC_GDS) -rd topcell=$(DESIGN) -rd threads=$(DRC_THREADS) -rd run_mode=deep \
	  -rd no_recommended=false -rd report=$(abspath $(BUILD)/drc-maximal)/$(DESIGN)_$(DESIGN)_sg13g2_maximal.lyrdb \
	  -rd log=$(abspath $(BUILD)/drc-maximal)/$(DESIGN)_$(DESIGN)_sg13g2_maximal.log
	grep -E "^ *[0-9]+s (Rule |Number of DRC errors)|completed in" $(BUILD)/drc-maximal/maximal.log | tail -3
	python3 flow/drc_summary.py $(BUILD)/drc-maximal | tee $(BUILD)/drc-maximal/summary.txt

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	python3 scripts/ci.py

# NETLIST CHECKS
# Each check takes NETLIST, by default the last netlist that the flow has written
NETLIST ?= $(lastword $(wildcard $(foreach stage,place cts route eco,$(BUILD)/$(stage)/$(DESIGN).v)))
SCAN_CHAIN_LIST ?= $(firstword $(wildcard $(dir $(NETLIST))scan_chains.tsv) $(BUILD)/place/scan_chains.tsv)
NETVER = $(BUILD)/netver

include tools/sim.mk tools/equivalence.mk

.PHONY: scan-sim xcheck xcheck-negative netlist-checks

scan-sim:
	@test -f "$(NETLIST)" || { echo "scan-sim: no netlist '$(NETLIST)'"; exit 1; }
	mkdir -p $(NETVER)/scan
	python3 tests/netlist/chain_lengths.py $(SCAN_CHAIN_LIST) --count $(SCAN_CHAINS) --out $(NETVER)/scan/lengths.hex
	$(SCAN_SIM_RUN) $(NETLIST) tests/netlist/scan_shift_tb.sv +lengths=$(NETVER)/scan/lengths.hex \
	  > $(NETVER)/scan/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^chain |passed, .* failed$$' $(NETVER)/scan/scan_sim.log; \
	  test $$status -eq 0 && grep -q '^$(SCAN_CHAINS) passed, 0 failed$$' $(NETVER)/scan/scan_sim.log \
	  || { tail -n 20 $(NETVER)/scan/scan_sim.log; echo "scan-sim: FAIL on $(NETLIST)"; exit 1; }

xcheck:
	@test -f "$(NETLIST)" || { echo "xcheck: no netlist '$(NETLIST)'"; exit 1; }
	mkdir -p $(NETVER)/xcheck
	$(XCHECK_RUN) $(NETLIST) tests/netlist/reset_xcheck_tb.sv > $(NETVER)/xcheck/xcheck.log 2>&1; status=$$?; \
	  grep -E 'samples' $(NETVER)/xcheck/xcheck.log; \
	  test $$status -eq 0 && grep -q '^no unknown control output' $(NETVER)/xcheck/xcheck.log \
	  || { tail -n 30 $(NETVER)/xcheck/xcheck.log; echo "xcheck: FAIL on $(NETLIST)"; exit 1; }

# The reset check on a copy of NETLIST whose BAND_CYCLES register has no reset. The register is read through
# PRDATA before the first band ends, so the check must fail there, and this target fails if it does not.
NEGATIVE_REGISTER = u_regs.band_cycles[

xcheck-negative:
	@test -f "$(NETLIST)" || { echo "xcheck-negative: no netlist '$(NETLIST)'"; exit 1; }
	mkdir -p $(NETVER)/xcheck-negative
	python3 tests/netlist/unreset.py $(NETLIST) --register '$(NEGATIVE_REGISTER)' \
	  --out $(NETVER)/xcheck-negative/$(DESIGN).v
	$(XCHECK_RUN) $(NETVER)/xcheck-negative/$(DESIGN).v tests/netlist/reset_xcheck_tb.sv \
	  > $(NETVER)/xcheck-negative/xcheck.log 2>&1; status=$$?; \
	  grep -E 'samples' $(NETVER)/xcheck-negative/xcheck.log; \
	  test $$status -ne 0 && grep -q '^PRDATA unknown in' $(NETVER)/xcheck-negative/xcheck.log \
	  && ! grep -q '^no unknown control output' $(NETVER)/xcheck-negative/xcheck.log \
	  && echo "xcheck-negative: the check failed on the unreset register, as it must" \
	  || { tail -n 30 $(NETVER)/xcheck-negative/xcheck.log; echo "xcheck-negative: FAIL, the check passed without the reset"; exit 1; }

netlist-checks: scan-sim xcheck xcheck-negative equivalence

# RTL BENCH
# Every run that design.json lists, four-state, then reset_all from random
# two-state starts of the design. A run passes on its last line and on the
# simulator's exit status, which alone reports a failed assertion of the RTL.
BENCH_DIR ?= $(BUILD)/bench
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_RANDOM_SEEDS = 1 2 3
BENCH_LOGS = $(BENCH_TESTS:%=$(BENCH_DIR)/%.log) $(BENCH_RANDOM_SEEDS:%=$(BENCH_DIR)/reset_all-random%.log)
# A run's plusargs after +test=NAME, for the simulator (a run may name its own core period); the Verilator
# options among them are the sign-off's, not the simulator's
bench_run_plusargs = $(shell python3 -c 'import json, sys; runs = [run.split() for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]; print(" ".join(arg for run in runs if run[0] == "+test=$(1)" for arg in run[1:] if not arg.startswith("+verilator+")))')

.PHONY: bench FORCE

bench: $(BENCH_LOGS)
	@status=0; \
	for log in $(BENCH_LOGS); do \
	  if tail -n 1 $$log | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log \
	    && test "$$(cat $$log.status)" = 0; then \
	    echo "PASS $$log"; \
	  else \
	    echo "FAIL $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BENCH_DIR)/reset_all-random%.log: FORCE
	@mkdir -p $(BENCH_DIR)
	-$(call bench_sim,+test=reset_all $(call bench_random_start,$*)) > $@ 2>&1; echo $$? > $@.status

$(BENCH_DIR)/%.log: FORCE
	@mkdir -p $(BENCH_DIR)
	-$(call bench_sim,+test=$* $(call bench_run_plusargs,$*)) > $@ 2>&1; echo $$? > $@.status

FORCE:

# SIGN-OFF
# The sign-off command on the final layout, then the project's own scripts on
# the same build: clock trees, hold buffers, port timing and utilization, the
# floorplan and scan rules, the hand-off views, scan shift, unknown control
# outputs after reset, and equivalence with the RTL. The proof takes the CI's
# 12 threads: with 4 it took 44 minutes on the release layout, and 12 took 2.
SIGNOFF_OUT ?= $(BUILD)/signoff/wbe
# --release for a release run, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
FINAL_NETLIST = $(BUILD)/eco/$(DESIGN).v

.PHONY: signoff
signoff: final views
	status=0; \
	signoff run signoff/wbe.toml -j $(TOOL_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) scan-sim NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) xcheck NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) equivalence NETLIST=$(FINAL_NETLIST) EQUIV_THREADS=12 EQUIV_WALL_S=5400 || status=1; \
	exit $$status

# REGISTER ACTIVITY
# Load and change shares of every register group under the workload run. The
# committed table is release 1.2's. ACTIVITY_SOURCE="--rtl rtl" measures the
# working tree, where each clock gate's open share is reported as well.
ACTIVITY_DIR ?= $(BUILD)/activity
ACTIVITY_SOURCE ?= --revision 3e019a7
ACTIVITY_TABLE ?= doc/tables/register_loads.csv
ACTIVITY_VALIDS ?= doc/tables/stage_valids.csv

.PHONY: activity
activity:
	python3 scripts/activity.py $(ACTIVITY_SOURCE) --design $(DESIGN_JSON) --build $(ACTIVITY_DIR) \
	  --models $(NETLIST_MODELS) --simulator "$(ACTIVITY_SIM)" \
	  --out $(ACTIVITY_TABLE) --watch-out $(ACTIVITY_VALIDS) --command "make activity"

# LOCK-STEP COMPARISON WITH THE REFERENCE RELEASE
# The reference release's RTL (LOCKSTEP_REFERENCE, release 3.0's commit) runs beside the working RTL under every
# bench run, and every output port is compared before each edge of every clock. A run from a random start gives
# the reference release the working copy's start. The target fails on a port difference that LOCKSTEP_LISTED does
# not give with its cause, on a listed difference that is not seen, on a failed bench run or on a run that did
# not finish, and lists each difference by run, port, first cycle and number of samples. lockstep-negative plants
# LOCKSTEP_PLANT (FILE:OLD:NEW, OLD a regular expression) into the working copy and must find a difference beyond
# the list in LOCKSTEP_NEGATIVE_TESTS, where the bench itself passes: the address register then also loads while
# no address is presented.
RELEASE_REFERENCE = 59b27ea
LOCKSTEP_REFERENCE = f983a3b
LOCKSTEP_LISTED ?= tests/cases/release_3_0_port_differences.txt
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_SOURCE = $(LOCKSTEP_DIR)/src
LOCKSTEP_RUNS = $(LOCKSTEP_DIR)/runs
LOCKSTEP_TESTS ?= $(BENCH_TESTS:%=%.log) $(BENCH_RANDOM_SEEDS:%=reset_all-random%.log)
LOCKSTEP_LOGS = $(addprefix $(LOCKSTEP_RUNS)/,$(LOCKSTEP_TESTS))
LOCKSTEP_MEMORY_MODELS = $(filter $(MEMORY_VERILOG)/%,$(NETLIST_MODELS))
LOCKSTEP_PLANT ?=
# the working RTL and design file are read below LOCKSTEP_ROOT
LOCKSTEP_ROOT ?= .
LOCKSTEP_NEGATIVE_PLANT = rtl/wbe_axi_rd.sv:if \(load_grid\) begin:if (load_grid || !m_axi_arvalid && !load_tile) begin
LOCKSTEP_NEGATIVE_TESTS = apb.log reset_all-random1.log

.PHONY: lockstep lockstep-source lockstep-negative

lockstep-source:
	rm -rf $(LOCKSTEP_SOURCE) && mkdir -p $(LOCKSTEP_SOURCE)
	python3 scripts/lockstep.py generate --reference $(LOCKSTEP_REFERENCE) --root $(LOCKSTEP_ROOT) --out $(LOCKSTEP_SOURCE) \
	  $(if $(LOCKSTEP_PLANT),--plant '$(LOCKSTEP_PLANT)')
	$(call lockstep_probe,wbe_lockstep_probe,$$(cat $(LOCKSTEP_SOURCE)/sources.txt),$(LOCKSTEP_SOURCE)/probe.vcd) \
	  > $(LOCKSTEP_SOURCE)/probe.log 2>&1 || { tail -n 20 $(LOCKSTEP_SOURCE)/probe.log; exit 1; }
	python3 scripts/lockstep.py start --vcd $(LOCKSTEP_SOURCE)/probe.vcd --out $(LOCKSTEP_SOURCE)/start_state.svh \
	  --models $(LOCKSTEP_MEMORY_MODELS) -- $(LOCKSTEP_SOURCE)/design/*.sv $(LOCKSTEP_SOURCE)/release/*.sv

lockstep: lockstep-source
	rm -rf $(LOCKSTEP_RUNS)
	-$(MAKE) --no-print-directory $(LOCKSTEP_LOGS) DESIGN_JSON=$(LOCKSTEP_SOURCE)/design.json BENCH_DIR=$(LOCKSTEP_RUNS)
	python3 scripts/lockstep.py report --listed $(LOCKSTEP_LISTED) $(if $(LOCKSTEP_PLANT),--expect-difference) $(LOCKSTEP_LOGS) \
	  > $(LOCKSTEP_DIR)/report.txt; status=$$?; cat $(LOCKSTEP_DIR)/report.txt; exit $$status

lockstep-negative:
	$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LOCKSTEP_DIR)-negative \
	  LOCKSTEP_PLANT='$(LOCKSTEP_NEGATIVE_PLANT)' LOCKSTEP_TESTS='$(LOCKSTEP_NEGATIVE_TESTS)'

# CLOCK GATE MUTANTS
# Each clock gate of the working RTL, once with its enable held high and once held low, under the bench runs
# in order of their length until one fails, GATE_MUTANT_JOBS at a time. The runs are those of the locked bench
# and of the pinned-line bench (tb/wbe_tb_pins.sv). A mutant that passes them all makes the workload run once
# more with every gate counting its open cycles, and is caught when a gate's open share differs from the load
# table's by more than GATE_OPEN_MARGIN. The unchanged design must pass every run and the open shares first.
# A mutant that does not build or cannot be judged fails the target, and survivors are listed in the table.
# With GATE_MUTANT_LOCKSTEP=1 the lock-step comparison runs on the unchanged design and on every survivor.
# GATE_MUTANT_ONLY (a regular expression on the instance) and GATE_MUTANT_HELD (0 or 1) choose mutants.
GATE_MUTANT_JOBS = 6
GATE_MUTANT_ROOT ?= .
GATE_MUTANT_DIR ?= $(BUILD)/gate_mutants
GATE_MUTANT_PIN_BENCH = wbe_tb_pins tb/wbe_tb_pkg.sv tb/wbe_tb_apb_requester.sv tb/wbe_tb_axi_memory.sv \
                        tb/wbe_tb_video_checker.sv tb/wbe_tb_pins.sv
GATE_MUTANT_PIN_RUNS = pins
GATE_MUTANT_RUNS ?= $(BENCH_TESTS) $(BENCH_RANDOM_SEEDS:%=reset_all-random%) $(GATE_MUTANT_PIN_RUNS)
GATE_OPEN_TABLE ?= doc/tables/register_loads_2_0_7ns.csv
# empty for the margin that scripts/gate_open_share.py derives
GATE_OPEN_MARGIN ?=

# The open shares that the gates must keep: release 2.0's RTL under the workload run at the working core period,
# since a gate's open share counts core cycles
.PHONY: gate-open-reference
gate-open-reference:
	$(MAKE) --no-print-directory activity ACTIVITY_SOURCE="--revision $(RELEASE_REFERENCE)" \
	  ACTIVITY_TABLE=doc/tables/register_loads_2_0_7ns.csv ACTIVITY_DIR=$(BUILD)/activity-reference \
	  ACTIVITY_VALIDS=$(BUILD)/activity-reference/stage_valids.csv

.PHONY: gate-mutants
gate-mutants:
	python3 scripts/gate_mutants.py --root $(GATE_MUTANT_ROOT) --out $(GATE_MUTANT_DIR) --make "$(MAKE)" \
	  --jobs $(GATE_MUTANT_JOBS) --runs $(GATE_MUTANT_RUNS) \
	  --extra-bench $(GATE_MUTANT_PIN_BENCH) --extra-runs $(GATE_MUTANT_PIN_RUNS) \
	  --open-table $(GATE_OPEN_TABLE) $(if $(GATE_OPEN_MARGIN),--open-margin $(GATE_OPEN_MARGIN)) \
	  $(if $(GATE_MUTANT_LOCKSTEP),--lockstep) $(if $(GATE_MUTANT_ONLY),--only '$(GATE_MUTANT_ONLY)') \
	  $(if $(GATE_MUTANT_HELD),--held $(GATE_MUTANT_HELD))

# RESET COPY PATHS
# Registers that take data within one cycle from registers that another domain's reset copy clears. Exit 1
# lists them, exit 2 is an input that could not be read or traced.
.PHONY: reset-copies
reset-copies:
	python3 scripts/reset_copy_paths.py --design $(DESIGN_JSON) --models $(NETLIST_MODELS) \
	  --build $(BUILD)/reset_copies --out $(BUILD)/reset_copies/report.txt
