// ------------------------------------------------------------------------------
// rbe_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------------------

module rbe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage;
  logic held;

  always_ff @(posedge clk) begin
    stage <= rst_n;
    held  <= stage;
  end

  // capture mode takes reset straight from the pin
  assign rst = test_mode ? ~rst_n : ~held;

endmodule
