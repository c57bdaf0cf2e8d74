// ------------------------------------------------------------------------------
// port_monitor.sv
// Bitmap port grants of the scanner, cycle by cycle
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside kava_rbe_tb. It writes one line for each core cycle in
// which an update handshake or a grant of the bitmap port happens.
module port_monitor;

  longint cycle;
  int     file;
  string  name;

  initial begin
    cycle = 0;
    if (!$value$plusargs("events=%s", name))
      $fatal(1, "port_monitor: no +events file");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "port_monitor: cannot open %s", name);
  end

  always @(posedge kava_rbe_tb.core_clk) begin
    cycle++;
    if ((kava_rbe_tb.bu_valid & kava_rbe_tb.bu_ready) | kava_rbe_tb.dut.u_scanner.take_bu
        | kava_rbe_tb.dut.u_scanner.take_bmc | kava_rbe_tb.dut.u_scanner.take_clr)
      $fwrite(file, "%0d %0.3f handshake=%b update=%b command=%b clear=%b commands_on=%b command_count=%0d\n",
              cycle, $realtime, kava_rbe_tb.bu_valid & kava_rbe_tb.bu_ready,
              kava_rbe_tb.dut.u_scanner.take_bu, kava_rbe_tb.dut.u_scanner.take_bmc,
              kava_rbe_tb.dut.u_scanner.take_clr, kava_rbe_tb.commands_on, kava_rbe_tb.command_count);
  end

endmodule
