// Warp-and-blend engine top level.
`default_nettype none

module wbe #(
  parameter int TAPS_PER_CYCLE = 8
) (
  // NORTH
  input  wire         clk_core,
  input  wire         core_rst_n,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire  [31:0] m_axi_araddr,
  output wire  [7:0]  m_axi_arlen,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire  [63:0] m_axi_rdata,
  input  wire  [1:0]  m_axi_rresp,
  input  wire         m_axi_rlast,

  // EAST
  input  wire         clk_pix,
  input  wire         pix_rst_n,
  output wire  [29:0] vid_rgb,
  output wire         vid_hs,
  output wire         vid_vs,
  output wire         vid_de,

  // WEST
  input  wire         PCLK,
  input  wire         PRESETn,
  input  wire         PSEL,
  input  wire         PENABLE,
  input  wire         PWRITE,
  input  wire  [15:0] PADDR,
  input  wire  [31:0] PWDATA,
  output wire  [31:0] PRDATA,
  output wire         PREADY,
  output wire         PSLVERR,
  output wire         irq,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [15:0] scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  [15:0] scan_out
);

  assign scan_out = '0;

  // CLOCK ROOTS

  wire core_clk;
  wire pix_clk;
  wire apb_clk;

  wbe_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  wbe_clock_mux u_pix_clock_mux (
    .clk_func (clk_pix),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (pix_clk)
  );

  wbe_clock_mux u_apb_clock_mux (
    .clk_func (PCLK),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (apb_clk)
  );

  // RESETS

  // Each domain has its own reset and a copy of each other domain's reset
  // that asserts at once and releases through its own clock.
  wire core_rst_sync_n;
  wire pix_rst_sync_n;
  wire apb_rst_sync_n;
  wire pix_up_core;
  wire core_up_pix;
  wire core_up_apb;
  wire pix_up_apb;

  wbe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  wbe_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  wbe_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (PRESETn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  wbe_reset_sync u_pix_reset_core (
    .clk       (core_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_up_core)
  );

  wbe_reset_sync u_core_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_pix)
  );

  wbe_reset_sync u_core_reset_apb (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_apb)
  );

  wbe_reset_sync u_pix_reset_apb (
    .clk       (apb_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_up_apb)
  );

  // APB BRIDGE

  wire [14:2] req_addr;
  wire        req_write;
  wire [31:0] req_wdata;
  wire [23:0] req_core_select;
  wire [3:0]  req_pix_select;
  wire        core_req;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        pix_req;
  wire        pix_ack;
  wire [31:0] pix_rdata;
  wire        pix_error;
  wire        core_irq;
  wire        pix_irq;

  wbe_apb u_apb (
    .clk             (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .core_up         (core_up_apb),
    .pix_up          (pix_up_apb),
    .scan_en         (scan_en),
    .psel            (PSEL),
    .penable         (PENABLE),
    .pwrite          (PWRITE),
    .paddr           (PADDR),
    .pwdata          (PWDATA),
    .prdata          (PRDATA),
    .pready          (PREADY),
    .pslverr         (PSLVERR),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .req_core_select (req_core_select),
    .req_pix_select  (req_pix_select),
    .core_req        (core_req),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .pix_req         (pix_req),
    .pix_ack         (pix_ack),
    .pix_rdata       (pix_rdata),
    .pix_error       (pix_error),
    .core_irq        (core_irq),
    .pix_irq         (pix_irq),
    .irq             (irq)
  );

  // CORE REGISTERS

  wire         cfg_enable;
  wire [10:0]  cfg_frame_w;
  wire [9:0]   cfg_frame_h;
  wire [31:10] cfg_grid_base;
  wire [3:0]   cfg_face_size;
  wire [143:0] cfg_face_base;
  wire [15:0]  col_wr_zones;
  wire [3:0]   col_wr_entry;
  wire [11:0]  col_wr_data;
  wire [3:0]   col_rd_zone;
  wire [3:0]   col_rd_entry;
  wire [11:0]  col_rd_data;
  wire         crv_req;
  wire         crv_write;
  wire [1:0]   crv_sel;
  wire [8:0]   crv_addr;
  wire [15:0]  crv_wdata;
  wire         crv_done;
  wire [15:0]  crv_rdata;
  wire         engine_busy;
  wire         seq_busy;
  wire         axi_error;
  wire         band_start;
  wire         credit_stall;
  wire         fill_done;
  wire         frame_start;
  wire         flight_empty;
  wire         abandon;
  wire         px_valid;
  wire [31:0]  px_word;
  wire         px_eob;

  wbe_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .req           (core_req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .req_select    (req_core_select),
    .ack           (core_ack),
    .rsp_rdata     (core_rdata),
    .rsp_error     (core_error),
    .engine_busy   (engine_busy | seq_busy),
    .axi_error     (axi_error),
    .band_start    (band_start),
    .credit_stall  (credit_stall),
    .fill_done     (fill_done),
    .frame_start   (frame_start),
    .px_valid      (px_valid),
    .px_sof        (px_word[31]),
    .px_eob        (px_eob),
    .cfg_enable    (cfg_enable),
    .cfg_frame_w   (cfg_frame_w),
    .cfg_frame_h   (cfg_frame_h),
    .cfg_grid_base (cfg_grid_base),
    .cfg_face_size (cfg_face_size),
    .cfg_face_base (cfg_face_base),
    .col_wr_zones  (col_wr_zones),
    .col_wr_entry  (col_wr_entry),
    .col_wr_data   (col_wr_data),
    .col_rd_zone   (col_rd_zone),
    .col_rd_entry  (col_rd_entry),
    .col_rd_data   (col_rd_data),
    .crv_req       (crv_req),
    .crv_write     (crv_write),
    .crv_sel       (crv_sel),
    .crv_addr      (crv_addr),
    .crv_wdata     (crv_wdata),
    .crv_done      (crv_done),
    .crv_rdata     (crv_rdata),
    .irq           (core_irq)
  );

  // FRAME TOKEN

  // The pixel side counts its tokens in a 2-bit Gray count, which its own
  // reset clears. The receiving flops clear with the core reset alone, and
  // the sequencer ignores what they see while the synchronized copy of the
  // pixel reset stops it.
  wire [1:0]  token_count;
  wire [1:0]  token_seen;
  logic [1:0] token_last;

  wbe_sync #(.WIDTH(2)) u_token_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (token_count),
    .q     (token_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      token_last <= 2'd0;
    end else begin
      token_last <= token_seen;
    end
  end

  wire frame_token = token_seen != token_last;

  // A pixel reset abandons the frame
  wire pix_up_seen;

  wbe_sync u_pix_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (pix_up_core),
    .q     (pix_up_seen)
  );

  // The count for which the core started its frame, returned to the pixel
  // side. A frame starts only with no earlier word still to be written.
  // A pixel reset clears the count, so the echo clears while the core sees
  // that reset, and only a new frame start can match the count again.
  logic [1:0] frame_echo;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_echo <= 2'd0;
    end else if (!pix_up_seen) begin
      frame_echo <= 2'd0;
    end else if (frame_start) begin
      frame_echo <= token_seen;
    end
  end

  // FRONT END

  wire        hold;
  wire [6:0]  grid_rows_ready;
  wire [5:0]  seq_band;
  wire        seq_running;
  wire        sq_valid;
  wire [5:0]  sq_cx;
  wire [3:0]  sq_fx;
  wire [3:0]  sq_fy;
  wire [1:0]  sq_slot;
  wire        sq_sof;
  wire        sq_sol;
  wire        sq_sob;
  wire        sq_eob;

  wbe_seq u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_frame_w     (cfg_frame_w),
    .cfg_frame_h     (cfg_frame_h),
    .frame_token     (frame_token),
    .frame_abort     (!pix_up_seen),
    .hold            (hold),
    .flight_empty    (flight_empty),
    .grid_rows_ready (grid_rows_ready),
    .seq_band        (seq_band),
    .frame_start     (frame_start),
    .seq_busy        (seq_busy),
    .seq_running     (seq_running),
    .abandon         (abandon),
    .sq_valid        (sq_valid),
    .sq_cx           (sq_cx),
    .sq_fx           (sq_fx),
    .sq_fy           (sq_fy),
    .sq_slot         (sq_slot),
    .sq_sof          (sq_sof),
    .sq_sol          (sq_sol),
    .sq_sob          (sq_sob),
    .sq_eob          (sq_eob)
  );

  wire        node_rd_req;
  wire [1:0]  node_rd_slot;
  wire [6:0]  node_rd_column;
  wire        node_reads_pending;
  wire        node_men;
  wire        node_wen;
  wire        node_ren;
  wire [7:0]  node_addr;
  wire [63:0] node_wdata;
  wire [63:0] node_rdata;
  wire        gr_req_valid;
  wire        gr_req_ready;
  wire [31:0] gr_req_addr;
  wire [7:0]  gr_req_len;
  wire        gr_beat_valid;
  wire        gr_beat_ready;
  wire [63:0] gr_beat_data;
  wire        gr_beat_last;
  wire        gr_beat_err;

  wbe_grid_fetch u_grid_fetch (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .cfg_frame_w        (cfg_frame_w[10:4]),
    .cfg_frame_h        (cfg_frame_h[9:4]),
    .cfg_grid_base      (cfg_grid_base),
    .frame_start        (frame_start),
    .seq_running        (seq_running),
    .seq_band           (seq_band),
    .grid_rows_ready    (grid_rows_ready),
    .node_rd_req        (node_rd_req),
    .node_rd_slot       (node_rd_slot),
    .node_rd_column     (node_rd_column),
    .node_reads_pending (node_reads_pending),
    .gr_req_valid       (gr_req_valid),
    .gr_req_ready       (gr_req_ready),
    .gr_req_addr        (gr_req_addr),
    .gr_req_len         (gr_req_len),
    .gr_beat_valid      (gr_beat_valid),
    .gr_beat_ready      (gr_beat_ready),
    .gr_beat_data       (gr_beat_data),
    .gr_beat_last       (gr_beat_last),
    .gr_beat_err        (gr_beat_err),
    .node_men           (node_men),
    .node_wen           (node_wen),
    .node_ren           (node_ren),
    .node_addr          (node_addr),
    .node_wdata         (node_wdata)
  );

  wbe_sram_256x64 u_grid_mem (
    .clk   (core_clk),
    .men   (node_men),
    .wen   (node_wen),
    .ren   (node_ren),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata)
  );

  wire        gi_valid;
  wire [23:0] gi_dx;
  wire [23:0] gi_dy;
  wire [23:0] gi_dz;
  wire [11:0] gi_weight;
  wire [3:0]  gi_zone;
  wire        gi_sof;
  wire        gi_sol;
  wire        gi_sob;
  wire        gi_eob;

  wbe_grid_interp u_grid_interp (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .hold               (hold),
    .abandon            (abandon),
    .sq_valid           (sq_valid),
    .sq_cx              (sq_cx),
    .sq_fx              (sq_fx),
    .sq_fy              (sq_fy),
    .sq_slot            (sq_slot),
    .sq_sof             (sq_sof),
    .sq_sol             (sq_sol),
    .sq_sob             (sq_sob),
    .sq_eob             (sq_eob),
    .node_rd_req        (node_rd_req),
    .node_rd_slot       (node_rd_slot),
    .node_rd_column     (node_rd_column),
    .node_reads_pending (node_reads_pending),
    .node_rdata         (node_rdata),
    .gi_valid           (gi_valid),
    .gi_dx              (gi_dx),
    .gi_dy              (gi_dy),
    .gi_dz              (gi_dz),
    .gi_weight          (gi_weight),
    .gi_zone            (gi_zone),
    .gi_sof             (gi_sof),
    .gi_sol             (gi_sol),
    .gi_sob             (gi_sob),
    .gi_eob             (gi_eob)
  );

  wire        pj_valid;
  wire [2:0]  pj_face;
  wire [14:0] pj_u64;
  wire [14:0] pj_v64;
  wire [11:0] pj_weight;
  wire [3:0]  pj_zone;
  wire        pj_sof;
  wire        pj_sol;
  wire        pj_sob;
  wire        pj_eob;

  wbe_face_proj u_face_proj (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .abandon       (abandon),
    .cfg_face_size (cfg_face_size),
    .gi_valid      (gi_valid),
    .gi_dx         (gi_dx),
    .gi_dy         (gi_dy),
    .gi_dz         (gi_dz),
    .gi_weight     (gi_weight),
    .gi_zone       (gi_zone),
    .gi_sof        (gi_sof),
    .gi_sol        (gi_sol),
    .gi_sob        (gi_sob),
    .gi_eob        (gi_eob),
    .pj_valid      (pj_valid),
    .pj_face       (pj_face),
    .pj_u64        (pj_u64),
    .pj_v64        (pj_v64),
    .pj_weight     (pj_weight),
    .pj_zone       (pj_zone),
    .pj_sof        (pj_sof),
    .pj_sol        (pj_sol),
    .pj_sob        (pj_sob),
    .pj_eob        (pj_eob)
  );

  wire        fp_valid;
  wire [2:0]  fp_face;
  wire [10:0] fp_x0;
  wire [10:0] fp_y0;
  wire [5:0]  fp_phx;
  wire [5:0]  fp_phy;
  wire [3:0]  fp_tile_need;
  wire [11:0] fp_src_face;
  wire [23:0] fp_src_tx;
  wire [23:0] fp_src_ty;
  wire [11:0] fp_src_code;
  wire [15:0] fp_corner_mask;
  wire [3:0]  fp_corner_own;
  wire [3:0]  fp_corner_a;
  wire [3:0]  fp_corner_b;
  wire [11:0] fp_weight;
  wire [3:0]  fp_zone;
  wire        fp_sof;
  wire        fp_sol;
  wire        fp_sob;
  wire        fp_eob;

  wbe_footprint u_footprint (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .abandon        (abandon),
    .cfg_face_size  (cfg_face_size),
    .pj_valid       (pj_valid),
    .pj_face        (pj_face),
    .pj_u64         (pj_u64),
    .pj_v64         (pj_v64),
    .pj_weight      (pj_weight),
    .pj_zone        (pj_zone),
    .pj_sof         (pj_sof),
    .pj_sol         (pj_sol),
    .pj_sob         (pj_sob),
    .pj_eob         (pj_eob),
    .fp_valid       (fp_valid),
    .fp_face        (fp_face),
    .fp_x0          (fp_x0),
    .fp_y0          (fp_y0),
    .fp_phx         (fp_phx),
    .fp_phy         (fp_phy),
    .fp_tile_need   (fp_tile_need),
    .fp_src_face    (fp_src_face),
    .fp_src_tx      (fp_src_tx),
    .fp_src_ty      (fp_src_ty),
    .fp_src_code    (fp_src_code),
    .fp_corner_mask (fp_corner_mask),
    .fp_corner_own  (fp_corner_own),
    .fp_corner_a    (fp_corner_a),
    .fp_corner_b    (fp_corner_b),
    .fp_weight      (fp_weight),
    .fp_zone        (fp_zone),
    .fp_sof         (fp_sof),
    .fp_sol         (fp_sol),
    .fp_sob         (fp_sob),
    .fp_eob         (fp_eob)
  );

  // TEXTURE CACHE

  wire         tile_req_valid;
  wire         tile_req_ready;
  wire [2:0]   tile_req_face;
  wire [5:0]   tile_req_tx;
  wire [5:0]   tile_req_ty;
  wire         tile_beat_valid;
  wire         tile_beat_ready;
  wire [59:0]  tile_beat_texels;
  wire         tile_beat_err;
  wire [7:0]   bank_men;
  wire [7:0]   bank_wen;
  wire [7:0]   bank_ren;
  wire [71:0]  bank_addr;
  wire [255:0] bank_wdata;
  wire [255:0] bank_rdata;
  wire         fifo_credit;
  wire         fifo_reserve;
  wire         issue_first;
  wire [1:0]   issue_x0;
  wire [1:0]   issue_y0;
  wire [5:0]   issue_phx;
  wire [5:0]   issue_phy;
  wire [11:0]  issue_weight;
  wire [3:0]   issue_zone;
  wire         issue_sof;
  wire         issue_sol;
  wire         issue_sob;
  wire         issue_eob;
  wire [15:0]  issue_corner_mask;
  wire [3:0]   issue_corner_own;
  wire [3:0]   issue_corner_a;
  wire [3:0]   issue_corner_b;

  wbe_tex_cache u_tex_cache (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .abandon           (abandon),
    .fp_valid          (fp_valid),
    .fp_face           (fp_face),
    .fp_x0             (fp_x0),
    .fp_y0             (fp_y0),
    .fp_phx            (fp_phx),
    .fp_phy            (fp_phy),
    .fp_tile_need      (fp_tile_need),
    .fp_src_face       (fp_src_face),
    .fp_src_tx         (fp_src_tx),
    .fp_src_ty         (fp_src_ty),
    .fp_src_code       (fp_src_code),
    .fp_corner_mask    (fp_corner_mask),
    .fp_corner_own     (fp_corner_own),
    .fp_corner_a       (fp_corner_a),
    .fp_corner_b       (fp_corner_b),
    .fp_weight         (fp_weight),
    .fp_zone           (fp_zone),
    .fp_sof            (fp_sof),
    .fp_sol            (fp_sol),
    .fp_sob            (fp_sob),
    .fp_eob            (fp_eob),
    .hold              (hold),
    .tile_req_valid    (tile_req_valid),
    .tile_req_ready    (tile_req_ready),
    .tile_req_face     (tile_req_face),
    .tile_req_tx       (tile_req_tx),
    .tile_req_ty       (tile_req_ty),
    .tile_beat_valid   (tile_beat_valid),
    .tile_beat_ready   (tile_beat_ready),
    .tile_beat_texels  (tile_beat_texels),
    .tile_beat_err     (tile_beat_err),
    .bank_men          (bank_men),
    .bank_wen          (bank_wen),
    .bank_ren          (bank_ren),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .fifo_credit       (fifo_credit),
    .fifo_reserve      (fifo_reserve),
    .issue_first       (issue_first),
    .issue_x0          (issue_x0),
    .issue_y0          (issue_y0),
    .issue_phx         (issue_phx),
    .issue_phy         (issue_phy),
    .issue_weight      (issue_weight),
    .issue_zone        (issue_zone),
    .issue_sof         (issue_sof),
    .issue_sol         (issue_sol),
    .issue_sob         (issue_sob),
    .issue_eob         (issue_eob),
    .issue_corner_mask (issue_corner_mask),
    .issue_corner_own  (issue_corner_own),
    .issue_corner_a    (issue_corner_a),
    .issue_corner_b    (issue_corner_b),
    .credit_stall      (credit_stall),
    .band_start        (band_start),
    .fill_done         (fill_done),
    .engine_busy       (engine_busy),
    .flight_empty      (flight_empty)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : u_bank
    wbe_sram_512x32 u_mem (
      .clk   (core_clk),
      .men   (bank_men[bank]),
      .wen   (bank_wen[bank]),
      .ren   (bank_ren[bank]),
      .addr  (bank_addr[9*bank +: 9]),
      .wdata (bank_wdata[32*bank +: 32]),
      .rdata (bank_rdata[32*bank +: 32])
    );
  end

  wbe_axi_rd u_axi_rd (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_face_base    (cfg_face_base),
    .cfg_face_size    (cfg_face_size),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .gr_req_valid     (gr_req_valid),
    .gr_req_ready     (gr_req_ready),
    .gr_req_addr      (gr_req_addr),
    .gr_req_len       (gr_req_len),
    .gr_beat_valid    (gr_beat_valid),
    .gr_beat_ready    (gr_beat_ready),
    .gr_beat_data     (gr_beat_data),
    .gr_beat_last     (gr_beat_last),
    .gr_beat_err      (gr_beat_err),
    .tile_req_valid   (tile_req_valid),
    .tile_req_ready   (tile_req_ready),
    .tile_req_face    (tile_req_face),
    .tile_req_tx      (tile_req_tx),
    .tile_req_ty      (tile_req_ty),
    .tile_beat_valid  (tile_beat_valid),
    .tile_beat_ready  (tile_beat_ready),
    .tile_beat_texels (tile_beat_texels),
    .tile_beat_err    (tile_beat_err),
    .axi_error        (axi_error)
  );

  // FILTER AND BACK END

  wire         ph_valid;
  wire [5:0]   ph_x;
  wire [5:0]   ph_y;
  wire         tp_valid;
  wire [479:0] tp_taps;
  wire [11:0]  tp_weight;
  wire [3:0]   tp_zone;
  wire         tp_sof;
  wire         tp_sol;
  wire         tp_eob;

  // The filter takes its phases two cycles ahead of the taps and needs no
  // band start, so those tap-time outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  wbe_tap_align u_tap_align (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .issue_first       (issue_first),
    .issue_x0          (issue_x0),
    .issue_y0          (issue_y0),
    .issue_phx         (issue_phx),
    .issue_phy         (issue_phy),
    .issue_weight      (issue_weight),
    .issue_zone        (issue_zone),
    .issue_sof         (issue_sof),
    .issue_sol         (issue_sol),
    .issue_sob         (issue_sob),
    .issue_eob         (issue_eob),
    .issue_corner_mask (issue_corner_mask),
    .issue_corner_own  (issue_corner_own),
    .issue_corner_a    (issue_corner_a),
    .issue_corner_b    (issue_corner_b),
    .bank_rdata        (bank_rdata),
    .ph_valid          (ph_valid),
    .ph_x              (ph_x),
    .ph_y              (ph_y),
    .tp_valid          (tp_valid),
    .tp_taps           (tp_taps),
    .tp_phx            (),
    .tp_phy            (),
    .tp_weight         (tp_weight),
    .tp_zone           (tp_zone),
    .tp_sof            (tp_sof),
    .tp_sol            (tp_sol),
    .tp_sob            (),
    .tp_eob            (tp_eob)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire        cubic_valid;
  wire [29:0] cubic_rgb;
  wire [11:0] cubic_weight;
  wire [3:0]  cubic_zone;
  wire        cubic_sof;
  wire        cubic_sol;
  wire        cubic_eob;

  wbe_bicubic #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_bicubic (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .ph_valid     (ph_valid),
    .ph_x         (ph_x),
    .ph_y         (ph_y),
    .tp_valid     (tp_valid),
    .tp_taps      (tp_taps),
    .tp_weight    (tp_weight),
    .tp_zone      (tp_zone),
    .tp_sof       (tp_sof),
    .tp_sol       (tp_sol),
    .tp_eob       (tp_eob),
    .cubic_valid  (cubic_valid),
    .cubic_rgb    (cubic_rgb),
    .cubic_weight (cubic_weight),
    .cubic_zone   (cubic_zone),
    .cubic_sof    (cubic_sof),
    .cubic_sol    (cubic_sol),
    .cubic_eob    (cubic_eob)
  );

  wire        blend_valid;
  wire [29:0] blend_rgb;
  wire        blend_sof;
  wire        blend_sol;
  wire        blend_eob;

  wbe_blend u_blend (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cubic_valid  (cubic_valid),
    .cubic_rgb    (cubic_rgb),
    .cubic_weight (cubic_weight),
    .cubic_sof    (cubic_sof),
    .cubic_sol    (cubic_sol),
    .cubic_eob    (cubic_eob),
    .blend_valid  (blend_valid),
    .blend_rgb    (blend_rgb),
    .blend_sof    (blend_sof),
    .blend_sol    (blend_sol),
    .blend_eob    (blend_eob)
  );

  wire        color_valid;
  wire [35:0] color_index;
  wire        color_sof;
  wire        color_sol;
  wire        color_eob;

  wbe_color u_color (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .col_wr_zones (col_wr_zones),
    .col_wr_entry (col_wr_entry),
    .col_wr_data  (col_wr_data),
    .col_rd_zone  (col_rd_zone),
    .col_rd_entry (col_rd_entry),
    .col_rd_data  (col_rd_data),
    .cubic_valid  (cubic_valid),
    .cubic_zone   (cubic_zone),
    .blend_valid  (blend_valid),
    .blend_rgb    (blend_rgb),
    .blend_sof    (blend_sof),
    .blend_sol    (blend_sol),
    .blend_eob    (blend_eob),
    .color_valid  (color_valid),
    .color_index  (color_index),
    .color_sof    (color_sof),
    .color_sol    (color_sol),
    .color_eob    (color_eob)
  );

  wire [2:0]  curve_men;
  wire [2:0]  curve_wen;
  wire [2:0]  curve_ren;
  wire [26:0] curve_addr;
  wire [47:0] curve_wdata;
  wire [47:0] curve_rdata;

  wbe_curve u_curve_interp (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .cfg_enable  (cfg_enable),
    .color_valid (color_valid),
    .color_index (color_index),
    .color_sof   (color_sof),
    .color_sol   (color_sol),
    .color_eob   (color_eob),
    .crv_req     (crv_req),
    .crv_write   (crv_write),
    .crv_sel     (crv_sel),
    .crv_addr    (crv_addr),
    .crv_wdata   (crv_wdata),
    .crv_done    (crv_done),
    .crv_rdata   (crv_rdata),
    .curve_men   (curve_men),
    .curve_wen   (curve_wen),
    .curve_ren   (curve_ren),
    .curve_addr  (curve_addr),
    .curve_wdata (curve_wdata),
    .curve_rdata (curve_rdata),
    .px_valid    (px_valid),
    .px_word     (px_word),
    .px_eob      (px_eob)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : u_curve
    wbe_sram_512x16 u_mem (
      .clk   (core_clk),
      .men   (curve_men[channel]),
      .wen   (curve_wen[channel]),
      .ren   (curve_ren[channel]),
      .addr  (curve_addr[9*channel +: 9]),
      .wdata (curve_wdata[16*channel +: 16]),
      .rdata (curve_rdata[16*channel +: 16])
    );
  end

  // OUTPUT FIFO

  wire        fifo_wen;
  wire [8:0]  fifo_waddr;
  wire [31:0] fifo_wdata;
  wire        fifo_ren;
  wire [8:0]  fifo_raddr;
  wire [31:0] fifo_rdata;
  wire        read_clk;
  wire        head_valid;
  wire [31:0] head_word;
  wire        head_pop;
  wire [9:0]  fifo_level;
  wire        core_up_read;
  wire        display_on;

  wbe_out_fifo u_out_fifo (
    .scan_en      (scan_en),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .pix_up_core  (pix_up_core),
    .px_valid     (px_valid),
    .px_word      (px_word),
    .fifo_reserve (fifo_reserve),
    .fifo_credit  (fifo_credit),
    .mem_wen      (fifo_wen),
    .mem_waddr    (fifo_waddr),
    .mem_wdata    (fifo_wdata),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_sync_n),
    .core_up_pix  (core_up_pix),
    .core_up_read (core_up_read),
    .read_enable  (display_on),
    .mem_ren      (fifo_ren),
    .mem_raddr    (fifo_raddr),
    .mem_rdata    (fifo_rdata),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .pop          (head_pop),
    .level        (fifo_level)
  );

  wbe_sram_2p_512x32 u_out_fifo_mem (
    .a_clk   (core_clk),
    .a_wen   (fifo_wen),
    .a_addr  (fifo_waddr),
    .a_wdata (fifo_wdata),
    .b_clk   (read_clk),
    .b_ren   (fifo_ren),
    .b_addr  (fifo_raddr),
    .b_rdata (fifo_rdata)
  );

  // DISPLAY

  wire [10:0] h_active;
  wire [10:0] h_front;
  wire [10:0] h_sync;
  wire [10:0] h_back;
  wire [10:0] v_active;
  wire [10:0] v_front;
  wire [10:0] v_sync;
  wire [10:0] v_back;
  wire        underflow;
  wire        level_sample;
  wire [9:0]  sample_level;

  wbe_pix_regs u_pix_regs (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .req          (pix_req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .req_select   (req_pix_select),
    .ack          (pix_ack),
    .rsp_rdata    (pix_rdata),
    .rsp_error    (pix_error),
    .underflow    (underflow),
    .level_sample (level_sample),
    .fifo_level   (sample_level),
    .display_on   (display_on),
    .h_active     (h_active),
    .h_front      (h_front),
    .h_sync       (h_sync),
    .h_back       (h_back),
    .v_active     (v_active),
    .v_front      (v_front),
    .v_sync       (v_sync),
    .v_back       (v_back),
    .irq          (pix_irq)
  );

  wbe_video u_video (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .core_up      (core_up_read),
    .scan_en      (scan_en),
    .display_on   (display_on),
    .h_active     (h_active),
    .h_front      (h_front),
    .h_sync       (h_sync),
    .h_back       (h_back),
    .v_active     (v_active),
    .v_front      (v_front),
    .v_sync       (v_sync),
    .v_back       (v_back),
    .read_clk     (read_clk),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .fifo_level   (fifo_level),
    .pop          (head_pop),
    .token_count  (token_count),
    .frame_echo   (frame_echo),
    .underflow    (underflow),
    .level_sample (level_sample),
    .sample_level (sample_level),
    .vid_rgb      (vid_rgb),
    .vid_hs       (vid_hs),
    .vid_vs       (vid_vs),
    .vid_de       (vid_de)
  );

  // ASSERTIONS

  // A pixel reaches the FIFO exactly 17 core cycles after its first bank
  // read, inside the specification's limit of 18, and never otherwise.
  // px_valid still follows while FIFO writes are dropped in a pixel reset.
  /* verilator lint_off TICKCOUNT */
  /* verilator lint_off SYNCASYNCNET */
  fifo_write_has_issue : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !px_valid || $past(issue_first, 17)
  );

  // A core reset in between flushes the pixel. The synchronized reset is
  // low for at least two sampled edges, so a sample at every odd distance
  // and one at 16 see any reset between the issue and the write.
  issue_reaches_fifo : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    px_valid || !($past(issue_first, 17) && $past(core_rst_sync_n, 16) && $past(core_rst_sync_n, 15)
      && $past(core_rst_sync_n, 13) && $past(core_rst_sync_n, 11) && $past(core_rst_sync_n, 9)
      && $past(core_rst_sync_n, 7) && $past(core_rst_sync_n, 5) && $past(core_rst_sync_n, 3)
      && $past(core_rst_sync_n, 1))
  );

  // The pixel side reads its synchronized write pointer as the end of the
  // earlier frames when it sees the echo change, within the crossing bound
  // and three pixel clocks (53 ns). A first pixel issued 16 cycles after the
  // change is written 33 cycles (231 ns) after it, so no word of the new
  // frame falls below that pointer. The echo changes only at a frame start.
  first_issue_after_echo : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(issue_first && issue_sof) || frame_echo == $past(frame_echo, 16)
  );
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on TICKCOUNT */

endmodule

`default_nettype wire
