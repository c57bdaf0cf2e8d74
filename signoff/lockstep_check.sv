// ------------------------------------------------------------------------------
// lockstep_check.sv
// Output ports of two releases, cycle by cycle
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// The reference copy and both release names come from a file listed ahead of
// this one, when there is one. Without it the pair is 5.0 against 4.0.
`ifndef LOCKSTEP_REFERENCE
`define LOCKSTEP_REFERENCE    release40_kava_rbe
`define LOCKSTEP_INSTANCE     u_release40
`define LOCKSTEP_NEW_RELEASE  "release 5.0"
`define LOCKSTEP_OLD_RELEASE  "release 4.0"
`endif
`define LOCKSTEP_QUOTE(text) `"text`"

// Bound into kava_rbe, so the reference copy sees the nets of the block's own
// input ports. Its modules carry a prefix, given by make.
module lockstep_check #(
  parameter int ACC_ENTRIES = 16
) (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic        sv0_tvalid,
  input logic [63:0] sv0_tdata,
  input logic [15:0] sv0_tuser,
  input logic        sv0_tlast,
  input logic        sv1_tvalid,
  input logic [63:0] sv1_tdata,
  input logic [15:0] sv1_tuser,
  input logic        sv1_tlast,
  input logic        rc_tready,
  input logic        rq_ready,
  input logic        bu_valid,
  input logic [31:0] bu_data,
  input logic        rp_req,
  input logic        rp_we,
  input logic [11:0] rp_addr,
  input logic [31:0] rp_wdata,

  input logic        sv0_tready,
  input logic        sv1_tready,
  input logic        rc_tvalid,
  input logic [63:0] rc_tdata,
  input logic [27:0] rc_tuser,
  input logic        rc_tlast,
  input logic        rq_valid,
  input logic [47:0] rq_data,
  input logic        bu_ready,
  input logic        rp_ack,
  input logic [31:0] rp_rdata,
  input logic        rp_irq,
  input logic [15:0] scan_out
);

  // ---------------------------------------------------------------- reference copy
  logic        ref_sv0_tready;
  logic        ref_sv1_tready;
  logic        ref_rc_tvalid;
  logic [63:0] ref_rc_tdata;
  logic [27:0] ref_rc_tuser;
  logic        ref_rc_tlast;
  logic        ref_rq_valid;
  logic [47:0] ref_rq_data;
  logic        ref_bu_ready;
  logic        ref_rp_ack;
  logic [31:0] ref_rp_rdata;
  logic        ref_rp_irq;
  logic [15:0] ref_scan_out;

  `LOCKSTEP_REFERENCE #(
    .ACC_ENTRIES (ACC_ENTRIES)
  ) `LOCKSTEP_INSTANCE (
    .sv0_tvalid (sv0_tvalid),
    .sv0_tready (ref_sv0_tready),
    .sv0_tdata  (sv0_tdata),
    .sv0_tuser  (sv0_tuser),
    .sv0_tlast  (sv0_tlast),
    .sv1_tvalid (sv1_tvalid),
    .sv1_tready (ref_sv1_tready),
    .sv1_tdata  (sv1_tdata),
    .sv1_tuser  (sv1_tuser),
    .sv1_tlast  (sv1_tlast),
    .rc_tvalid  (ref_rc_tvalid),
    .rc_tready  (rc_tready),
    .rc_tdata   (ref_rc_tdata),
    .rc_tuser   (ref_rc_tuser),
    .rc_tlast   (ref_rc_tlast),
    .rq_valid   (ref_rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (ref_rq_data),
    .bu_valid   (bu_valid),
    .bu_ready   (ref_bu_ready),
    .bu_data    (bu_data),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (ref_rp_ack),
    .rp_rdata   (ref_rp_rdata),
    .rp_irq     (ref_rp_irq),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  // ---------------------------------------------------------------- compared ports
  // Every output, packed in the order of the tables, the first port in the
  // lowest bits. The last three are the register port, sampled on cfg_clk.
  localparam int    PORTS          = 13;
  localparam int    PACKED         = 196;
  localparam string NAME   [PORTS] = '{"sv0_tready", "sv1_tready", "rc_tvalid", "rc_tdata", "rc_tuser", "rc_tlast",
                                       "rq_valid", "rq_data", "bu_ready", "scan_out",
                                       "rp_ack", "rp_rdata", "rp_irq"};
  localparam int    WIDTH  [PORTS] = '{1, 1, 1, 64, 28, 1, 1, 48, 1, 16, 1, 32, 1};
  localparam bit    ON_CFG [PORTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};

  logic [PACKED-1:0] ports_new;
  logic [PACKED-1:0] ports_old;

  assign ports_new = {rp_irq, rp_rdata, rp_ack, scan_out, bu_ready, rq_data, rq_valid,
                      rc_tlast, rc_tuser, rc_tdata, rc_tvalid, sv1_tready, sv0_tready};
  assign ports_old = {ref_rp_irq, ref_rp_rdata, ref_rp_ack, ref_scan_out, ref_bu_ready, ref_rq_data, ref_rq_valid,
                      ref_rc_tlast, ref_rc_tuser, ref_rc_tdata, ref_rc_tvalid, ref_sv1_tready, ref_sv0_tready};

  // ---------------------------------------------------------------- run record
  // With +lockstep_report a run goes on past a mismatch and ends with the
  // count and first value of each port's differing samples.
  int          offset    [PORTS];
  logic [63:0] last      [PORTS];
  longint      changes   [PORTS];
  longint      unknown   [PORTS];
  longint      differ    [PORTS];
  realtime     first_at  [PORTS];
  logic [63:0] first_new [PORTS];
  logic [63:0] first_old [PORTS];
  longint      core_edges;
  longint      cfg_edges;
  int          mismatches;
  realtime     core_done;
  realtime     cfg_done;
  bit          report;

  initial begin
    int position;
    position = 0;
    for (int i = 0; i < PORTS; i++) begin
      offset[i]  = position;
      position  += WIDTH[i];
      changes[i] = 0;
      unknown[i] = 0;
      differ[i]  = 0;
    end
    if (position != PACKED)
      $fatal(1, "LOCKSTEP port table holds %0d bits, expected %0d", position, PACKED);
    core_edges = 0;
    cfg_edges  = 0;
    mismatches = 0;
    core_done  = -1.0;
    cfg_done   = -1.0;
    report     = $test$plusargs("lockstep_report");
    $display("LOCKSTEP ARMED %m: %s kava_rbe against %s %s", `LOCKSTEP_NEW_RELEASE, `LOCKSTEP_OLD_RELEASE,
             `LOCKSTEP_QUOTE(`LOCKSTEP_INSTANCE));
  end

  function automatic logic [63:0] field(input logic [PACKED-1:0] ports, input int index);
    logic [63:0] value;
    value = '0;
    for (int bit_index = 0; bit_index < WIDTH[index]; bit_index++)
      value[bit_index] = ports[offset[index] + bit_index];
    return value;
  endfunction

  // ---------------------------------------------------------------- comparison
  // Values are taken as a receiver samples them at the edge, before the edge
  // acts. A port that is unknown while its domain is out of reset is counted
  // per port, because an unknown value matches an unknown value.
  function automatic void compare(input bit on_cfg, input bit first, input logic out_of_reset,
                                   input logic [PACKED-1:0] sample_new, input logic [PACKED-1:0] sample_old);
    logic [63:0] value_new;
    logic [63:0] value_old;
    string       clock;
    clock = on_cfg ? "cfg_clk" : "core_clk";
    for (int i = 0; i < PORTS; i++) begin
      if (ON_CFG[i] != on_cfg) continue;
      value_new = field(sample_new, i);
      value_old = field(sample_old, i);
      if (value_new !== value_old) begin
        mismatches++;
        if (differ[i] == 0) begin
          first_at[i]  = $realtime;
          first_new[i] = value_new;
          first_old[i] = value_old;
        end
        differ[i]++;
        if (!report)
          $display("LOCKSTEP MISMATCH %s at %0.3f ns on %s: %s %0d'h%0h, %s %0d'h%0h", NAME[i], $realtime, clock,
                   `LOCKSTEP_NEW_RELEASE, WIDTH[i], value_new, `LOCKSTEP_OLD_RELEASE, WIDTH[i], value_old);
      end
      if (!first && value_new !== last[i]) changes[i]++;
      if (out_of_reset === 1'b1 && $isunknown(value_new)) unknown[i]++;
      last[i] = value_new;
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    core_done = $realtime;
    compare(1'b0, core_edges == 1, $sampled(core_rst_n), $sampled(ports_new), $sampled(ports_old));
    if (mismatches > 0 && !report) $fatal(1, "LOCKSTEP STOP at the first mismatch");
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_done = $realtime;
    compare(1'b1, cfg_edges == 1, $sampled(cfg_rst_n), $sampled(ports_new), $sampled(ports_old));
    if (mismatches > 0 && !report) $fatal(1, "LOCKSTEP STOP at the first mismatch");
  end

  // ---------------------------------------------------------------- end of run
  // The bench can stop on an edge before the comparison of that edge has run,
  // when both see the same difference. That edge is compared here.
  final begin
    if ((mismatches == 0 || report) && core_clk === 1'b1 && $sampled(core_clk) === 1'b0
        && core_done != $realtime) begin
      core_edges++;
      compare(1'b0, core_edges == 1, $sampled(core_rst_n), $sampled(ports_new), $sampled(ports_old));
    end
    if ((mismatches == 0 || report) && cfg_clk === 1'b1 && $sampled(cfg_clk) === 1'b0
        && cfg_done != $realtime) begin
      cfg_edges++;
      compare(1'b1, cfg_edges == 1, $sampled(cfg_rst_n), $sampled(ports_new), $sampled(ports_old));
    end
    for (int i = 0; i < PORTS; i++)
      $display("LOCKSTEP PORT %s %0d changes, %0d unknown samples out of reset", NAME[i], changes[i], unknown[i]);
    for (int i = 0; report && i < PORTS; i++)
      if (differ[i] == 0)
        $display("LOCKSTEP DIFFER %s 0 cycles", NAME[i]);
      else
        $display("LOCKSTEP DIFFER %s %0d cycles, first at %0.3f ns on %s: %s %0d'h%0h, %s %0d'h%0h", NAME[i],
                 differ[i], first_at[i], ON_CFG[i] ? "cfg_clk" : "core_clk", `LOCKSTEP_NEW_RELEASE, WIDTH[i],
                 first_new[i], `LOCKSTEP_OLD_RELEASE, WIDTH[i], first_old[i]);
    $display("LOCKSTEP SUMMARY %0d core_clk edges, %0d cfg_clk edges, %0d mismatches", core_edges, cfg_edges,
             mismatches);
  end

endmodule

bind kava_rbe lockstep_check #(
  .ACC_ENTRIES (ACC_ENTRIES)
) u_lockstep (.*);
