// ============================================================================
// rbe_regfile.sv
// Control and status registers in the core domain
// ============================================================================

module rbe_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_start,
  input  logic        access_we,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        irq_core,

  output logic        cfg_run,
  output logic        cfg_epoch,
  output logic [4:0]  cfg_n,
  output logic [2:0]  cfg_group_log2,
  output logic [6:0]  cfg_failed0,
  output logic [6:0]  cfg_failed1,
  output logic        run_flush,
  output logic        halted,

  output logic        bmc_valid,
  output logic [15:0] bmc_data,
  input  logic        bmc_ready,

  input  logic        clearing,
  input  logic [14:0] double_count,
  input  logic [14:0] single_count,
  input  logic        mismatch_valid,
  input  logic [13:0] mismatch_stripe,
  input  logic        mismatch_map,

  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,

  input  logic [1:0]  tag_error,
  input  logic [1:0]  stale,
  input  logic [1:0]  tlast_error,
  input  logic        done_pulse,
  input  logic        iq_busy,
  input  logic        staging_busy,
  input  logic        recon_busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID             = 10'h000;
  localparam logic [9:0]  ADDR_CTRL           = 10'h001;
  localparam logic [9:0]  ADDR_LAYOUT         = 10'h002;
  localparam logic [9:0]  ADDR_FAILED0        = 10'h003;
  localparam logic [9:0]  ADDR_FAILED1        = 10'h004;
  localparam logic [9:0]  ADDR_STATUS         = 10'h005;
  localparam logic [9:0]  ADDR_ERROR          = 10'h006;
  localparam logic [9:0]  ADDR_IRQ_ENABLE     = 10'h007;
  localparam logic [9:0]  ADDR_MISMATCH       = 10'h008;
  localparam logic [9:0]  ADDR_MISMATCH_COUNT = 10'h009;
  localparam logic [9:0]  ADDR_TAG_COUNT      = 10'h00A;
  localparam logic [9:0]  ADDR_STALE_COUNT    = 10'h00B;
  localparam logic [9:0]  ADDR_DOUBLE_COUNT   = 10'h00C;
  localparam logic [9:0]  ADDR_SINGLE_COUNT   = 10'h00D;
  localparam logic [9:0]  ADDR_DONE_COUNT     = 10'h00E;
  localparam logic [9:0]  ADDR_BITMAP_CMD     = 10'h00F;
  localparam logic [31:0] ID_VALUE            = 32'h4B52_4245;

  // --------------------------------------------------------------------------
  // Event capture on the free clock
  // --------------------------------------------------------------------------

  logic [1:0]  tag_event;
  logic [1:0]  stale_event;
  logic [1:0]  tlast_event;
  logic        done_event;
  logic        mismatch_event;
  logic [14:0] mismatch_word;
  logic        event_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_event      <= 2'b00;
      stale_event    <= 2'b00;
      tlast_event    <= 2'b00;
      done_event     <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      tag_event      <= tag_error;
      stale_event    <= stale;
      tlast_event    <= tlast_error;
      done_event     <= done_pulse;
      mismatch_event <= mismatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch_valid) begin
      mismatch_word <= {mismatch_map, mismatch_stripe};
    end
  end

  assign event_any = |tag_event | |stale_event | |tlast_event | done_event | mismatch_event;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic busy;
  logic gclk;
  logic operation;
  logic irq_value;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (busy | access_start | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    busy <= rst | access_start | operation | access_done | run_flush | event_any
          | |tag_error | |stale | |tlast_error | done_pulse | mismatch_valid | (irq_core ^ irq_value);
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic       coefficient;
  logic       write_ctrl;
  logic       write_layout;
  logic       write_failed0;
  logic       write_failed1;
  logic       write_error;
  logic       write_irq_enable;
  logic       write_bitmap;
  logic       layout_bad;
  logic       failed_bad;
  logic       refused;
  logic [6:0] group_size;

  assign coefficient = access_addr[9:8] == 2'b01;
  assign group_size  = 7'd1 << cfg_group_log2;

  assign layout_bad = access_wdata[4:0] < 5'd2 | access_wdata[4:0] > 5'd16
                    | access_wdata[10:8] < 3'd4 | access_wdata[10:8] > 3'd6
                    | ({2'b00, access_wdata[4:0]} + 7'd2) > (7'd1 << access_wdata[10:8]);
  assign failed_bad = access_wdata[31] & {1'b0, access_wdata[5:0]} >= group_size;

  assign write_ctrl       = access_start & access_we & access_addr == ADDR_CTRL;
  assign write_layout     = access_start & access_we & access_addr == ADDR_LAYOUT;
  assign write_failed0    = access_start & access_we & access_addr == ADDR_FAILED0;
  assign write_failed1    = access_start & access_we & access_addr == ADDR_FAILED1;
  assign write_error      = access_start & access_we & access_addr == ADDR_ERROR;
  assign write_irq_enable = access_start & access_we & access_addr == ADDR_IRQ_ENABLE;
  assign write_bitmap     = access_start & access_we & access_addr == ADDR_BITMAP_CMD;

  assign refused = (write_layout & (cfg_run | layout_bad))
                 | ((write_failed0 | write_failed1) & (cfg_run | failed_bad))
                 | (access_start & access_we & coefficient & cfg_run);

  // --------------------------------------------------------------------------
  // Long operations: bitmap command and coefficient SRAM
  // --------------------------------------------------------------------------

  logic operation_start;

  assign operation_start = write_bitmap | (access_start & coefficient & ~(access_we & cfg_run));

  always_ff @(posedge gclk) begin
    if (rst) begin
      operation <= 1'b0;
      bmc_valid <= 1'b0;
      coef_req  <= 1'b0;
    end else if (operation_start) begin
      operation <= 1'b1;
      bmc_valid <= write_bitmap;
      coef_req  <= ~write_bitmap;
    end else if ((bmc_valid & bmc_ready) | (coef_req & coef_ack)) begin
      operation <= 1'b0;
      bmc_valid <= 1'b0;
      coef_req  <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (operation_start) begin
      bmc_data   <= access_wdata[15:0];
      coef_we    <= access_we;
      coef_addr  <= access_addr[7:0];
      coef_wdata <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [3:0] error;
  logic [3:0] irq_enable;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cfg_run        <= 1'b0;
      cfg_epoch      <= 1'b0;
      run_flush      <= 1'b0;
      cfg_n          <= 5'd16;
      cfg_group_log2 <= 3'd5;
      cfg_failed0    <= 7'd0;
      cfg_failed1    <= 7'd0;
      irq_enable     <= 4'hF;
    end else begin
      run_flush <= write_ctrl & cfg_run & ~access_wdata[0];
      if (write_ctrl) begin
        cfg_run <= access_wdata[0];
      end
      if (write_ctrl & ~cfg_run & access_wdata[0]) begin
        cfg_epoch <= ~cfg_epoch;
      end
      if (write_layout & ~refused) begin
        cfg_n          <= access_wdata[4:0];
        cfg_group_log2 <= access_wdata[10:8];
      end
      if (write_failed0 & ~refused) begin
        cfg_failed0 <= {access_wdata[31], access_wdata[5:0]};
      end
      if (write_failed1 & ~refused) begin
        cfg_failed1 <= {access_wdata[31], access_wdata[5:0]};
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Errors, halt and interrupt
  // --------------------------------------------------------------------------

  logic [3:0] error_clear;
  logic [3:0] error_set;

  assign error_clear = write_error ? access_wdata[3:0] : 4'd0;
  assign error_set   = {|tlast_event, |tag_event, refused, mismatch_event};

  always_ff @(posedge gclk) begin
    if (rst) begin
      error  <= 4'd0;
      halted <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      if (mismatch_event) begin
        halted <= 1'b1;
      end else if (error_clear[0] | (write_ctrl & ~cfg_run & access_wdata[0])) begin
        halted <= 1'b0;
      end
    end
  end

  assign irq_value = |(error & irq_enable);

  always_ff @(posedge gclk) begin
    if (rst) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= irq_value;
    end
  end

  // --------------------------------------------------------------------------
  // Counters, held at their maximum
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, events[0]} + {15'd0, events[1]};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] mismatch_count;
  logic [15:0] tag_count;
  logic [15:0] stale_count;
  logic [15:0] done_count;
  logic [14:0] mismatch_record;
  logic        mismatch_recorded;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mismatch_count    <= 16'd0;
      tag_count         <= 16'd0;
      stale_count       <= 16'd0;
      done_count        <= 16'd0;
      mismatch_record   <= 15'd0;
      mismatch_recorded <= 1'b0;
    end else begin
      mismatch_count <= saturate(mismatch_count, {1'b0, mismatch_event});
      tag_count      <= saturate(tag_count, tag_event);
      stale_count    <= saturate(stale_count, stale_event);
      done_count     <= saturate(done_count, {1'b0, done_event});
      if (mismatch_event) begin
        mismatch_record   <= mismatch_word;
        mismatch_recorded <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and completion
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, cfg_run};
      ADDR_LAYOUT:         read_value = {21'd0, cfg_group_log2, 3'd0, cfg_n};
      ADDR_FAILED0:        read_value = {cfg_failed0[6], 25'd0, cfg_failed0[5:0]};
      ADDR_FAILED1:        read_value = {cfg_failed1[6], 25'd0, cfg_failed1[5:0]};
      ADDR_STATUS:         read_value = {29'd0, halted, iq_busy | staging_busy | recon_busy, clearing};
      ADDR_ERROR:          read_value = {28'd0, error};
      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      ADDR_MISMATCH:       read_value = {mismatch_recorded, 16'd0, mismatch_record};
      ADDR_MISMATCH_COUNT: read_value = {16'd0, mismatch_count};
      ADDR_TAG_COUNT:      read_value = {16'd0, tag_count};
      ADDR_STALE_COUNT:    read_value = {16'd0, stale_count};
      ADDR_DOUBLE_COUNT:   read_value = {17'd0, double_count};
      ADDR_SINGLE_COUNT:   read_value = {17'd0, single_count};
      ADDR_DONE_COUNT:     read_value = {16'd0, done_count};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      access_done  <= 1'b0;
      access_rdata <= 32'd0;
    end else if (access_start & ~operation_start) begin
      access_done  <= 1'b1;
      access_rdata <= access_we ? 32'd0 : read_value;
    end else if (operation & ((bmc_valid & bmc_ready) | (coef_req & coef_ack))) begin
      access_done  <= 1'b1;
      access_rdata <= coef_req & ~coef_we ? coef_rdata : 32'd0;
    end else begin
      access_done <= 1'b0;
    end
  end

endmodule
