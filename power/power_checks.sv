// ------------------------------------------------------------------------------
// power_checks.sv
// Held-value checks of the release 5.0 clock gates
// ------------------------------------------------------------------------------

// ---------------------------------------------------------------- scanner
// The scanner's stage registers load on every edge that its unit gate passes.
// An edge that release 4.0 passed and 5.0 holds back (a quiet cycle) leaves
// them stale until the next edge that passes. They must not be read while
// stale, no bitmap access may meet a closed unit gate, and a cycle with no
// work must find the gate shut, which only the power figure would see
// otherwise.
module rbe_scanner_power_check (
  input logic       clk,
  input logic       rst,
  input logic       busy,
  input logic       quiet,
  input logic       s1_valid,
  input logic       s2_valid,
  input logic       s3_valid,
  input logic       again_valid,
  input logic       ram_ce [2],
  input logic       clearing,
  input logic       w_valid,
  input logic [1:0] count_up,
  input logic [1:0] count_down,
  input logic       mismatch_valid,
  input logic       stopped,
  input logic       take_op,
  input logic       take_scan,
  input logic       scan_want,
  input logic       scan_want_next,
  input logic       scan_map,
  input logic       waiting_next,
  input logic       new_waiting,
  input logic       recent_waiting
);

  logic gate_before;
  logic gate_now;
  logic stale;

  assign gate_before = busy | rst;
  assign gate_now    = (busy & ~quiet) | rst;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      stale <= 1'b0;
    end else if (gate_now) begin
      stale <= 1'b0;
    end else if (gate_before) begin
      stale <= 1'b1;
    end
  end

  stage_read_fresh : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (s1_valid | s2_valid | s3_valid | again_valid) |-> !stale);

  double_map_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ram_ce[0] |-> gate_now);

  single_map_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ram_ce[1] |-> gate_now);

  // A cycle with no work, taken from the scanner's own state rather than
  // from its quiet term, must find the unit gate shut.
  logic no_work;

  assign no_work = ~clearing & ~w_valid & ~|count_up & ~|count_down
                 & ~s1_valid & ~s2_valid & ~s3_valid & ~again_valid & ~mismatch_valid & ~stopped
                 & ~take_op & ~take_scan
                 & (scan_want_next == scan_want) & (waiting_next != scan_map) & (new_waiting == recent_waiting);

  quiet_gate_shut : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    no_work |-> !gate_now);

endmodule

bind rbe_scanner rbe_scanner_power_check u_power_check (
  .clk            (clk),
  .rst            (rst),
  .busy           (busy),
  .quiet          (quiet),
  .s1_valid       (s1_valid),
  .s2_valid       (s2_valid),
  .s3_valid       (s3_valid),
  .again_valid    (again_valid),
  .ram_ce         (ram_ce),
  .clearing       (clearing),
  .w_valid        (w_valid),
  .count_up       (count_up),
  .count_down     (count_down),
  .mismatch_valid (mismatch_valid),
  .stopped        (stopped),
  .take_op        (take_op),
  .take_scan      (take_scan),
  .scan_want      (scan_want),
  .scan_want_next (scan_want_next),
  .scan_map       (scan_map),
  .waiting_next   (waiting_next),
  .new_waiting    (new_waiting),
  .recent_waiting (recent_waiting)
);

// ---------------------------------------------------------------- East register
// The East register loads only when a free register would change, so after
// every cycle in which it was free it must hold what it would have taken.
module rbe_recon_power_check (
  input logic        clk,
  input logic        rst,
  input logic        out_ready,
  input logic [63:0] out_data_next,
  input logic [27:0] out_user_next,
  input logic [3:0]  out_desc_next,
  input logic [63:0] rc_tdata,
  input logic [27:0] rc_tuser,
  input logic [3:0]  out_desc
);

  logic        was_free;
  logic [63:0] data_expected;
  logic [27:0] user_expected;
  logic [3:0]  desc_expected;

  always_ff @(posedge clk) begin
    was_free      <= (rst === 1'b0) & out_ready;
    data_expected <= out_data_next;
    user_expected <= out_user_next;
    desc_expected <= out_desc_next;
  end

  east_register_current : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    was_free |-> rc_tdata === data_expected && rc_tuser === user_expected && out_desc === desc_expected);

endmodule

bind rbe_recon rbe_recon_power_check u_power_check (
  .clk           (clk),
  .rst           (rst),
  .out_ready     (out_ready),
  .out_data_next (out_data_next),
  .out_user_next (out_user_next),
  .out_desc_next (out_desc_next),
  .rc_tdata      (rc_tdata),
  .rc_tuser      (rc_tuser),
  .out_desc      (out_desc)
);

// ---------------------------------------------------------------- staging banks
// The banks take the staging unit's clock, so every bank access must meet
// the unit gate open.
module rbe_staging_power_check (
  input logic       clk,
  input logic       rst,
  input logic       busy_q,
  input logic       new_valid,
  input logic       run_flush,
  input logic [1:0] in_valid,
  input logic [1:0] bank_access
);

  logic gate_open;

  assign gate_open = rst | busy_q | new_valid | run_flush | (|in_valid);

  bank_gate_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|bank_access) |-> gate_open);

endmodule

bind rbe_staging rbe_staging_power_check u_power_check (
  .clk         (clk),
  .rst         (rst),
  .busy_q      (busy_q),
  .new_valid   (new_valid),
  .run_flush   (run_flush),
  .in_valid    (in_valid),
  .bank_access ({g_stream[1].accept | g_stream[1].issue, g_stream[0].accept | g_stream[0].issue})
);

// ---------------------------------------------------------------- coefficient SRAM
// The coefficient SRAM takes the reconstruction unit's clock, so every
// fetch and access must meet the unit gate open.
module rbe_recon_coef_check (
  input logic clk,
  input logic rst,
  input logic busy_q,
  input logic head_valid,
  input logic coef_req,
  input logic run_flush,
  input logic coef_enable
);

  logic gate_open;

  assign gate_open = rst | busy_q | head_valid | coef_req | run_flush;

  coefficient_gate_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    coef_enable |-> gate_open);

endmodule

bind rbe_recon rbe_recon_coef_check u_coef_check (
  .clk         (clk),
  .rst         (rst),
  .busy_q      (busy_q),
  .head_valid  (head_valid),
  .coef_req    (coef_req),
  .run_flush   (run_flush),
  .coef_enable (fetch_issue | access_issue)
);
