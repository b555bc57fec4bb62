// ------------------------------------------------------------------
// mbm_backoff.sv : request head, retry, spill and refill control
// ------------------------------------------------------------------

module mbm_backoff
  import mbm_pkg::*;
#(
  parameter int NAK_WIDTH = (FLIT_WIDTH - HEADER_WIDTH) + (TAG_MSB - TAG_LSB + 1) + 2 * (SRC_MSB - SRC_LSB + 1)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    grant_req,
  input  logic                    spill_grant,
  input  logic                    outcome_valid,
  input  logic                    outcome_block,
  input  logic                    refill_valid,
  input  logic [1:0]              refill_kind,
  input  logic [FLIT_WIDTH-1:0]   refill_flit,

  input  logic                    cfg_spill_enable,
  input  logic [3:0]              cfg_retry_limit,
  input  logic [7:0]              cfg_backoff,
  input  logic [6:0]              cfg_ring_size,

  input  logic [FLIT_WIDTH-1:0]   store_first_if_pop,
  input  logic [FLIT_WIDTH-1:0]   store_first_if_hold,
  input  logic                    store_first_valid_next,
  input  logic                    store_next_valid_next,
  output logic                    store_pop,
  output logic                    rewind,
  output logic                    commit_store,

  output logic                    head_req_valid,
  output logic                    head_req_next_valid,
  output logic                    head_req_epoch,
  output logic [FLIT_WIDTH-1:0]   head_req_flit,
  output logic                    spill_valid,

  output logic                    nak_valid,
  input  logic                    nak_ready,
  output logic [NAK_WIDTH-1:0]    nak_fields,
  output logic                    refill_nak_push,
  output logic [NAK_WIDTH-1:0]    refill_nak_fields,
  input  logic                    refill_nak_sent,

  output logic                    refill_credit,
  output logic                    slot_return,
  output logic                    status_ring_busy
);

  localparam int SOURCES        = 16;
  localparam int RB_WIDTH       = $clog2(REFILL_DEPTH);
  localparam int RING_WIDTH     = $clog2(RING_MAX);
  localparam int COUNT_WIDTH    = $clog2(RING_MAX + 1);
  localparam int FLIGHT_WIDTH   = $clog2(INFLIGHT_MAX);
  localparam int FLIGHT_COUNT   = $clog2(INFLIGHT_MAX + 1);

  localparam logic [FLIGHT_COUNT-1:0] FLIGHT_ROOM = FLIGHT_COUNT'(INFLIGHT_MAX - 2);

  // ----------------------------------------------------------------
  // Refill beat register
  // ----------------------------------------------------------------

  logic                  beat_valid_q;
  logic [1:0]            beat_kind_q;
  logic [FLIT_WIDTH-1:0] beat_flit_q;

  always_ff @(posedge clk) begin
    beat_flit_q <= refill_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_kind_q  <= '0;
    end else begin
      beat_valid_q <= refill_valid;
      beat_kind_q  <= refill_kind;
    end
  end

  logic       beat_data;
  logic       beat_nak;
  logic       beat_skip;
  logic       beat_drop;
  logic [3:0] beat_source;

  assign beat_data   = beat_valid_q && beat_kind_q == REFILL_DATA;
  assign beat_nak    = beat_valid_q && beat_kind_q == REFILL_NAK;
  assign beat_skip   = beat_valid_q && beat_kind_q == REFILL_SKIP;
  assign beat_drop   = beat_valid_q && beat_kind_q == REFILL_DROP;
  assign beat_source = beat_flit_q[SRC_MSB:SRC_LSB];

  assign refill_nak_push   = beat_nak;
  assign refill_nak_fields = {beat_flit_q[FLIT_WIDTH-1:HEADER_WIDTH], beat_flit_q[TAG_MSB:TAG_LSB],
                              beat_flit_q[DST_MSB:DST_LSB], beat_source};

  // ----------------------------------------------------------------
  // Refill buffer
  // ----------------------------------------------------------------

  // The present pointer is the next entry for the head register. A
  // rewind moves it back to the oldest uncommitted entry.
  logic [FLIT_WIDTH-1:0] refill_entry_q [REFILL_DEPTH];
  logic [RB_WIDTH:0]     refill_head_q;
  logic [RB_WIDTH:0]     refill_present_q;
  logic [RB_WIDTH:0]     refill_tail_q;
  logic [REFILL_DEPTH-1:0] refill_entry_clk;

  for (genvar k = 0; k < REFILL_DEPTH; k++) begin : g_refill_entry
    logic write_entry;

    assign write_entry = beat_data && refill_tail_q[RB_WIDTH-1:0] == RB_WIDTH'(k);

    mbm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry),
      .scan_en   (scan_en),
      .gated_clk (refill_entry_clk[k])
    );

    logic [FLIT_WIDTH-1:0] entry_q;

    always_ff @(posedge refill_entry_clk[k]) begin
      entry_q <= beat_flit_q;
    end

    assign refill_entry_q[k] = entry_q;
  end

  logic                  refill_waiting;
  logic [FLIT_WIDTH-1:0] refill_next_flit;
  logic [3:0]            refill_commit_source;

  assign refill_waiting       = refill_present_q != refill_tail_q;
  assign refill_next_flit     = refill_entry_q[refill_present_q[RB_WIDTH-1:0]];
  assign refill_commit_source = refill_entry_q[refill_head_q[RB_WIDTH-1:0]][SRC_MSB:SRC_LSB];

  // ----------------------------------------------------------------
  // Head register state
  // ----------------------------------------------------------------

  logic                  head_valid_q;
  logic                  head_refill_q;
  logic [RB_WIDTH:0]     head_index_q;
  logic [FLIT_WIDTH-1:0] head_q;
  logic [3:0]            head_source;

  assign head_source   = head_q[SRC_MSB:SRC_LSB];
  assign head_req_flit = head_q;

  // ----------------------------------------------------------------
  // In-flight order
  // ----------------------------------------------------------------

  logic [INFLIGHT_MAX-1:0]   flight_refill_q;
  logic [FLIGHT_WIDTH-1:0]   flight_read_q;
  logic [FLIGHT_WIDTH-1:0]   flight_write_q;
  logic [FLIGHT_COUNT-1:0]   flight_count_q;
  logic [FLIGHT_COUNT-1:0]   flight_store_q;
  logic                      oldest_refill;

  assign oldest_refill = flight_refill_q[flight_read_q];

  // ----------------------------------------------------------------
  // Retry state
  // ----------------------------------------------------------------

  // Attempt counts are kept per head: one for the oldest store
  // request and one for the oldest refill-buffer request.
  logic [3:0] store_attempts_q;
  logic [3:0] refill_attempts_q;
  logic       store_exhausted_q;
  logic       store_spill_q;
  logic       refill_exhausted_q;
  logic [7:0] backoff_q;

  // ----------------------------------------------------------------
  // Spill counts and ring
  // ----------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] source_count_q [SOURCES];
  logic [SOURCES-1:0]     source_marked;
  logic [COUNT_WIDTH-1:0] ring_count_q;
  logic [3:0]             source_fifo_q [RING_MAX];
  logic [RING_WIDTH-1:0]  source_write_q;
  logic [RING_WIDTH-1:0]  source_read_q;
  logic                   source_push_q;
  logic [3:0]             source_push_value_q;
  logic [3:0]             drop_source;
  logic                   any_marked;
  logic                   ring_room;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_marked[s] = source_count_q[s] != '0;
    end
  end

  assign any_marked  = |source_marked;
  assign ring_room   = ring_count_q < cfg_ring_size;
  assign drop_source = source_fifo_q[source_read_q];

  // ----------------------------------------------------------------
  // Events of this cycle
  // ----------------------------------------------------------------

  logic block;
  logic accept;
  logic grant_taken;
  logic spill_commit;
  logic nak_commit;
  logic pop_head;
  logic commit_refill;

  logic head_store_oldest;
  logic head_refill_oldest;
  logic head_exhausted;
  logic head_spill_retry;

  assign head_store_oldest  = head_valid_q && !head_refill_q && flight_store_q == '0;
  assign head_refill_oldest = head_valid_q && head_refill_q && head_index_q == refill_head_q;
  assign head_exhausted     = (head_store_oldest && store_exhausted_q)
                           || (head_refill_oldest && refill_exhausted_q);
  assign head_spill_retry   = head_exhausted && !head_refill_q && store_spill_q;

  assign block        = outcome_valid && outcome_block;
  assign accept       = outcome_valid && !outcome_block;
  assign grant_taken  = grant_req && !block;
  assign spill_commit = spill_grant && head_valid_q && !head_refill_q;
  assign nak_valid    = head_exhausted && !head_spill_retry;
  assign nak_commit   = nak_valid && nak_ready;
  assign nak_fields   = {head_q[FLIT_WIDTH-1:HEADER_WIDTH], head_q[TAG_MSB:TAG_LSB],
                         head_q[DST_MSB:DST_LSB], head_source};

  assign pop_head      = grant_taken || spill_commit || nak_commit;
  assign store_pop     = pop_head && !head_refill_q;
  assign rewind        = block;
  assign commit_store  = (accept && !oldest_refill) || spill_commit || (nak_commit && !head_refill_q);
  assign commit_refill = (accept && oldest_refill) || (nak_commit && head_refill_q);

  // ----------------------------------------------------------------
  // Refill buffer pointers
  // ----------------------------------------------------------------

  logic              select_refill;
  logic              keep_refill;
  logic              load_refill;
  logic [RB_WIDTH:0] refill_head_next;
  logic [RB_WIDTH:0] refill_present_next;
  logic [RB_WIDTH:0] refill_tail_next;

  // The head register never switches to a refilled request while a
  // spill is offered, because a spill grant may already be on its way.
  assign select_refill = refill_waiting && !spill_valid;
  assign keep_refill   = head_valid_q && head_refill_q && !pop_head;
  assign load_refill   = select_refill && !keep_refill && !block;

  always_comb begin
    refill_head_next    = refill_head_q + (RB_WIDTH + 1)'(commit_refill);
    refill_tail_next    = refill_tail_q + (RB_WIDTH + 1)'(beat_data);
    refill_present_next = refill_present_q + (RB_WIDTH + 1)'(load_refill);
    if (block) begin
      refill_present_next = refill_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_head_q    <= '0;
      refill_present_q <= '0;
      refill_tail_q    <= '0;
    end else begin
      refill_head_q    <= refill_head_next;
      refill_present_q <= refill_present_next;
      refill_tail_q    <= refill_tail_next;
    end
  end

  // ----------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------

  logic [FLIT_WIDTH-1:0] head_if_pop;
  logic [FLIT_WIDTH-1:0] head_if_hold;
  logic                  head_valid_next;
  logic                  head_refill_next;
  logic [RB_WIDTH:0]     head_index_next;

  always_comb begin
    head_if_pop  = select_refill ? refill_next_flit : store_first_if_pop;
    head_if_hold = select_refill ? refill_next_flit : store_first_if_hold;
    if (head_refill_q && !select_refill) begin
      head_if_pop = store_first_if_hold;
    end
    if (head_valid_q && head_refill_q) begin
      head_if_hold = head_q;
    end
  end

  always_comb begin
    head_refill_next = keep_refill || load_refill;
    head_valid_next  = head_refill_next || store_first_valid_next;
    head_index_next  = load_refill ? refill_present_q : head_index_q;
    if (block) begin
      head_refill_next = 1'b0;
      head_valid_next  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= pop_head ? head_if_pop : head_if_hold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      head_refill_q <= 1'b0;
      head_index_q  <= '0;
    end else begin
      head_valid_q  <= head_valid_next;
      head_refill_q <= head_refill_next;
      head_index_q  <= head_index_next;
    end
  end

  // ----------------------------------------------------------------
  // In-flight update
  // ----------------------------------------------------------------

  logic [FLIGHT_COUNT-1:0] flight_count_next;
  logic [FLIGHT_COUNT-1:0] flight_store_next;

  always_comb begin
    flight_count_next = flight_count_q + FLIGHT_COUNT'(grant_taken) - FLIGHT_COUNT'(accept);
    flight_store_next = flight_store_q + FLIGHT_COUNT'(grant_taken && !head_refill_q)
                      - FLIGHT_COUNT'(accept && !oldest_refill);
    if (block) begin
      flight_count_next = '0;
      flight_store_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_refill_q <= '0;
    end else if (grant_taken) begin
      flight_refill_q[flight_write_q] <= head_refill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_read_q  <= '0;
      flight_write_q <= '0;
      flight_count_q <= '0;
      flight_store_q <= '0;
    end else begin
      flight_count_q <= flight_count_next;
      flight_store_q <= flight_store_next;
      if (block) begin
        flight_read_q  <= '0;
        flight_write_q <= '0;
      end else begin
        flight_read_q  <= flight_read_q + FLIGHT_WIDTH'(accept);
        flight_write_q <= flight_write_q + FLIGHT_WIDTH'(grant_taken);
      end
    end
  end

  // ----------------------------------------------------------------
  // Attempts and backoff
  // ----------------------------------------------------------------

  logic [4:0] store_attempts_next;
  logic [4:0] refill_attempts_next;
  logic       epoch_q;

  assign store_attempts_next  = {1'b0, store_attempts_q} + 5'd1;
  assign refill_attempts_next = {1'b0, refill_attempts_q} + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_attempts_q   <= '0;
      refill_attempts_q  <= '0;
      store_exhausted_q  <= 1'b0;
      store_spill_q      <= 1'b0;
      refill_exhausted_q <= 1'b0;
      backoff_q          <= '0;
      epoch_q            <= 1'b0;
    end else begin
      if (commit_store) begin
        store_attempts_q  <= '0;
        store_exhausted_q <= 1'b0;
        store_spill_q     <= 1'b0;
      end
      if (commit_refill) begin
        refill_attempts_q  <= '0;
        refill_exhausted_q <= 1'b0;
      end

      // The spill or NAK choice for an exhausted store request is made
      // here, at the blocked outcome, and kept until it commits.
      if (block && oldest_refill) begin
        refill_attempts_q <= refill_attempts_next[3:0];
        if (refill_attempts_next >= {1'b0, cfg_retry_limit}) begin
          refill_exhausted_q <= 1'b1;
        end
      end
      if (block && !oldest_refill) begin
        store_attempts_q <= store_attempts_next[3:0];
        if (store_attempts_next >= {1'b0, cfg_retry_limit}) begin
          store_exhausted_q <= 1'b1;
          store_spill_q     <= cfg_spill_enable && ring_room;
        end
      end

      if (block) begin
        backoff_q <= cfg_backoff;
        epoch_q   <= !epoch_q;
      end else if (backoff_q != '0) begin
        backoff_q <= backoff_q - 8'd1;
      end
    end
  end

  assign head_req_epoch = epoch_q;

  // ----------------------------------------------------------------
  // Source counts, ring count and source FIFO
  // ----------------------------------------------------------------

  // The source FIFO advances when a ring-entry beat arrives (DATA,
  // SKIP or DROP), so its read side always belongs to the next beat.
  // A DATA entry keeps its source in its own header for the commit.

  // spill_grant and outcome_* arrive late. The counts one up, one down
  // and unchanged are formed from flops, and those inputs only select
  // among them. A beat's decrement is known early and shifts all three.
  logic [COUNT_WIDTH-1:0] source_count_next [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic                   beat_down;
      logic                   spill_up;
      logic                   commit_down;
      logic [COUNT_WIDTH-1:0] count_up;
      logic [COUNT_WIDTH-1:0] count_same;
      logic [COUNT_WIDTH-1:0] count_down;

      beat_down   = (beat_nak && beat_source == 4'(s)) || (beat_drop && drop_source == 4'(s));
      spill_up    = spill_commit && head_source == 4'(s);
      commit_down = commit_refill && refill_commit_source == 4'(s);

      count_up   = beat_down ? source_count_q[s] : source_count_q[s] + COUNT_WIDTH'(1);
      count_same = beat_down ? source_count_q[s] - COUNT_WIDTH'(1) : source_count_q[s];
      count_down = beat_down ? source_count_q[s] - COUNT_WIDTH'(2) : source_count_q[s] - COUNT_WIDTH'(1);

      source_count_next[s] = count_same;
      if (spill_up && !commit_down) begin
        source_count_next[s] = count_up;
      end
      if (commit_down && !spill_up) begin
        source_count_next[s] = count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_count_q[s] <= '0;
      end
      ring_count_q <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        source_count_q[s] <= source_count_next[s];
      end
      ring_count_q <= ring_count_q
                    + COUNT_WIDTH'(spill_commit)
                    - COUNT_WIDTH'(commit_refill)
                    - COUNT_WIDTH'(beat_skip || beat_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_push_q       <= 1'b0;
      source_push_value_q <= '0;
      source_write_q      <= '0;
      source_read_q       <= '0;
    end else begin
      source_push_q       <= spill_commit;
      source_push_value_q <= head_source;
      source_write_q      <= source_write_q + RING_WIDTH'(source_push_q);
      source_read_q       <= source_read_q + RING_WIDTH'(beat_data || beat_skip || beat_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (source_push_q) begin
      source_fifo_q[source_write_q] <= source_push_value_q;
    end
  end

  // ----------------------------------------------------------------
  // Head outputs
  // ----------------------------------------------------------------

  // A store head is checked against the spill marks in the cycle after
  // it loads, except when no source is marked at all. A mode change
  // between presenting and spilling leaves one cycle with both low.
  logic head_unchanged;
  logic marked_next_clear;
  logic timer_next_zero;
  logic flight_room_next;
  logic head_store_oldest_next;
  logic head_refill_oldest_next;
  logic head_exhausted_next;
  logic store_exhausted_next;
  logic follower_valid;
  logic present_next;
  logic spill_next;

  assign head_unchanged    = head_valid_q && !pop_head && !block && (head_refill_q || !select_refill);
  assign marked_next_clear = head_refill_next
                          || !(any_marked || spill_commit)
                          || (head_unchanged && !source_marked[head_source]);
  assign timer_next_zero   = block ? cfg_backoff == '0 : backoff_q <= 8'd1;
  assign flight_room_next  = flight_count_next <= FLIGHT_ROOM;

  assign store_exhausted_next    = (store_exhausted_q && !commit_store)
                                || (block && !oldest_refill && store_attempts_next >= {1'b0, cfg_retry_limit});
  assign head_store_oldest_next  = head_valid_next && !head_refill_next && flight_store_next == '0;
  assign head_refill_oldest_next = head_valid_next && head_refill_next && head_index_next == refill_head_next;
  assign head_exhausted_next     = (head_store_oldest_next && store_exhausted_next)
                                || (head_refill_oldest_next && refill_exhausted_q && !commit_refill);

  always_comb begin
    if (head_refill_next) begin
      follower_valid = refill_present_next != refill_tail_next
                    || (store_first_valid_next && !store_exhausted_next);
    end else begin
      follower_valid = refill_present_next != refill_tail_next || store_next_valid_next;
    end
  end

  assign present_next = head_valid_next
                     && marked_next_clear
                     && !head_exhausted_next
                     && timer_next_zero
                     && flight_room_next
                     && !spill_valid;

  assign spill_next = head_unchanged
                   && !head_refill_q
                   && refill_present_next == refill_tail_next
                   && (head_spill_retry || (!head_exhausted && source_marked[head_source]))
                   && ring_room
                   && flight_store_next == '0
                   && !head_req_valid
                   && timer_next_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_req_valid      <= 1'b0;
      head_req_next_valid <= 1'b0;
      spill_valid         <= 1'b0;
    end else begin
      head_req_valid      <= present_next;
      head_req_next_valid <= present_next && follower_valid && !(any_marked || spill_commit);
      spill_valid         <= spill_next;
    end
  end

  // ----------------------------------------------------------------
  // Slot returns and refill credits
  // ----------------------------------------------------------------

  logic [2:0] slot_due_q;
  logic [2:0] credit_due_q;
  logic       slot_send;
  logic       credit_send;

  assign slot_send   = slot_due_q != '0;
  assign credit_send = credit_due_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_due_q       <= '0;
      credit_due_q     <= '0;
      slot_return      <= 1'b0;
      refill_credit    <= 1'b0;
      status_ring_busy <= 1'b0;
    end else begin
      slot_due_q <= slot_due_q
                  + 3'(nak_commit)
                  + 3'(beat_nak || beat_drop)
                  - 3'(slot_send);
      credit_due_q <= credit_due_q
                    + 3'(commit_refill)
                    + 3'(refill_nak_sent)
                    + 3'(beat_skip || beat_drop)
                    - 3'(credit_send);
      slot_return      <= slot_send;
      refill_credit    <= credit_send;
      status_ring_busy <= ring_count_q != '0;
    end
  end

endmodule
