// ------------------------------------------------------------------
// mbm_pkg.sv : message buffer manager parameters and flit fields
// ------------------------------------------------------------------

package mbm_pkg;

  // Sizes
  localparam int FLIT_WIDTH        = 128;
  localparam int PORTS             = 8;
  localparam int COLUMNS           = PORTS / 2;
  localparam int NETWORKS          = 3;
  localparam int LOOKAHEAD_DEPTH   = 6;
  localparam int REQ_REGION        = 192;
  localparam int FWD_REGION        = 128;
  localparam int RSP_REGION        = 192;
  localparam int STORE_ENTRIES     = 512;
  localparam int BANK_ENTRIES      = 256;
  localparam int REPLY_SLOTS       = 192;
  localparam int SLOT_QUOTA        = 24;
  localparam int INFLIGHT_MAX      = 8;
  localparam int REFILL_DEPTH      = 4;
  localparam int RING_MAX          = 64;
  localparam int DISPATCH_DEPTH    = 4;
  localparam int PORT_SCAN_CHAINS  = 4;
  localparam int TOP_SCAN_CHAINS   = 5;
  localparam int SCAN_CHAINS       = PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Network codes
  localparam logic [1:0] NET_REQ   = 2'd0;
  localparam logic [1:0] NET_FWD   = 2'd1;
  localparam logic [1:0] NET_RSP   = 2'd2;
  localparam logic [1:0] NET_ERR   = 2'd3;

  // Header fields
  localparam int NET_LSB           = 0;
  localparam int NET_MSB           = 1;
  localparam int SRC_LSB           = 2;
  localparam int SRC_MSB           = 5;
  localparam int DST_LSB           = 6;
  localparam int DST_MSB           = 9;
  localparam int TYPE_LSB          = 10;
  localparam int TYPE_MSB          = 13;
  localparam int TAG_LSB           = 14;
  localparam int TAG_MSB           = 25;
  localparam int HEADER_WIDTH      = 26;

  localparam logic [3:0] TYPE_NAK  = 4'hF;

  // Refill beat kinds
  localparam logic [1:0] REFILL_DATA = 2'd0;
  localparam logic [1:0] REFILL_NAK  = 2'd1;
  localparam logic [1:0] REFILL_DROP = 2'd2;
  localparam logic [1:0] REFILL_SKIP = 2'd3;

  // Register defaults
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;
  localparam logic [7:0] BACKOFF_RESET     = 8'd16;

  // AXI4 memory port
  localparam int AXI_ADDR_WIDTH    = 32;
  localparam int AXI_ID_WIDTH      = 4;

  // APB register port
  localparam int APB_ADDR_WIDTH    = 12;

endpackage
