// ============================================================================
// rbe_regport.sv
// Register port front end and clock crossing
// ============================================================================

module rbe_regport (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rp_req,
  input  logic        rp_we,
  // Byte address bits 1:0 are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] rp_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        rp_irq,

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
  // Configuration clock: host handshake
  // --------------------------------------------------------------------------

  logic        cfg_up;
  logic        armed;
  logic        waiting;
  logic        request_toggle;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;

  logic        ack_seen;
  logic        ready_seen;
  logic        irq_seen;
  logic        accept;
  logic        outstanding;
  logic        acknowledge_toggle;
  logic        core_ready;
  logic        irq_core;
  logic [31:0] core_rdata;

  rbe_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (acknowledge_toggle),
    .q   (ack_seen)
  );

  rbe_sync u_ready_sync (
    .clk (cfg_clk),
    .d   (core_ready),
    .q   (ready_seen)
  );

  rbe_sync u_irq_sync (
    .clk (cfg_clk),
    .d   (irq_core),
    .q   (irq_seen)
  );

  assign outstanding = request_toggle != ack_seen;
  assign accept      = armed & rp_req & ~rp_ack & ~waiting & ~outstanding & ready_seen & cfg_up;

  // The port is armed by a request seen low since the reset began, so a
  // request held through the reset is never taken as new, while one raised
  // as the reset pin rises is taken once the synchronized reset ends.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      armed <= ~rp_req | (armed & ~cfg_up);
    end else begin
      armed <= ~rp_req | (armed & ~accept);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_up   <= 1'b0;
      waiting  <= 1'b0;
      rp_ack   <= 1'b0;
      rp_rdata <= 32'd0;
      rp_irq   <= 1'b0;
    end else begin
      cfg_up <= 1'b1;
      rp_irq <= irq_seen;
      if (accept) begin
        waiting <= 1'b1;
      end else if (waiting & ~outstanding) begin
        waiting  <= 1'b0;
        rp_ack   <= rp_req;
        rp_rdata <= core_rdata;
      end else if (rp_ack & ~rp_req) begin
        rp_ack <= 1'b0;
      end
    end
  end

  // The toggle keeps its value through a configuration reset, so an access
  // that the core has seen is never offered twice. It is cleared only while
  // the core side copies it into its acknowledge.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst & ~ready_seen) begin
      request_toggle <= 1'b0;
    end else if (accept) begin
      request_toggle <= ~request_toggle;
    end
  end

  // A request dropped while the access was in flight can only be one that a
  // configuration reset abandons, in the cycles before the synchronized reset
  // acts; it gets no acknowledge.

  // Held fields take no reset and change only on a new access, so the core
  // never samples them in transition.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      held_we    <= rp_we;
      held_addr  <= rp_addr[11:2];
      held_wdata <= rp_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock: request side of the crossing
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        up_seen;
  logic [1:0]  settle;
  logic        executing;
  logic        begin_access;
  logic        access_start;
  logic        access_done;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  rbe_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  rbe_sync u_up_sync (
    .clk (clk),
    .d   (cfg_up),
    .q   (up_seen)
  );

  assign begin_access = core_ready & ~executing & (request_seen != acknowledge_toggle);

  // In reset, and until the core is ready, every request is acknowledged
  // without effect by copying the toggle.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_toggle <= request_seen;
      settle             <= 2'd0;
      core_ready         <= 1'b0;
      executing          <= 1'b0;
      access_start       <= 1'b0;
    end else begin
      if (access_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end else if (~core_ready & ~executing) begin
        acknowledge_toggle <= request_seen;
      end
      settle       <= settle + {1'b0, settle != 2'd3};
      core_ready   <= settle == 2'd3 & up_seen & (core_ready | (~executing & request_seen == acknowledge_toggle));
      executing    <= begin_access | (executing & ~access_done);
      access_start <= begin_access;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      access_we    <= held_we;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  rbe_regfile u_regfile (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (core_rdata),
    .irq_core        (irq_core),
    .cfg_run         (cfg_run),
    .cfg_epoch       (cfg_epoch),
    .cfg_n           (cfg_n),
    .cfg_group_log2  (cfg_group_log2),
    .cfg_failed0     (cfg_failed0),
    .cfg_failed1     (cfg_failed1),
    .run_flush       (run_flush),
    .halted          (halted),
    .bmc_valid       (bmc_valid),
    .bmc_data        (bmc_data),
    .bmc_ready       (bmc_ready),
    .clearing        (clearing),
    .double_count    (double_count),
    .single_count    (single_count),
    .mismatch_valid  (mismatch_valid),
    .mismatch_stripe (mismatch_stripe),
    .mismatch_map    (mismatch_map),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .tag_error       (tag_error),
    .stale           (stale),
    .tlast_error     (tlast_error),
    .done_pulse      (done_pulse),
    .iq_busy         (iq_busy),
    .staging_busy    (staging_busy),
    .recon_busy      (recon_busy)
  );

endmodule
