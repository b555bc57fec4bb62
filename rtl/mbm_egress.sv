// ------------------------------------------------------------------
// mbm_egress.sv : NAK formation and egress link credit
// ------------------------------------------------------------------

module mbm_egress
  import mbm_pkg::*;
#(
  parameter int NAK_WIDTH = (FLIT_WIDTH - HEADER_WIDTH) + (TAG_MSB - TAG_LSB + 1) + 2 * (SRC_MSB - SRC_LSB + 1)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    nak_valid,
  output logic                    nak_ready,
  input  logic [NAK_WIDTH-1:0]    nak_fields,
  input  logic                    refill_nak_push,
  input  logic [NAK_WIDTH-1:0]    refill_nak_fields,
  output logic                    refill_nak_sent,

  output logic [FLIT_WIDTH-1:0]   link_tx_flit,
  output logic                    link_tx_valid,
  input  logic                    link_tx_credit
);

  localparam int QUEUE_WIDTH   = $clog2(REFILL_DEPTH);
  localparam int CREDIT_WIDTH  = 8;
  localparam int SOURCE_WIDTH  = SRC_MSB - SRC_LSB + 1;
  localparam int TAG_WIDTH     = TAG_MSB - TAG_LSB + 1;
  localparam int PAYLOAD_WIDTH = FLIT_WIDTH - HEADER_WIDTH;

  // ----------------------------------------------------------------
  // Request NAK register
  // ----------------------------------------------------------------

  logic                 request_valid_q;
  logic [NAK_WIDTH-1:0] request_q;
  logic                 send;
  logic                 send_request;

  assign nak_ready = !request_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      request_q       <= '0;
    end else begin
      if (nak_valid && nak_ready) begin
        request_valid_q <= 1'b1;
        request_q       <= nak_fields;
      end else if (send_request) begin
        request_valid_q <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Refill NAK queue
  // ----------------------------------------------------------------

  // Each entry holds a refill credit, so the queue cannot overflow.
  logic [NAK_WIDTH-1:0]   queue_q [REFILL_DEPTH];
  logic [QUEUE_WIDTH:0]   queue_head_q;
  logic [QUEUE_WIDTH:0]   queue_tail_q;
  logic                   queue_waiting;

  assign queue_waiting = queue_head_q != queue_tail_q;

  for (genvar k = 0; k < REFILL_DEPTH; k++) begin : g_queue_entry
    logic entry_clk;
    logic [NAK_WIDTH-1:0] entry_q;

    mbm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (refill_nak_push && queue_tail_q[QUEUE_WIDTH-1:0] == QUEUE_WIDTH'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= refill_nak_fields;
    end

    assign queue_q[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
    end else begin
      queue_head_q <= queue_head_q + (QUEUE_WIDTH + 1)'(refill_nak_sent);
      queue_tail_q <= queue_tail_q + (QUEUE_WIDTH + 1)'(refill_nak_push);
    end
  end

  // ----------------------------------------------------------------
  // Link credit and send
  // ----------------------------------------------------------------

  logic                    credit_in_q;
  logic [CREDIT_WIDTH-1:0] credit_q;

  assign send            = credit_q != '0 && (request_valid_q || queue_waiting);
  assign send_request    = send && request_valid_q;
  assign refill_nak_sent = send && !request_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= 1'b0;
      credit_q    <= '0;
    end else begin
      credit_in_q <= link_tx_credit;
      credit_q    <= credit_q + CREDIT_WIDTH'(credit_in_q) - CREDIT_WIDTH'(send);
    end
  end

  // ----------------------------------------------------------------
  // NAK flit register
  // ----------------------------------------------------------------

  // The NAK goes back to the requester as a reply. Source and
  // destination swap, and the tag and payload are returned unchanged.
  logic [NAK_WIDTH-1:0]     sent;
  logic [SOURCE_WIDTH-1:0]  request_source;
  logic [SOURCE_WIDTH-1:0]  request_destination;
  logic [TAG_WIDTH-1:0]     request_tag;
  logic [PAYLOAD_WIDTH-1:0] request_payload;

  assign sent = request_valid_q ? request_q : queue_q[queue_head_q[QUEUE_WIDTH-1:0]];

  assign {request_payload, request_tag, request_destination, request_source} = sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_tx_valid <= 1'b0;
      link_tx_flit  <= '0;
    end else begin
      link_tx_valid <= send;
      if (send) begin
        link_tx_flit[NET_MSB:NET_LSB]            <= NET_RSP;
        link_tx_flit[SRC_MSB:SRC_LSB]            <= request_destination;
        link_tx_flit[DST_MSB:DST_LSB]            <= request_source;
        link_tx_flit[TYPE_MSB:TYPE_LSB]          <= TYPE_NAK;
        link_tx_flit[TAG_MSB:TAG_LSB]            <= request_tag;
        link_tx_flit[FLIT_WIDTH-1:HEADER_WIDTH]  <= request_payload;
      end
    end
  end

endmodule
