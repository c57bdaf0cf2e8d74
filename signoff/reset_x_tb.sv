// ------------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset, from X
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CFG_PERIOD   = 4.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int  CORE_CYCLES  = 600;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        sv0_tready;
  logic        sv1_tready;
  logic        rc_tvalid;
  logic        rc_tlast;
  logic        rq_valid;
  logic        bu_ready;
  logic        rp_ack;
  logic        rp_irq;
  logic [15:0] scan_out;

  // Inputs idle, every valid and request low
  kava_rbe dut (
    .sv0_tvalid (1'b0),
    .sv0_tready (sv0_tready),
    .sv0_tdata  (64'd0),
    .sv0_tuser  (16'd0),
    .sv0_tlast  (1'b0),
    .sv1_tvalid (1'b0),
    .sv1_tready (sv1_tready),
    .sv1_tdata  (64'd0),
    .sv1_tuser  (16'd0),
    .sv1_tlast  (1'b0),
    .rc_tvalid  (rc_tvalid),
    .rc_tready  (1'b1),
    .rc_tdata   (),
    .rc_tuser   (),
    .rc_tlast   (rc_tlast),
    .rq_valid   (rq_valid),
    .rq_ready   (1'b1),
    .rq_data    (),
    .bu_valid   (1'b0),
    .bu_ready   (bu_ready),
    .bu_data    (32'd0),
    .rp_req     (1'b0),
    .rp_we      (1'b0),
    .rp_addr    (12'd0),
    .rp_wdata   (32'd0),
    .rp_ack     (rp_ack),
    .rp_rdata   (),
    .rp_irq     (rp_irq),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------ clocks
  // The core period comes from +period_ns, 1.0 ns unless given. The
  // configuration clock starts a third of a core period late, so that the
  // two clocks have no common edge.
  function automatic real core_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    return period;
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #(core_period() / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(core_period() / 3.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------ resets
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
  end

  // ------------------------------------------------------------------ checks
  // The outputs are defined from the third rising edge of their clock after
  // the reset pin falls, and are checked in the middle of every cycle from
  // then on. The first and last unknown times of each output go into the
  // verdict.
  int    core_edges = 0;
  int    cfg_edges  = 0;
  int    checks     = 0;
  real   first_unknown [string];
  real   last_unknown [string];
  string last_value [string];

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  task automatic check(input string name, input logic [15:0] value, input int width);
    if ($isunknown(value)) begin
      if (!first_unknown.exists(name)) first_unknown[name] = $realtime;
      last_unknown[name] = $realtime;
      last_value[name] = width == 1 ? "x" : $sformatf("%b", value);
    end
    checks++;
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      check("sv0_tready", 16'(sv0_tready), 1);
      check("sv1_tready", 16'(sv1_tready), 1);
      check("rc_tvalid", 16'(rc_tvalid), 1);
      check("rc_tlast", 16'(rc_tlast), 1);
      check("rq_valid", 16'(rq_valid), 1);
      check("bu_ready", 16'(bu_ready), 1);
      check("scan_out", scan_out, 16);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      check("rp_ack", 16'(rp_ack), 1);
      check("rp_irq", 16'(rp_irq), 1);
    end
  end

  // ------------------------------------------------------------------ verdict
  initial begin
    string design_name;
    string found;
    if (!$value$plusargs("design=%s", design_name)) design_name = "kava_rbe";
    repeat (CORE_CYCLES) @(posedge core_clk);
    if (first_unknown.size() == 0) begin
      $display("RESET X PASS %s: %0d checks of 9 control outputs, resets of %0.0f ns, core period %0.3f ns",
               design_name, checks, RESET_LENGTH, core_period());
      $finish;
    end
    found = "";
    foreach (first_unknown[name])
      found = {found, found == "" ? "" : ", ",
               $sformatf("%s %s from %0.1f to %0.1f ns", name, last_value[name], first_unknown[name],
                         last_unknown[name])};
    $fatal(1, "RESET X FAIL %s: %0d of 9 control outputs unknown after reset: %s", design_name,
           first_unknown.size(), found);
  end

endmodule
