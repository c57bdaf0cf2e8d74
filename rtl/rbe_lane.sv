// ------------------------------------------------------------------------------
// rbe_lane.sv
// Syndrome lane, bank mux and Q' product
// ------------------------------------------------------------------------------

module rbe_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_flush,

  // read issued by the scheduler in the previous cycle
  input  logic        rd_valid,
  input  logic        rd_bank,
  input  logic [4:0]  rd_position,
  input  logic [4:0]  rd_entry,
  input  logic [3:0]  rd_desc,
  input  logic [5:0]  rd_group,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,

  // merge into the accumulator
  output logic        m_valid,
  output logic [4:0]  m_entry,
  output logic [63:0] m_p,
  output logic [63:0] m_q,
  output logic [3:0]  m_desc,
  output logic [5:0]  m_group,
  output logic        lane_busy
);

  // ---------------------------------------------------------------- unit clock gate
  logic busy_q;
  logic unit_clk;
  logic l1_valid;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (rst | busy_q | rd_valid),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge clk) begin
    busy_q <= rst | rd_valid | l1_valid;
  end

  assign lane_busy = busy_q;

  // ---------------------------------------------------------------- survivor coefficient
  // Q' takes 2^k for data position k, 0 for P and 1 for Q.
  logic [7:0] coef;

  always_comb begin
    case (rd_position)
      5'd0:    coef = 8'h01;
      5'd1:    coef = 8'h02;
      5'd2:    coef = 8'h04;
      5'd3:    coef = 8'h08;
      5'd4:    coef = 8'h10;
      5'd5:    coef = 8'h20;
      5'd6:    coef = 8'h40;
      5'd7:    coef = 8'h80;
      5'd8:    coef = 8'h1D;
      5'd9:    coef = 8'h3A;
      5'd10:   coef = 8'h74;
      5'd11:   coef = 8'hE8;
      5'd12:   coef = 8'hCD;
      5'd13:   coef = 8'h87;
      5'd14:   coef = 8'h13;
      5'd15:   coef = 8'h26;
      5'd17:   coef = 8'h01;
      default: coef = 8'h00;
    endcase
  end

  // ---------------------------------------------------------------- L1 bank data
  logic [63:0] l1_data;
  logic [7:0]  l1_coef;
  logic        l1_parity;
  logic [4:0]  l1_entry;
  logic [3:0]  l1_desc;
  logic [5:0]  l1_group;

  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= rd_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rd_valid) begin
      l1_data   <= rd_bank ? bank1_data : bank0_data;
      l1_coef   <= coef;
      l1_parity <= (rd_position != 5'd17);
      l1_entry  <= rd_entry;
      l1_desc   <= rd_desc;
      l1_group  <= rd_group;
    end
  end

  // ---------------------------------------------------------------- L2 product
  logic [63:0] product;

  rbe_gf_mul #(
    .BYTES (8)
  ) u_mul (
    .data    (l1_data),
    .coef    (l1_coef),
    .product (product)
  );

  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= l1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (l1_valid) begin
      m_p     <= l1_parity ? l1_data : 64'd0;
      m_q     <= product;
      m_entry <= l1_entry;
      m_desc  <= l1_desc;
      m_group <= l1_group;
    end
  end

endmodule
