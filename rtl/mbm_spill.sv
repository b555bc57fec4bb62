// ------------------------------------------------------------------
// mbm_spill.sv : spill rings in memory and refill bus
// ------------------------------------------------------------------

module mbm_spill
  import mbm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    spill_in_valid,
  input  logic [$clog2(PORTS)-1:0]                spill_in_port,
  input  logic [FLIT_WIDTH-1:0]                   spill_in_flit,
  input  logic                                    spill_take,
  output logic                                    spill_room,

  input  logic [PORTS-1:0][AXI_ADDR_WIDTH-5:0]    ring_base,
  input  logic [PORTS-1:0][$clog2(RING_MAX):0]    ring_size,
  input  logic [PORTS-1:0]                        ring_restart,

  output logic [PORTS-1:0]                        refill_valid,
  output logic [1:0]                              refill_kind,
  output logic [FLIT_WIDTH-1:0]                   refill_flit,
  input  logic [PORTS-1:0]                        refill_credit,

  output logic [AXI_ADDR_WIDTH-1:0]               axi_awaddr,
  output logic                                    axi_awvalid,
  input  logic                                    axi_awready,
  output logic [FLIT_WIDTH-1:0]                   axi_wdata,
  output logic                                    axi_wvalid,
  input  logic                                    axi_wready,
  input  logic [AXI_ID_WIDTH-1:0]                 axi_bid,
  input  logic [1:0]                              axi_bresp,
  input  logic                                    axi_bvalid,
  output logic                                    axi_bready,
  output logic [AXI_ADDR_WIDTH-1:0]               axi_araddr,
  output logic                                    axi_arvalid,
  input  logic                                    axi_arready,
  input  logic [AXI_ID_WIDTH-1:0]                 axi_rid,
  input  logic [FLIT_WIDTH-1:0]                   axi_rdata,
  input  logic [1:0]                              axi_rresp,
  input  logic                                    axi_rlast,
  input  logic                                    axi_rvalid,
  output logic                                    axi_rready,

  output logic                                    spill_write_error,
  output logic                                    spill_read_error,
  output logic                                    axi_protocol_error
);

  // ================================================================
  // Sizes
  // ================================================================

  localparam int PORT_WIDTH          = $clog2(PORTS);
  localparam int INDEX_WIDTH         = $clog2(RING_MAX);
  localparam int BASE_WIDTH          = AXI_ADDR_WIDTH - 4;
  localparam int SPILL_BUFFER_DEPTH  = 2;
  localparam int BUFFER_WIDTH        = $clog2(SPILL_BUFFER_DEPTH);
  localparam int WRITE_TRACK_DEPTH   = 4;
  localparam int READ_TRACK_DEPTH    = 4;
  localparam int TRACK_WIDTH         = 2;
  localparam int CREDIT_WIDTH        = $clog2(REFILL_DEPTH + 1);
  localparam int RESPONDED_WIDTH     = $clog2(RING_MAX + 1);
  localparam int OUTSTANDING_WIDTH   = $clog2(READ_TRACK_DEPTH + 1);

  function automatic logic [INDEX_WIDTH-1:0] ring_next(
    input logic [INDEX_WIDTH-1:0] index,
    input logic [INDEX_WIDTH:0]   size
  );
    if ({1'b0, index} + (INDEX_WIDTH + 1)'(1) >= size) begin
      return '0;
    end
    return index + INDEX_WIDTH'(1);
  endfunction

  // Base plus index as a carry select on the index width, so the upper
  // increment runs beside the short add and not behind it
  function automatic logic [BASE_WIDTH-1:0] ring_address(
    input logic [BASE_WIDTH-1:0]  base,
    input logic [INDEX_WIDTH-1:0] index
  );
    logic [INDEX_WIDTH:0]            low;
    logic [BASE_WIDTH-INDEX_WIDTH-1:0] upper;
    logic [BASE_WIDTH-INDEX_WIDTH-1:0] upper_next;
    low        = {1'b0, base[INDEX_WIDTH-1:0]} + {1'b0, index};
    upper      = base[BASE_WIDTH-1:INDEX_WIDTH];
    upper_next = upper + (BASE_WIDTH - INDEX_WIDTH)'(1);
    return {low[INDEX_WIDTH] ? upper_next : upper, low[INDEX_WIDTH-1:0]};
  endfunction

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
  // Spill write buffer
  // ================================================================

  logic [SPILL_BUFFER_DEPTH-1:0][FLIT_WIDTH-1:0]  buffer_flit;
  logic [SPILL_BUFFER_DEPTH-1:0][PORT_WIDTH-1:0]  buffer_port;
  logic [BUFFER_WIDTH-1:0]                        buffer_write;
  logic [BUFFER_WIDTH-1:0]                        buffer_read;
  logic [BUFFER_WIDTH:0]                          buffer_count;
  logic [BUFFER_WIDTH:0]                          buffer_credits;
  logic                                           buffer_pop;

  for (genvar e = 0; e < SPILL_BUFFER_DEPTH; e++) begin : g_buffer
    logic entry_clk;

    mbm_clock_gate u_gate (
      .clk       (clk),
      .enable    (spill_in_valid & (buffer_write == BUFFER_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [FLIT_WIDTH-1:0] entry_flit;
    logic [PORT_WIDTH-1:0] entry_port;

    always_ff @(posedge entry_clk) begin
      entry_flit <= spill_in_flit;
      entry_port <= spill_in_port;
    end

    assign buffer_flit[e] = entry_flit;
    assign buffer_port[e] = entry_port;
  end

  assign spill_room = buffer_credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write   <= '0;
      buffer_read    <= '0;
      buffer_count   <= '0;
      buffer_credits <= (BUFFER_WIDTH + 1)'(SPILL_BUFFER_DEPTH);
    end else begin
      if (spill_in_valid) begin
        buffer_write <= buffer_write + BUFFER_WIDTH'(1);
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + BUFFER_WIDTH'(1);
      end
      buffer_count   <= buffer_count + (BUFFER_WIDTH + 1)'(spill_in_valid) - (BUFFER_WIDTH + 1)'(buffer_pop);
      buffer_credits <= buffer_credits + (BUFFER_WIDTH + 1)'(buffer_pop) - (BUFFER_WIDTH + 1)'(spill_take);
    end
  end

  // ================================================================
  // Write issue
  // ================================================================

  logic [PORTS-1:0][INDEX_WIDTH-1:0]              write_pointer;
  logic [WRITE_TRACK_DEPTH-1:0][PORT_WIDTH-1:0]   write_track_port;
  logic [WRITE_TRACK_DEPTH-1:0][INDEX_WIDTH-1:0]  write_track_index;
  logic [WRITE_TRACK_DEPTH-1:0][FLIT_WIDTH-1:0]   write_track_flit;
  logic [TRACK_WIDTH-1:0]                         write_track_write;
  logic [TRACK_WIDTH-1:0]                         write_track_read;
  logic [TRACK_WIDTH:0]                           write_track_count;
  logic [PORT_WIDTH-1:0]                          issue_port;
  logic [INDEX_WIDTH-1:0]                         issue_index;
  logic                                           write_data_clk;
  logic                                           write_request_valid;
  logic [BASE_WIDTH-1:0]                          write_request_base;
  logic [INDEX_WIDTH-1:0]                         write_request_index;
  logic [BASE_WIDTH-1:0]                          write_address;
  logic [BASE_WIDTH-1:0]                          read_address;
  logic                                           write_done;

  // Ring entries are 16-byte aligned
  assign axi_awaddr = {write_address, 4'h0};
  assign axi_araddr = {read_address, 4'h0};

  // One write at a time through the AW and W registers. The base and
  // index are registered at the pop and added a cycle later, to keep the
  // port select and the 28-bit add in separate cycles.
  assign issue_port  = buffer_port[buffer_read];
  assign issue_index = write_pointer[issue_port];
  assign buffer_pop  = (buffer_count != '0) & !write_request_valid & !axi_awvalid & !axi_wvalid
                     & (write_track_count != (TRACK_WIDTH + 1)'(WRITE_TRACK_DEPTH));

  mbm_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (buffer_pop),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    axi_wdata <= buffer_flit[buffer_read];
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      write_request_base  <= ring_base[issue_port];
      write_request_index <= issue_index;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      write_track_port[write_track_write]  <= issue_port;
      write_track_index[write_track_write] <= issue_index;
    end
  end

  // The whole flit stays until the write response, for the NAK beat
  for (genvar e = 0; e < WRITE_TRACK_DEPTH; e++) begin : g_write_track
    logic track_clk;
    logic [FLIT_WIDTH-1:0] track_flit;

    mbm_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_pop & (write_track_write == TRACK_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (track_clk)
    );

    always_ff @(posedge track_clk) begin
      track_flit <= buffer_flit[buffer_read];
    end

    assign write_track_flit[e] = track_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request_valid <= 1'b0;
      write_address       <= '0;
      axi_awvalid         <= 1'b0;
      axi_wvalid          <= 1'b0;
      write_pointer       <= '0;
      write_track_write   <= '0;
    end else begin
      write_request_valid <= buffer_pop;
      if (write_request_valid) begin
        write_address <= ring_address(write_request_base, write_request_index);
        axi_awvalid   <= 1'b1;
        axi_wvalid    <= 1'b1;
      end else begin
        if (axi_awready) begin
          axi_awvalid <= 1'b0;
        end
        if (axi_wready) begin
          axi_wvalid <= 1'b0;
        end
      end
      if (buffer_pop) begin
        write_pointer[issue_port] <= ring_next(issue_index, ring_size[issue_port]);
        write_track_write         <= write_track_write + TRACK_WIDTH'(1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ring_restart[p]) begin
          write_pointer[p] <= '0;
        end
      end
    end
  end

  // ================================================================
  // Write responses
  // ================================================================

  logic                                           write_hold_valid;
  logic                                           write_hold_error;
  logic                                           write_track_empty;
  logic [PORT_WIDTH-1:0]                          done_port;
  logic [INDEX_WIDTH-1:0]                         done_index;
  logic                                           nak_beat;
  logic [PORTS-1:0][CREDIT_WIDTH-1:0]             credits;

  assign write_track_empty = write_track_count == '0;
  assign done_port         = write_track_port[write_track_read];
  assign done_index        = write_track_index[write_track_read];

  // A write error needs a refill credit for its NAK beat
  assign write_done = write_hold_valid
                    & (write_track_empty | !write_hold_error | (credits[done_port] != '0));
  assign nak_beat   = write_done & !write_track_empty & write_hold_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready        <= 1'b0;
      write_hold_valid  <= 1'b0;
      write_hold_error  <= 1'b0;
      write_track_read  <= '0;
      write_track_count <= '0;
    end else begin
      axi_bready <= !((axi_bvalid & axi_bready) | (write_hold_valid & !write_done));
      if (axi_bvalid && axi_bready) begin
        write_hold_valid <= 1'b1;
        write_hold_error <= axi_bresp != 2'b00;
      end else if (write_done) begin
        write_hold_valid <= 1'b0;
      end
      if (write_done && !write_track_empty) begin
        write_track_read <= write_track_read + TRACK_WIDTH'(1);
      end
      write_track_count <= write_track_count
                         + (TRACK_WIDTH + 1)'(buffer_pop)
                         - (TRACK_WIDTH + 1)'(write_done & !write_track_empty);
    end
  end

  // ================================================================
  // Ring state per port
  // ================================================================

  logic [PORTS-1:0][RING_MAX-1:0]                 failed;
  logic [PORTS-1:0][RESPONDED_WIDTH-1:0]          responded;
  logic [PORTS-1:0][INDEX_WIDTH-1:0]              read_pointer;
  logic [PORTS-1:0][OUTSTANDING_WIDTH-1:0]        reads_outstanding;
  logic [PORTS-1:0]                               response_seen;

  // Failed-entry bits
  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= '0;
    end else begin
      if (write_done && !write_track_empty) begin
        failed[done_port][done_index] <= write_hold_error;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ring_restart[p]) begin
          failed[p] <= '0;
        end
      end
    end
  end

  // Responses reach the responded counts a cycle late, which keeps the
  // port decode and the credit check of a NAK off the count adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_seen <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        response_seen[p] <= write_done & !write_track_empty & (done_port == PORT_WIDTH'(p));
      end
    end
  end

  // ================================================================
  // Refill issue
  // ================================================================

  logic [READ_TRACK_DEPTH-1:0][PORT_WIDTH-1:0]    read_track_port;
  logic [TRACK_WIDTH-1:0]                         read_track_write;
  logic [TRACK_WIDTH-1:0]                         read_track_read;
  logic [TRACK_WIDTH:0]                           read_track_count;
  logic                                           read_hold_valid;
  logic                                           read_hold_error;
  logic [FLIT_WIDTH-1:0]                          read_hold_data;
  logic                                           read_done;
  logic                                           read_track_empty;
  logic [PORT_WIDTH-1:0]                          read_port;

  logic [PORTS-1:0]                               refill_candidate;
  logic [PORTS-1:0]                               refill_skip;
  logic [PORTS-1:0]                               refill_mask;
  logic [PORTS-1:0]                               refill_upper;
  logic [PORTS-1:0]                               refill_choice;
  logic [PORT_WIDTH-1:0]                          refill_winner;
  logic [INDEX_WIDTH-1:0]                         refill_index;
  logic                                           refill_issue;
  logic                                           skip_beat;
  logic                                           read_issue;
  logic                                           read_track_full;
  logic                                           read_request_valid;
  logic                                           nak_waiting;
  logic [PORTS-1:0]                               port_ready;
  logic [PORTS-1:0]                               port_skip;
  logic [PORTS-1:0]                               port_idle;
  logic [PORTS-1:0]                               port_hold;
  logic [PORT_WIDTH-1:0]                          read_request_port;
  logic [INDEX_WIDTH-1:0]                         read_request_index;
  logic                                           read_base_valid;
  logic [BASE_WIDTH-1:0]                          read_base;
  logic [INDEX_WIDTH-1:0]                         read_base_index;

  assign read_track_empty = read_track_count == '0;
  assign read_track_full  = read_track_count == (TRACK_WIDTH + 1)'(READ_TRACK_DEPTH);
  assign read_port        = read_track_port[read_track_read];
  assign read_done        = read_hold_valid & !nak_beat;

  // A SKIP waits for the port's reads so that beats keep ring order. A
  // waiting write error holds back its port and every SKIP, which keeps the
  // credit check of the NAK off this path.
  assign nak_waiting = write_hold_valid & write_hold_error & !write_track_empty;

  // Port state is sampled a cycle ahead, so the failed-entry lookup stays
  // off the round robin. A port that issued or took a NAK in the last cycle
  // sits out one cycle because its sampled state is stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready       <= '0;
      port_skip        <= '0;
      port_idle        <= '0;
      port_hold        <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_ready[p] <= (responded[p] != '0) & (credits[p] != '0);
        port_skip[p]  <= failed[p][read_pointer[p]];
        port_idle[p]  <= reads_outstanding[p] == '0;
        port_hold[p]  <= refill_choice[p]
                       | (nak_beat & (done_port == PORT_WIDTH'(p)));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      refill_skip[p]      = port_skip[p];
      refill_candidate[p] = port_ready[p]
                          & !port_hold[p]
                          & !(nak_waiting & (done_port == PORT_WIDTH'(p)))
                          & (refill_skip[p] ? (port_idle[p] & !nak_waiting & !read_hold_valid)
                                            : (!read_request_valid & !read_base_valid & !axi_arvalid
                                               & !read_track_full));
    end
  end

  // Round robin, the mask holds the ports after the last winner
  assign refill_upper  = refill_candidate & refill_mask;
  assign refill_choice = lowest_one((refill_upper != '0) ? refill_upper : refill_candidate);

  always_comb begin
    refill_winner = '0;
    refill_index  = '0;
    for (int p = 0; p < PORTS; p++) begin
      refill_winner = refill_winner | (PORT_WIDTH'(p) & {PORT_WIDTH{refill_choice[p]}});
      refill_index  = refill_index  | (read_pointer[p] & {INDEX_WIDTH{refill_choice[p]}});
    end
  end

  assign refill_issue = refill_candidate != '0;
  assign skip_beat    = (refill_choice & refill_skip) != '0;
  assign read_issue   = (refill_choice & ~refill_skip) != '0;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_track_port[read_track_write] <= refill_winner;
    end
  end

  // The read address takes two cycles after the choice: the port select
  // of the base, then the add. Both stay off the path through the
  // failed-entry lookup and the round robin.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_request_port  <= refill_winner;
      read_request_index <= refill_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request_valid) begin
      read_base       <= ring_base[read_request_port];
      read_base_index <= read_request_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request_valid <= 1'b0;
      read_base_valid    <= 1'b0;
      read_address       <= '0;
      axi_arvalid        <= 1'b0;
      refill_mask        <= '1;
      read_pointer       <= '0;
      read_track_write   <= '0;
    end else begin
      read_request_valid <= read_issue;
      read_base_valid    <= read_request_valid;
      if (read_base_valid) begin
        read_address <= ring_address(read_base, read_base_index);
        axi_arvalid  <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (read_issue) begin
        read_track_write <= read_track_write + TRACK_WIDTH'(1);
      end
      if (refill_issue) begin
        refill_mask <= ports_above(refill_choice);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ring_restart[p]) begin
          read_pointer[p] <= '0;
        end else if (refill_choice[p]) begin
          read_pointer[p] <= ring_next(read_pointer[p], ring_size[p]);
        end
      end
    end
  end

  // Responded entries, reads and credits per port
  always_ff @(posedge clk) begin
    if (rst) begin
      responded         <= '0;
      reads_outstanding <= '0;
      credits           <= {PORTS{CREDIT_WIDTH'(REFILL_DEPTH)}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic response_here;
        logic refill_here;
        logic read_here;
        logic return_here;
        logic nak_here;
        response_here = response_seen[p];
        refill_here   = refill_choice[p];
        read_here     = refill_choice[p] & !refill_skip[p];
        return_here   = read_done & !read_track_empty & (read_port == PORT_WIDTH'(p));
        nak_here      = nak_beat & (done_port == PORT_WIDTH'(p));
        responded[p]         <= responded[p] + RESPONDED_WIDTH'(response_here) - RESPONDED_WIDTH'(refill_here);
        reads_outstanding[p] <= reads_outstanding[p] + OUTSTANDING_WIDTH'(read_here) - OUTSTANDING_WIDTH'(return_here);
        credits[p]           <= credits[p] + CREDIT_WIDTH'(refill_credit[p])
                              - CREDIT_WIDTH'(refill_here) - CREDIT_WIDTH'(nak_here);
      end
    end
  end

  // ================================================================
  // Read responses
  // ================================================================

  logic read_data_clk;

  mbm_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (axi_rvalid & axi_rready),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_hold_data <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready       <= 1'b0;
      read_hold_valid  <= 1'b0;
      read_hold_error  <= 1'b0;
      read_track_read  <= '0;
      read_track_count <= '0;
    end else begin
      axi_rready <= !((axi_rvalid & axi_rready) | (read_hold_valid & !read_done));
      if (axi_rvalid && axi_rready) begin
        read_hold_valid <= 1'b1;
        read_hold_error <= axi_rresp != 2'b00;
      end else if (read_done) begin
        read_hold_valid <= 1'b0;
      end
      if (read_done && !read_track_empty) begin
        read_track_read <= read_track_read + TRACK_WIDTH'(1);
      end
      read_track_count <= read_track_count
                        + (TRACK_WIDTH + 1)'(read_issue)
                        - (TRACK_WIDTH + 1)'(read_done & !read_track_empty);
    end
  end

  // ================================================================
  // Refill bus
  // ================================================================

  logic refill_flit_clk;
  logic data_beat;

  assign data_beat = read_done & !read_track_empty;

  mbm_clock_gate u_refill_flit_gate (
    .clk       (clk),
    .enable    (nak_beat | data_beat),
    .scan_en   (scan_en),
    .gated_clk (refill_flit_clk)
  );

  // NAK beats carry the stored request, DATA and DROP beats the read data
  always_ff @(posedge refill_flit_clk) begin
    if (nak_beat) begin
      refill_flit <= write_track_flit[write_track_read];
    end else begin
      refill_flit <= read_hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid <= '0;
      refill_kind  <= REFILL_DATA;
    end else begin
      refill_valid <= '0;
      if (nak_beat) begin
        refill_valid[done_port] <= 1'b1;
        refill_kind             <= REFILL_NAK;
      end else if (data_beat) begin
        refill_valid[read_port] <= 1'b1;
        refill_kind             <= read_hold_error ? REFILL_DROP : REFILL_DATA;
      end else if (skip_beat) begin
        refill_valid[refill_winner] <= 1'b1;
        refill_kind                 <= REFILL_SKIP;
      end
    end
  end

  // ================================================================
  // Errors
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_write_error  <= 1'b0;
      spill_read_error   <= 1'b0;
      axi_protocol_error <= 1'b0;
    end else begin
      spill_write_error  <= nak_beat;
      spill_read_error   <= data_beat & read_hold_error;
      axi_protocol_error <= (axi_bvalid & axi_bready & (axi_bid != '0))
                          | (axi_rvalid & axi_rready & ((axi_rid != '0) | !axi_rlast))
                          | (write_done & write_track_empty)
                          | (read_done & read_track_empty);
    end
  end

endmodule
