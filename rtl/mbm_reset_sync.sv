// ------------------------------------------------------------------
// mbm_reset_sync.sv : reset synchronizer with test bypass
// ------------------------------------------------------------------

module mbm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic released
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The test bypass hands the reset pin straight to the core in scan modes
  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // Second stage without the bypass, for the output enables
  assign released = stage2;

endmodule
