kind = "block"
kit = "ihp-sg13g2"
cells = 200000                      # twice the planned 100,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static, each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0                     # the 142.9 MHz speed grade
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "PCLK"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "m_axi_*"                    # north, AXI4 read manager on clk_core
modes = ["func"]
input_ns = [0.4, 4.0]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vid_*"                      # east, display transmitter on clk_pix
modes = ["func"]
output_ns = [-0.3, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["PSEL", "PENABLE", "PWRITE", "PADDR", "PWDATA", "PRDATA", "PREADY", "PSLVERR", "irq"]
modes = ["func"]                    # west, APB3 on PCLK
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in", "scan_en", "scan_out"]
modes = ["shift"]                   # west, scan on scan_clk
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                          # clocks, resets and test_mode
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_band_cycles"        # FIGURE band_cycles of the workload run
max = 37000

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 62% utilization, 1.6:1, within 7 mm2
max = 4842000
