// ------------------------------------------------------------------------------
// port_monitor.sv
// Bitmap port grants of the scanner, cycle by cycle
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside kava_rbe_tb. It writes one line for each core cycle in
// which an update handshake or a grant of the bitmap port happens, with the
// cycles that a granted command waited for the port.
module port_monitor;

  longint cycle;
  int     file;
  int     command_wait;
  int     waited;
  bit     turn;
  bit     passed;
  string  name;

  initial begin
    cycle        = 0;
    command_wait = 0;
    passed       = 1'b0;
    if (!$value$plusargs("events=%s", name))
      $fatal(1, "port_monitor: no +events file");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "port_monitor: cannot open %s", name);
  end

  // A granted command's wait, and whether an update took the port while it
  // waited, which gives it the command turn
  always @(posedge kava_rbe_tb.core_clk) begin
    cycle++;
    waited = kava_rbe_tb.dut.u_scanner.take_bmc ? command_wait : 0;
    turn   = kava_rbe_tb.dut.u_scanner.take_bmc & passed;
    if (kava_rbe_tb.dut.u_scanner.bmc_valid & ~kava_rbe_tb.dut.u_scanner.take_bmc) begin
      command_wait++;
      passed = passed | kava_rbe_tb.dut.u_scanner.take_bu;
    end else begin
      command_wait = 0;
      passed       = 1'b0;
    end
    if ((kava_rbe_tb.bu_valid & kava_rbe_tb.bu_ready) | kava_rbe_tb.dut.u_scanner.take_bu
        | kava_rbe_tb.dut.u_scanner.take_bmc | kava_rbe_tb.dut.u_scanner.take_clr)
      $fwrite(file, "%0d %0.3f handshake=%b update=%b command=%b clear=%b commands_on=%b command_count=%0d command_wait=%0d turn=%b held=%b\n",
              cycle, $realtime, kava_rbe_tb.bu_valid & kava_rbe_tb.bu_ready,
              kava_rbe_tb.dut.u_scanner.take_bu, kava_rbe_tb.dut.u_scanner.take_bmc,
              kava_rbe_tb.dut.u_scanner.take_clr, kava_rbe_tb.commands_on, kava_rbe_tb.command_count, waited, turn,
              kava_rbe_tb.dut.u_scanner.bu_pending);
  end

endmodule
