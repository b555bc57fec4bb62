// ------------------------------------------------------------------
// mbm_apb_master.sv : APB master for register access
// ------------------------------------------------------------------

module mbm_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import mbm_ref_pkg::*;
  import mbm_bench_pkg::*;

  localparam int WAIT_LIMIT = 400;

  mbm_random rng;
  int        timeouts;

  initial begin
    rng      = stream_generator(STREAM_APB);
    paddr    = '0;
    psel     = 1'b0;
    penable  = 1'b0;
    pwrite   = 1'b0;
    pwdata   = '0;
    timeouts = 0;
  end

  // One transfer; returns 0 in done when it never completes
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit done);
    int waited;
    @(posedge pclk);
    paddr   <= address;
    pwrite  <= write;
    pwdata  <= write ? data : rng.word();
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!(pready === 1'b1) && waited < WAIT_LIMIT);
    done      = (pready === 1'b1);
    read_data = prdata;
    error     = (pslverr === 1'b1);
    psel    <= 1'b0;
    penable <= 1'b0;
    if (!done)
      timeouts++;
  endtask

endmodule
