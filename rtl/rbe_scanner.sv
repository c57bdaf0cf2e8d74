// ============================================================================
// rbe_scanner.sv
// Bitmap scan, updates, completion clears and counters
// ============================================================================

module rbe_scanner (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           cfg_run,
  input  logic [4:0]     cfg_n,
  input  logic [2:0]     cfg_group_log2,
  input  logic [6:0]     cfg_failed0,
  input  logic [6:0]     cfg_failed1,
  input  logic           halted,

  input  logic           bu_valid,
  output logic           bu_ready,
  input  logic [15:0]    bu_data,

  input  logic           bmc_valid,
  input  logic [15:0]    bmc_data,
  output logic           bmc_ready,

  output logic           clearing,
  output logic [14:0]    double_count,
  output logic [14:0]    single_count,
  output logic           mismatch_valid,
  output logic [13:0]    mismatch_stripe,
  output logic           mismatch_map,

  input  logic [15:0]    desc_valid,
  input  logic [16*14-1:0] desc_stripe,
  input  logic [15:0]    desc_double,
  input  logic           iq_free,
  input  logic           iq_droppable,
  input  logic [4:0]     held_double_count,
  input  logic           released_double,

  output logic           adm_valid,
  output logic [13:0]    adm_stripe,
  output logic           adm_double,
  output logic [4:0]     adm_lost0,
  output logic [4:0]     adm_lost1,
  output logic [7:0]     adm_pattern,
  output logic           adm_again,
  output logic           adm_double_bit,

  output logic           again_valid,
  output logic [3:0]     again_desc,
  output logic [15:0]    bit_write,
  output logic           bit_value,
  output logic           single_hold,

  input  logic           clr_valid,
  input  logic [13:0]    clr_stripe,
  input  logic           clr_double,
  input  logic           clr_skip,
  output logic           clr_done
);

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic busy;
  logic gclk;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (busy | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Update input register
  // --------------------------------------------------------------------------

  // These flops run on the free clock, so an update that arrives while the
  // unit is stopped is held until the gate opens a cycle later.
  logic        bu_pending;
  logic [15:0] bu_word;
  logic        take_bu;
  logic        bu_pending_next;

  assign bu_pending_next = (bu_pending & ~take_bu) | (bu_valid & bu_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      bu_pending <= 1'b0;
      bu_ready   <= 1'b0;
    end else begin
      bu_pending <= bu_pending_next;
      bu_ready   <= ~clearing & ~bu_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bu_valid & bu_ready) begin
      bu_word <= bu_data;
    end
  end

  // --------------------------------------------------------------------------
  // State declarations
  // --------------------------------------------------------------------------

  logic [7:0]  clear_addr;

  logic        w_valid;
  logic        w_clear;
  logic        w_map;
  logic [7:0]  w_row;
  logic [5:0]  w_bit;
  logic        w_set;

  logic [1:0]  count_up;
  logic [1:0]  count_down;

  logic        scan_want;
  logic        scan_map;
  logic [7:0]  row_pointer [2];

  logic        s1_valid;
  logic        s1_map;
  logic [7:0]  s1_row;
  logic [63:0] s1_mask;
  logic        s1_same_row;

  logic        s2_valid;
  logic        s2_map;
  logic [13:0] s2_stripe;

  logic        s3_valid;
  logic        s3_map;
  logic [13:0] s3_stripe;
  logic        s3_again;
  logic        s3_double_bit;
  logic        s3_op_same;

  logic        stopped;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  logic       port_free;
  logic       take_clr;
  logic       take_bmc;
  logic       take_scan;
  logic       take_op;
  logic       admit_allowed;
  logic       op_map;
  logic [7:0] op_row;
  logic [5:0] op_bit;
  logic       op_set;
  logic [7:0] scan_row;

  assign port_free     = busy & ~clearing & ~w_valid;
  assign admit_allowed = cfg_run & ~halted & ~stopped & ~mismatch_valid;

  assign take_clr  = port_free & clr_valid;
  assign take_bu   = port_free & ~clr_valid & bu_pending;
  assign take_bmc  = port_free & ~clr_valid & ~bu_pending & bmc_valid;
  assign take_scan = port_free & ~clr_valid & ~bu_pending & ~bmc_valid & scan_want & admit_allowed;
  assign take_op   = take_clr | take_bu | take_bmc;

  assign bmc_ready = take_bmc;
  assign scan_row  = row_pointer[scan_map];

  always_comb begin
    if (clr_valid) begin
      op_map = ~clr_double;
      op_row = clr_stripe[13:6];
      op_bit = clr_stripe[5:0];
      op_set = 1'b0;
    end else if (bu_pending) begin
      op_map = bu_word[14];
      op_row = bu_word[13:6];
      op_bit = bu_word[5:0];
      op_set = bu_word[15];
    end else begin
      op_map = bmc_data[14];
      op_row = bmc_data[13:6];
      op_bit = bmc_data[5:0];
      op_set = bmc_data[15];
    end
  end

  // --------------------------------------------------------------------------
  // Bitmap SRAMs
  // --------------------------------------------------------------------------

  logic [63:0] bit_select;
  logic [63:0] read_word [2];
  logic [63:0] merged_word;
  logic        w_write;
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign bit_select = 64'd1 << w_bit;
  assign w_write    = ~(w_clear & clr_skip);

  assign merged_word = w_set ? (read_word[w_map] | bit_select) : (read_word[w_map] & ~bit_select);
  assign ram_wdata   = clearing ? 64'd0 : merged_word;

  // One address bus serves both macros, since only one operation holds the
  // port pair at a time.
  always_comb begin
    if (clearing) begin
      ram_addr = clear_addr;
    end else if (w_valid) begin
      ram_addr = w_row;
    end else if (take_op) begin
      ram_addr = op_row;
    end else begin
      ram_addr = scan_row;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_we[m] = clearing | (w_valid & w_write & w_map == m[0]);
      ram_ce[m] = ram_we[m] | (take_op & op_map == m[0]) | (take_scan & scan_map == m[0]);
    end
  end

  rbe_bitmap_ram u_double_map (
    .clk   (gclk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_word[0])
  );

  rbe_bitmap_ram u_single_map (
    .clk   (gclk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_word[1])
  );

  // --------------------------------------------------------------------------
  // Post-reset clear
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clearing   <= clear_addr != 8'hFF;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= take_op;
    end
  end

  always_ff @(posedge gclk) begin
    if (take_op) begin
      w_clear <= take_clr;
      w_map   <= op_map;
      w_row   <= op_row;
      w_bit   <= op_bit;
      w_set   <= op_set;
    end
  end

  assign clr_done = w_valid & w_clear;

  // Set-bit counters take the old bit a cycle after the write.
  logic old_bit;

  assign old_bit = |(read_word[w_map] & bit_select);

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_up   <= 2'b00;
      count_down <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        count_up[m]   <= w_valid & w_write & w_map == m[0] & w_set & ~old_bit;
        count_down[m] <= w_valid & w_write & w_map == m[0] & ~w_set & old_bit;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      double_count <= 15'd0;
      single_count <= 15'd0;
    end else begin
      double_count <= double_count + {{14{count_down[0]}}, count_up[0] | count_down[0]};
      single_count <= single_count + {{14{count_down[1]}}, count_up[1] | count_down[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Set on a stripe already taken
  // --------------------------------------------------------------------------

  // Checked in the write cycle, when every stripe read before the update has
  // reached stage 2, stage 3 or a descriptor.
  logic [13:0] update_stripe;
  logic        set_check;
  logic        double_write;
  logic        set_new;
  logic [15:0] desc_same;
  logic [15:0] desc_hit;
  logic        s2_same;
  logic        s3_same;
  logic        s2_hit;
  logic        s3_hit;
  logic [3:0]  hit_index;

  assign update_stripe = {w_row, w_bit};
  assign set_check     = w_valid & ~w_clear & w_set;
  assign double_write  = w_valid & ~w_clear & ~w_map;

  always_comb begin
    hit_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      desc_same[i] = desc_valid[i] & desc_stripe[i*14 +: 14] == update_stripe;
      desc_hit[i]  = desc_same[i] & desc_double[i] == ~w_map;
      if (desc_hit[i]) begin
        hit_index = hit_index | i[3:0];
      end
    end
  end

  assign s2_same = s2_valid & s2_stripe == update_stripe;
  assign s3_same = s3_valid & s3_op_same;
  assign s2_hit  = s2_same & s2_map == w_map;
  assign s3_hit  = s3_same & s3_map == w_map;
  assign set_new = set_check & ~|desc_same;

  always_ff @(posedge gclk) begin
    if (rst) begin
      again_valid <= 1'b0;
    end else begin
      again_valid <= set_check & |desc_hit;
    end
  end

  always_ff @(posedge gclk) begin
    again_desc <= hit_index;
  end

  // --------------------------------------------------------------------------
  // Double-loss bit of held stripes
  // --------------------------------------------------------------------------

  // Each descriptor flags whether the double-loss bit of its stripe is set,
  // whatever its class. The flag follows the write, so the queue's registered
  // count of flags moves in the same cycle as the set-bit counter.
  assign bit_write = {16{double_write}} & desc_same;
  assign bit_value = w_set;

  // --------------------------------------------------------------------------
  // Scan choice
  // --------------------------------------------------------------------------

  // A double-loss stripe waits while set bits outnumber the held stripes
  // whose double-loss bit is set. Both counts show a change two cycles late,
  // so a set of a stripe that is not held, or a freed or dropped descriptor
  // whose stripe keeps its bit, is taken as waiting at once. The map choice
  // doubles as the hold on single-loss groups, lifted while admission is
  // stopped.
  logic double_waiting;
  logic new_waiting;
  logic waiting_next;
  logic recent_waiting;

  assign double_waiting = double_count > {10'd0, held_double_count};
  assign new_waiting    = (set_new & ~w_map) | released_double;
  assign waiting_next   = double_waiting | new_waiting | recent_waiting;
  assign single_hold    = ~scan_map & admit_allowed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      recent_waiting <= 1'b0;
      scan_want      <= 1'b0;
      scan_map       <= 1'b0;
    end else begin
      recent_waiting <= new_waiting;
      scan_want      <= waiting_next ? (iq_free | iq_droppable) : (single_count != 15'd0 & iq_free);
      scan_map       <= ~waiting_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: mask of taken stripes for the row being read
  // --------------------------------------------------------------------------

  // A stripe is masked whatever its class, so it is never held twice even
  // when both of its bits are set.

  logic [63:0] mask_next;

  always_comb begin
    mask_next = 64'd0;
    for (int i = 0; i < 16; i++) begin
      if (desc_valid[i] & desc_stripe[i*14+6 +: 8] == scan_row) begin
        mask_next = mask_next | (64'd1 << desc_stripe[i*14 +: 6]);
      end
    end
    if (s2_valid & s2_stripe[13:6] == scan_row) begin
      mask_next = mask_next | (64'd1 << s2_stripe[5:0]);
    end
    if (s3_valid & s3_stripe[13:6] == scan_row) begin
      mask_next = mask_next | (64'd1 << s3_stripe[5:0]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take_scan;
    end
  end

  always_ff @(posedge gclk) begin
    s1_map      <= scan_map;
    s1_row      <= scan_row;
    s1_mask     <= mask_next;
    s1_same_row <= s1_valid & s1_row == scan_row;
  end

  // --------------------------------------------------------------------------
  // Stage 1: find the first free set bit
  // --------------------------------------------------------------------------

  logic [63:0] candidates;
  logic [7:0]  byte_any;
  logic [2:0]  byte_low [8];
  logic [2:0]  first_byte;
  logic [5:0]  first_bit;
  logic        found;

  // The stripe that stage 2 holds was found in this row one read earlier
  // and is not yet in the registered mask.
  assign candidates = read_word[s1_map] & ~s1_mask & ~({64{s1_same_row & s2_valid}} & (64'd1 << s2_stripe[5:0]));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_any[b] = |candidates[b*8 +: 8];
      byte_low[b] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (candidates[b*8+k]) begin
          byte_low[b] = k[2:0];
        end
      end
    end
    first_byte = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (byte_any[b]) begin
        first_byte = b[2:0];
      end
    end
  end

  assign first_bit = {first_byte, byte_low[first_byte]};
  assign found     = |byte_any;

  // Each read moves on to the next row, and a row that yielded a stripe is
  // read again at once. A set jumps the scan to its row, so a new double-loss
  // stripe is found within a few cycles instead of a pass over the map.
  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst) begin
        row_pointer[m] <= 8'd0;
      end else if (set_check & w_map == m[0]) begin
        row_pointer[m] <= w_row;
      end else if (s1_valid & found & s1_map == m[0]) begin
        row_pointer[m] <= s1_row;
      end else if (take_scan & scan_map == m[0]) begin
        row_pointer[m] <= scan_row + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & found & admit_allowed;
    end
  end

  always_ff @(posedge gclk) begin
    s2_map    <= s1_map;
    s2_stripe <= {s1_row, first_bit};
  end

  // --------------------------------------------------------------------------
  // Stage 2: layout
  // --------------------------------------------------------------------------

  logic layout_mismatch;
  logic mismatch_now;
  logic single_stop;

  rbe_layout u_layout (
    .clk            (gclk),
    .cfg_n          (cfg_n),
    .cfg_group_log2 (cfg_group_log2),
    .cfg_failed0    (cfg_failed0),
    .cfg_failed1    (cfg_failed1),
    .stripe_low     (s2_stripe[5:0]),
    .double         (~s2_map),
    .mismatch       (layout_mismatch),
    .lost0          (adm_lost0),
    .lost1          (adm_lost1),
    .pattern        (adm_pattern)
  );

  assign mismatch_now = s2_valid & layout_mismatch & admit_allowed;

  // A single-loss stripe is not admitted while a double-loss stripe waits,
  // including one that starts to wait in this cycle, which may be the stripe
  // itself. Its bit stays set and a later scan finds it.
  assign single_stop = s2_map & (~scan_map | new_waiting);

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_valid       <= 1'b0;
      mismatch_valid <= 1'b0;
      stopped        <= 1'b0;
    end else begin
      s3_valid       <= s2_valid & ~layout_mismatch & admit_allowed & ~single_stop;
      mismatch_valid <= mismatch_now;
      stopped        <= mismatch_now | (stopped & cfg_run & ~halted);
    end
  end

  // Stage 3 is compared with an operation in the cycle the operation takes
  // the port, when the stripe is still in stage 2. This keeps the compare
  // off the wide fan-out of the stage 3 stripe in the write cycle.
  always_ff @(posedge gclk) begin
    s3_map        <= s2_map;
    s3_stripe     <= s2_stripe;
    s3_again      <= set_check & s2_hit;
    s3_double_bit <= double_write & s2_same ? w_set : ~s2_map;
    s3_op_same    <= s2_stripe == {op_row, op_bit};
  end

  always_ff @(posedge gclk) begin
    if (mismatch_now) begin
      mismatch_stripe <= s2_stripe;
      mismatch_map    <= s2_map;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: admission
  // --------------------------------------------------------------------------

  assign adm_valid  = s3_valid & admit_allowed;
  assign adm_stripe = s3_stripe;
  assign adm_double = ~s3_map;
  assign adm_again  = s3_again | (set_check & s3_hit);

  assign adm_double_bit = double_write & s3_same ? w_set : s3_double_bit;

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    busy <= rst | clearing | w_valid | |count_up | |count_down | s1_valid | s2_valid | s3_valid
          | mismatch_valid | again_valid | stopped | double_count != 15'd0 | single_count != 15'd0
          | bu_valid | bu_pending | clr_valid | bmc_valid;
  end

endmodule
