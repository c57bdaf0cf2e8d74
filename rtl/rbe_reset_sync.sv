// ------------------------------------------------------------------------------
// rbe_reset_sync.sv
// Two-flop reset synchronizer
// ------------------------------------------------------------------------------

module rbe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;
  logic held;

  always_ff @(posedge clk) begin
    stage <= rst_n;
    held  <= stage;
  end

  // The tester sets the reset through the scan chain, so the pin never
  // bypasses the synchronizer and reaches no other register.
  assign rst = ~held;

endmodule
