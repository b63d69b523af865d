# CLOCKS
# Clocks stand on the ports only, so that each root mux passes exactly one clock in this mode
create_clock -name clk_core -period 7.000 [get_ports clk_core]
create_clock -name clk_pix -period 15.384 [get_ports clk_pix]
create_clock -name PCLK -period 20.000 [get_ports PCLK]

set_clock_uncertainty -setup 0.210 [get_clocks clk_core]
set_clock_uncertainty -setup 0.462 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.600 [get_clocks PCLK]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_pix PCLK}]

# MODE
# Functional mode: the root muxes select the functional clocks and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, where the neighbours' trees are balanced to end
source /opt/signoff/sdc.tcl

# AXI READ MANAGER
# The interconnect's inputs arrive up to 4.0 ns after the edge and hold 0.4 ns. It takes our outputs 3.6 ns before
# the next edge and states no hold time, so they may change from the edge on.
set core_edge [at_mean_arrival clk_core]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set_input_delay {*}$core_edge -max 4.000 $axi_inputs
set_input_delay {*}$core_edge -min 0.400 $axi_inputs
set_output_delay {*}$core_edge -max 3.600 $axi_outputs
set_output_delay {*}$core_edge -min 0.000 $axi_outputs

# VIDEO OUTPUT
# The transmitter takes the outputs 5.4 ns before its capturing edge and needs them held 0.3 ns after it
set pix_edge [at_mean_arrival clk_pix]
set video_outputs [get_ports {vid_rgb[*] vid_hs vid_vs vid_de}]
set_output_delay {*}$pix_edge -max 5.400 $video_outputs
set_output_delay {*}$pix_edge -min -0.300 $video_outputs

# APB
# The fabric allows 8 ns on its inputs and on our outputs, and holds from the edge on
set apb_edge [at_mean_arrival PCLK]
set apb_inputs [get_ports {PSEL PENABLE PWRITE PADDR[*] PWDATA[*]}]
set apb_outputs [get_ports {PRDATA[*] PREADY PSLVERR irq}]
set_input_delay {*}$apb_edge -max 8.000 $apb_inputs
set_input_delay {*}$apb_edge -min 0.000 $apb_inputs
set_output_delay {*}$apb_edge -max 8.000 $apb_outputs
set_output_delay {*}$apb_edge -min 0.000 $apb_outputs

# RESETS
# Reset ports are asynchronous: they clear the reset synchronizers at once and release through them, so their
# paths are bounded by the period of the fastest domain that they reach
set_max_delay 7.000 -from [get_ports {core_rst_n pix_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n}]
set_max_delay 20.000 -from [get_ports PRESETn]
set_false_path -hold -from [get_ports PRESETn]

# SCAN PORTS
# In this mode the scan ports carry no data: scan_in only reaches the first flop's scan input, which scan_en = 0
# shuts, and scan_out follows the last flop of its chain, so both get the shift budget as a bound. The input delay
# only makes scan_in a startpoint, so that the first flop of each chain is timed whatever its domain.
set_input_delay 0.000 -clock clk_core [get_ports {scan_in[*]}]
set_max_delay 16.000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 16.000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# Every crossing keeps a bound of the faster period without the trees' latency, and no hold check, because it ends
# in a synchronizer or in data held steady while a synchronized request or acknowledge travels

# clk_core and clk_pix: Gray-coded FIFO pointers, the frame token count and its echo
set core_to_pix [get_pins {u_out_fifo.u_write_gray_sync.meta*/D u_video.u_echo_sync.meta*/D}]
set pix_to_core [get_pins {u_out_fifo.u_read_gray_sync.meta*/D u_token_sync.meta*/D}]
set_max_delay -ignore_clock_latency 7.000 -from [get_clocks clk_core] -to $core_to_pix
set_false_path -hold -from [get_clocks clk_core] -to $core_to_pix
set_max_delay -ignore_clock_latency 7.000 -from [get_clocks clk_pix] -to $pix_to_core
set_false_path -hold -from [get_clocks clk_pix] -to $pix_to_core

# PCLK and clk_core: request and acknowledge levels, the interrupt, and the held request and response
set apb_to_core [get_pins {u_regs.u_req_sync.meta*/D}]
set core_to_apb [get_pins {u_apb.u_core_ack_sync.meta*/D u_apb.u_irq_sync.meta*/D}]
set_max_delay -ignore_clock_latency 7.000 -from [get_clocks PCLK] -to $apb_to_core
set_false_path -hold -from [get_clocks PCLK] -to $apb_to_core
set_max_delay -ignore_clock_latency 7.000 -from [get_clocks clk_core] -to $core_to_apb
set_false_path -hold -from [get_clocks clk_core] -to $core_to_apb
set_max_delay -ignore_clock_latency 7.000 -from [get_cells {u_apb.req_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_apb.req_*}] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.000 -from [get_cells {u_regs.rsp_*}] -to [get_clocks PCLK]
set_false_path -hold -from [get_cells {u_regs.rsp_*}] -to [get_clocks PCLK]

# PCLK and clk_pix: the same handshake into the pixel registers
set apb_to_pix [get_pins {u_pix_regs.u_req_sync.meta*/D}]
set pix_to_apb [get_pins {u_apb.u_pix_ack_sync.meta*/D u_apb.u_irq_sync.meta*/D}]
set_max_delay -ignore_clock_latency 15.384 -from [get_clocks PCLK] -to $apb_to_pix
set_false_path -hold -from [get_clocks PCLK] -to $apb_to_pix
set_max_delay -ignore_clock_latency 15.384 -from [get_clocks clk_pix] -to $pix_to_apb
set_false_path -hold -from [get_clocks clk_pix] -to $pix_to_apb
set_max_delay -ignore_clock_latency 15.384 -from [get_cells {u_apb.req_*}] -to [get_clocks clk_pix]
set_false_path -hold -from [get_cells {u_apb.req_*}] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 15.384 -from [get_cells {u_pix_regs.rsp_*}] -to [get_clocks PCLK]
set_false_path -hold -from [get_cells {u_pix_regs.rsp_*}] -to [get_clocks PCLK]

# SCAN LOCKUP LATCHES
# Where a chain passes from one domain to the next, its lockup latch on the launching clock drives the scan input
# of a flop on another clock. scan_en = 0 shuts that input in this mode, but the flop's setup check on it stands,
# so the path gets the bound of every crossing. The latches exist once the chains are stitched after placement,
# and the constraints are set only where they do. They stand last, because the sign-off counts the lines of the
# commands after a block as if the block were one line.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  set_max_delay -ignore_clock_latency 7.000 -from [get_cells scan_lockup_*]
  set_false_path -hold -from [get_cells scan_lockup_*]
}
