// ============================================================================
// rbe_issue_queue.sv
// Stripe descriptors, class and age select, request builder
// ============================================================================

module rbe_issue_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cfg_run,
  input  logic             cfg_epoch,
  input  logic [4:0]       cfg_n,
  input  logic [2:0]       cfg_group_log2,
  input  logic             run_flush,

  input  logic             adm_valid,
  input  logic [13:0]      adm_stripe,
  input  logic             adm_double,
  input  logic [4:0]       adm_lost0,
  input  logic [4:0]       adm_lost1,
  input  logic [7:0]       adm_pattern,
  input  logic             adm_again,
  input  logic             adm_double_bit,
  input  logic             again_valid,
  input  logic [3:0]       again_desc,
  input  logic [15:0]      bit_write,
  input  logic             bit_value,
  input  logic             single_hold,

  output logic [15:0]      desc_valid,
  output logic [16*14-1:0] desc_stripe,
  output logic [15:0]      desc_double,
  output logic [16*5-1:0]  desc_lost0,
  output logic [16*5-1:0]  desc_lost1,
  output logic [16*8-1:0]  desc_pattern,
  output logic             iq_free,
  output logic             iq_droppable,
  output logic [4:0]       held_double_count,
  output logic             released_double,

  output logic             clr_valid,
  output logic [13:0]      clr_stripe,
  output logic             clr_double,
  output logic             clr_skip,
  input  logic             clr_done,

  input  logic             done_valid,
  input  logic [3:0]       done_desc,

  input  logic [63:0]      slot_free,
  output logic             alloc_valid,
  output logic [5:0]       alloc_slot,
  output logic [3:0]       alloc_desc,
  output logic [4:0]       alloc_position,
  output logic [9:0]       alloc_gseq,
  output logic [5:0]       alloc_group,

  output logic             rq_valid,
  input  logic             rq_ready,
  output logic [47:0]      rq_data,

  output logic             iq_busy
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Position of the age bit of the pair a < b in the upper triangle.
  function automatic int pair_index(input int a, input int b);
    return a * 15 - (a * (a - 1)) / 2 + (b - a - 1);
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | i[3:0];
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] lowest16(input logic [15:0] vector);
    return vector & (~vector + 16'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic busy_q;
  logic gclk;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (busy_q | adm_valid | run_flush | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign iq_busy = busy_q;

  // --------------------------------------------------------------------------
  // State declarations
  // --------------------------------------------------------------------------

  logic [15:0]  valid;
  logic [15:0]  started;
  logic [15:0]  finished;
  logic [15:0]  again;
  logic [15:0]  double_bit;
  logic [15:0]  left;
  logic [15:0]  fresh;
  logic [5:0]   group [16];
  logic [119:0] age;

  logic         fresh_any;
  logic         fresh_double;

  logic [15:0]  win;
  logic         win_any;
  logic         win_double;
  logic [15:0]  free_first;
  logic [15:0]  free_second;
  logic [15:0]  drop_target;

  logic [3:0]   quarter_any;
  logic [3:0]   quarter_slot [4];

  logic [15:0]  d_double;
  logic [4:0]   d_first [16];
  logic [17:0]  d_rest [16];

  logic         b_active;
  logic [3:0]   b_desc;
  logic [13:0]  b_stripe;
  logic [5:0]   b_group;
  logic [4:0]   b_position;
  logic [5:0]   b_chunk;
  logic [17:0]  b_rest;

  logic         parity;
  logic [1:0]   bank_toggle;
  logic [9:0]   gseq;

  logic         out_valid;
  logic [47:0]  out_data;
  logic         spare_valid;
  logic [47:0]  spare_data;

  logic         clr_active;
  logic [15:0]  clr_onehot;

  // --------------------------------------------------------------------------
  // Layout constants
  // --------------------------------------------------------------------------

  logic [15:0] data_mask;
  logic [5:0]  group_mask;

  assign data_mask  = 16'hFFFF >> (5'd16 - cfg_n);
  assign group_mask = cfg_group_log2 == 3'd6 ? 6'h3F : (cfg_group_log2 == 3'd5 ? 6'h1F : 6'h0F);

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // Targets were chosen a cycle ahead from the registered state. The entry
  // written last cycle is corrected for here: the lowest free entry may be
  // that one, and a fresh single-loss entry is the youngest droppable one.
  logic        fresh_single;
  logic [15:0] free_pick;
  logic [15:0] drop_pick;
  logic        drop_ok;
  logic        admit;
  logic [15:0] write;

  assign fresh_single = fresh_any & ~fresh_double;
  assign free_pick    = fresh_any ? free_second : free_first;
  assign drop_pick    = fresh_single ? fresh : drop_target;
  assign drop_ok      = fresh_single | |(drop_target & valid & ~started & ~d_double);

  assign iq_free      = |free_pick;
  assign iq_droppable = drop_ok;

  assign admit = adm_valid & cfg_run & ~run_flush & (iq_free | (adm_double & drop_ok));
  assign write = admit ? (iq_free ? free_pick : drop_pick) : 16'd0;

  // Survivors in request order: data, then P and Q. A single loss reads P
  // only when the lost chunk is data, and never reads Q. The first survivor
  // is data 0, 1 or 2, or P when N is 2 and both data chunks are lost.
  logic [17:0] lost_mask;
  logic [17:0] survivors;
  logic        low_lost;
  logic        pair_low;
  logic [17:0] first_onehot;
  logic [4:0]  first_position;
  logic [17:0] rest_mask;

  assign lost_mask = (18'd1 << adm_lost0) | (adm_double ? (18'd1 << adm_lost1) : 18'd0);
  assign survivors = {adm_double, adm_double | ~adm_lost0[4], data_mask} & ~lost_mask;

  assign low_lost = adm_lost0 == 5'd0;
  assign pair_low = low_lost & adm_double & adm_lost1 == 5'd1;

  always_comb begin
    first_onehot     = 18'd0;
    first_onehot[0]  = ~low_lost;
    first_onehot[1]  = low_lost & ~pair_low;
    first_onehot[2]  = pair_low & cfg_n != 5'd2;
    first_onehot[16] = pair_low & cfg_n == 5'd2;
    first_position   = {first_onehot[16], 2'b00, first_onehot[2], first_onehot[1]};
  end

  assign rest_mask = survivors & ~first_onehot;

  // --------------------------------------------------------------------------
  // Descriptor payload, one clock gate per 32 flops or fewer
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        table_clk;
    logic        order_clk;
    logic [13:0] stripe;
    logic [4:0]  lost0;
    logic [4:0]  lost1;
    logic [7:0]  pattern;
    logic        double;
    logic [4:0]  first;
    logic [17:0] rest;

    rbe_clock_gate u_table_gate (
      .clk     (gclk),
      .enable  (write[i]),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    rbe_clock_gate u_order_gate (
      .clk     (gclk),
      .enable  (write[i]),
      .scan_en (scan_en),
      .gclk    (order_clk)
    );

    always_ff @(posedge table_clk) begin
      stripe  <= adm_stripe;
      lost0   <= adm_lost0;
      lost1   <= adm_lost1;
      pattern <= adm_pattern;
    end

    always_ff @(posedge order_clk) begin
      double <= adm_double;
      first  <= first_position;
      rest   <= rest_mask;
    end

    assign d_double[i] = double;
    assign d_first[i]  = first;
    assign d_rest[i]   = rest;

    assign desc_stripe[i*14 +: 14] = stripe;
    assign desc_lost0[i*5 +: 5]    = lost0;
    assign desc_lost1[i*5 +: 5]    = lost1;
    assign desc_pattern[i*8 +: 8]  = pattern;
  end

  assign desc_valid  = valid;
  assign desc_double = d_double;

  // --------------------------------------------------------------------------
  // Group select
  // --------------------------------------------------------------------------

  // The winner was chosen a cycle ahead from the registered state. An entry
  // written last cycle is younger than every other, so it wins only as the
  // first of its class. No select follows another within two cycles, since a
  // group holds at least two requests. A drop in this cycle may overwrite the
  // winner, so the select waits a cycle then. A single-loss winner waits
  // while the scanner holds single-loss groups back. A group is chosen only
  // with a slot free for its first request, so that a chosen group never
  // waits for a slot while a double-loss stripe becomes waiting behind it.
  logic [1:0]  quarter;
  logic        select;
  logic        take_fresh;
  logic        chosen_double;
  logic [15:0] chosen;
  logic [13:0] win_stripe;
  logic [4:0]  win_first;
  logic [17:0] win_rest;
  logic [5:0]  win_group;

  assign take_fresh    = fresh_any & (~win_any | (fresh_double & ~win_double));
  assign chosen        = take_fresh ? fresh : win;
  assign chosen_double = win_double | (fresh_any & fresh_double);
  assign select        = ~b_active & (win_any | fresh_any) & cfg_run & ~run_flush & ~(admit & ~iq_free)
                       & (chosen_double | ~single_hold) & quarter_any[quarter];

  always_comb begin
    win_stripe = 14'd0;
    win_first  = 5'd0;
    win_rest   = 18'd0;
    win_group  = 6'd0;
    for (int i = 0; i < 16; i++) begin
      win_stripe = win_stripe | ({14{chosen[i]}} & desc_stripe[i*14 +: 14]);
      win_first  = win_first  | ({5{chosen[i]}} & d_first[i]);
      win_rest   = win_rest   | ({18{chosen[i]}} & d_rest[i]);
      win_group  = win_group  | ({6{chosen[i]}} & group[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Request builder
  // --------------------------------------------------------------------------

  logic        issue;
  logic [5:0]  drive;
  logic [5:0]  slot;
  logic [47:0] request;
  logic [17:0] next_onehot;
  logic [4:0]  next_position;
  logic [5:0]  next_chunk;

  assign quarter = {parity, bank_toggle[parity]};
  assign slot    = {quarter, quarter_slot[quarter]};

  assign issue = b_active & ~spare_valid & quarter_any[quarter] & cfg_run & ~run_flush;

  assign drive   = (b_stripe[5:0] + b_chunk) & group_mask;
  assign request = {cfg_epoch, b_position, b_desc, slot, b_stripe, drive, b_position, b_group, parity};

  assign next_onehot = b_rest & (~b_rest + 18'd1);

  always_comb begin
    next_position = 5'd0;
    for (int p = 0; p < 18; p++) begin
      if (next_onehot[p]) begin
        next_position = next_position | p[4:0];
      end
    end
  end

  // Chunk index k of the drive rotation: data k, then P at N and Q at N + 1.
  assign next_chunk = next_onehot[17] ? {1'b0, cfg_n} + 6'd1 : (next_onehot[16] ? {1'b0, cfg_n} : {1'b0, next_position});

  always_ff @(posedge gclk) begin
    if (rst) begin
      b_active <= 1'b0;
    end else if (run_flush) begin
      b_active <= 1'b0;
    end else if (select) begin
      b_active <= 1'b1;
    end else if (issue & b_rest == 18'd0) begin
      b_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (select) begin
      b_desc     <= encode16(chosen);
      b_stripe   <= win_stripe;
      b_group    <= win_group;
      b_position <= win_first;
      b_chunk    <= win_first[4] ? {1'b0, cfg_n} : {1'b0, win_first};
      b_rest     <= win_rest;
    end else if (issue) begin
      b_position <= next_position;
      b_chunk    <= next_chunk;
      b_rest     <= b_rest & ~next_onehot;
    end
  end

  // Lowest free slot of each bank, a cycle old. A bank is used again at the
  // earliest four requests later, when its last allocation shows in
  // slot_free.
  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_any[q]  <= |slot_free[q*16 +: 16];
      quarter_slot[q] <= encode16(lowest16(slot_free[q*16 +: 16]));
    end
  end

  // Stream by request parity, bank by a count within each stream.
  always_ff @(posedge gclk) begin
    if (rst | run_flush) begin
      parity      <= 1'b0;
      bank_toggle <= 2'b00;
      gseq        <= 10'd0;
    end else if (issue) begin
      parity              <= ~parity;
      bank_toggle[parity] <= ~bank_toggle[parity];
      if (b_rest == 18'd0) begin
        gseq <= gseq + 10'd1;
      end
    end
  end

  assign alloc_valid    = issue;
  assign alloc_slot     = slot;
  assign alloc_desc     = b_desc;
  assign alloc_position = b_position;
  assign alloc_gseq     = gseq;
  assign alloc_group    = b_group;

  // --------------------------------------------------------------------------
  // Request output, with a spare entry so rq_ready steers only the output
  // --------------------------------------------------------------------------

  logic pop;
  logic out_valid_next;
  logic spare_valid_next;

  assign pop = out_valid & rq_ready;

  always_comb begin
    if (~out_valid | pop) begin
      out_valid_next   = (spare_valid & ~run_flush) | issue;
      spare_valid_next = 1'b0;
    end else begin
      out_valid_next   = 1'b1;
      spare_valid_next = (spare_valid | issue) & ~run_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (~out_valid | pop) begin
      if (spare_valid & ~run_flush) begin
        out_data <= spare_data;
      end else if (issue) begin
        out_data <= request;
      end
    end else if (issue) begin
      spare_data <= request;
    end
  end

  assign rq_valid = out_valid;
  assign rq_data  = out_data;

  // --------------------------------------------------------------------------
  // Completion clears
  // --------------------------------------------------------------------------

  logic [15:0] clear_waiting;

  assign clear_waiting = valid & finished;

  always_ff @(posedge gclk) begin
    if (rst) begin
      clr_active <= 1'b0;
    end else if (clr_active) begin
      clr_active <= ~clr_done;
    end else begin
      clr_active <= |clear_waiting;
    end
  end

  always_ff @(posedge gclk) begin
    if (~clr_active) begin
      clr_onehot <= lowest16(clear_waiting);
      clr_stripe <= desc_stripe[encode16(lowest16(clear_waiting))*14 +: 14];
      clr_double <= |(d_double & lowest16(clear_waiting));
    end
  end

  assign clr_valid = clr_active;
  assign clr_skip  = |(again & clr_onehot);

  // A stripe let go by a clear or a drop waits at once if its double-loss bit
  // stays set. A completion clear of the double-loss bitmap clears that bit
  // unless the stripe was set again.
  assign released_double = (clr_active & clr_done & |(clr_onehot & double_bit) & ~(clr_double & ~clr_skip))
                         | (admit & ~iq_free & |(drop_pick & double_bit));

  // --------------------------------------------------------------------------
  // Descriptor state
  // --------------------------------------------------------------------------

  logic [15:0] valid_next;
  logic [15:0] started_next;
  logic [15:0] finished_next;
  logic [15:0] again_next;
  logic [15:0] double_bit_next;
  logic [15:0] left_next;
  logic [15:0] done_onehot;
  logic [15:0] again_onehot;
  logic [15:0] freed;

  assign done_onehot  = done_valid ? 16'd1 << done_desc : 16'd0;
  assign again_onehot = again_valid ? 16'd1 << again_desc : 16'd0;
  assign freed        = clr_active & clr_done ? clr_onehot : 16'd0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (write[i]) begin
        valid_next[i]      = 1'b1;
        started_next[i]    = 1'b0;
        finished_next[i]   = 1'b0;
        again_next[i]      = adm_again;
        double_bit_next[i] = adm_double_bit;
        left_next[i]       = 1'b1;
      end else begin
        finished_next[i]   = (finished[i] | done_onehot[i]) & valid[i] & ~freed[i];
        valid_next[i]      = valid[i] & ~freed[i] & ~(run_flush & ~finished_next[i]);
        started_next[i]    = started[i] | (select & chosen[i]);
        again_next[i]      = again[i] | (again_onehot[i] & ~fresh[i]);
        double_bit_next[i] = bit_write[i] ? bit_value : double_bit[i];
        left_next[i]       = left[i] & ~(select & chosen[i] & group[i] == 6'd63);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid        <= 16'd0;
      started      <= 16'd0;
      finished     <= 16'd0;
      again        <= 16'd0;
      double_bit   <= 16'd0;
      left         <= 16'd0;
      fresh        <= 16'd0;
      fresh_any    <= 1'b0;
      fresh_double <= 1'b0;
    end else begin
      valid        <= valid_next;
      started      <= started_next;
      finished     <= finished_next;
      again        <= again_next;
      double_bit   <= double_bit_next;
      left         <= left_next;
      fresh        <= write;
      fresh_any    <= admit;
      fresh_double <= adm_double;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      if (write[i]) begin
        group[i] <= 6'd0;
      end else if (select & chosen[i]) begin
        group[i] <= group[i] + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------

  // age[pair_index(a, b)] is set when a is older than b. A written entry is
  // younger than every other.
  logic [15:0] older [16];

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 16; a++) begin
      for (int b = a + 1; b < 16; b++) begin
        if (write[a]) begin
          age[pair_index(a, b)] <= 1'b0;
        end else if (write[b]) begin
          age[pair_index(a, b)] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      older[a][a] = 1'b0;
      for (int b = a + 1; b < 16; b++) begin
        older[a][b] = age[pair_index(a, b)];
        older[b][a] = ~age[pair_index(a, b)];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Choices for the next cycle
  // --------------------------------------------------------------------------

  logic [15:0] candidate;
  logic [15:0] class_candidate;
  logic [15:0] droppable;
  logic [15:0] win_next;
  logic [15:0] drop_next;
  logic [15:0] free_lowest;
  logic [4:0]  double_total;

  assign candidate       = valid & left;
  assign class_candidate = candidate & (d_double | ~{16{|(candidate & d_double)}});
  assign droppable       = valid & ~d_double & ~started;
  assign free_lowest     = lowest16(~valid);

  // Oldest of the class, and youngest droppable entry.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      win_next[i]  = class_candidate[i];
      drop_next[i] = droppable[i];
      for (int j = 0; j < 16; j++) begin
        if (class_candidate[j] & older[j][i]) begin
          win_next[i] = 1'b0;
        end
        if (droppable[j] & older[i][j]) begin
          drop_next[i] = 1'b0;
        end
      end
    end
  end

  // Held stripes whose double-loss bit is set steer the scanner between the
  // maps and hold single-loss groups back.
  logic [15:0] held_double;
  logic [2:0]  quad_total [4];

  assign held_double = valid & double_bit;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_total[q] = {2'b00, held_double[q*4]} + {2'b00, held_double[q*4+1]}
                    + {2'b00, held_double[q*4+2]} + {2'b00, held_double[q*4+3]};
    end
    double_total = ({2'b00, quad_total[0]} + {2'b00, quad_total[1]}) + ({2'b00, quad_total[2]} + {2'b00, quad_total[3]});
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      win               <= 16'd0;
      win_any           <= 1'b0;
      win_double        <= 1'b0;
      free_first        <= 16'd1;
      free_second       <= 16'd2;
      drop_target       <= 16'd0;
      held_double_count <= 5'd0;
    end else begin
      win               <= win_next;
      win_any           <= |candidate;
      win_double        <= |(candidate & d_double);
      free_first        <= free_lowest;
      free_second       <= lowest16(~valid & ~free_lowest);
      drop_target       <= drop_next;
      held_double_count <= double_total;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // A flush can empty the table with nothing else active. The clock then runs
  // one more cycle, so that the free entries and winners are chosen again from
  // the empty table instead of being kept from the full one.
  always_ff @(posedge clk) begin
    busy_q <= rst | run_flush | |valid_next | b_active | select | out_valid_next | spare_valid_next | clr_active;
  end

endmodule
