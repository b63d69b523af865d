# CLOCKS
# The root muxes pass scan_clk to all three domains, so one clock times every flop and memory
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Test mode: the root muxes select scan_clk and the reset synchronizers pass the reset ports straight through
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# SCAN PORTS
# scan_en stays free, so that the shift paths, the capture paths and the enable's own tree are all timed. The
# tester drives scan_in and scan_en, and strobes scan_out, 16 ns after the scan clock's edge.
set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_edge -max 16.000 $scan_inputs
set_input_delay {*}$scan_edge -min 0.000 $scan_inputs
set_output_delay {*}$scan_edge -max 16.000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.000 [get_ports {scan_out[*]}]

# TESTER-DRIVEN PORTS
# The tester drives and strobes the other ports on scan_clk too, at the scan ports' budget
set tester_inputs [get_ports {core_rst_n pix_rst_n PRESETn m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*]
  m_axi_rlast PSEL PENABLE PWRITE PADDR[*] PWDATA[*]}]
set tester_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready vid_rgb[*] vid_hs vid_vs
  vid_de PRDATA[*] PREADY PSLVERR irq}]
set_input_delay {*}$scan_edge -max 16.000 $tester_inputs
set_input_delay {*}$scan_edge -min 0.000 $tester_inputs
set_output_delay {*}$scan_edge -max 16.000 $tester_outputs
set_output_delay {*}$scan_edge -min 0.000 $tester_outputs
