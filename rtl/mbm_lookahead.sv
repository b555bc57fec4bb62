// ------------------------------------------------------------------
// mbm_lookahead.sv : per-network look-ahead buffer in flops
// ------------------------------------------------------------------

module mbm_lookahead
  import mbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  pop,
  input  logic                  flush,

  input  logic [FLIT_WIDTH-1:0] rx_flit,
  input  logic                  bypass_offer,
  input  logic [FLIT_WIDTH-1:0] read_data [2],
  input  logic                  land_bank,
  input  logic                  land_hit,
  input  logic                  land_hit_if_take,
  input  logic                  land_hit_if_hold,
  input  logic [2:0]            transit,

  output logic [FLIT_WIDTH-1:0] head_flit,
  output logic                  head_valid,
  output logic                  head_next_valid,
  output logic                  next_valid_next,

  output logic [FLIT_WIDTH-1:0] first_if_pop,
  output logic [FLIT_WIDTH-1:0] first_if_hold,
  output logic                  first_valid_next,

  output logic                  take,
  output logic                  bypass,
  output logic                  read_demand,
  output logic                  read_spare
);

  localparam int DEPTH       = LOOKAHEAD_DEPTH;
  localparam int READ_LOOP   = 4;
  localparam int BUDGET      = DEPTH > READ_LOOP ? DEPTH : READ_LOOP + 1;
  localparam int COUNT_WIDTH = $clog2(BUDGET + 8);

  // Reads are issued at the grant, and a queue popped every cycle keeps
  // READ_LOOP flits between entry 0 and the bank address registers.
  // Below that depth the surplus waits in the read-data registers, so
  // the read budget is never smaller than the loop. The budget keeps one
  // read more than the loop, because an ingress write that takes the bank
  // costs a read slot and a budget of exactly the loop never wins it back.
  logic [FLIT_WIDTH-1:0]  entry_q [DEPTH];
  logic [COUNT_WIDTH-1:0] count_q;
  logic [DEPTH:0]         valid;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      valid[k] = count_q > COUNT_WIDTH'(k);
    end
    valid[DEPTH] = 1'b0;
  end

  // ----------------------------------------------------------------
  // Intake
  // ----------------------------------------------------------------

  logic                  room;
  logic [FLIT_WIDTH-1:0] incoming;

  assign room     = pop || !valid[DEPTH-1];
  assign take     = land_hit && room && !flush;
  assign bypass   = bypass_offer && room && !flush;
  assign incoming = bypass_offer ? rx_flit : read_data[land_bank];

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  // Both next states are formed from registered selects, so the late
  // pop only picks one of them.
  logic [FLIT_WIDTH-1:0] shifted [DEPTH];
  logic [FLIT_WIDTH-1:0] held    [DEPTH];

  always_comb begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      shifted[k] = valid[k+1] ? entry_q[k+1] : incoming;
    end
    shifted[DEPTH-1] = incoming;
    for (int k = 0; k < DEPTH; k++) begin
      held[k] = valid[k] ? entry_q[k] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_q[k] <= pop ? shifted[k] : held[k];
    end
  end

  assign first_if_pop  = shifted[0];
  assign first_if_hold = held[0];

  // ----------------------------------------------------------------
  // Count and next-entry flag
  // ----------------------------------------------------------------

  // Both outcomes are formed ahead of the pop, which selects last
  logic                   take_if_hold;
  logic                   bypass_if_hold;
  logic [COUNT_WIDTH-1:0] count_if_pop;
  logic [COUNT_WIDTH-1:0] count_if_hold;
  logic                   hit_if_pop;
  logic                   hit_if_hold;
  logic                   next_if_pop;
  logic                   next_if_hold;
  logic [COUNT_WIDTH-1:0] count_next;

  assign take_if_hold   = land_hit && !valid[DEPTH-1];
  assign bypass_if_hold = bypass_offer && !valid[DEPTH-1];

  assign count_if_pop  = count_q - COUNT_WIDTH'(1) + COUNT_WIDTH'(land_hit) + COUNT_WIDTH'(bypass_offer);
  assign count_if_hold = count_q + COUNT_WIDTH'(take_if_hold) + COUNT_WIDTH'(bypass_if_hold);

  assign hit_if_pop  = land_hit ? land_hit_if_take : land_hit_if_hold;
  assign hit_if_hold = take_if_hold ? land_hit_if_take : land_hit_if_hold;

  assign next_if_pop  = count_if_pop > COUNT_WIDTH'(1) || (count_if_pop != '0 && hit_if_pop);
  assign next_if_hold = count_if_hold > COUNT_WIDTH'(1) || (count_if_hold != '0 && hit_if_hold);

  always_comb begin
    count_next = pop ? count_if_pop : count_if_hold;
    if (flush) begin
      count_next = '0;
    end
  end

  assign first_valid_next = count_next != '0;
  assign next_valid_next  = !flush && (pop ? next_if_pop : next_if_hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q         <= '0;
      head_valid      <= 1'b0;
      head_next_valid <= 1'b0;
    end else begin
      count_q         <= count_next;
      head_valid      <= first_valid_next;
      head_next_valid <= next_valid_next;
    end
  end

  assign head_flit = entry_q[0];

  // ----------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] occupancy;

  assign occupancy = count_q + COUNT_WIDTH'(transit) - COUNT_WIDTH'(pop);

  always_comb begin
    read_demand = !flush && occupancy < COUNT_WIDTH'(DEPTH);
    read_spare  = !flush && !read_demand && occupancy < COUNT_WIDTH'(BUDGET);
  end

endmodule
