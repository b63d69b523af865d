include = "signoff/wbe.limits.toml"
design = "design.json"
patience = 3

# The kit's extra DRC rules run on one core for over 45 minutes at this size;
# a release of over 10,000 cells leaves them out too, and each run says so.
[decks]
extra_rules = false

[files]
synth = "build/synth/wbe.v"
def = "build/eco/wbe.def"
gds = "build/final/wbe.gds"

# Release 1.0's outline and pins. The outline and the pin places follow the core derived for this release,
# and every signal pin keeps its edge and its order along it.
[frozen]
start = "signoff/release_1_0.def"
keep = ["pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, inserted with the chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# In shift mode the tester drives and samples every functional port on
# scan_clk, so they take the scan budget.
[[timing.port]]
name = ["core_rst_n", "pix_rst_n", "PRESETn", "m_axi_*", "vid_*", "PSEL", "PENABLE", "PWRITE", "PADDR", "PWDATA", "PRDATA", "PREADY", "PSLVERR", "irq"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req", "u_apb.pix_req", "u_regs.ack", "u_pix_regs.ack"]
reason = "four-phase request and acknowledge of the APB handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq", "u_pix_regs.irq", "u_video.token_count", "frame_echo"]
reason = "registered interrupt levels, and the frame token count and its echo, 2-bit Gray counts that step once a token"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_apb.req_core_select", "u_apb.req_pix_select"]
reason = "request and its write selects held from before req rises until ack is seen; taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_error", "u_pix_regs.rsp_rdata", "u_pix_regs.rsp_error"]
reason = "response held from before ack rises until the next request; taken only once the synchronized ack is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pix_rst_n", "PRESETn"]
reason = "asynchronous assertion, release through each domain's own reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "pix_rst_n", "PRESETn"]
reason = "test_mode bypasses the reset synchronizers in shift, where the tester holds every reset inactive"

# RELEASE 3.0 TARGETS
# clk_core at 7.0 ns in release 2.0's outline: workload power at most 45 mW (release 2.0's 35.6 mW scaled by 8 / 7
# is 40.7 mW), setup met at the slow corner, and the standard cells within 63% of the core less the macros

[[goal]]
figure = "power_mw"
max = 45

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 1946750

[[goal]]
figure = "utilisation_pct"
min = 61
max = 63

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "band_cycles_against_release_2_0"
value = "bench_band_cycles / 34013"
min = 0.99
max = 1.01

[[extra_bench]]
top = "wbe_tb_survivors"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb_survivors.sv"]
plusargs = ["+test=miss_room", "+test=abandoned_frame"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "wbe_tb_pins"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb_pins.sv"]
plusargs = ["+test=pins"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "wbe_tb_frame_race"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb_frame_race.sv"]
plusargs = ["+test=frame_race"]
timescale = "1ns/1ps"

# The workload with the memory at the read latency that the integration notes allow at 7.0 ns: 41 core cycles
# from the address handshake to the first beat, which the bench memory's count of 40 gives
[[extra_bench]]
top = "wbe_tb"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb.sv"]
plusargs = ["+test=workload +axi_latency=40"]
timescale = "1ns/1ps"

# Abandoned frames and display resynchronisation
[[extra_bench]]
top = "wbe_tb_frames"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb_frames.sv"]
plusargs = ["+test=abandon_hang", "+test=abandon_base", "+test=abandon_pixreset", "+test=resync_display", "+test=resync_late",
            "+test=abandon_first"]
timescale = "1ns/1ps"

# Grid reads of a stopped engine, the low-water mark, the band figures (at 41 cycles of read latency too) and
# the cache's victims
[[extra_bench]]
top = "wbe_tb_figures"
files = ["tb/wbe_tb_pkg.sv", "tb/wbe_tb_apb_requester.sv", "tb/wbe_tb_axi_memory.sv", "tb/wbe_tb_video_checker.sv", "tb/wbe_tb_figures.sv"]
plusargs = ["+test=stopped_grid", "+test=low_water", "+test=band_floor", "+test=band_latency", "+test=band_quarter", "+test=band_steep",
            "+test=resident_row", "+test=start_victim", "+test=start_victim_slow"]
timescale = "1ns/1ps"
