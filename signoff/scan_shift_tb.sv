// ------------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain in the netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int  TAIL   = 600;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  // Functional inputs held at rest
  kava_rbe dut (
    .sv0_tvalid (1'b0),
    .sv0_tready (),
    .sv0_tdata  (64'd0),
    .sv0_tuser  (16'd0),
    .sv0_tlast  (1'b0),
    .sv1_tvalid (1'b0),
    .sv1_tready (),
    .sv1_tdata  (64'd0),
    .sv1_tuser  (16'd0),
    .sv1_tlast  (1'b0),
    .rc_tvalid  (),
    .rc_tready  (1'b0),
    .rc_tdata   (),
    .rc_tuser   (),
    .rc_tlast   (),
    .rq_valid   (),
    .rq_ready   (1'b0),
    .rq_data    (),
    .bu_valid   (1'b0),
    .bu_ready   (),
    .bu_data    (32'd0),
    .rp_req     (1'b0),
    .rp_we      (1'b0),
    .rp_addr    (12'd0),
    .rp_wdata   (32'd0),
    .rp_ack     (),
    .rp_rdata   (),
    .rp_irq     (),
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks come from the tester's one source in shift mode.
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  int          length [CHAINS];
  int          longest;
  int          shortest;
  int          compared;
  int          seed;
  string       design_name;
  logic [15:0] applied [$];

  // ------------------------------------------------------------------ lengths
  initial begin
    longest  = 0;
    shortest = 1 << 30;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("design=%s", design_name)) design_name = "kava_rbe";
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL %s: no length for chain %0d", design_name, chain);
      longest  = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
  end

  // ------------------------------------------------------------------ shift
  // Each bit is driven at the falling edge and taken by the first flop at
  // the next rising edge. A bit driven in cycle k leaves a chain of L flops
  // in cycle k + L, inverted when L is odd, because the scan flops store the
  // inverse of SI.
  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 16'd0;
    compared  = 0;
    #0.001;
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = cycle - length[chain];
        if (source < 0) continue;
        expected = applied[source][chain] ^ length[chain][0];
        if (scan_out[chain] !== expected)
          $fatal(1, "SCAN SHIFT FAIL %s: chain %0d of %0d flops: scan_out %b, expected %b, cycle %0d",
                 design_name, chain, length[chain], scan_out[chain], expected, cycle);
        compared++;
      end
      scan_in = 16'($urandom);
      applied.push_back(scan_in);
    end
    $display("SCAN SHIFT PASS %s: %0d chains of %0d to %0d flops, %0d bits compared at %0.0f MHz",
             design_name, CHAINS, shortest, longest, compared, 1000.0 / PERIOD);
    $finish;
  end

endmodule
