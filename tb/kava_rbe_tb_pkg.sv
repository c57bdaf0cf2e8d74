// =============================================================================
// kava_rbe_tb_pkg.sv
// Testbench arithmetic, layout and data functions
// =============================================================================

`timescale 1ns/1ps

package kava_rbe_tb_pkg;

  localparam int BEATS      = 512;
  localparam int GROUPS     = 64;
  localparam int STRIPES    = 16384;
  localparam int POSITION_P = 16;
  localparam int POSITION_Q = 17;
  localparam int NONE       = 31;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_LAYOUT          = 12'h008;
  localparam logic [11:0] REG_FAILED0         = 12'h00C;
  localparam logic [11:0] REG_FAILED1         = 12'h010;
  localparam logic [11:0] REG_STATUS          = 12'h014;
  localparam logic [11:0] REG_ERROR           = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h01C;
  localparam logic [11:0] REG_MISMATCH        = 12'h020;
  localparam logic [11:0] REG_MISMATCH_COUNT  = 12'h024;
  localparam logic [11:0] REG_TAG_ERROR_COUNT = 12'h028;
  localparam logic [11:0] REG_STALE_COUNT     = 12'h02C;
  localparam logic [11:0] REG_DOUBLE_COUNT    = 12'h030;
  localparam logic [11:0] REG_SINGLE_COUNT    = 12'h034;
  localparam logic [11:0] REG_DONE_COUNT      = 12'h038;
  localparam logic [11:0] REG_BITMAP_CMD      = 12'h03C;
  localparam logic [11:0] REG_COEFFICIENT     = 12'h400;

  localparam logic [31:0] ID_VALUE     = 32'h4B52_4245;
  localparam logic [31:0] LAYOUT_RESET = 32'h0000_0510;

  localparam int ERROR_MISMATCH = 0;
  localparam int ERROR_REFUSED  = 1;
  localparam int ERROR_TAG      = 2;
  localparam int ERROR_TLAST    = 3;

  localparam int STATUS_CLEARING = 0;
  localparam int STATUS_BUSY     = 1;
  localparam int STATUS_HALTED   = 2;

  // ---------------------------------------------------------------------------
  // GF(2^8), polynomial 0x11D
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [63:0] gf_mul64(logic [7:0] coefficient, logic [63:0] word);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) result[8*lane +: 8] = gf_mul(coefficient, word[8*lane +: 8]);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Chunk contents
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] splitmix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] data_beat(int stripe, int position, int beat);
    logic [63:0] key;
    key = {36'd0, stripe[13:0], position[4:0], beat[8:0]};
    return splitmix64(key);
  endfunction

  function automatic logic [63:0] chunk_beat(int n, int stripe, int position, int beat);
    logic [63:0] result;
    if (position < 16) return data_beat(stripe, position, beat);
    result = 64'd0;
    for (int k = 0; k < n; k++) begin
      if (position == POSITION_P) result ^= data_beat(stripe, k, beat);
      else result ^= gf_mul64(gf_pow2(k), data_beat(stripe, k, beat));
    end
    return result;
  endfunction

  function automatic logic [63:0] signature_step(logic [63:0] signature, logic [63:0] value);
    return {signature[62:0], signature[63]} ^ value;
  endfunction

  // ---------------------------------------------------------------------------
  // Layout
  // ---------------------------------------------------------------------------

  function automatic int position_of_index(int n, int k);
    if (k < n) return k;
    return (k == n) ? POSITION_P : POSITION_Q;
  endfunction

  function automatic int index_of_position(int n, int position);
    if (position < 16) return position;
    return (position == POSITION_P) ? n : n + 1;
  endfunction

  function automatic int drive_of(int stripe, int n, int position, int group_size);
    return (stripe + index_of_position(n, position)) % group_size;
  endfunction

  // Lost positions in ascending order, NONE where absent.
  function automatic void lost_of(input int stripe, input int n, input int group_size,
                                  input logic [6:0] failed0, input logic [6:0] failed1,
                                  output int count, output int lost0, output int lost1);
    int found [2];
    int k;
    count = 0;
    for (int f = 0; f < 2; f++) begin
      logic [6:0] failed;
      failed = (f == 0) ? failed0 : failed1;
      if (failed[6]) begin
        k = (int'(failed[5:0]) - stripe % group_size + group_size) % group_size;
        if (k < n + 2) begin
          if (count == 0 || found[0] != position_of_index(n, k)) begin
            found[count] = position_of_index(n, k);
            count++;
          end
        end
      end
    end
    lost0 = NONE;
    lost1 = NONE;
    if (count == 1) lost0 = found[0];
    if (count == 2) begin
      lost0 = (found[0] < found[1]) ? found[0] : found[1];
      lost1 = (found[0] < found[1]) ? found[1] : found[0];
    end
  endfunction

  function automatic bit is_survivor(int n, int count, int lost0, int lost1, int position);
    if (position >= 16 && position != POSITION_P && position != POSITION_Q) return 1'b0;
    if (position < 16 && position >= n) return 1'b0;
    if (count == 2) return position != lost0 && position != lost1;
    if (lost0 == POSITION_P || lost0 == POSITION_Q) return position < 16;
    return position != lost0 && position != POSITION_Q;
  endfunction

  // Survivor read in a given rank of a group, ascending by position.
  function automatic int survivor_at(int n, int count, int lost0, int lost1, int rank);
    int seen;
    seen = 0;
    for (int position = 0; position < 18; position++) begin
      if (is_survivor(n, count, lost0, lost1, position)) begin
        if (seen == rank) return position;
        seen++;
      end
    end
    return NONE;
  endfunction

  function automatic int pattern_of(int count, int lost0, int lost1);
    if (count == 2) return lost1 * (lost1 - 1) / 2 + lost0;
    return 153 + lost0;
  endfunction

endpackage
