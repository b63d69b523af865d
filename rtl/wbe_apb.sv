// APB3 subordinate that forwards accesses into the core and pixel domains.
`default_nettype none

module wbe_apb (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         core_up,         // core reset copy, low while seen
  input  wire         pix_up,          // pixel reset copy, low while seen
  input  wire         scan_en,

  // APB
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire  [15:0] paddr,
  input  wire  [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Held request, shared by both domains
  output logic [14:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [23:0] req_core_select,  // writes to colour zone 15-0, face base 5-0, grid base, frame size
  output logic [3:0]  req_pix_select,   // writes to V_TIMING2, V_TIMING1, H_TIMING2, H_TIMING1

  // Core handshake
  output logic        core_req,
  input  wire         core_ack,
  input  wire  [31:0] core_rdata,
  input  wire         core_error,

  // Pixel handshake
  output logic        pix_req,
  input  wire         pix_ack,
  input  wire  [31:0] pix_rdata,
  input  wire         pix_error,

  // Interrupts
  input  wire         core_irq,
  input  wire         pix_irq,
  output wire         irq
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;

  // SYNCHRONIZERS

  // Request flops clear at once with the far side's reset. The acknowledge
  // synchronizers keep PRESETn alone, because the state machine reads them
  // and the synchronized ready already ends an access to a domain in reset.
  wire core_link_rst_n = rst_n & core_up;
  wire pix_link_rst_n  = rst_n & pix_up;

  logic core_ack_seen;
  logic pix_ack_seen;
  logic core_ready;
  logic pix_ready;
  logic core_irq_seen;
  logic pix_irq_seen;

  wbe_sync u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  wbe_sync u_pix_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_ack),
    .q     (pix_ack_seen)
  );

  // Reset copies assert asynchronously, so the state machine reads them
  // synchronized. The synchronizer carries "in reset" so that it clears to
  // ready with PRESETn: an access right after PRESETn must not be refused,
  // and the request flops already clear with the far side's reset copy.
  logic core_down_seen;
  logic pix_down_seen;

  wbe_sync #(.WIDTH(2)) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({!core_up, !pix_up}),
    .q     ({core_down_seen, pix_down_seen})
  );

  assign core_ready = !core_down_seen;
  assign pix_ready  = !pix_down_seen;

  wbe_sync #(.WIDTH(2)) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_irq, pix_irq}),
    .q     ({core_irq_seen, pix_irq_seen})
  );

  assign irq = core_irq_seen | pix_irq_seen;

  // TRANSFER

  logic [1:0] state;
  logic       target_pix;

  // An access phase that finds the state machine idle is a transfer whose
  // setup phase fell in the reset synchronizer's delay, and starts one too
  wire        request       = psel & !(penable & pready);
  wire        request_ready = paddr[15] ? pix_ready : core_ready;
  wire        request_fault = (paddr[1:0] != 2'b00) | !request_ready;
  wire        target_ready  = target_pix ? pix_ready : core_ready;
  wire        ack_seen      = target_pix ? pix_ack_seen : core_ack_seen;
  wire [31:0] rdata         = target_pix ? pix_rdata : core_rdata;
  wire        error         = target_pix ? pix_error : core_error;

  // Write selects of the gated register groups. They are decoded here and
  // held with the request, so that a gate enable in the receiving domain is
  // the accept qualifier and one held bit, where the address decode would
  // be too deep for a gate.
  function automatic logic [23:0] core_writes(input logic [14:2] address);
    logic       low_page;
    logic [4:0] word;
    logic       color_page;
    low_page   = address[14:7] == '0;
    word       = address[6:2];
    color_page = (address[14:10] == 5'b00001) & (address[5:4] != 2'b11);
    core_writes[0] = low_page & (word == 5'd3);
    core_writes[1] = low_page & (word == 5'd4);
    for (int face = 0; face < 6; face++) begin
      core_writes[2 + face] = low_page & (word == 5'd8 + 5'(face));
    end
    for (int zone = 0; zone < 16; zone++) begin
      core_writes[8 + zone] = color_page & (address[9:6] == 4'(zone));
    end
  endfunction

  function automatic logic [3:0] pix_writes(input logic [14:2] address);
    return {4{(address[14:5] == '0) & address[4]}} & (4'd1 << address[3:2]);
  endfunction

  // Held request has no reset and loads only with a new transfer. Its gate
  // opens on any select while idle, and the fault decode stays below.
  logic request_clk;

  wbe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((state == IDLE) & psel),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == IDLE && request && !request_fault) begin
      req_addr        <= paddr[14:2];
      req_write       <= pwrite;
      req_wdata       <= pwdata;
      req_core_select <= core_writes(paddr[14:2]) & {24{pwrite}};
      req_pix_select  <= pix_writes(paddr[14:2]) & {4{pwrite}};
      target_pix      <= paddr[15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (request && request_fault) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (request) begin
            state <= START;
          end
        end
        default: begin
          if (!target_ready) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (state == START && !ack_seen) begin
            state <= WAIT;
          end else if (state == WAIT && ack_seen) begin
            pready  <= 1'b1;
            pslverr <= error;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data, 0 outside the last cycle of a read. It is read only with
  // PREADY, which the reset clears, so it needs no reset of its own.
  wire respond = (state == WAIT) & target_ready & ack_seen;

  always_ff @(posedge clk) begin
    prdata <= (respond & !req_write & !error) ? rdata : '0;
  end

  // Request levels
  wire raise = (state == START) & target_ready & !ack_seen;
  wire drop  = (state == WAIT) & (ack_seen | !target_ready);

  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_req <= 1'b0;
    end else if (!target_pix) begin
      core_req <= raise | (core_req & !drop);
    end
  end

  always_ff @(posedge clk or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      pix_req <= 1'b0;
    end else if (target_pix) begin
      pix_req <= raise | (pix_req & !drop);
    end
  end

  // The receiving domains read the selects in place of the decode of req_addr
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(core_req | pix_req)
                   || req_core_select == (core_writes(req_addr) & {24{req_write}})
                   && req_pix_select == (pix_writes(req_addr) & {4{req_write}}));

endmodule

`default_nettype wire
