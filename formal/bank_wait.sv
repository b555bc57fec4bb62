// ------------------------------------------------------------------
// bank_wait.sv : demand read wait bound of the queue store
// ------------------------------------------------------------------

module bank_wait
  import mbm_pkg::*;
#(
  parameter int WAIT_LIMIT = 8,
  parameter bit PORT_RULES = 1'b0
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic                  test_mode,

  input logic                  write_valid,
  input logic [1:0]            write_net,
  input logic [FLIT_WIDTH-1:0] write_flit,

  input logic [NETWORKS-1:0]   read_demand,
  input logic [NETWORKS-1:0]   read_spare,
  input logic [NETWORKS-1:0]   take,
  input logic [NETWORKS-1:0]   bypass,
  input logic                  commit_req,
  input logic                  rewind_req
);

  logic [FLIT_WIDTH-1:0] read_data [2];
  logic [NETWORKS-1:0]   land_bank;
  logic [NETWORKS-1:0]   land_hit;
  logic [NETWORKS-1:0]   land_hit_if_take;
  logic [NETWORKS-1:0]   land_hit_if_hold;
  logic [2:0]            transit [NETWORKS];
  logic [NETWORKS-1:0]   store_idle;

  mbm_queue_store u_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .write_valid      (write_valid),
    .write_net        (write_net),
    .write_flit       (write_flit),
    .read_demand      (read_demand),
    .read_spare       (read_spare),
    .take             (take),
    .bypass           (bypass),
    .commit_req       (commit_req),
    .rewind_req       (rewind_req),
    .read_data        (read_data),
    .land_bank        (land_bank),
    .land_hit         (land_hit),
    .land_hit_if_take (land_hit_if_take),
    .land_hit_if_hold (land_hit_if_hold),
    .transit          (transit),
    .store_idle       (store_idle)
  );

  // ----------------------------------------------------------------
  // Store inputs
  // ----------------------------------------------------------------

  // Start from reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
  end

  // mbm_ingress accepts no flit of network 3, which has no credit counter
  always_comb begin
    assume (!(write_valid && write_net == NET_ERR));
  end

  // mbm_port offers a bypass only with the ingress write of its own
  // network into an idle store, and mbm_lookahead gates the offer.
  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      assume (!bypass[n] || (write_valid && write_net == 2'(n) && store_idle[n]));
    end
  end

  // Rules of the look-ahead and backoff outputs
  // The proof leaves these out and so holds for any look-ahead. The
  // search for the longest wait takes them, so that its traces are ones
  // that the port can produce.
  if (PORT_RULES) begin : g_port_rules
    always_comb begin
      // mbm_lookahead asks for a spare read only without a demand read,
      // and takes only an item that has landed
      for (int n = 0; n < NETWORKS; n++) begin
        assume (!(read_demand[n] && read_spare[n]));
        assume (!take[n] || land_hit[n]);
      end

      // mbm_port flushes the request look-ahead with a rewind
      if (rewind_req) begin
        assume (!read_demand[NET_REQ] && !read_spare[NET_REQ]);
        assume (!take[NET_REQ] && !bypass[NET_REQ]);
      end

      // mbm_backoff commits only a request that has left the look-ahead
      if (commit_req) begin
        assume (u_store.commit_ptr_q != u_store.land_ptr_q[NET_REQ]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Demand read wait
  // ----------------------------------------------------------------

  // A network asks while its demand read is a candidate for the bank of
  // its read pointer. A drop or a rewind clears the candidate and so ends
  // the wait.
  logic [NETWORKS-1:0] asking;
  logic [NETWORKS-1:0] issued;
  logic [4:0]          wait_q [NETWORKS];

  assign asking = read_demand & u_store.want;
  assign issued = u_store.issued;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NETWORKS; n++) begin
      if (rst || !asking[n] || issued[n]) begin
        wait_q[n] <= '0;
      end else if (wait_q[n] != '1) begin
        wait_q[n] <= wait_q[n] + 1'b1;
      end
    end
  end

  // Issued by the last cycle of the limit
  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      if (started_q && !rst && asking[n]) begin
        assert (wait_q[n] < 5'(WAIT_LIMIT));
      end
    end
  end

  // Last cycle of the limit reached
  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      cover (started_q && !rst && asking[n] && wait_q[n] == 5'(WAIT_LIMIT - 1));
    end
  end

endmodule
