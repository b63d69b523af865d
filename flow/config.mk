# KIT
# The technology and cell views are the kit flow platform's, which sign-off reads. The memories' views are the
# PDK's own, whose Liberty states the output load limit that the platform's copy of the 256x64 view lacks.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)

# The cells' library comes first, because its units are the session's
export SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# Layer resistance and capacitance of the kit's own flow set-up
export RC_SETUP = $(PLATFORM)/setRC.tcl

# DESIGN
export DESIGN = wbe
export RTL_FILES = $(sort $(wildcard rtl/*.sv))
export FUNC_SDC = constraints/func.sdc

# SYNTHESIS
# Scan twins come from the swap after the floorplan, clock gates only from the RTL
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* \
                        sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# FLOORPLAN
# The core is derived by flow/outline.py (make outline) at the specification's utilization and aspect from the
# cell area of the first routed layout of the gated RTL, 1.919 mm2 (run r26), with the die margin on the site and
# row grid, and then fixed for the release. It came out equal to release 1.0's outline. Utilization is judged on
# the routed layout at this outline, within a point either way.
export DIE_AREA = 0 0 2772.48 1746.36
export CORE_AREA = 15.36 15.12 2757.12 1731.24
export DIE_MARGIN = 15.12
export UTILIZATION = 62
export UTILIZATION_BAND = 1
export CORE_ASPECT = 1.6
export ASPECT_TOLERANCE = 0.01
export SITE = CoreSite
export ROW_HEIGHT = 3.78
export SITE_WIDTH = 0.48
export SCAN_TWINS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# MACROS
export MACRO_HALO_PINS = 40
export MACRO_HALO = 20
# Channels between the banks carry the wires from the tag logic in the north to the spine, and from the colour
# registers in the south. At 40 um the global route left 1,558 gcell edges over capacity in them (run r13), at
# 60 um 911 and at 66 um 283 (runs r18 and r19).
export MACRO_CHANNEL = 66
# The two upper curves keep 40 um between them, and the array at least 40 um from the east column. The FIFO sets
# the column's width, since the grid memory stands in the north band.
export COLUMN_CHANNEL = 40
export ARRAY_COLUMN_GAP = 40
export MACRO_ORIENTATIONS = R0 MX MY R180
# Rows between the bank rows' halos for the output registers, tap alignment and bank addresses. With 140 um
# the alignment spilled over the banks and clk_core missed by 1.9 ns at placement.
# 340 um took the global route's overflow from 527 to 121 gcell edges at 60 um channels on a trial die 1.4%
# wider, and 380 um crowded the north and south rows until it overflowed by thousands (runs r14, r16 and r17).
export SPINE_ROOM = 340
# Rows between the FIFO's halo and the lower curve's for the FIFO write and video logic
export COLUMN_GAP = 120
# Rows between the facing pin edges of the lower curve and the upper two for their registers and interpolation
export CURVE_GAP = 120

# PINS
# Places, layers and sizes of the signal pins, generated from release 1.0's pins, each scaled along its edge to
# this die and snapped to its layer's tracks. Sides, order and tracks are checked against release 1.0's outline.
export PIN_TABLE = flow/pins.csv
export PIN_RELEASE_DEF = signoff/release_1_0.def
export PINS_NORTH = clk_core core_rst_n m_axi_*
export PINS_EAST = clk_pix pix_rst_n vid_*
export PINS_WEST = PCLK PRESETn P* irq scan_clk scan_en scan_in* scan_out* test_mode

# POWER GRID
export RAIL_WIDTH = 0.44
export STRAP_LAYER = TopMetal1
export STRAP_WIDTH = 2.2
export STRAP_PITCH = 50.4
export STRAP_OFFSET = 12.6
export MACRO_STRAP_LAYER = Metal5
export MACRO_STRAP_WIDTH = 1.8
export MACRO_STRAP_PITCH = 12.6

# PLACEMENT
export MIN_ROUTING_LAYER = Metal2
# Constant inputs, most of them the reset pins of registers without a reset, share a tie cell by eight
export TIE_CELLS = sg13g2_tiehi L_HI sg13g2_tielo L_LO
export TIE_FANOUT = 8
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.66
# Tap alignment's input registers and the filter's row registers stand in a band of rows along the middle of the
# spine before global placement, in the order of the bank output bits that feed them, so that the bank data
# stays between the bank rows (run r24 had them north of the upper bank row)
export SPINE_REGISTERS = u_tap_align.upper* u_tap_align.raw_taps* u_tap_align.corner_sum* \
                         u_bicubic.row_pair* u_bicubic.far_rows*
export SPINE_REGISTER_ROWS = 40
export SPINE_REGISTER_DENSITY = 0.5
# Registers that drive these outputs stand by their pins
export PORT_REGISTERS = m_axi_araddr* m_axi_arlen*
# Delay cells are kept for hold repair behind the clock tree
export PNR_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* \
                      sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*

# SPARE CELLS
# Groups for metal-only fixes, one at each point of a square lattice over the rows outside the memories, the bank
# channels and the spine. NAND and AND-OR inputs share the flop's high tie, the rest are tied low.
# 161 um gave 79 groups at release 1.0's outline, about 14,000 um2, within the 20,000 um2 that the area budget
# allows them. The pitch narrows from there where fewer points clear the macros, until the lattice holds them.
export SPARE_PITCH = 161
export SPARE_GROUPS = 79
export SPARE_GATES = sg13g2_mux2_1:low sg13g2_dlygate4sd3_1:low sg13g2_a21oi_1:high sg13g2_buf_2:low \
                     sg13g2_nand2_1:high sg13g2_nand2_1:high sg13g2_nor2_1:low sg13g2_nor2_1:low \
                     sg13g2_inv_1:low sg13g2_inv_1:low
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_AREA_MAX = 20000
export SPARE_GROUPS_MIN = 60

# SCAN
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX = 1400
# Chains are cut equally from one walk of all domains, and may differ by this share of the longest
export SCAN_BALANCE = 0.05
# The DOUT registers of each bank and curve are clocked later than their neighbours (MEMORY_DOUT_LATE below), so
# each memory's stay together along a chain, where a shift path enters them once
export SCAN_GROUP = ^(u_(?:bank|curve)\[[0-9]+\]\.u_mem)\.rdata
# A chain passes from one domain to the next through a latch on the launching flop's clock
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_TIE_HIGH = sg13g2_tiehi L_HI
# First stages of the data and reset synchronizers, where no chain may end
export SYNC_FIRST_STAGE = *.meta*

# MODES AND CORNERS
export MODES = func shift
export CORNERS = slow typ fast

# CLOCK TREES
# The root muxes of the functional clocks stand at the centre of their sinks
export CLOCK_ROOT_PORTS = clk_core clk_pix PCLK
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
# The kit's fanout limit of 8 holds on clock nets
export CTS_CLUSTER_SIZE = 8
# Leaf clusters of 60 um held 4.4 registers on average and took a level more than 120 um (0.7 ns at the slow corner).
# The trees are tried at each of these diameters, and the one with the least cell area is built (flow/cts.tcl). The
# mean arrivals have no limit, and the clock report prints them with their change from release 1.0's sign-off
# figures below.
export CTS_CLUSTER_DIAMETERS = 120 160 200 240 100
export CLOCK_ARRIVAL_REFERENCE = clk_core 1.898 clk_pix 1.349 PCLK 1.140
# The builder's skew limit keeps the registers tight about their mean: at 0.25 ns they spread over 0.47 ns of the
# routed slow corner with a tail of late gated subtrees, at 0.10 ns over 0.35 ns (runs r34 and r35)
export CTS_MAX_SKEW = 0.10
export CTS_MAX_SLEW = 0.2
# A bank or curve memory clock pin leads its DOUT registers by what its read needs: it hangs with a delay stage on a
# tap of its own beside the memory, and the DOUT registers hang below the stage on buffers of MEMORY_LEAF_BUFFER
# (flow/memory_clocks.tcl). The stage is the shortest of MEMORY_STAGES that gives the reads MEMORY_READ_SLACK on the
# tree's estimate; the leads grew by about 0.035 ns and the reads' slack by about 0.04 ns from that estimate to
# the extracted layout (runs r47 and r48). The tap hangs through a feeder on the free clock net within
# MEMORY_TAP_REACH that brings the DOUT registers closest to MEMORY_DOUT_LATE after the latest other register, with
# a delay buffer of MEMORY_DELAY_BUFFER before the feeder.
# The delay buffer's size is chosen from MEMORY_DELAY_SIZES. The tap is strong, so that the stage's delay and the
# lead do not hang on it, and the delay buffer and feeder keep the middle of their range, so that the alignment on
# the routes (below) can move each memory either way. The window is then the longest lead
# and its DOUT registers' spread. The grid memory (its read leaves about 1 ns at 7.0 ns) and the output FIFO keep
# the tree's places.
export MEMORY_LEAD_MACROS = u_bank*.u_mem.u_macro u_curve*.u_mem.u_macro
export MEMORY_READ_SLACK = 0.09
export MEMORY_DOUT_LATE = 0.04
export MEMORY_STAGES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_2 \
                       {sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_4} {sg13g2_buf_1 sg13g2_buf_2} \
                       {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4}
export MEMORY_LEAF_BUFFER = sg13g2_buf_8
export MEMORY_TAP_BUFFER = sg13g2_buf_16
export MEMORY_FEED_BUFFER = sg13g2_buf_8
export MEMORY_DELAY_BUFFER = sg13g2_buf_4
export MEMORY_DELAY_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export MEMORY_TAP_REACH = 800
# On the global routes before repair, and on the extracted wires in each of the ECO stage's two passes, each memory
# clock that lies more than MEMORY_ALIGN_TOLERANCE from its place is moved back by the sizes of its delay buffer and
# feeder (flow/memory_align.tcl). Without the alignment on the global routes the window came out 0.011 ns wider
# (run r53 against r52).
export MEMORY_ALIGN_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export MEMORY_ALIGN_SLEW = 0.35
export MEMORY_ALIGN_TOLERANCE = 0.01

# PORTS
export CLOCK_PORTS = clk_core clk_pix PCLK scan_clk
export PORT_BUFFER = sg13g2_buf_2
export PORT_BUFFER_REACH = 40

# REPAIR AFTER THE TREE
# Setup repair after the tree and on the global routes changes only the cells of failing paths (the stages' hooks).
# A margin of 0.10 ns there and in the ECO took 29,500 um2 more than 0.05 ns and left the same worst slack (runs r52
# and r53).
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05
export HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ECO ON THE ROUTED LAYOUT
# The routed stages are timed on the sign-off's own parasitics, and the flow's slack at the sign-off's worst
# endpoints agreed within 1.1 ps at the slow corner (run r13). The margins cover the ECO's own rerouting.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5

# ROUTING
export EXTRACTION_RULES = $(PLATFORM)/IHP_rcx_patterns.rules
# Capacitance of each corner against the rules' nominal, as the sign-off times the slow corner at maximum and the
# fast corner at minimum wiring capacitance
export EXTRACTION_SCALE = slow 1.12 typ 1.0 fast 0.88
# Share of each layer's tracks that global routing keeps back for pin access and detailed routing. With 0.5 on
# Metal2 the tag logic north of the banks overflowed by 381 tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
# No decap cells, which break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS
export STALL_NET = u_tex_cache.hold
# Limits of the specification that the sign-off command does not measure
export CLOCK_INSERTION_MAX = clk_core 3.0 clk_pix 2.7 PCLK 2.7
export SCAN_CLOCK = scan_clk
export CLOCK_SKEW_MAX = 0.6
export HOLD_BUFFER_SHARE_MAX = 2
# Endpoints of each mode, corner and check in the comparison of the flow's timing with the sign-off's
export CORRELATION_ENDPOINTS = 20
