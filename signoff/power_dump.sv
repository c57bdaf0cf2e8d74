// ------------------------------------------------------------------------------
// power_dump.sv
// Net activity of the netlist for power
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// Only the nets of the flat netlist are dumped, not the inside of each cell.
module power_dump;

  string file;

  initial begin
    if (!$value$plusargs("dump=%s", file))
      $fatal(1, "power_dump: no +dump file");
    $dumpfile(file);
    $dumpvars(1, kava_rbe_tb.dut);
  end

endmodule
