// ------------------------------------------------------------------
// mbm_port.sv : port partition of the message buffer manager
// ------------------------------------------------------------------

module mbm_port
  import mbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [127:0]         link_rx_flit,
  input  logic                 link_rx_valid,
  input  logic                 link_rx_ready,
  output logic [2:0]           link_rx_credit,
  output logic [127:0]         link_tx_flit,
  output logic                 link_tx_valid,
  input  logic                 link_tx_credit,

  output logic                 head_req_valid,
  output logic                 head_req_next_valid,
  output logic                 head_req_epoch,
  output logic [127:0]         head_req_flit,
  output logic                 head_fwd_valid,
  output logic                 head_fwd_next_valid,
  output logic [127:0]         head_fwd_flit,
  output logic                 head_rsp_valid,
  output logic                 head_rsp_next_valid,
  output logic [127:0]         head_rsp_flit,
  input  logic                 grant_req,
  input  logic                 grant_fwd,
  input  logic                 grant_rsp,
  input  logic                 outcome_valid,
  input  logic                 outcome_block,

  output logic                 spill_valid,
  input  logic                 spill_grant,
  input  logic                 refill_valid,
  input  logic [1:0]           refill_kind,
  input  logic [127:0]         refill_flit,
  output logic                 refill_credit,

  input  logic                 slot_grant,
  output logic                 slot_used,
  output logic                 slot_return,

  input  logic                 cfg_spill_enable,
  input  logic [3:0]           cfg_retry_limit,
  input  logic [7:0]           cfg_backoff,
  input  logic [6:0]           cfg_ring_size,
  output logic                 status_flit_error,
  output logic                 status_ring_busy,

  // Spare signals to and from the top, for a later metal-only change
  input  logic [3:0]           spare_in,
  output logic [3:0]           spare_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Spare signals: spare_out[0] carries the credit-drop pulse from
  // release 1.3. The other outputs stay tied low and spare_in is unread.
  logic credit_drop;

  assign spare_out[0]   = credit_drop;
  assign spare_out[3:1] = '0;

  // ----------------------------------------------------------------
  // Link outputs in reset
  // ----------------------------------------------------------------

  // The core reset reaches the link flops two clk edges after rst_n
  // falls, so rst_n itself holds the valid and credit outputs low from
  // the moment it falls.
  logic [NETWORKS-1:0] rx_credit_pulse;
  logic                tx_valid_flop;

  assign link_rx_credit = rx_credit_pulse & {NETWORKS{rst_n}};
  assign link_tx_valid  = tx_valid_flop && rst_n;

  // ----------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------

  logic [FLIT_WIDTH-1:0] rx_flit;
  logic                  rx_accept;
  logic [1:0]            rx_net;
  logic                  commit_store;
  logic [NETWORKS-1:0]   entry_free;

  assign entry_free[NET_REQ] = commit_store;
  assign entry_free[NET_FWD] = grant_fwd;
  assign entry_free[NET_RSP] = grant_rsp;

  mbm_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .link_rx_flit       (link_rx_flit),
    .link_rx_valid      (link_rx_valid),
    .link_rx_ready      (link_rx_ready),
    .link_rx_credit     (rx_credit_pulse),
    .entry_free         (entry_free),
    .slot_grant         (slot_grant),
    .slot_used          (slot_used),
    .status_flit_error  (status_flit_error),
    .status_credit_drop (credit_drop),
    .rx_flit            (rx_flit),
    .rx_accept          (rx_accept),
    .rx_net             (rx_net)
  );

  // ----------------------------------------------------------------
  // Queue store
  // ----------------------------------------------------------------

  logic [NETWORKS-1:0]   read_demand;
  logic [NETWORKS-1:0]   read_spare;
  logic [NETWORKS-1:0]   take;
  logic [NETWORKS-1:0]   bypass;
  logic                  rewind;
  logic [FLIT_WIDTH-1:0] read_data [2];
  logic [NETWORKS-1:0]   land_bank;
  logic [NETWORKS-1:0]   land_hit;
  logic [NETWORKS-1:0]   land_hit_if_take;
  logic [NETWORKS-1:0]   land_hit_if_hold;
  logic [2:0]            transit [NETWORKS];
  logic [NETWORKS-1:0]   store_idle;

  mbm_queue_store u_queue_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .write_valid      (rx_accept),
    .write_net        (rx_net),
    .write_flit       (rx_flit),
    .read_demand      (read_demand),
    .read_spare       (read_spare),
    .take             (take),
    .bypass           (bypass),
    .commit_req       (commit_store),
    .rewind_req       (rewind),
    .read_data        (read_data),
    .land_bank        (land_bank),
    .land_hit         (land_hit),
    .land_hit_if_take (land_hit_if_take),
    .land_hit_if_hold (land_hit_if_hold),
    .transit          (transit),
    .store_idle       (store_idle)
  );

  // ----------------------------------------------------------------
  // Look-ahead buffers
  // ----------------------------------------------------------------

  logic [NETWORKS-1:0]   pop;
  logic [NETWORKS-1:0]   flush;
  logic [NETWORKS-1:0]   bypass_offer;
  logic [FLIT_WIDTH-1:0] head_flit       [NETWORKS];
  logic [NETWORKS-1:0]   head_valid;
  logic [NETWORKS-1:0]   head_next_valid;
  logic [NETWORKS-1:0]   next_valid_next;
  logic [FLIT_WIDTH-1:0] first_if_pop    [NETWORKS];
  logic [FLIT_WIDTH-1:0] first_if_hold   [NETWORKS];
  logic [NETWORKS-1:0]   first_valid_next;
  logic                  store_pop;

  assign pop[NET_REQ]   = store_pop;
  assign pop[NET_FWD]   = grant_fwd;
  assign pop[NET_RSP]   = grant_rsp;
  assign flush[NET_REQ] = rewind;
  assign flush[NET_FWD] = 1'b0;
  assign flush[NET_RSP] = 1'b0;

  for (genvar n = 0; n < NETWORKS; n++) begin : g_lookahead
    assign bypass_offer[n] = rx_accept && rx_net == 2'(n) && store_idle[n];

    mbm_lookahead u_lookahead (
      .clk              (clk),
      .rst              (rst),
      .pop              (pop[n]),
      .flush            (flush[n]),
      .rx_flit          (rx_flit),
      .bypass_offer     (bypass_offer[n]),
      .read_data        (read_data),
      .land_bank        (land_bank[n]),
      .land_hit         (land_hit[n]),
      .land_hit_if_take (land_hit_if_take[n]),
      .land_hit_if_hold (land_hit_if_hold[n]),
      .transit          (transit[n]),
      .head_flit        (head_flit[n]),
      .head_valid       (head_valid[n]),
      .head_next_valid  (head_next_valid[n]),
      .next_valid_next  (next_valid_next[n]),
      .first_if_pop     (first_if_pop[n]),
      .first_if_hold    (first_if_hold[n]),
      .first_valid_next (first_valid_next[n]),
      .take             (take[n]),
      .bypass           (bypass[n]),
      .read_demand      (read_demand[n]),
      .read_spare       (read_spare[n])
    );
  end

  assign head_fwd_valid      = head_valid[NET_FWD];
  assign head_fwd_next_valid = head_next_valid[NET_FWD];
  assign head_fwd_flit       = head_flit[NET_FWD];
  assign head_rsp_valid      = head_valid[NET_RSP];
  assign head_rsp_next_valid = head_next_valid[NET_RSP];
  assign head_rsp_flit       = head_flit[NET_RSP];

  // ----------------------------------------------------------------
  // Request head, retry and spill
  // ----------------------------------------------------------------

  localparam int NAK_WIDTH = (FLIT_WIDTH - HEADER_WIDTH) + (TAG_MSB - TAG_LSB + 1) + 2 * (SRC_MSB - SRC_LSB + 1);

  logic                    nak_valid;
  logic                    nak_ready;
  logic [NAK_WIDTH-1:0]    nak_fields;
  logic                    refill_nak_push;
  logic [NAK_WIDTH-1:0]    refill_nak_fields;
  logic                    refill_nak_sent;

  mbm_backoff u_backoff (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .grant_req              (grant_req),
    .spill_grant            (spill_grant),
    .outcome_valid          (outcome_valid),
    .outcome_block          (outcome_block),
    .refill_valid           (refill_valid),
    .refill_kind            (refill_kind),
    .refill_flit            (refill_flit),
    .cfg_spill_enable       (cfg_spill_enable),
    .cfg_retry_limit        (cfg_retry_limit),
    .cfg_backoff            (cfg_backoff),
    .cfg_ring_size          (cfg_ring_size),
    .store_first_if_pop     (first_if_pop[NET_REQ]),
    .store_first_if_hold    (first_if_hold[NET_REQ]),
    .store_first_valid_next (first_valid_next[NET_REQ]),
    .store_next_valid_next  (next_valid_next[NET_REQ]),
    .store_pop              (store_pop),
    .rewind                 (rewind),
    .commit_store           (commit_store),
    .head_req_valid         (head_req_valid),
    .head_req_next_valid    (head_req_next_valid),
    .head_req_epoch         (head_req_epoch),
    .head_req_flit          (head_req_flit),
    .spill_valid            (spill_valid),
    .nak_valid              (nak_valid),
    .nak_ready              (nak_ready),
    .nak_fields             (nak_fields),
    .refill_nak_push        (refill_nak_push),
    .refill_nak_fields      (refill_nak_fields),
    .refill_nak_sent        (refill_nak_sent),
    .refill_credit          (refill_credit),
    .slot_return            (slot_return),
    .status_ring_busy       (status_ring_busy)
  );

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  mbm_egress u_egress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .nak_valid         (nak_valid),
    .nak_ready         (nak_ready),
    .nak_fields        (nak_fields),
    .refill_nak_push   (refill_nak_push),
    .refill_nak_fields (refill_nak_fields),
    .refill_nak_sent   (refill_nak_sent),
    .link_tx_flit      (link_tx_flit),
    .link_tx_valid     (tx_valid_flop),
    .link_tx_credit    (link_tx_credit)
  );

endmodule
