// ------------------------------------------------------------------
// mbm_queue_store.sv : banked queue store and bank scheduler
// ------------------------------------------------------------------

module mbm_queue_store
  import mbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  write_valid,
  input  logic [1:0]            write_net,
  input  logic [FLIT_WIDTH-1:0] write_flit,

  input  logic [NETWORKS-1:0]   read_demand,
  input  logic [NETWORKS-1:0]   read_spare,
  input  logic [NETWORKS-1:0]   take,
  input  logic [NETWORKS-1:0]   bypass,
  input  logic                  commit_req,
  input  logic                  rewind_req,

  output logic [FLIT_WIDTH-1:0] read_data [2],
  output logic [NETWORKS-1:0]   land_bank,
  output logic [NETWORKS-1:0]   land_hit,
  output logic [NETWORKS-1:0]   land_hit_if_take,
  output logic [NETWORKS-1:0]   land_hit_if_hold,
  output logic [2:0]            transit [NETWORKS],
  output logic [NETWORKS-1:0]   store_idle
);

  localparam int INDEX_WIDTH = 8;
  localparam int PTR_WIDTH   = INDEX_WIDTH + 1;
  localparam int ADDR_WIDTH  = $clog2(BANK_ENTRIES);
  localparam int HALF        = FLIT_WIDTH / 2;

  localparam int REGION_SIZE [NETWORKS] = '{REQ_REGION, FWD_REGION, RSP_REGION};
  localparam logic [ADDR_WIDTH-1:0] BANK_BASE [NETWORKS] = '{
    ADDR_WIDTH'(0),
    ADDR_WIDTH'(REQ_REGION / 2),
    ADDR_WIDTH'((REQ_REGION + FWD_REGION) / 2)
  };

  // The top pointer bit toggles at each wrap of the region
  function automatic logic [PTR_WIDTH-1:0] advance(input logic [PTR_WIDTH-1:0] pointer, input int size);
    logic                   wrap;
    logic [INDEX_WIDTH-1:0] index;
    wrap  = pointer[INDEX_WIDTH];
    index = pointer[INDEX_WIDTH-1:0];
    if (index == INDEX_WIDTH'(size - 1)) begin
      advance = {!wrap, INDEX_WIDTH'(0)};
    end else begin
      advance = {wrap, index + 1'b1};
    end
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] bank_address(input logic [PTR_WIDTH-1:0] pointer, input logic [ADDR_WIDTH-1:0] base);
    bank_address = base + ADDR_WIDTH'(pointer[INDEX_WIDTH-1:1]);
  endfunction

  // ----------------------------------------------------------------
  // Region pointers
  // ----------------------------------------------------------------

  // The land pointer is the next entry that the look-ahead takes. The
  // commit pointer is the oldest uncommitted request, where a rewind
  // restarts the request reads. Pointers carry a wrap bit, so a full
  // region, whose read and write indices are equal, is not read as empty.
  logic [PTR_WIDTH-1:0] write_ptr_q [NETWORKS];
  logic [PTR_WIDTH-1:0] read_ptr_q  [NETWORKS];
  logic [PTR_WIDTH-1:0] land_ptr_q  [NETWORKS];
  logic [PTR_WIDTH-1:0] commit_ptr_q;

  logic [NETWORKS-1:0]  unread;

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      unread[n]    = read_ptr_q[n] != write_ptr_q[n];
      land_bank[n] = land_ptr_q[n][0];
    end
  end

  // ----------------------------------------------------------------
  // Read pipeline tags
  // ----------------------------------------------------------------

  // Each bank stage keeps a valid bit and the owning network for the
  // address register, the SRAM output and the read-data register.
  logic [1:0] issue_valid_q;
  logic [1:0] issue_net_q [2];
  logic [1:0] sram_valid_q;
  logic [1:0] sram_net_q  [2];
  logic [1:0] data_valid_q;
  logic [1:0] data_net_q  [2];

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      transit[n] = '0;
      for (int b = 0; b < 2; b++) begin
        transit[n] = transit[n] + 3'(issue_valid_q[b] && issue_net_q[b] == 2'(n));
        transit[n] = transit[n] + 3'(sram_valid_q[b] && sram_net_q[b] == 2'(n));
        transit[n] = transit[n] + 3'(data_valid_q[b] && data_net_q[b] == 2'(n));
      end
      land_hit[n]   = data_valid_q[land_bank[n]] && data_net_q[land_bank[n]] == 2'(n);
      store_idle[n] = !unread[n] && transit[n] == '0;
    end
  end

  // ----------------------------------------------------------------
  // Held data and drops
  // ----------------------------------------------------------------

  // A read-data register whose item the look-ahead cannot take yet is
  // held. When another read lands on that bank, the owner drops every
  // item it has in transit and reads them again from the land pointer.
  logic [1:0]          taken;
  logic [NETWORKS-1:0] drop;
  logic [3:0]          kill;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken[b] = 1'b0;
      for (int n = 0; n < NETWORKS; n++) begin
        if (take[n] && land_bank[n] == b[0]) begin
          taken[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      drop[n] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (data_valid_q[b] && data_net_q[b] == 2'(n) && !taken[b] && sram_valid_q[b]) begin
          drop[n] = 1'b1;
        end
      end
    end
    kill          = {1'b0, drop};
    kill[NET_REQ] = drop[NET_REQ] || rewind_req;
  end

  // ----------------------------------------------------------------
  // Bank scheduler
  // ----------------------------------------------------------------

  // An ingress write always wins its bank. Reads that the look-ahead
  // needs go ahead of spare reads that only fill the loop budget. Within
  // each kind, the network that last read a bank goes behind the others
  // there, so a steady stream of one network cannot hold off another.
  logic [1:0]          write_on;
  logic [NETWORKS-1:0] want;
  logic [NETWORKS-1:0] issued;
  logic [1:0]          read_on;
  logic [1:0]          read_net [2];

  // Per-network bank addresses, padded to the four net codes
  logic [3:0]            write_bank;
  logic [ADDR_WIDTH-1:0] write_address [4];
  logic [ADDR_WIDTH-1:0] read_address  [4];

  always_comb begin
    write_bank       = '0;
    write_address[3] = '0;
    read_address[3]  = '0;
    for (int n = 0; n < NETWORKS; n++) begin
      write_bank[n]    = write_ptr_q[n][0];
      write_address[n] = bank_address(write_ptr_q[n], BANK_BASE[n]);
      read_address[n]  = bank_address(read_ptr_q[n], BANK_BASE[n]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_on[b] = write_valid && write_bank[write_net] == b[0];
    end
  end

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      want[n] = (read_demand[n] || read_spare[n]) && unread[n] && !kill[n];
    end
  end

  // Read order per bank
  // order_q[b] holds one bit per pair of networks (0-1, 0-2, 1-2), set
  // when the lower network goes first on bank b. Reset gives request,
  // forward, reply.
  localparam int PAIRS = NETWORKS * (NETWORKS - 1) / 2;

  function automatic int pair(input int low, input int high);
    pair = low * (2 * NETWORKS - low - 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0]    order_q   [2];
  logic [NETWORKS-1:0] ahead     [2][NETWORKS];
  logic [NETWORKS-1:0] candidate [2];
  logic [NETWORKS-1:0] winner    [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < NETWORKS; i++) begin
        for (int j = 0; j < NETWORKS; j++) begin
          if (i < j) begin
            ahead[b][i][j] = order_q[b][pair(i, j)];
          end else if (i > j) begin
            ahead[b][i][j] = !order_q[b][pair(j, i)];
          end else begin
            ahead[b][i][j] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < NETWORKS; n++) begin
        candidate[b][n] = want[n] && read_ptr_q[n][0] == b[0];
      end
    end
  end

  always_comb begin
    issued = '0;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < NETWORKS; n++) begin
        winner[b][n] = candidate[b][n];
        for (int m = 0; m < NETWORKS; m++) begin
          if (m != n && candidate[b][m]
              && ((read_demand[m] && !read_demand[n])
                  || (read_demand[m] == read_demand[n] && ahead[b][m][n]))) begin
            winner[b][n] = 1'b0;
          end
        end
      end
      read_on[b]  = !write_on[b] && candidate[b] != '0;
      read_net[b] = '0;
      for (int n = 0; n < NETWORKS; n++) begin
        if (winner[b][n]) begin
          read_net[b] = 2'(n);
        end
        if (winner[b][n] && !write_on[b]) begin
          issued[n] = 1'b1;
        end
      end
    end
  end

  // Read address from the one-hot winner
  logic [ADDR_WIDTH-1:0] winner_address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      winner_address[b] = '0;
      for (int n = 0; n < NETWORKS; n++) begin
        if (winner[b][n]) begin
          winner_address[b] = winner_address[b] | read_address[n];
        end
      end
    end
  end

  // The winner goes behind every other network on its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        order_q[b] <= '1;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < NETWORKS; i++) begin
          for (int j = i + 1; j < NETWORKS; j++) begin
            if (read_on[b] && winner[b][i]) begin
              order_q[b][pair(i, j)] <= 1'b0;
            end else if (read_on[b] && winner[b][j]) begin
              order_q[b][pair(i, j)] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Pointer update
  // ----------------------------------------------------------------

  logic [PTR_WIDTH-1:0] land_ptr_next [NETWORKS];
  logic [PTR_WIDTH-1:0] read_ptr_next [NETWORKS];
  logic [PTR_WIDTH-1:0] commit_ptr_next;

  // A spill or NAK commit can meet the blocked outcome of a refilled
  // request, so the rewind goes to the commit pointer after this cycle.
  assign commit_ptr_next = commit_req ? advance(commit_ptr_q, REQ_REGION) : commit_ptr_q;

  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      land_ptr_next[n] = land_ptr_q[n];
      read_ptr_next[n] = read_ptr_q[n];
      if (take[n] || bypass[n]) begin
        land_ptr_next[n] = advance(land_ptr_q[n], REGION_SIZE[n]);
      end
      if (issued[n] || bypass[n]) begin
        read_ptr_next[n] = advance(read_ptr_q[n], REGION_SIZE[n]);
      end
      if (drop[n]) begin
        read_ptr_next[n] = land_ptr_next[n];
      end
    end
    if (rewind_req) begin
      land_ptr_next[NET_REQ] = commit_ptr_next;
      read_ptr_next[NET_REQ] = commit_ptr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < NETWORKS; n++) begin
        write_ptr_q[n] <= '0;
        read_ptr_q[n]  <= '0;
        land_ptr_q[n]  <= '0;
      end
      commit_ptr_q <= '0;
    end else begin
      for (int n = 0; n < NETWORKS; n++) begin
        if (write_valid && write_net == 2'(n)) begin
          write_ptr_q[n] <= advance(write_ptr_q[n], REGION_SIZE[n]);
        end
        read_ptr_q[n] <= read_ptr_next[n];
        land_ptr_q[n] <= land_ptr_next[n];
      end
      commit_ptr_q <= commit_ptr_next;
    end
  end

  // ----------------------------------------------------------------
  // Tag update
  // ----------------------------------------------------------------

  logic [1:0] data_valid_next;
  logic [1:0] data_net_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (sram_valid_q[b]) begin
        data_valid_next[b] = !kill[sram_net_q[b]];
        data_net_next[b]   = sram_net_q[b];
      end else begin
        data_valid_next[b] = data_valid_q[b] && !taken[b] && !kill[data_net_q[b]];
        data_net_next[b]   = data_net_q[b];
      end
    end
  end

  // Next-cycle hit on the land bank, for a look-ahead that takes its
  // item now and for one that does not. Both come from registers only,
  // so the pop selects between them as the last step.
  always_comb begin
    for (int n = 0; n < NETWORKS; n++) begin
      logic this_bank;
      logic other_bank;
      logic mine_data [2];
      logic mine_sram [2];
      logic drop_if_hold;

      this_bank  = land_bank[n];
      other_bank = !land_bank[n];
      for (int b = 0; b < 2; b++) begin
        mine_data[b] = data_valid_q[b] && data_net_q[b] == 2'(n);
        mine_sram[b] = sram_valid_q[b] && sram_net_q[b] == 2'(n);
      end
      drop_if_hold = (mine_data[0] && sram_valid_q[0]) || (mine_data[1] && sram_valid_q[1]);

      land_hit_if_take[n] = sram_valid_q[other_bank] ? mine_sram[other_bank] : mine_data[other_bank];
      land_hit_if_hold[n] = !drop_if_hold
                         && (sram_valid_q[this_bank] ? mine_sram[this_bank] : mine_data[this_bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= '0;
      sram_valid_q  <= '0;
      data_valid_q  <= '0;
      for (int b = 0; b < 2; b++) begin
        issue_net_q[b] <= '0;
        sram_net_q[b]  <= '0;
        data_net_q[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        issue_valid_q[b] <= read_on[b];
        issue_net_q[b]   <= read_net[b];
        sram_valid_q[b]  <= issue_valid_q[b] && !kill[issue_net_q[b]];
        sram_net_q[b]    <= issue_net_q[b];
        data_valid_q[b]  <= data_valid_next[b];
        data_net_q[b]    <= data_net_next[b];
      end
    end
  end

  // ----------------------------------------------------------------
  // Bank input registers
  // ----------------------------------------------------------------

  logic [1:0]            enable_q;
  logic [1:0]            write_q;
  logic [ADDR_WIDTH-1:0] address_q [2];
  logic [FLIT_WIDTH-1:0] write_data_q [2];
  logic [1:0]            write_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q  <= '0;
      for (int b = 0; b < 2; b++) begin
        address_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b] <= write_on[b] || read_on[b];
        write_q[b]  <= write_on[b];
        if (write_on[b]) begin
          address_q[b] <= write_address[write_net];
        end else begin
          address_q[b] <= winner_address[b];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_write_data
    mbm_clock_gate u_write_data_gate (
      .clk       (clk),
      .enable    (write_on[b]),
      .scan_en   (scan_en),
      .gated_clk (write_data_clk[b])
    );

    logic [FLIT_WIDTH-1:0] data_q;

    always_ff @(posedge write_data_clk[b]) begin
      data_q <= write_flit;
    end

    assign write_data_q[b] = data_q;
  end

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

  // test_mode holds every macro disabled, so scan shift cannot write
  // the arrays through the scanned bank registers.
  logic [1:0]            bank_enable;
  logic [FLIT_WIDTH-1:0] bank_data [2];
  logic [1:0]            read_data_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = enable_q[b] && !test_mode;

    mbm_sram_256x64 u_sram_low (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (write_q[b]),
      .address    (address_q[b]),
      .write_data (write_data_q[b][HALF-1:0]),
      .read_data  (bank_data[b][HALF-1:0])
    );

    mbm_sram_256x64 u_sram_high (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (write_q[b]),
      .address    (address_q[b]),
      .write_data (write_data_q[b][FLIT_WIDTH-1:HALF]),
      .read_data  (bank_data[b][FLIT_WIDTH-1:HALF])
    );

    mbm_clock_gate u_read_data_gate (
      .clk       (clk),
      .enable    (sram_valid_q[b]),
      .scan_en   (scan_en),
      .gated_clk (read_data_clk[b])
    );

    logic [FLIT_WIDTH-1:0] data_q;

    always_ff @(posedge read_data_clk[b]) begin
      data_q <= bank_data[b];
    end

    assign read_data[b] = data_q;
  end

endmodule
