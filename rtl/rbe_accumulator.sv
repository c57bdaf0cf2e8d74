// ------------------------------------------------------------------------------
// rbe_accumulator.sv
// Segment ring of P' and Q' syndromes
// ------------------------------------------------------------------------------

module rbe_accumulator #(
  parameter int ACC_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_flush,
  input  logic [4:0]  cfg_n,

  // merge port of lane 0
  input  logic        m0_valid,
  input  logic [4:0]  m0_entry,
  input  logic [63:0] m0_p,
  input  logic [63:0] m0_q,
  input  logic [3:0]  m0_desc,
  input  logic [5:0]  m0_group,

  // merge port of lane 1
  input  logic        m1_valid,
  input  logic [4:0]  m1_entry,
  input  logic [63:0] m1_p,
  input  logic [63:0] m1_q,
  input  logic [3:0]  m1_desc,
  input  logic [5:0]  m1_group,

  // head entry to reconstruction
  output logic        head_valid,
  output logic [63:0] head_p,
  output logic [63:0] head_q,
  output logic [3:0]  head_desc,
  output logic [5:0]  head_group,
  output logic [2:0]  head_beat,
  input  logic        head_take,

  // first segment beyond the ring, modulo 128
  output logic [6:0]  window_limit,
  output logic        acc_busy
);

  // ---------------------------------------------------------------- unit clock gate
  logic busy_q;
  logic unit_enable;
  logic unit_clk;
  logic any_count;

  assign unit_enable = rst | busy_q | m0_valid | m1_valid | run_flush;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge clk) begin
    busy_q <= rst | any_count | m0_valid | m1_valid;
  end

  assign acc_busy = busy_q;

  // ---------------------------------------------------------------- entries
  logic [ACC_ENTRIES-1:0] head_onehot;
  logic [ACC_ENTRIES-1:0] complete;
  logic [ACC_ENTRIES-1:0] nonzero;
  logic [63:0]            entry_p     [ACC_ENTRIES];
  logic [63:0]            entry_q     [ACC_ENTRIES];
  logic [3:0]             entry_desc  [ACC_ENTRIES];
  logic [5:0]             entry_group [ACC_ENTRIES];

  for (genvar e = 0; e < ACC_ENTRIES; e++) begin : g_entry
    logic        hit0;
    logic        hit1;
    logic        take;
    logic        data_enable;
    logic        meta_enable;
    logic [3:0]  data_clk;
    logic        meta_clk;
    logic [63:0] base_p;
    logic [63:0] base_q;
    logic [63:0] next_p;
    logic [63:0] next_q;
    logic [4:0]  next_count;
    logic [31:0] p_low;
    logic [31:0] p_high;
    logic [31:0] q_low;
    logic [31:0] q_high;
    logic [4:0]  count;
    logic        full;
    logic        started;
    logic [3:0]  desc;
    logic [5:0]  group;

    assign hit0 = m0_valid & (m0_entry == 5'(e));
    assign hit1 = m1_valid & (m1_entry == 5'(e));
    assign take = head_take & head_onehot[e];

    // per-entry gates, at most 32 flops each
    assign data_enable = rst | hit0 | hit1;
    assign meta_enable = rst | run_flush | hit0 | hit1 | take;

    for (genvar h = 0; h < 4; h++) begin : g_data_gate
      rbe_clock_gate u_gate (
        .clk     (unit_clk),
        .enable  (data_enable),
        .scan_en (scan_en),
        .gclk    (data_clk[h])
      );
    end

    rbe_clock_gate u_meta_gate (
      .clk     (unit_clk),
      .enable  (meta_enable),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    // read, merge and write back
    // An empty entry starts from zero, so the data flops need neither reset nor clear.
    assign base_p = started ? {p_high, p_low} : 64'd0;
    assign base_q = started ? {q_high, q_low} : 64'd0;
    assign next_p = base_p ^ (hit0 ? m0_p : 64'd0) ^ (hit1 ? m1_p : 64'd0);
    assign next_q = base_q ^ (hit0 ? m0_q : 64'd0) ^ (hit1 ? m1_q : 64'd0);

    always_ff @(posedge data_clk[0]) begin
      p_low <= next_p[31:0];
    end

    always_ff @(posedge data_clk[1]) begin
      p_high <= next_p[63:32];
    end

    always_ff @(posedge data_clk[2]) begin
      q_low <= next_q[31:0];
    end

    always_ff @(posedge data_clk[3]) begin
      q_high <= next_q[63:32];
    end

    // count, completion and segment identity
    assign next_count = count + 5'(hit0) + 5'(hit1);

    always_ff @(posedge meta_clk) begin
      if (rst || run_flush || take) begin
        count   <= '0;
        full    <= 1'b0;
        started <= 1'b0;
      end else begin
        count   <= next_count;
        full    <= (next_count == cfg_n);
        started <= 1'b1;
      end
    end

    always_ff @(posedge meta_clk) begin
      if (hit0) begin
        desc  <= m0_desc;
        group <= m0_group;
      end else if (hit1) begin
        desc  <= m1_desc;
        group <= m1_group;
      end
    end

    // a ring entry takes no beat between completion and drain
    merge_open : assert property (@(posedge clk) disable iff (rst !== 1'b0) !((hit0 || hit1) && full));

    assign complete[e]    = full;
    assign nonzero[e]     = started;
    assign entry_p[e]     = {p_high, p_low};
    assign entry_q[e]     = {q_high, q_low};
    assign entry_desc[e]  = desc;
    assign entry_group[e] = group;
  end

  assign any_count = |nonzero;

  // ---------------------------------------------------------------- head entry
  always_comb begin
    head_valid = |(complete & head_onehot);
    head_p     = '0;
    head_q     = '0;
    head_desc  = '0;
    head_group = '0;
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      head_p     = head_p     | (head_onehot[e] ? entry_p[e]     : 64'd0);
      head_q     = head_q     | (head_onehot[e] ? entry_q[e]     : 64'd0);
      head_desc  = head_desc  | (head_onehot[e] ? entry_desc[e]  : 4'd0);
      head_group = head_group | (head_onehot[e] ? entry_group[e] : 6'd0);
    end
  end

  // ---------------------------------------------------------------- ring pointers
  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      head_onehot  <= ACC_ENTRIES'(1);
      head_beat    <= '0;
      window_limit <= 7'(ACC_ENTRIES);
    end else if (head_take) begin
      head_onehot  <= {head_onehot[ACC_ENTRIES-2:0], head_onehot[ACC_ENTRIES-1]};
      head_beat    <= head_beat + 3'd1;
      window_limit <= window_limit + 7'd1;
    end
  end

endmodule
