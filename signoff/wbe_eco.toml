include = "signoff/wbe_eco.limits.toml"
name = "wbe_eco"
design = "build/wbe_eco/src/design.json"
patience = 3

# The kit's extra DRC rules run on one core for over 45 minutes at this size, so the sign-off leaves them out
# and make full-drc runs them on the changed GDS
[decks]
extra_rules = false

# The patched RTL's synthesis, and release 1.1's layout with the spare cells joined and the changed nets routed
[files]
synth = "build/wbe_eco/synth/wbe.v"
def = "build/wbe_eco/eco/wbe.def"
gds = "build/wbe_eco/final/wbe.gds"

# Release 1.1's routed layout as make rebuilds it, held to run r24's digests by make wbe-eco-start
[frozen]
start = "build/eco/wbe.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# GOALS
# Spare cells only: no cell added, removed, moved or resized, and few nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Release 1.1's worst slacks in each mode and corner (sign-off of run r24), held within 10 ps
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.149
max = 0.169

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.179
max = 0.199

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 1.920
max = 1.940

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.093
max = 0.113

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 2.528
max = 2.548

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.031
max = 0.051

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 14.303
max = 14.323

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.179
max = 0.199

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 17.644
max = 17.664

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.093
max = 0.113

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 19.486
max = 19.506

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.031
max = 0.051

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
from = ["u_regs.irq", "u_pix_regs.irq", "u_pix_regs.token_toggle"]
reason = "registered interrupt levels and the frame token toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "request held from before req rises until ack is seen; taken only once the synchronized request is seen"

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
