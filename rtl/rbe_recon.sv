// ------------------------------------------------------------------------------
// rbe_recon.sv
// Lost-beat reconstruction and East output
// ------------------------------------------------------------------------------

module rbe_recon (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          run_flush,

  // head entry of the accumulator
  input  logic          head_valid,
  input  logic [63:0]   head_p,
  input  logic [63:0]   head_q,
  input  logic [3:0]    head_desc,
  input  logic [5:0]    head_group,
  input  logic [2:0]    head_beat,
  output logic          head_take,

  // descriptor table of the issue queue
  input  logic [16*14-1:0] desc_stripe,
  input  logic [16*5-1:0]  desc_lost0,
  input  logic [16*5-1:0]  desc_lost1,
  input  logic [16*8-1:0]  desc_pattern,
  input  logic [15:0]      desc_double,

  // coefficient access from the register port
  input  logic          coef_req,
  input  logic          coef_we,
  input  logic [7:0]    coef_addr,
  input  logic [31:0]   coef_wdata,
  output logic          coef_ack,
  output logic [31:0]   coef_rdata,

  // East stream
  output logic          rc_tvalid,
  input  logic          rc_tready,
  output logic [63:0]   rc_tdata,
  output logic [27:0]   rc_tuser,
  output logic          rc_tlast,

  // completion
  output logic          done_valid,
  output logic [3:0]    done_desc,
  output logic          done_pulse,
  output logic          recon_busy
);

  localparam int PAIRS = 2;

  // ---------------------------------------------------------------- unit clock gate
  logic busy_q;
  logic busy_next;
  logic unit_clk;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (rst | busy_q | head_valid | coef_req | run_flush),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge clk) begin
    busy_q <= rst | busy_next | head_valid | coef_req;
  end

  // ---------------------------------------------------------------- segment register
  logic        seg_valid;
  logic [63:0] seg_p;
  logic [63:0] seg_q;
  logic [3:0]  seg_desc;
  logic [5:0]  seg_group;
  logic [2:0]  seg_beat;
  logic [7:0]  seg_pattern;
  logic        coef_valid;
  logic [7:0]  coef_tag;
  logic [31:0] coef_word;
  logic        coef_match;
  logic [1:0]  pair_count;
  logic        pair_room;
  logic        seg_move;

  assign coef_match = coef_valid & (coef_tag == seg_pattern);
  assign pair_room  = (pair_count < 2'(PAIRS));
  assign seg_move   = seg_valid & coef_match & pair_room;
  assign head_take  = head_valid & (~seg_valid | seg_move) & ~run_flush;

  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      seg_valid <= 1'b0;
    end else if (head_take) begin
      seg_valid <= 1'b1;
    end else if (seg_move) begin
      seg_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (head_take) begin
      seg_p       <= head_p;
      seg_q       <= head_q;
      seg_desc    <= head_desc;
      seg_group   <= head_group;
      seg_beat    <= head_beat;
      seg_pattern <= desc_pattern[8*head_desc +: 8];
    end
  end

  // ---------------------------------------------------------------- coefficient SRAM
  // The word of the current pattern is kept, and fetched again only when the pattern changes.
  logic        fetch_issue;
  logic        fetch_wait;
  logic        access_issue;
  logic        access_wait;
  logic        access_hold;
  logic [31:0] ram_data;

  assign fetch_issue  = seg_valid & ~coef_match & ~fetch_wait;
  assign access_issue = coef_req & ~access_hold & ~fetch_issue;

  rbe_coef_ram u_coef_ram (
    .clk        (clk),
    .enable     (fetch_issue | access_issue),
    .write      (access_issue & coef_we),
    .address    (fetch_issue ? seg_pattern : coef_addr),
    .write_data (coef_wdata),
    .read_data  (ram_data)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_wait  <= 1'b0;
      access_wait <= 1'b0;
      access_hold <= 1'b0;
      coef_ack    <= 1'b0;
      coef_valid  <= 1'b0;
    end else begin
      fetch_wait  <= fetch_issue;
      access_wait <= access_issue;
      coef_ack    <= access_wait;
      if (access_issue) begin
        access_hold <= 1'b1;
      end else if (!coef_req) begin
        access_hold <= 1'b0;
      end
      if ((access_issue && coef_we) || fetch_issue) begin
        coef_valid <= 1'b0;
      end else if (fetch_wait) begin
        coef_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fetch_issue) begin
      coef_tag <= seg_pattern;
    end
    if (fetch_wait) begin
      coef_word <= ram_data;
    end
    if (access_wait) begin
      coef_rdata <= ram_data;
    end
  end

  // ---------------------------------------------------------------- lost beats
  logic [63:0] p_by_k00;
  logic [63:0] q_by_k01;
  logic [63:0] p_by_k10;
  logic [63:0] q_by_k11;

  rbe_gf_mul #(.BYTES (8)) u_mul_k00 (.data (seg_p), .coef (coef_word[7:0]),   .product (p_by_k00));
  rbe_gf_mul #(.BYTES (8)) u_mul_k01 (.data (seg_q), .coef (coef_word[15:8]),  .product (q_by_k01));
  rbe_gf_mul #(.BYTES (8)) u_mul_k10 (.data (seg_p), .coef (coef_word[23:16]), .product (p_by_k10));
  rbe_gf_mul #(.BYTES (8)) u_mul_k11 (.data (seg_q), .coef (coef_word[31:24]), .product (q_by_k11));

  // ---------------------------------------------------------------- output pairs
  logic [63:0] pair_lost0  [PAIRS];
  logic [63:0] pair_lost1  [PAIRS];
  logic [13:0] pair_stripe [PAIRS];
  logic [4:0]  pair_pos0   [PAIRS];
  logic [4:0]  pair_pos1   [PAIRS];
  logic [8:0]  pair_beat   [PAIRS];
  logic        pair_double [PAIRS];
  logic        pair_last   [PAIRS];
  logic [3:0]  pair_desc   [PAIRS];
  logic        pair_write;
  logic        pair_read;
  logic        pop;
  logic [1:0]  pair_filled;

  // East ready arrives late, so it only selects between counts formed ahead of it
  assign pair_filled = pair_count + 2'(seg_move);

  always_ff @(posedge unit_clk) begin
    if (seg_move) begin
      pair_lost0[pair_write]  <= p_by_k00 ^ q_by_k01;
      pair_lost1[pair_write]  <= p_by_k10 ^ q_by_k11;
      pair_stripe[pair_write] <= desc_stripe[14*seg_desc +: 14];
      pair_pos0[pair_write]   <= desc_lost0[5*seg_desc +: 5];
      pair_pos1[pair_write]   <= desc_lost1[5*seg_desc +: 5];
      pair_beat[pair_write]   <= {seg_group, seg_beat};
      pair_double[pair_write] <= desc_double[seg_desc];
      pair_last[pair_write]   <= (seg_group == 6'd63) & (seg_beat == 3'd7);
      pair_desc[pair_write]   <= seg_desc;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      pair_write <= 1'b0;
      pair_read  <= 1'b0;
      pair_count <= '0;
    end else begin
      if (seg_move) begin
        pair_write <= ~pair_write;
      end
      if (pop) begin
        pair_read <= ~pair_read;
      end
      pair_count <= pop ? pair_filled - 2'd1 : pair_filled;
    end
  end

  // ---------------------------------------------------------------- East register
  logic       out_ready;
  logic       out_load;
  logic       out_half;
  logic       out_orphan;
  logic [3:0] out_desc;
  logic       head_double;

  assign head_double = pair_double[pair_read];
  assign out_ready   = ~rc_tvalid | rc_tready;
  assign out_load    = out_ready & (pair_count != 2'd0) & ~run_flush;
  assign pop         = out_load & (~head_double | out_half);

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_tvalid <= 1'b0;
      out_half  <= 1'b0;
    end else begin
      if (out_load) begin
        rc_tvalid <= 1'b1;
      end else if (rc_tready) begin
        rc_tvalid <= 1'b0;
      end
      if (run_flush) begin
        out_half <= 1'b0;
      end else if (out_load) begin
        out_half <= head_double & ~out_half;
      end
    end
  end

  // the data follow the register whenever it is free, since rc_tvalid qualifies them
  always_ff @(posedge clk) begin
    if (out_ready) begin
      rc_tdata <= out_half ? pair_lost1[pair_read] : pair_lost0[pair_read];
      rc_tuser <= {pair_stripe[pair_read], out_half ? pair_pos1[pair_read] : pair_pos0[pair_read], pair_beat[pair_read]};
      out_desc <= pair_desc[pair_read];
    end
  end

  // rc_tlast is reset with rc_tvalid, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rc_tlast <= 1'b0;
    end else if (out_ready) begin
      rc_tlast <= out_load & pair_last[pair_read] & (~head_double | out_half);
    end
  end

  // a beat presented before the run bit fell stays valid, but completes nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      out_orphan <= 1'b0;
    end else if (run_flush) begin
      out_orphan <= 1'b1;
    end else if (out_load) begin
      out_orphan <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- completion
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= rc_tvalid & rc_tready & rc_tlast & ~out_orphan & ~run_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_tvalid && rc_tready && rc_tlast) begin
      done_desc <= out_desc;
    end
  end

  assign done_pulse = done_valid;
  assign busy_next  = seg_valid | (pair_count != 2'd0) | fetch_wait | access_hold | access_wait | coef_ack;
  assign recon_busy = seg_valid | (pair_count != 2'd0) | rc_tvalid;

endmodule
