// ============================================================================
// rbe_layout.sv
// Lost positions and erasure pattern of a stripe
// ============================================================================

module rbe_layout (
  input  logic       clk,
  input  logic [4:0] cfg_n,
  input  logic [2:0] cfg_group_log2,
  input  logic [6:0] cfg_failed0,
  input  logic [6:0] cfg_failed1,
  input  logic [5:0] stripe_low,
  input  logic       double,
  output logic       mismatch,
  output logic [4:0] lost0,
  output logic [4:0] lost1,
  output logic [7:0] pattern
);

  // --------------------------------------------------------------------------
  // Layout constants
  // --------------------------------------------------------------------------

  // Derived once a cycle from static registers to keep the adders off the
  // stripe path.
  logic [5:0] width;
  logic [5:0] group_mask;
  logic       valid0;
  logic       valid1;
  logic [5:0] drive0;
  logic [5:0] drive1;

  always_ff @(posedge clk) begin
    width      <= {1'b0, cfg_n} + 6'd2;
    group_mask <= cfg_group_log2 == 3'd6 ? 6'h3F : (cfg_group_log2 == 3'd5 ? 6'h1F : 6'h0F);
    valid0     <= cfg_failed0[6];
    valid1     <= cfg_failed1[6] & ~(cfg_failed0[6] & cfg_failed0[5:0] == cfg_failed1[5:0]);
    drive0     <= cfg_failed0[5:0];
    drive1     <= cfg_failed1[5:0];
  end

  // --------------------------------------------------------------------------
  // Chunk index of each failed drive
  // --------------------------------------------------------------------------

  logic [5:0] chunk0;
  logic [5:0] chunk1;
  logic       lost_a;
  logic       lost_b;
  logic [4:0] position0;
  logic [4:0] position1;
  logic       a_first;

  assign chunk0 = (drive0 - stripe_low) & group_mask;
  assign chunk1 = (drive1 - stripe_low) & group_mask;

  assign lost_a = valid0 & (chunk0 < width);
  assign lost_b = valid1 & (chunk1 < width);

  assign position0 = chunk0 < {1'b0, cfg_n} ? chunk0[4:0] : {4'b1000, chunk0 != {1'b0, cfg_n}};
  assign position1 = chunk1 < {1'b0, cfg_n} ? chunk1[4:0] : {4'b1000, chunk1 != {1'b0, cfg_n}};

  assign a_first = chunk0 < chunk1;

  // --------------------------------------------------------------------------
  // Class check and ordering
  // --------------------------------------------------------------------------

  logic [4:0] low_next;
  logic [4:0] high_next;

  assign mismatch = double ? ~(lost_a & lost_b) : ~(lost_a ^ lost_b);

  always_comb begin
    if (lost_a & lost_b) begin
      low_next  = a_first ? position0 : position1;
      high_next = a_first ? position1 : position0;
    end else begin
      low_next  = lost_a ? position0 : position1;
      high_next = low_next;
    end
  end

  always_ff @(posedge clk) begin
    lost0 <= low_next;
    lost1 <= high_next;
  end

  // --------------------------------------------------------------------------
  // Pattern number
  // --------------------------------------------------------------------------

  logic       pair;
  logic [7:0] triangle;

  always_ff @(posedge clk) begin
    pair <= double;
  end

  always_comb begin
    case (lost1)
      5'd2:    triangle = 8'd1;
      5'd3:    triangle = 8'd3;
      5'd4:    triangle = 8'd6;
      5'd5:    triangle = 8'd10;
      5'd6:    triangle = 8'd15;
      5'd7:    triangle = 8'd21;
      5'd8:    triangle = 8'd28;
      5'd9:    triangle = 8'd36;
      5'd10:   triangle = 8'd45;
      5'd11:   triangle = 8'd55;
      5'd12:   triangle = 8'd66;
      5'd13:   triangle = 8'd78;
      5'd14:   triangle = 8'd91;
      5'd15:   triangle = 8'd105;
      5'd16:   triangle = 8'd120;
      5'd17:   triangle = 8'd136;
      default: triangle = 8'd0;
    endcase
  end

  assign pattern = pair ? triangle + {3'b000, lost0} : 8'd153 + {3'b000, lost0};

endmodule
