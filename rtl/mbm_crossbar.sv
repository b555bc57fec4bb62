// ------------------------------------------------------------------
// mbm_crossbar.sv : column slices, dispatch output stages, outcomes
// ------------------------------------------------------------------

module mbm_crossbar
  import mbm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_req_flit,
  input  logic [PORTS-1:0]                  head_req_epoch,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_fwd_flit,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_rsp_flit,
  input  logic [PORTS-1:0]                  grant_req,
  input  logic [PORTS-1:0]                  grant_fwd,
  input  logic [PORTS-1:0]                  grant_rsp,
  input  logic [PORTS-1:0]                  spill_grant,

  output logic                              dispatch_req_valid,
  input  logic                              dispatch_req_ready,
  input  logic                              dispatch_req_block,
  output logic [FLIT_WIDTH-1:0]             dispatch_req_flit,
  input  logic                              dispatch_slot_release,
  output logic                              dispatch_rsp_valid,
  input  logic                              dispatch_rsp_ready,
  output logic [FLIT_WIDTH-1:0]             dispatch_rsp_flit,

  output logic [PORTS-1:0]                  outcome_valid,
  output logic [PORTS-1:0]                  outcome_block,
  output logic [PORTS-1:0]                  epoch,
  output logic [1:0]                        req_credit_return,
  output logic                              rsp_credit_return,
  output logic                              slot_release,
  output logic                              forward_blocked,

  output logic                              spill_in_valid,
  output logic [$clog2(PORTS)-1:0]          spill_in_port,
  output logic [FLIT_WIDTH-1:0]             spill_in_flit
);

  localparam int PORT_WIDTH   = $clog2(PORTS);
  localparam int FIFO_ENTRIES = DISPATCH_DEPTH - 1;
  localparam int FIFO_WIDTH   = $clog2(FIFO_ENTRIES);
  localparam int COUNT_WIDTH  = $clog2(FIFO_ENTRIES + 1);

  // ================================================================
  // Column slices
  // ================================================================

  // Every field is zero when the slice is empty, so the chains are plain ORs.
  // The column number is a constant and joins the port number in the chain.
  logic [COLUMNS-1:0]                   req_slice_valid;
  logic [COLUMNS-1:0]                   req_slice_south;
  logic [COLUMNS-1:0]                   req_slice_is_req;
  logic [COLUMNS-1:0]                   req_slice_epoch;
  logic [COLUMNS-1:0][FLIT_WIDTH-1:0]   req_slice_flit;
  logic [COLUMNS-1:0]                   rsp_slice_valid;
  logic [COLUMNS-1:0][FLIT_WIDTH-1:0]   rsp_slice_flit;
  logic [COLUMNS-1:0]                   spill_slice_valid;
  logic [COLUMNS-1:0]                   spill_slice_south;
  logic [COLUMNS-1:0][FLIT_WIDTH-1:0]   spill_slice_flit;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_slice
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic north_main;
    logic south_main;

    assign north_main = grant_req[NORTH] | grant_fwd[NORTH];
    assign south_main = grant_req[SOUTH] | grant_fwd[SOUTH];

    always_ff @(posedge clk) begin
      req_slice_flit[c]   <= (head_req_flit[NORTH] & {FLIT_WIDTH{grant_req[NORTH]}})
                           | (head_fwd_flit[NORTH] & {FLIT_WIDTH{grant_fwd[NORTH]}})
                           | (head_req_flit[SOUTH] & {FLIT_WIDTH{grant_req[SOUTH]}})
                           | (head_fwd_flit[SOUTH] & {FLIT_WIDTH{grant_fwd[SOUTH]}});
      rsp_slice_flit[c]   <= (head_rsp_flit[NORTH] & {FLIT_WIDTH{grant_rsp[NORTH]}})
                           | (head_rsp_flit[SOUTH] & {FLIT_WIDTH{grant_rsp[SOUTH]}});
      spill_slice_flit[c] <= (head_req_flit[NORTH] & {FLIT_WIDTH{spill_grant[NORTH]}})
                           | (head_req_flit[SOUTH] & {FLIT_WIDTH{spill_grant[SOUTH]}});
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        req_slice_valid[c]   <= 1'b0;
        req_slice_south[c]   <= 1'b0;
        req_slice_is_req[c]  <= 1'b0;
        req_slice_epoch[c]   <= 1'b0;
        rsp_slice_valid[c]   <= 1'b0;
        spill_slice_valid[c] <= 1'b0;
        spill_slice_south[c] <= 1'b0;
      end else begin
        req_slice_valid[c]   <= north_main | south_main;
        req_slice_south[c]   <= south_main;
        req_slice_is_req[c]  <= grant_req[NORTH] | grant_req[SOUTH];
        req_slice_epoch[c]   <= (grant_req[NORTH] & head_req_epoch[NORTH])
                              | (grant_req[SOUTH] & head_req_epoch[SOUTH]);
        rsp_slice_valid[c]   <= grant_rsp[NORTH] | grant_rsp[SOUTH];
        spill_slice_valid[c] <= spill_grant[NORTH] | spill_grant[SOUTH];
        spill_slice_south[c] <= spill_grant[SOUTH];
      end
    end
  end

  // ================================================================
  // Chains
  // ================================================================

  logic                    req_in_valid;
  logic [PORT_WIDTH-1:0]   req_in_port;
  logic                    req_in_is_req;
  logic                    req_in_epoch;
  logic [FLIT_WIDTH-1:0]   req_in_flit;
  logic                    rsp_in_valid;
  logic [FLIT_WIDTH-1:0]   rsp_in_flit;

  always_comb begin
    req_in_valid   = 1'b0;
    req_in_port    = '0;
    req_in_is_req  = 1'b0;
    req_in_epoch   = 1'b0;
    req_in_flit    = '0;
    rsp_in_valid   = 1'b0;
    rsp_in_flit    = '0;
    spill_in_valid = 1'b0;
    spill_in_port  = '0;
    spill_in_flit  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      req_in_valid   = req_in_valid   | req_slice_valid[c];
      req_in_port    = req_in_port    | ({req_slice_south[c], (PORT_WIDTH - 1)'(c)} & {PORT_WIDTH{req_slice_valid[c]}});
      req_in_is_req  = req_in_is_req  | req_slice_is_req[c];
      req_in_epoch   = req_in_epoch   | req_slice_epoch[c];
      req_in_flit    = req_in_flit    | req_slice_flit[c];
      rsp_in_valid   = rsp_in_valid   | rsp_slice_valid[c];
      rsp_in_flit    = rsp_in_flit    | rsp_slice_flit[c];
      spill_in_valid = spill_in_valid | spill_slice_valid[c];
      spill_in_port  = spill_in_port  | ({spill_slice_south[c], (PORT_WIDTH - 1)'(c)} & {PORT_WIDTH{spill_slice_valid[c]}});
      spill_in_flit  = spill_in_flit  | spill_slice_flit[c];
    end
  end

  // ================================================================
  // Request channel output stage
  // ================================================================

  logic [FIFO_ENTRIES-1:0][FLIT_WIDTH-1:0] req_fifo_flit;
  logic [FIFO_ENTRIES-1:0][PORT_WIDTH-1:0] req_fifo_port;
  logic [FIFO_ENTRIES-1:0]                 req_fifo_is_req;
  logic [FIFO_ENTRIES-1:0]                 req_fifo_epoch;
  logic [FIFO_WIDTH-1:0]                   req_write;
  logic [FIFO_WIDTH-1:0]                   req_read;
  logic [COUNT_WIDTH-1:0]                  req_count;

  logic                    req_out_is_req;
  logic [PORT_WIDTH-1:0]   req_out_port;
  logic [1:0]              req_block_hold;

  logic [FLIT_WIDTH-1:0]   req_head_flit;
  logic [PORT_WIDTH-1:0]   req_head_port;
  logic                    req_head_is_req;
  logic                    req_head_epoch;
  logic [FLIT_WIDTH-1:0]   req_next_flit;
  logic [PORT_WIDTH-1:0]   req_next_port;
  logic                    req_next_is_req;
  logic                    req_next_valid;
  logic                    req_next_any;
  logic                    req_take;
  logic                    req_leave;
  logic                    req_blocked;
  logic                    req_head_valid;
  logic                    req_head_stale;
  logic                    req_head_load;
  logic                    req_bypass;
  logic                    req_push;
  logic                    req_pop;

  // Entries are written straight from the chain
  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_req_entry
    logic entry_clk;

    mbm_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_in_valid & (req_write == FIFO_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [FLIT_WIDTH-1:0] entry_flit;
    logic [PORT_WIDTH-1:0] entry_port;
    logic                  entry_is_req;
    logic                  entry_epoch;

    always_ff @(posedge entry_clk) begin
      entry_flit   <= req_in_flit;
      entry_port   <= req_in_port;
      entry_is_req <= req_in_is_req;
      entry_epoch  <= req_in_epoch;
    end

    assign req_fifo_flit[e]   = entry_flit;
    assign req_fifo_port[e]   = entry_port;
    assign req_fifo_is_req[e] = entry_is_req;
    assign req_fifo_epoch[e]  = entry_epoch;
  end

  // FIFO head
  always_comb begin
    req_head_flit   = '0;
    req_head_port   = '0;
    req_head_is_req = 1'b0;
    req_head_epoch  = 1'b0;
    for (int e = 0; e < FIFO_ENTRIES; e++) begin
      if (req_read == FIFO_WIDTH'(e)) begin
        req_head_flit   = req_fifo_flit[e];
        req_head_port   = req_fifo_port[e];
        req_head_is_req = req_fifo_is_req[e];
        req_head_epoch  = req_fifo_epoch[e];
      end
    end
  end

  // A request of an old epoch is discarded at the head of the FIFO
  assign req_head_valid = req_count != '0;
  assign req_head_stale = req_head_valid & req_head_is_req & (req_head_epoch != epoch[req_head_port]);

  // Next flit for the output register, chosen from flops only. Flits
  // granted before a block may still be in the slices for two cycles, so
  // the chain bypass stays off until they have reached the FIFO.
  assign req_next_any    = req_head_valid | req_in_valid;
  assign req_next_valid  = req_head_valid ? !req_head_stale : (req_in_valid & (req_block_hold == 2'b00));
  assign req_next_flit   = req_head_valid ? req_head_flit   : req_in_flit;
  assign req_next_port   = req_head_valid ? req_head_port   : req_in_port;
  assign req_next_is_req = req_head_valid ? req_head_is_req : req_in_is_req;

  // Handshake
  assign req_take    = !dispatch_req_valid | dispatch_req_ready | dispatch_req_block;
  assign req_leave   = dispatch_req_valid & (dispatch_req_ready | dispatch_req_block);
  assign req_blocked = dispatch_req_valid & dispatch_req_block & req_out_is_req;

  assign req_head_load = req_take & req_head_valid & !req_head_stale & !req_blocked;
  assign req_bypass    = req_take & !req_head_valid & req_next_valid & !req_blocked;
  assign req_push      = req_in_valid & !req_bypass;
  assign req_pop       = req_head_load | req_head_stale;

  // ready and block arrive late from the engine and would otherwise reach
  // every data bit of the output register. They open its clock gate
  // instead, so each pin loads one gate and a few control flops. The
  // register also loads on a block or a stale head, with valid low.
  logic req_out_clk;

  mbm_clock_gate u_req_out_gate (
    .clk       (clk),
    .enable    (req_take & req_next_any),
    .scan_en   (scan_en),
    .gated_clk (req_out_clk)
  );

  always_ff @(posedge req_out_clk) begin
    dispatch_req_flit <= req_next_flit;
    req_out_port      <= req_next_port;
    req_out_is_req    <= req_next_is_req;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_req_valid <= 1'b0;
      req_write          <= '0;
      req_read           <= '0;
      req_count          <= '0;
      req_block_hold     <= '0;
    end else begin
      if (req_take) begin
        dispatch_req_valid <= req_next_valid & !req_blocked;
      end
      if (req_push) begin
        req_write <= (req_write == FIFO_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : req_write + FIFO_WIDTH'(1);
      end
      if (req_pop) begin
        req_read <= (req_read == FIFO_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : req_read + FIFO_WIDTH'(1);
      end
      req_count      <= req_count + COUNT_WIDTH'(req_push) - COUNT_WIDTH'(req_pop);
      req_block_hold <= {req_block_hold[0], req_blocked};
    end
  end

  // Outcomes and epochs
  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid     <= '0;
      outcome_block     <= '0;
      epoch             <= '0;
      forward_blocked   <= 1'b0;
      req_credit_return <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        outcome_valid[p] <= req_leave & req_out_is_req & (req_out_port == PORT_WIDTH'(p));
        if (req_blocked && (req_out_port == PORT_WIDTH'(p))) begin
          epoch[p] <= !epoch[p];
        end
      end
      outcome_block     <= {PORTS{req_blocked}};
      forward_blocked   <= dispatch_req_valid & dispatch_req_block & !req_out_is_req;
      req_credit_return <= {req_head_stale, req_leave};
    end
  end

  // ================================================================
  // Reply channel output stage
  // ================================================================

  logic [FIFO_ENTRIES-1:0][FLIT_WIDTH-1:0] rsp_fifo_flit;
  logic [FIFO_WIDTH-1:0]                   rsp_write;
  logic [FIFO_WIDTH-1:0]                   rsp_read;
  logic [COUNT_WIDTH-1:0]                  rsp_count;

  logic [FLIT_WIDTH-1:0]   rsp_head_flit;
  logic                    rsp_head_valid;
  logic                    rsp_next_any;
  logic [FLIT_WIDTH-1:0]   rsp_next_flit;
  logic                    rsp_take;
  logic                    rsp_leave;
  logic                    rsp_head_load;
  logic                    rsp_bypass;
  logic                    rsp_push;

  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_rsp_entry
    logic entry_clk;

    mbm_clock_gate u_gate (
      .clk       (clk),
      .enable    (rsp_in_valid & (rsp_write == FIFO_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [FLIT_WIDTH-1:0] entry_flit;

    always_ff @(posedge entry_clk) begin
      entry_flit <= rsp_in_flit;
    end

    assign rsp_fifo_flit[e] = entry_flit;
  end

  always_comb begin
    rsp_head_flit = '0;
    for (int e = 0; e < FIFO_ENTRIES; e++) begin
      if (rsp_read == FIFO_WIDTH'(e)) begin
        rsp_head_flit = rsp_fifo_flit[e];
      end
    end
  end

  assign rsp_head_valid = rsp_count != '0;
  assign rsp_next_any   = rsp_head_valid | rsp_in_valid;
  assign rsp_next_flit  = rsp_head_valid ? rsp_head_flit : rsp_in_flit;

  assign rsp_take      = !dispatch_rsp_valid | dispatch_rsp_ready;
  assign rsp_leave     = dispatch_rsp_valid & dispatch_rsp_ready;
  assign rsp_head_load = rsp_take & rsp_head_valid;
  assign rsp_bypass    = rsp_take & !rsp_head_valid & rsp_in_valid;
  assign rsp_push      = rsp_in_valid & !rsp_bypass;

  // ready opens the clock gate, as on the request channel
  logic rsp_out_clk;

  mbm_clock_gate u_rsp_out_gate (
    .clk       (clk),
    .enable    (rsp_take & rsp_next_any),
    .scan_en   (scan_en),
    .gated_clk (rsp_out_clk)
  );

  always_ff @(posedge rsp_out_clk) begin
    dispatch_rsp_flit <= rsp_next_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_rsp_valid <= 1'b0;
      rsp_write          <= '0;
      rsp_read           <= '0;
      rsp_count          <= '0;
      rsp_credit_return  <= 1'b0;
    end else begin
      if (rsp_take) begin
        dispatch_rsp_valid <= rsp_next_any;
      end
      if (rsp_push) begin
        rsp_write <= (rsp_write == FIFO_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : rsp_write + FIFO_WIDTH'(1);
      end
      if (rsp_head_load) begin
        rsp_read <= (rsp_read == FIFO_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : rsp_read + FIFO_WIDTH'(1);
      end
      rsp_count         <= rsp_count + COUNT_WIDTH'(rsp_push) - COUNT_WIDTH'(rsp_head_load);
      rsp_credit_return <= rsp_leave;
    end
  end

  // ================================================================
  // Slot release input
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= dispatch_slot_release;
    end
  end

endmodule
