// ------------------------------------------------------------------
// mbm_apb_regs.sv : APB slave and register file
// ------------------------------------------------------------------

module mbm_apb_regs
  import mbm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  pclk,
  input  logic                                  prst,
  input  logic                                  apb_reset_level,
  input  logic [APB_ADDR_WIDTH-1:0]             apb_paddr,
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,

  output logic                                  cfg_spill_enable,
  output logic [3:0]                            cfg_retry_limit,
  output logic [7:0]                            cfg_backoff,
  output logic [PORTS-1:0][AXI_ADDR_WIDTH-5:0]  ring_base,
  output logic [PORTS-1:0][$clog2(RING_MAX):0]  ring_size,
  output logic [PORTS-1:0]                      ring_restart,

  input  logic [7:0]                            pool_count,
  input  logic [PORTS-1:0]                      ring_busy,
  input  logic [PORTS-1:0]                      flit_error,
  input  logic                                  reply_no_slot,
  input  logic                                  release_no_slot,
  input  logic                                  spill_write_error,
  input  logic                                  spill_read_error,
  input  logic                                  forward_blocked,
  input  logic                                  axi_protocol_error
);

  localparam int SIZE_WIDTH   = $clog2(RING_MAX) + 1;
  localparam int STATUS_WIDTH = 7;

  // Offsets
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_CTRL      = 12'h000;
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_RETRY     = 12'h004;
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_STATUS    = 12'h008;
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_POOL      = 12'h00C;
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_RING_BUSY = 12'h010;
  localparam logic [APB_ADDR_WIDTH-1:0] ADDR_RING      = 12'h100;

  // ================================================================
  // APB side (pclk)
  // ================================================================

  logic                      request_toggle;
  logic                      request_wait;
  logic [APB_ADDR_WIDTH-1:0] request_addr;
  logic                      request_write;
  logic [31:0]               request_data;
  logic                      acknowledge_sync;
  logic                      core_reset_sync;
  logic [31:0]               response_data;
  logic                      response_error;
  logic                      apb_start;

  logic                      acknowledge_toggle;

  mbm_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  mbm_sync u_core_reset_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (rst),
    .sync_out (core_reset_sync)
  );

  // A new request waits until the last one is acknowledged
  assign apb_start = apb_psel & apb_penable & !apb_pready & !request_wait
                   & (acknowledge_sync == request_toggle);

  always_ff @(posedge pclk) begin
    if (apb_start && !core_reset_sync) begin
      request_addr  <= apb_paddr;
      request_write <= apb_pwrite;
      request_data  <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      request_toggle <= 1'b0;
      request_wait   <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_start && core_reset_sync) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (apb_start) begin
        request_toggle <= !request_toggle;
        request_wait   <= 1'b1;
      end else if (request_wait && (acknowledge_sync == request_toggle)) begin
        request_wait <= 1'b0;
        apb_pready   <= 1'b1;
        apb_pslverr  <= response_error;
        apb_prdata   <= response_data;
      end
    end
  end

  // ================================================================
  // Handshake (clk)
  // ================================================================

  logic apb_reset_core;
  logic request_sync;
  logic request_seen;
  logic access;

  // Reset level of the APB side, used before the pclk logic leaves reset
  mbm_sync u_apb_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (apb_reset_level),
    .sync_out (apb_reset_core)
  );

  mbm_sync u_request_sync (
    .clk      (clk),
    .rst      (apb_reset_core),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign access = !apb_reset_core & (request_sync != request_seen);

  // Requests seen in a core reset are acknowledged with an error, so that
  // the handshake belongs to the APB reset alone.
  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      request_seen       <= request_sync;
      acknowledge_toggle <= request_sync;
    end
  end

  // ================================================================
  // Register file (clk)
  // ================================================================

  logic                      ring_address;
  logic [$clog2(PORTS)-1:0]  ring_port;
  logic                      ring_size_address;
  logic                      mapped;
  logic                      refused;
  logic                      write_ctrl;
  logic                      write_retry;
  logic                      write_status;
  logic [PORTS-1:0]          write_base;
  logic [PORTS-1:0]          write_size;
  logic [STATUS_WIDTH-1:0]   status;
  logic [STATUS_WIDTH-1:0]   status_set;
  logic [31:0]               read_value;
  logic [SIZE_WIDTH-1:0]     size_value;

  // Decode
  assign ring_address      = (request_addr[APB_ADDR_WIDTH-1:6] == ADDR_RING[APB_ADDR_WIDTH-1:6])
                           & (request_addr[1:0] == 2'b00);
  assign ring_port         = request_addr[5:3];
  assign ring_size_address = request_addr[2];

  always_comb begin
    mapped = ring_address;
    case (request_addr)
      ADDR_CTRL,
      ADDR_RETRY,
      ADDR_STATUS,
      ADDR_POOL,
      ADDR_RING_BUSY: mapped = 1'b1;
      default:        ;
    endcase
  end

  // Ring writes are refused while any ring holds entries
  assign refused      = !mapped | (request_write & ring_address & (ring_busy != '0));
  assign write_ctrl   = access & !rst & request_write & (request_addr == ADDR_CTRL);
  assign write_retry  = access & !rst & request_write & (request_addr == ADDR_RETRY);
  assign write_status = access & !rst & request_write & (request_addr == ADDR_STATUS);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_base[p] = access & !rst & !refused & request_write & ring_address
                    & !ring_size_address & (ring_port == $clog2(PORTS)'(p));
      write_size[p] = access & !rst & !refused & request_write & ring_address
                    & ring_size_address & (ring_port == $clog2(PORTS)'(p));
    end
  end

  assign size_value = (request_data[SIZE_WIDTH-1:0] > SIZE_WIDTH'(RING_MAX))
                    ? SIZE_WIDTH'(RING_MAX) : request_data[SIZE_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_spill_enable <= 1'b0;
      cfg_retry_limit  <= RETRY_LIMIT_RESET;
      cfg_backoff      <= BACKOFF_RESET;
      ring_size        <= '0;
      ring_restart     <= '0;
    end else begin
      ring_restart     <= write_base | write_size;
      if (write_ctrl) begin
        cfg_spill_enable <= request_data[0];
      end
      if (write_retry) begin
        cfg_retry_limit <= request_data[3:0];
        cfg_backoff     <= request_data[15:8];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (write_size[p]) begin
          ring_size[p] <= size_value;
        end
      end
    end
  end

  // Ring bases
  for (genvar p = 0; p < PORTS; p++) begin : g_base
    logic base_clk;

    mbm_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | write_base[p]),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    logic [AXI_ADDR_WIDTH-5:0] base;

    always_ff @(posedge base_clk) begin
      if (rst) begin
        base <= '0;
      end else begin
        base <= request_data[31:4];
      end
    end

    assign ring_base[p] = base;
  end

  // Sticky status
  assign status_set = {axi_protocol_error,
                       forward_blocked,
                       spill_read_error,
                       spill_write_error,
                       flit_error != '0,
                       release_no_slot,
                       reply_no_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~(write_status ? request_data[STATUS_WIDTH-1:0] : '0)) | status_set;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (ring_address) begin
      if (ring_size_address) begin
        read_value[SIZE_WIDTH-1:0] = ring_size[ring_port];
      end else begin
        read_value[31:4] = ring_base[ring_port];
      end
    end else begin
      case (request_addr)
        ADDR_CTRL:      read_value[0]                = cfg_spill_enable;
        ADDR_RETRY:     read_value                   = {16'h0, cfg_backoff, 4'h0, cfg_retry_limit};
        ADDR_STATUS:    read_value[STATUS_WIDTH-1:0] = status;
        ADDR_POOL:      read_value[7:0]              = pool_count;
        ADDR_RING_BUSY: read_value[PORTS-1:0]        = ring_busy;
        default:        ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (access) begin
      response_data  <= (rst | refused) ? '0 : read_value;
      response_error <= rst | refused;
    end
  end

endmodule
