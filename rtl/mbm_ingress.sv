// ------------------------------------------------------------------
// mbm_ingress.sv : link receive, network decode and link credits
// ------------------------------------------------------------------

module mbm_ingress
  import mbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [FLIT_WIDTH-1:0] link_rx_flit,
  input  logic                  link_rx_valid,
  input  logic                  link_rx_ready,
  output logic [NETWORKS-1:0]   link_rx_credit,

  input  logic [NETWORKS-1:0]   entry_free,
  input  logic                  slot_grant,
  output logic                  slot_used,
  output logic                  status_flit_error,
  output logic                  status_credit_drop,

  output logic [FLIT_WIDTH-1:0] rx_flit,
  output logic                  rx_accept,
  output logic [1:0]            rx_net
);

  localparam int COUNT_WIDTH = 8;
  localparam int SLOT_WIDTH  = $clog2(SLOT_QUOTA + 1);

  localparam logic [COUNT_WIDTH-1:0] REQ_CREDITS = COUNT_WIDTH'(REQ_REGION);
  localparam logic [COUNT_WIDTH-1:0] FWD_CREDITS = COUNT_WIDTH'(FWD_REGION);
  localparam logic [COUNT_WIDTH-1:0] RSP_CREDITS = COUNT_WIDTH'(RSP_REGION);

  // ----------------------------------------------------------------
  // Receive register
  // ----------------------------------------------------------------

  // The flit register loads every cycle so that nothing sits between
  // the link pins and the first flop.
  logic                  rx_valid_q;
  logic [FLIT_WIDTH-1:0] rx_flit_q;
  logic                  rx_ready_q;

  always_ff @(posedge clk) begin
    rx_flit_q <= link_rx_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
      rx_ready_q <= 1'b0;
    end else begin
      rx_valid_q <= link_rx_valid;
      rx_ready_q <= link_rx_ready;
    end
  end

  // ----------------------------------------------------------------
  // Network decode and credit check
  // ----------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] outstanding_q [NETWORKS];
  logic [3:0]             outstanding_nonzero;
  logic [1:0]             net;
  logic                   accept;
  logic [NETWORKS-1:0]    arrive;

  always_comb begin
    outstanding_nonzero = '0;
    for (int n = 0; n < NETWORKS; n++) begin
      outstanding_nonzero[n] = outstanding_q[n] != '0;
    end
  end

  assign net = rx_flit_q[NET_MSB:NET_LSB];

  // Network 3 has no credit counter, so its flits are always dropped
  assign accept = rx_valid_q && outstanding_nonzero[net];

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      arrive[n] = accept && net == 2'(n);
    end
  end

  assign rx_flit   = rx_flit_q;
  assign rx_accept = accept;
  assign rx_net    = net;

  // ----------------------------------------------------------------
  // Credit counters
  // ----------------------------------------------------------------

  // due_q counts free region entries not yet offered to the partner.
  // Request credits also need a reply slot from the allowance. A credit
  // counts as held by the partner from the cycle of its pulse on the pins,
  // so outstanding_q follows the registered pulse.
  logic [COUNT_WIDTH-1:0] due_q [NETWORKS];
  logic [SLOT_WIDTH-1:0]  allowance_q;
  logic [NETWORKS-1:0]    send;

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      send[n] = rx_ready_q && due_q[n] != '0;
    end
    send[NET_REQ] = send[NET_REQ] && allowance_q != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_q[NET_REQ] <= REQ_CREDITS;
      due_q[NET_FWD] <= FWD_CREDITS;
      due_q[NET_RSP] <= RSP_CREDITS;
      for (int n = 0; n < NETWORKS; n++) begin
        outstanding_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < NETWORKS; n++) begin
        due_q[n]         <= due_q[n] + COUNT_WIDTH'(entry_free[n]) - COUNT_WIDTH'(send[n]);
        outstanding_q[n] <= outstanding_q[n] + COUNT_WIDTH'(link_rx_credit[n]) - COUNT_WIDTH'(arrive[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allowance_q <= '0;
    end else begin
      allowance_q <= allowance_q + SLOT_WIDTH'(slot_grant) - SLOT_WIDTH'(send[NET_REQ]);
    end
  end

  // ----------------------------------------------------------------
  // Output pulses
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      link_rx_credit    <= '0;
      slot_used         <= 1'b0;
      status_flit_error <= 1'b0;
      status_credit_drop <= 1'b0;
    end else begin
      link_rx_credit    <= send;
      slot_used         <= arrive[NET_REQ];
      status_flit_error <= rx_valid_q && !accept;
      status_credit_drop <= rx_valid_q && !accept && net != 2'd3;
    end
  end

endmodule
