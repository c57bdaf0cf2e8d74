// ------------------------------------------------------------------------------
// kava_rbe.sv
// KAVA-RBE RAID-6 double-erasure rebuild engine
// ------------------------------------------------------------------------------

module kava_rbe #(
  parameter int ACC_ENTRIES = 16
) (
  // survivor stream 0
  input  logic        sv0_tvalid,
  output logic        sv0_tready,
  input  logic [63:0] sv0_tdata,
  input  logic [15:0] sv0_tuser,
  input  logic        sv0_tlast,

  // survivor stream 1
  input  logic        sv1_tvalid,
  output logic        sv1_tready,
  input  logic [63:0] sv1_tdata,
  input  logic [15:0] sv1_tuser,
  input  logic        sv1_tlast,

  // reconstructed beats
  output logic        rc_tvalid,
  input  logic        rc_tready,
  output logic [63:0] rc_tdata,
  output logic [27:0] rc_tuser,
  output logic        rc_tlast,

  // survivor read requests
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [47:0] rq_data,

  // bitmap updates
  input  logic        bu_valid,
  output logic        bu_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] bu_data,
  // verilator lint_on UNUSEDSIGNAL

  // register port
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        rp_irq,

  // clocks, resets and test
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_rst;
  logic cfg_rst;

  rbe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst)
  );

  rbe_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .rst       (cfg_rst)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

  // Clock gates pass every edge in both test modes, so that a capture
  // clocks every register whatever the enables hold.
  logic gate_test;

  assign gate_test = scan_en | test_mode;

  // ---------------------------------------------------------------- internal nets
  logic                cfg_run;
  logic                cfg_epoch;
  logic [4:0]          cfg_n;
  logic [2:0]          cfg_group_log2;
  logic [6:0]          cfg_failed0;
  logic [6:0]          cfg_failed1;
  logic                run_flush;
  logic                halted;
  logic                bmc_valid;
  logic [15:0]         bmc_data;
  logic                bmc_ready;
  logic                clearing;
  logic [14:0]         double_count;
  logic [14:0]         single_count;
  logic                mismatch_valid;
  logic [13:0]         mismatch_stripe;
  logic                mismatch_map;
  logic                coef_req;
  logic                coef_we;
  logic [7:0]          coef_addr;
  logic [31:0]         coef_wdata;
  logic                coef_ack;
  logic [31:0]         coef_rdata;
  logic [1:0]          tag_error;
  logic [1:0]          stale;
  logic [1:0]          tlast_error;
  logic                done_pulse;
  logic                iq_busy;
  logic                staging_busy;
  logic                recon_busy;
  logic                back_busy;

  logic [15:0]         desc_valid;
  logic [16*14-1:0]    desc_stripe;
  logic [15:0]         desc_double;
  logic [16*5-1:0]     desc_lost0;
  logic [16*5-1:0]     desc_lost1;
  logic [16*8-1:0]     desc_pattern;
  logic                iq_free;
  logic                iq_droppable;
  logic [4:0]          held_double_count;
  logic                released_double;
  logic                adm_valid;
  logic [13:0]         adm_stripe;
  logic                adm_double;
  logic [4:0]          adm_lost0;
  logic [4:0]          adm_lost1;
  logic [7:0]          adm_pattern;
  logic                adm_again;
  logic                adm_double_bit;
  logic                again_valid;
  logic [3:0]          again_desc;
  logic [15:0]         bit_write;
  logic                bit_value;
  logic                single_hold;
  logic                clr_valid;
  logic [13:0]         clr_stripe;
  logic                clr_double;
  logic                clr_skip;
  logic                clr_done;
  logic                done_valid;
  logic [3:0]          done_desc;

  logic [63:0]         slot_free;
  logic                alloc_valid;
  logic [5:0]          alloc_slot;
  logic [3:0]          alloc_desc;
  logic [4:0]          alloc_position;
  logic [9:0]          alloc_gseq;
  logic [5:0]          alloc_group;

  logic [6:0]          window_limit;
  logic [1:0]          rd_valid;
  logic [1:0]          rd_bank;
  logic [1:0][4:0]     rd_position;
  logic [1:0][4:0]     rd_entry;
  logic [1:0][3:0]     rd_desc;
  logic [1:0][5:0]     rd_group;
  logic [1:0][63:0]    bank0_data;
  logic [1:0][63:0]    bank1_data;

  logic [1:0]          m_valid;
  logic [1:0][4:0]     m_entry;
  logic [1:0][63:0]    m_p;
  logic [1:0][63:0]    m_q;
  logic [1:0][3:0]     m_desc;
  logic [1:0][5:0]     m_group;
  logic [1:0]          lane_busy;
  logic                acc_busy;

  logic                head_valid;
  logic [63:0]         head_p;
  logic [63:0]         head_q;
  logic [3:0]          head_desc;
  logic [5:0]          head_group;
  logic [2:0]          head_beat;
  logic                head_take;

  // ---------------------------------------------------------------- register port
  assign back_busy = staging_busy | (|lane_busy) | acc_busy;

  rbe_regport u_regport (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (gate_test),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .rp_irq          (rp_irq),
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
    .staging_busy    (back_busy),
    .recon_busy      (recon_busy)
  );

  // ---------------------------------------------------------------- scanner
  rbe_scanner u_scanner (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (gate_test),
    .cfg_run           (cfg_run),
    .cfg_n             (cfg_n),
    .cfg_group_log2    (cfg_group_log2),
    .cfg_failed0       (cfg_failed0),
    .cfg_failed1       (cfg_failed1),
    .halted            (halted),
    .bu_valid          (bu_valid),
    .bu_ready          (bu_ready),
    .bu_data           (bu_data[15:0]),
    .bmc_valid         (bmc_valid),
    .bmc_data          (bmc_data),
    .bmc_ready         (bmc_ready),
    .clearing          (clearing),
    .double_count      (double_count),
    .single_count      (single_count),
    .mismatch_valid    (mismatch_valid),
    .mismatch_stripe   (mismatch_stripe),
    .mismatch_map      (mismatch_map),
    .desc_valid        (desc_valid),
    .desc_stripe       (desc_stripe),
    .desc_double       (desc_double),
    .iq_free           (iq_free),
    .iq_droppable      (iq_droppable),
    .held_double_count (held_double_count),
    .released_double   (released_double),
    .adm_valid         (adm_valid),
    .adm_stripe        (adm_stripe),
    .adm_double        (adm_double),
    .adm_lost0         (adm_lost0),
    .adm_lost1         (adm_lost1),
    .adm_pattern       (adm_pattern),
    .adm_again         (adm_again),
    .adm_double_bit    (adm_double_bit),
    .again_valid       (again_valid),
    .again_desc        (again_desc),
    .bit_write         (bit_write),
    .bit_value         (bit_value),
    .single_hold       (single_hold),
    .clr_valid         (clr_valid),
    .clr_stripe        (clr_stripe),
    .clr_double        (clr_double),
    .clr_skip          (clr_skip),
    .clr_done          (clr_done)
  );

  // ---------------------------------------------------------------- issue queue
  rbe_issue_queue u_issue_queue (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (gate_test),
    .cfg_run           (cfg_run),
    .cfg_epoch         (cfg_epoch),
    .cfg_n             (cfg_n),
    .cfg_group_log2    (cfg_group_log2),
    .run_flush         (run_flush),
    .adm_valid         (adm_valid),
    .adm_stripe        (adm_stripe),
    .adm_double        (adm_double),
    .adm_lost0         (adm_lost0),
    .adm_lost1         (adm_lost1),
    .adm_pattern       (adm_pattern),
    .adm_again         (adm_again),
    .adm_double_bit    (adm_double_bit),
    .again_valid       (again_valid),
    .again_desc        (again_desc),
    .bit_write         (bit_write),
    .bit_value         (bit_value),
    .single_hold       (single_hold),
    .desc_valid        (desc_valid),
    .desc_stripe       (desc_stripe),
    .desc_double       (desc_double),
    .desc_lost0        (desc_lost0),
    .desc_lost1        (desc_lost1),
    .desc_pattern      (desc_pattern),
    .iq_free           (iq_free),
    .iq_droppable      (iq_droppable),
    .held_double_count (held_double_count),
    .released_double   (released_double),
    .clr_valid         (clr_valid),
    .clr_stripe        (clr_stripe),
    .clr_double        (clr_double),
    .clr_skip          (clr_skip),
    .clr_done          (clr_done),
    .done_valid        (done_valid),
    .done_desc         (done_desc),
    .slot_free         (slot_free),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_desc        (alloc_desc),
    .alloc_position    (alloc_position),
    .alloc_gseq        (alloc_gseq),
    .alloc_group       (alloc_group),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_data           (rq_data),
    .iq_busy           (iq_busy)
  );

  // ---------------------------------------------------------------- staging
  rbe_staging #(
    .ACC_ENTRIES (ACC_ENTRIES)
  ) u_staging (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (gate_test),
    .cfg_run        (cfg_run),
    .cfg_epoch      (cfg_epoch),
    .run_flush      (run_flush),
    .sv0_tvalid     (sv0_tvalid),
    .sv0_tready     (sv0_tready),
    .sv0_tdata      (sv0_tdata),
    .sv0_tuser      (sv0_tuser),
    .sv0_tlast      (sv0_tlast),
    .sv1_tvalid     (sv1_tvalid),
    .sv1_tready     (sv1_tready),
    .sv1_tdata      (sv1_tdata),
    .sv1_tuser      (sv1_tuser),
    .sv1_tlast      (sv1_tlast),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_desc     (alloc_desc),
    .alloc_position (alloc_position),
    .alloc_gseq     (alloc_gseq),
    .alloc_group    (alloc_group),
    .slot_free      (slot_free),
    .window_limit   (window_limit),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_position    (rd_position),
    .rd_entry       (rd_entry),
    .rd_desc        (rd_desc),
    .rd_group       (rd_group),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .tag_error      (tag_error),
    .stale          (stale),
    .tlast_error    (tlast_error),
    .staging_busy   (staging_busy)
  );

  // ---------------------------------------------------------------- lanes
  for (genvar s = 0; s < 2; s++) begin : g_lane
    rbe_lane u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (gate_test),
      .run_flush   (run_flush),
      .rd_valid    (rd_valid[s]),
      .rd_bank     (rd_bank[s]),
      .rd_position (rd_position[s]),
      .rd_entry    (rd_entry[s]),
      .rd_desc     (rd_desc[s]),
      .rd_group    (rd_group[s]),
      .bank0_data  (bank0_data[s]),
      .bank1_data  (bank1_data[s]),
      .m_valid     (m_valid[s]),
      .m_entry     (m_entry[s]),
      .m_p         (m_p[s]),
      .m_q         (m_q[s]),
      .m_desc      (m_desc[s]),
      .m_group     (m_group[s]),
      .lane_busy   (lane_busy[s])
    );
  end

  // ---------------------------------------------------------------- accumulator
  rbe_accumulator #(
    .ACC_ENTRIES (ACC_ENTRIES)
  ) u_accumulator (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (gate_test),
    .run_flush    (run_flush),
    .cfg_n        (cfg_n),
    .m0_valid     (m_valid[0]),
    .m0_entry     (m_entry[0]),
    .m0_p         (m_p[0]),
    .m0_q         (m_q[0]),
    .m0_desc      (m_desc[0]),
    .m0_group     (m_group[0]),
    .m1_valid     (m_valid[1]),
    .m1_entry     (m_entry[1]),
    .m1_p         (m_p[1]),
    .m1_q         (m_q[1]),
    .m1_desc      (m_desc[1]),
    .m1_group     (m_group[1]),
    .head_valid   (head_valid),
    .head_p       (head_p),
    .head_q       (head_q),
    .head_desc    (head_desc),
    .head_group   (head_group),
    .head_beat    (head_beat),
    .head_take    (head_take),
    .window_limit (window_limit),
    .acc_busy     (acc_busy)
  );

  // ---------------------------------------------------------------- reconstruction
  rbe_recon u_recon (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (gate_test),
    .run_flush    (run_flush),
    .head_valid   (head_valid),
    .head_p       (head_p),
    .head_q       (head_q),
    .head_desc    (head_desc),
    .head_group   (head_group),
    .head_beat    (head_beat),
    .head_take    (head_take),
    .desc_stripe  (desc_stripe),
    .desc_lost0   (desc_lost0),
    .desc_lost1   (desc_lost1),
    .desc_pattern (desc_pattern),
    .desc_double  (desc_double),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .rc_tvalid    (rc_tvalid),
    .rc_tready    (rc_tready),
    .rc_tdata     (rc_tdata),
    .rc_tuser     (rc_tuser),
    .rc_tlast     (rc_tlast),
    .done_valid   (done_valid),
    .done_desc    (done_desc),
    .done_pulse   (done_pulse),
    .recon_busy   (recon_busy)
  );

endmodule
