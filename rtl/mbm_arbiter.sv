// ------------------------------------------------------------------
// mbm_arbiter.sv : age-matrix arbiter, spill selection, slot pool
// ------------------------------------------------------------------

module mbm_arbiter
  import mbm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [PORTS-1:0] head_req_valid,
  input  logic [PORTS-1:0] head_req_next_valid,
  input  logic [PORTS-1:0] head_req_epoch,
  input  logic [PORTS-1:0] head_fwd_valid,
  input  logic [PORTS-1:0] head_fwd_next_valid,
  input  logic [PORTS-1:0] head_rsp_valid,
  input  logic [PORTS-1:0] head_rsp_next_valid,
  input  logic [PORTS-1:0] spill_valid,
  input  logic [PORTS-1:0] refill_valid,
  input  logic [PORTS-1:0] outcome_valid,
  input  logic [PORTS-1:0] epoch,

  input  logic [1:0]       req_credit_return,
  input  logic             rsp_credit_return,
  input  logic             spill_room,
  output logic             spill_take,

  output logic [PORTS-1:0] grant_req,
  output logic [PORTS-1:0] grant_fwd,
  output logic [PORTS-1:0] grant_rsp,
  output logic [PORTS-1:0] spill_grant,
  output logic [PORTS-1:0] slice_grant_req,
  output logic [PORTS-1:0] slice_grant_fwd,
  output logic [PORTS-1:0] slice_grant_rsp,
  output logic [PORTS-1:0] slice_spill_grant,

  input  logic [PORTS-1:0] slot_used,
  input  logic [PORTS-1:0] slot_return,
  input  logic             slot_release,
  output logic [PORTS-1:0] slot_grant,
  output logic [$clog2(REPLY_SLOTS+1)-1:0] pool_count,
  output logic             reply_no_slot,
  output logic             release_no_slot
);

  // ================================================================
  // Sizes
  // ================================================================

  localparam int MAIN_QUEUES  = 2 * PORTS;
  localparam int MAIN_PAIRS   = MAIN_QUEUES * (MAIN_QUEUES - 1) / 2;
  localparam int REPLY_PAIRS  = PORTS * (PORTS - 1) / 2;
  localparam int CREDIT_WIDTH = $clog2(DISPATCH_DEPTH + 1);
  localparam int HELD_WIDTH   = $clog2(SLOT_QUOTA + 1);

  // Lowest set bit
  function automatic logic [PORTS-1:0] lowest_one(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] below;
    below = '0;
    for (int i = 1; i < PORTS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Ports above a one-hot winner
  function automatic logic [PORTS-1:0] ports_above(input logic [PORTS-1:0] winner);
    logic [PORTS-1:0] above;
    above = '0;
    for (int i = 1; i < PORTS; i++) begin
      above[i] = above[i-1] | winner[i-1];
    end
    return above;
  endfunction

  // ================================================================
  // Grant copies
  // ================================================================

  // Every grant is held in three flops with the same value: one drives
  // the partition pin alone, one masks the crossbar slice and one feeds
  // the arbiter. A shared flop put the pin behind the buffer tree of the
  // 128-bit slice mask.
  logic [PORTS-1:0]              granted_req;
  logic [PORTS-1:0]              granted_fwd;
  logic [PORTS-1:0]              granted_rsp;
  logic [PORTS-1:0]              spill_granted;

  // Pairs (i, j) with i < j are stored once, bit set when i is older
  function automatic int pair_index(input int size, input int i, input int j);
    return i * size - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // ================================================================
  // Request and forward channel
  // ================================================================

  logic [MAIN_PAIRS-1:0]         main_older;
  logic [MAIN_PAIRS-1:0]         main_older_next;
  logic [MAIN_QUEUES-1:0]        main_request;
  logic [MAIN_QUEUES-1:0]        main_win;
  logic [MAIN_QUEUES-1:0]        main_grant;
  logic [CREDIT_WIDTH-1:0]       main_credits;
  logic                          main_room;

  // Requests
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      main_request[2*p]   = (granted_req[p] ? head_req_next_valid[p] : head_req_valid[p])
                          & (head_req_epoch[p] == epoch[p]);
      main_request[2*p+1] = granted_fwd[p] ? head_fwd_next_valid[p] : head_fwd_valid[p];
    end
  end

  // Oldest request wins
  always_comb begin
    for (int i = 0; i < MAIN_QUEUES; i++) begin
      main_win[i] = main_request[i];
      for (int j = 0; j < MAIN_QUEUES; j++) begin
        if (i < j) begin
          main_win[i] = main_win[i] & (!main_request[j] | main_older[pair_index(MAIN_QUEUES, i, j)]);
        end else if (i > j) begin
          main_win[i] = main_win[i] & (!main_request[j] | !main_older[pair_index(MAIN_QUEUES, j, i)]);
        end
      end
    end
  end

  assign main_room  = (main_credits != '0) | (req_credit_return != 2'b00);
  assign main_grant = main_win & {MAIN_QUEUES{main_room}};

  // Age update. An idle queue is kept younger than every requesting queue,
  // and idle queues stay in index order, so a head that arrives later is
  // younger and heads that arrive together are ordered by index.
  always_comb begin
    for (int i = 0; i < MAIN_QUEUES; i++) begin
      for (int j = i + 1; j < MAIN_QUEUES; j++) begin
        main_older_next[pair_index(MAIN_QUEUES, i, j)] =
            main_grant[j]
          | (!main_grant[i] & (main_request[j] ? (main_request[i] & main_older[pair_index(MAIN_QUEUES, i, j)]) : 1'b1));
      end
    end
  end

  // Dispatch credits
  always_ff @(posedge clk) begin
    if (rst) begin
      main_credits <= CREDIT_WIDTH'(DISPATCH_DEPTH);
    end else begin
      main_credits <= main_credits
                    + CREDIT_WIDTH'(req_credit_return[0])
                    + CREDIT_WIDTH'(req_credit_return[1])
                    - CREDIT_WIDTH'(main_grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_older <= '1;
    end else begin
      main_older <= main_older_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_req       <= '0;
      grant_fwd       <= '0;
      slice_grant_req <= '0;
      slice_grant_fwd <= '0;
      granted_req     <= '0;
      granted_fwd     <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        grant_req[p]       <= main_grant[2*p];
        grant_fwd[p]       <= main_grant[2*p+1];
        slice_grant_req[p] <= main_grant[2*p];
        slice_grant_fwd[p] <= main_grant[2*p+1];
        granted_req[p]     <= main_grant[2*p];
        granted_fwd[p]     <= main_grant[2*p+1];
      end
    end
  end

  // ================================================================
  // Reply channel
  // ================================================================

  logic [REPLY_PAIRS-1:0]        reply_older;
  logic [REPLY_PAIRS-1:0]        reply_older_next;
  logic [PORTS-1:0]              reply_request;
  logic [PORTS-1:0]              reply_win;
  logic [PORTS-1:0]              reply_grant;
  logic [CREDIT_WIDTH-1:0]       reply_credits;
  logic                          reply_room;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      reply_request[p] = granted_rsp[p] ? head_rsp_next_valid[p] : head_rsp_valid[p];
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      reply_win[i] = reply_request[i];
      for (int j = 0; j < PORTS; j++) begin
        if (i < j) begin
          reply_win[i] = reply_win[i] & (!reply_request[j] | reply_older[pair_index(PORTS, i, j)]);
        end else if (i > j) begin
          reply_win[i] = reply_win[i] & (!reply_request[j] | !reply_older[pair_index(PORTS, j, i)]);
        end
      end
    end
  end

  assign reply_room  = (reply_credits != '0) | rsp_credit_return;
  assign reply_grant = reply_win & {PORTS{reply_room}};

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = i + 1; j < PORTS; j++) begin
        reply_older_next[pair_index(PORTS, i, j)] =
            reply_grant[j]
          | (!reply_grant[i] & (reply_request[j] ? (reply_request[i] & reply_older[pair_index(PORTS, i, j)]) : 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_credits <= CREDIT_WIDTH'(DISPATCH_DEPTH);
    end else begin
      reply_credits <= reply_credits
                     + CREDIT_WIDTH'(rsp_credit_return)
                     - CREDIT_WIDTH'(reply_grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_older     <= '1;
      grant_rsp       <= '0;
      slice_grant_rsp <= '0;
      granted_rsp     <= '0;
    end else begin
      reply_older     <= reply_older_next;
      grant_rsp       <= reply_grant;
      slice_grant_rsp <= reply_grant;
      granted_rsp     <= reply_grant;
    end
  end

  // ================================================================
  // Spill selection
  // ================================================================

  logic [PORTS-1:0]              spill_request;
  logic [PORTS-1:0]              spill_upper;
  logic [PORTS-1:0]              spill_choice;
  logic [PORTS-1:0]              spill_mask;

  // No spill is decided while a grant, refill beat or outcome is visible at
  // the port, because the head that it shows can change under the grant.
  // The port never shows a request head and a spill together, so the head
  // valid pin stands in for the arbiter's request term and keeps the grant
  // and epoch compare out of this cone.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      spill_request[p] = spill_valid[p] & !head_req_valid[p] & !granted_req[p]
                       & !spill_granted[p] & !refill_valid[p] & !outcome_valid[p];
    end
  end

  // Round robin, the mask holds the ports after the last winner
  assign spill_upper  = spill_request & spill_mask;
  assign spill_choice = lowest_one((spill_upper != '0) ? spill_upper : spill_request)
                      & {PORTS{spill_room}};
  assign spill_take   = spill_choice != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_grant       <= '0;
      slice_spill_grant <= '0;
      spill_granted     <= '0;
      spill_mask        <= '1;
    end else begin
      spill_grant       <= spill_choice;
      slice_spill_grant <= spill_choice;
      spill_granted     <= spill_choice;
      if (spill_take) begin
        spill_mask <= ports_above(spill_choice);
      end
    end
  end

  // ================================================================
  // Reply slot pool
  // ================================================================

  localparam int POOL_WIDTH   = $clog2(REPLY_SLOTS + 1);
  localparam int SUM_WIDTH    = POOL_WIDTH + 1;

  localparam logic [SUM_WIDTH-1:0] POOL_FULL = SUM_WIDTH'(REPLY_SLOTS);
  localparam logic [SUM_WIDTH-1:0] POOL_LESS = SUM_WIDTH'(REPLY_SLOTS - 1);

  logic [SUM_WIDTH-1:0]          return_sum;
  logic [SUM_WIDTH-1:0]          returns;
  logic [SUM_WIDTH-1:0]          returns_plus;
  logic [SUM_WIDTH-1:0]          returns_minus;
  logic                          returns_any;
  logic                          release_late;

  logic [PORTS-1:0][HELD_WIDTH-1:0] held;
  logic [PORTS-1:0]              slot_eligible;
  logic [PORTS-1:0]              slot_upper;
  logic [PORTS-1:0]              slot_choice;
  logic [PORTS-1:0]              slot_mask;
  logic                          slot_give;
  logic                          reply_returned;
  logic                          slot_available;
  logic [SUM_WIDTH-1:0]          pool_sum;
  logic [SUM_WIDTH-1:0]          pool_sum_plus;
  logic [SUM_WIDTH-1:0]          pool_sum_minus;
  logic [POOL_WIDTH-1:0]         pool_keep;
  logic [POOL_WIDTH-1:0]         pool_reply;
  logic [POOL_WIDTH-1:0]         pool_give;
  logic [POOL_WIDTH-1:0]         pool_reply_give;
  logic                          reply_over;
  logic                          release_over;

  // NAK returns and releases are summed a cycle early, with the sum and
  // its neighbours held ready, so the pool update is three parallel adds
  // and a select. Only the reply grant enters the pool in its own cycle,
  // because it sets the slot return latency.
  always_comb begin
    return_sum = SUM_WIDTH'(slot_release);
    for (int p = 0; p < PORTS; p++) begin
      return_sum = return_sum + SUM_WIDTH'(slot_return[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returns       <= '0;
      returns_plus  <= SUM_WIDTH'(1);
      returns_minus <= '1;
      returns_any   <= 1'b0;
      release_late  <= 1'b0;
    end else begin
      returns       <= return_sum;
      returns_plus  <= return_sum + SUM_WIDTH'(1);
      returns_minus <= return_sum - SUM_WIDTH'(1);
      returns_any   <= return_sum != '0;
      release_late  <= slot_release;
    end
  end

  assign reply_returned = granted_rsp != '0;
  assign slot_available = (pool_count != '0) | reply_returned | returns_any;

  assign pool_sum       = SUM_WIDTH'(pool_count) + returns;
  assign pool_sum_plus  = SUM_WIDTH'(pool_count) + returns_plus;
  assign pool_sum_minus = SUM_WIDTH'(pool_count) + returns_minus;

  // Returns count first, then the release, then the reply. A return with
  // no slot outstanding is an error and is not counted.
  assign release_over = release_late & (pool_sum > POOL_FULL);
  assign reply_over   = reply_returned & (pool_sum >= POOL_FULL);

  // Next pool for each case of reply and slot given
  assign pool_keep       = POOL_WIDTH'((pool_sum       > POOL_FULL) ? POOL_FULL : pool_sum);
  assign pool_reply      = POOL_WIDTH'((pool_sum_plus  > POOL_FULL) ? POOL_FULL : pool_sum_plus);
  assign pool_give       = POOL_WIDTH'((pool_sum_minus > POOL_LESS) ? POOL_LESS : pool_sum_minus);
  assign pool_reply_give = POOL_WIDTH'((pool_sum       > POOL_LESS) ? POOL_LESS : pool_sum);

  // Ports below the quota, round robin
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_eligible[p] = held[p] < HELD_WIDTH'(SLOT_QUOTA);
    end
  end

  assign slot_upper  = slot_eligible & slot_mask;
  assign slot_choice = lowest_one((slot_upper != '0) ? slot_upper : slot_eligible)
                     & {PORTS{slot_available}};
  assign slot_give   = slot_choice != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_count      <= POOL_WIDTH'(REPLY_SLOTS);
      slot_grant      <= '0;
      slot_mask       <= '1;
      reply_no_slot   <= 1'b0;
      release_no_slot <= 1'b0;
    end else begin
      case ({reply_returned, slot_give})
        2'b00:   pool_count <= pool_keep;
        2'b10:   pool_count <= pool_reply;
        2'b01:   pool_count <= pool_give;
        default: pool_count <= pool_reply_give;
      endcase
      slot_grant      <= slot_choice;
      reply_no_slot   <= reply_over;
      release_no_slot <= release_over;
      if (slot_give) begin
        slot_mask <= ports_above(slot_choice);
      end
    end
  end

  // Slots held per port
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (slot_choice[p] && !(slot_used[p] && (held[p] != '0))) begin
          held[p] <= held[p] + HELD_WIDTH'(1);
        end else if (!slot_choice[p] && slot_used[p] && (held[p] != '0)) begin
          held[p] <= held[p] - HELD_WIDTH'(1);
        end
      end
    end
  end

endmodule
