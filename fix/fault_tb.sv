// ------------------------------------------------------------------------------
// fault_tb.sv
// Fault runs of the rebuild engine
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module fault_tb;

  // ------------------------------------------------------------------ constants
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_LAYOUT      = 12'h008;
  localparam logic [11:0] REG_FAILED0     = 12'h00C;
  localparam logic [11:0] REG_FAILED1     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_ERROR       = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] REG_TAG_COUNT   = 12'h028;
  localparam logic [11:0] REG_STALE_COUNT = 12'h02C;
  localparam logic [11:0] REG_DONE_COUNT  = 12'h038;
  localparam logic [11:0] REG_COEFFICIENT = 12'h400;

  localparam logic [31:0] ID_VALUE         = 32'h4B52_4245;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_000F;

  localparam int STATUS_CLEARING = 0;
  localparam int STATUS_BUSY     = 1;

  localparam int POSITION_P = 16;
  localparam int POSITION_Q = 17;
  localparam int NONE       = 31;

  localparam int  ACK_CYCLES = 40;
  localparam real RESET_NS   = 16.0;

  // A single-loss group may start this many cycles after the update that
  // makes a double-loss stripe waiting, the bound under traffic.
  localparam int SINGLE_ALLOWANCE = 11;

  // ------------------------------------------------------------------ ports
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;

  logic        sv0_tvalid;
  logic        sv0_tready;
  logic [63:0] sv0_tdata;
  logic [15:0] sv0_tuser;
  logic        sv0_tlast;
  logic        sv1_tvalid;
  logic        sv1_tready;
  logic [63:0] sv1_tdata;
  logic [15:0] sv1_tuser;
  logic        sv1_tlast;

  logic        rc_tvalid;
  logic        rc_tready;
  logic [63:0] rc_tdata;
  logic [27:0] rc_tuser;
  logic        rc_tlast;

  logic        rq_valid;
  logic        rq_ready;
  logic [47:0] rq_data;

  logic        bu_valid;
  logic        bu_ready;
  logic [31:0] bu_data;

  logic        rp_req;
  logic        rp_we;
  logic [11:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rp_irq;

  logic [15:0] scan_out;

  logic        sv_valid [2];
  logic [63:0] sv_data  [2];
  logic [15:0] sv_user  [2];
  logic        sv_last  [2];

  assign sv0_tvalid = sv_valid[0];
  assign sv0_tdata  = sv_data[0];
  assign sv0_tuser  = sv_user[0];
  assign sv0_tlast  = sv_last[0];
  assign sv1_tvalid = sv_valid[1];
  assign sv1_tdata  = sv_data[1];
  assign sv1_tuser  = sv_user[1];
  assign sv1_tlast  = sv_last[1];

  kava_rbe dut (
    .sv0_tvalid (sv0_tvalid),
    .sv0_tready (sv0_tready),
    .sv0_tdata  (sv0_tdata),
    .sv0_tuser  (sv0_tuser),
    .sv0_tlast  (sv0_tlast),
    .sv1_tvalid (sv1_tvalid),
    .sv1_tready (sv1_tready),
    .sv1_tdata  (sv1_tdata),
    .sv1_tuser  (sv1_tuser),
    .sv1_tlast  (sv1_tlast),
    .rc_tvalid  (rc_tvalid),
    .rc_tready  (rc_tready),
    .rc_tdata   (rc_tdata),
    .rc_tuser   (rc_tuser),
    .rc_tlast   (rc_tlast),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .bu_valid   (bu_valid),
    .bu_ready   (bu_ready),
    .bu_data    (bu_data),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .rp_irq     (rp_irq),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------ settings and clocks
  real    core_period;
  real    cfg_phase;
  real    watchdog_ns;
  string  test;
  string  coefficient_file;
  longint cycle;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase)) cfg_phase = 1.3;
    if (!$value$plusargs("coefficients=%s", coefficient_file)) coefficient_file = "tests/cases/coefficients.hex";
    // about three times the length of each run at 1.0 ns
    case (test)
      "reset_order":  watchdog_ns = 1_500_000.0;
      "single_stall": watchdog_ns = 400_000.0;
      default:        watchdog_ns = 100_000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    cycle    = 0;
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        finish_fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
      end
    join_none
  end

  // ------------------------------------------------------------------ verdict
  bit verdict_given;

  task automatic finish_fail(input string reason);
    if (!verdict_given) $display("fault_tb: verdict at %0.1f ns", $realtime);
    if (!verdict_given) $display("FAULT %s FAIL %s", test, reason);
    verdict_given = 1'b1;
    $finish;
  endtask

  task automatic finish_pass();
    if (!verdict_given) $display("fault_tb: verdict at %0.1f ns", $realtime);
    if (!verdict_given) $display("FAULT %s PASS", test);
    verdict_given = 1'b1;
    $finish;
  endtask

  // ------------------------------------------------------------------ GF(2^8) and chunk data
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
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

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [63:0] gf_mul64(input logic [7:0] coefficient, input logic [63:0] word);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) result[8*lane +: 8] = gf_mul(coefficient, word[8*lane +: 8]);
    return result;
  endfunction

  function automatic logic [63:0] data_word(input int stripe, input int position, input int beat);
    logic [63:0] x;
    x = {32'h5A17_C3E9, 18'(stripe), 5'(position), 9'(beat)};
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 29);
  endfunction

  // Data chunks are hashed, P and Q are computed from them, so every lost
  // beat is known without a rebuild in the bench.
  function automatic logic [63:0] chunk_word(input int n, input int stripe, input int position, input int beat);
    logic [63:0] sum;
    if (position < 16) return data_word(stripe, position, beat);
    sum = 64'd0;
    for (int k = 0; k < n; k++) begin
      if (position == POSITION_P) sum ^= data_word(stripe, k, beat);
      else sum ^= gf_mul64(gf_power(k), data_word(stripe, k, beat));
    end
    return sum;
  endfunction

  // ------------------------------------------------------------------ layout
  function automatic int position_of(input int n, input int k);
    if (k < n) return k;
    return (k == n) ? POSITION_P : POSITION_Q;
  endfunction

  // Lost positions in ascending order, NONE where absent
  function automatic int lost_of(input int stripe, input int n, input int group_log2, input int drive0,
                                 input int drive1, output int lost0, output int lost1);
    int size;
    int k;
    int count;
    int found [2];
    size  = 1 << group_log2;
    count = 0;
    for (int f = 0; f < 2; f++) begin
      k = (((f == 0 ? drive0 : drive1) - stripe) % size + size) % size;
      if (k < n + 2) begin
        found[count] = position_of(n, k);
        count++;
      end
    end
    lost0 = NONE;
    lost1 = NONE;
    if (count == 1) lost0 = found[0];
    if (count == 2) begin
      lost0 = (found[0] < found[1]) ? found[0] : found[1];
      lost1 = (found[0] < found[1]) ? found[1] : found[0];
    end
    return count;
  endfunction

  function automatic bit is_survivor(input int n, input int count, input int lost0, input int lost1,
                                     input int position);
    if (position < 16 && position >= n) return 1'b0;
    if (count == 2) return position != lost0 && position != lost1;
    if (lost0 >= 16) return position < 16;
    return position != lost0 && position != POSITION_Q;
  endfunction

  function automatic int pattern_of(input int count, input int lost0, input int lost1);
    if (count == 2) return lost1 * (lost1 - 1) / 2 + lost0;
    return 153 + lost0;
  endfunction

  // The coefficient word must rebuild the lost beats of a sample stripe from
  // the syndromes, or the data checks below would test the file instead.
  function automatic bit word_rebuilds(input int n, input int count, input int lost0, input int lost1,
                                       input logic [31:0] word);
    logic [63:0] p_syndrome;
    logic [63:0] q_syndrome;
    logic [63:0] value;
    logic [7:0]  weight;
    for (int beat = 0; beat < 4; beat++) begin
      p_syndrome = 64'd0;
      q_syndrome = 64'd0;
      for (int position = 0; position < 18; position++) begin
        if (is_survivor(n, count, lost0, lost1, position)) begin
          value  = chunk_word(n, 99, position, beat);
          weight = position < 16 ? gf_power(position) : (position == POSITION_P ? 8'h00 : 8'h01);
          if (position != POSITION_Q) p_syndrome ^= value;
          q_syndrome ^= gf_mul64(weight, value);
        end
      end
      if ((gf_mul64(word[7:0], p_syndrome) ^ gf_mul64(word[15:8], q_syndrome)) !== chunk_word(n, 99, lost0, beat))
        return 1'b0;
      if (count == 2 && (gf_mul64(word[23:16], p_syndrome) ^ gf_mul64(word[31:24], q_syndrome))
                        !== chunk_word(n, 99, lost1, beat))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------ register host
  // Host inputs change at falling edges of cfg_clk, and rp_ack is sampled there.
  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    bit acked;
    @(negedge cfg_clk);
    rp_req   = 1'b1;
    rp_we    = write;
    rp_addr  = address;
    rp_wdata = data;
    acked    = 1'b0;
    result   = 32'd0;
    for (int i = 0; i < ACK_CYCLES && !acked; i++) begin
      @(negedge cfg_clk);
      if (rp_ack) begin
        acked  = 1'b1;
        result = rp_rdata;
      end
    end
    rp_req = 1'b0;
    if (!acked)
      finish_fail($sformatf("no acknowledge for the %s of 0x%03h within %0d cfg_clk cycles",
                            write ? "write" : "read", address, ACK_CYCLES));
    for (int i = 0; i < ACK_CYCLES && rp_ack; i++) @(negedge cfg_clk);
    if (rp_ack) finish_fail($sformatf("rp_ack stays high after the request for 0x%03h fell", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_status_clear(input int bit_index, input int polls, input string what);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[bit_index]) return;
    end
    finish_fail($sformatf("STATUS bit %0d stays set %s", bit_index, what));
  endtask

  // ------------------------------------------------------------------ firmware steps
  int          layout_n;
  int          layout_log2;
  int          failed_drive0;
  int          failed_drive1;
  logic [31:0] coefficients [0:255];

  task automatic write_layout(input int n, input int group_log2, input int drive0, input int drive1);
    layout_n      = n;
    layout_log2   = group_log2;
    failed_drive0 = drive0;
    failed_drive1 = drive1;
    reg_write(REG_LAYOUT, {21'd0, 3'(group_log2), 3'd0, 5'(n)});
    reg_write(REG_FAILED0, {1'b1, 25'd0, 6'(drive0)});
    reg_write(REG_FAILED1, {1'b1, 25'd0, 6'(drive1)});
  endtask

  task automatic load_coefficient(input int stripe);
    int count;
    int lost0;
    int lost1;
    int pattern;
    count   = lost_of(stripe, layout_n, layout_log2, failed_drive0, failed_drive1, lost0, lost1);
    pattern = pattern_of(count, lost0, lost1);
    if (count == 0) finish_fail($sformatf("bench: stripe %0d has no lost chunk", stripe));
    if (^coefficients[pattern] === 1'bx || !word_rebuilds(layout_n, count, lost0, lost1, coefficients[pattern]))
      finish_fail($sformatf("bench: coefficient word %0d of %s does not rebuild its pattern", pattern,
                            coefficient_file));
    reg_write(REG_COEFFICIENT + 12'(4 * pattern), coefficients[pattern]);
  endtask

  task automatic check_start_errors(input string what);
    logic [31:0] error;
    reg_read(REG_ERROR, error);
    if (error !== 32'd0) finish_fail($sformatf("ERROR reads 0x%h %s", error, what));
  endtask

  // ------------------------------------------------------------------ power-up
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    rp_req     = 1'b0;
    rp_we      = 1'b0;
    rp_addr    = 12'd0;
    rp_wdata   = 32'd0;
    bu_valid   = 1'b0;
    bu_data    = 32'd0;
    rq_ready   = 1'b0;
    rc_tready  = 1'b1;
    for (int s = 0; s < 2; s++) begin
      sv_valid[s] = 1'b0;
      sv_data[s]  = 64'd0;
      sv_user[s]  = 16'd0;
      sv_last[s]  = 1'b0;
    end
  end

  task automatic power_up();
    #(40.0);
    core_rst_n = 1'b1;
    #(3.3);
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge cfg_clk);
    wait_status_clear(STATUS_CLEARING, 40, "after power-up");
  endtask

  // ------------------------------------------------------------------ core-domain state
  typedef struct {
    logic [15:0] tag;
    int          stripe;
    int          position;
    int          group;
    int          n;
    longint      due;
    bit          old;
  } burst_t;

  burst_t      bursts [2][$];
  int          sent [2];
  bit          fabric_on;
  bit          fabric_hold;
  int          latency;
  bit          new_run;
  longint      new_run_requests;
  bit          counting_old;
  longint      old_beats_after_reset;
  longint      old_beats_in_new_run;

  longint      updates_taken;
  longint      update_cycle;
  int          update_stripe;

  bit          request_fresh;
  bit          have_group;
  int          group_stripe;
  int          group_index;
  int          group_requests;
  int          group_size;

  bit          watch_on;
  bit          watch_done;
  int          watch_stripe;
  longint      watch_update;
  longint      watch_first;
  int          watch_violations;
  string       watch_first_violation;

  bit          east_check;
  int          east_stripes [$];
  bit          east_seen [6][2][512];
  longint      east_new_beats;
  bit          stripe_done [16384];

  initial begin
    fabric_on             = 1'b0;
    fabric_hold           = 1'b0;
    latency               = 40;
    new_run               = 1'b0;
    new_run_requests      = 0;
    counting_old          = 1'b0;
    old_beats_after_reset = 0;
    old_beats_in_new_run  = 0;
    updates_taken         = 0;
    update_cycle          = -1;
    update_stripe         = -1;
    request_fresh         = 1'b1;
    have_group            = 1'b0;
    group_size            = 0;
    watch_on              = 1'b0;
    watch_done            = 1'b0;
    watch_stripe          = -1;
    watch_first           = -1;
    watch_violations      = 0;
    east_check            = 1'b0;
    east_new_beats        = 0;
    sent[0]               = 0;
    sent[1]               = 0;
  end

  task automatic watch_violation(input string message);
    if (watch_violations == 0) watch_first_violation = message;
    watch_violations++;
    $display("fault_tb: %0.3f ns: %s", $realtime, message);
  endtask

  // A group starts with its first request on rq_valid, and groups never
  // interleave, so a request of a new stripe or group starts one.
  task automatic request_presented(input longint now, input logic [47:0] word);
    int stripe;
    int group;
    stripe = int'(word[31:18]);
    group  = int'(word[6:1]);
    if (have_group && stripe == group_stripe && group == group_index) begin
      group_requests++;
      return;
    end
    if (have_group && group_size > 0 && group_requests != group_size)
      watch_violation($sformatf("stripe %0d group %0d starts after %0d of the %0d requests of stripe %0d group %0d",
                                stripe, group, group_requests, group_size, group_stripe, group_index));
    have_group     = 1'b1;
    group_stripe   = stripe;
    group_index    = group;
    group_requests = 1;
    if (!watch_on || watch_done) return;
    if (stripe == watch_stripe) begin
      if (group == 0) watch_first = now;
      if (group == 63) watch_done = 1'b1;
    end else if (now - watch_update > SINGLE_ALLOWANCE) begin
      watch_violation($sformatf("single-loss stripe %0d group %0d starts %0d cycles after the update of double-loss stripe %0d%s",
                                stripe, group, now - watch_update, watch_stripe,
                                watch_first < 0 ? ", ahead of its group 0" : ""));
    end
  endtask

  task automatic accept_request(input longint now, input logic [47:0] word);
    burst_t burst;
    burst.tag      = word[47:32];
    burst.stripe   = int'(word[31:18]);
    burst.position = int'(word[11:7]);
    burst.group    = int'(word[6:1]);
    burst.n        = layout_n;
    burst.due      = now + latency;
    burst.old      = 1'b0;
    bursts[word[0]].push_back(burst);
    if (new_run) new_run_requests++;
  endtask

  task automatic finish_beat(input int stream);
    if (bursts[stream][0].old && counting_old) begin
      old_beats_after_reset++;
      if (new_run_requests > 0) old_beats_in_new_run++;
    end
    sent[stream]++;
    if (sent[stream] == 8) begin
      void'(bursts[stream].pop_front());
      sent[stream] = 0;
    end
  endtask

  task automatic present_beat(input int stream, input longint now);
    burst_t burst;
    if (fabric_hold || bursts[stream].size() == 0 || bursts[stream][0].due > now + 1) begin
      sv_valid[stream] <= 1'b0;
      return;
    end
    burst = bursts[stream][0];
    sv_valid[stream] <= 1'b1;
    sv_data[stream]  <= chunk_word(burst.n, burst.stripe, burst.position, 8 * burst.group + sent[stream]);
    sv_user[stream]  <= burst.tag;
    sv_last[stream]  <= sent[stream] == 7;
  endtask

  function automatic int east_index(input int stripe);
    for (int i = 0; i < east_stripes.size(); i++) if (east_stripes[i] == stripe) return i;
    return -1;
  endfunction

  task automatic east_beat(input logic [63:0] data, input logic [27:0] user, input logic last);
    int          stripe;
    int          position;
    int          beat;
    int          count;
    int          lost0;
    int          lost1;
    int          index;
    int          side;
    logic [63:0] expected;
    stripe   = int'(user[27:14]);
    position = int'(user[13:9]);
    beat     = int'(user[8:0]);
    count    = lost_of(stripe, layout_n, layout_log2, failed_drive0, failed_drive1, lost0, lost1);
    if (last) stripe_done[stripe] = 1'b1;
    if (!east_check) return;
    index = east_index(stripe);
    if (index < 0 || count != 2 || (position != lost0 && position != lost1))
      finish_fail($sformatf("East beat of stripe %0d position %0d beat %0d, which is no lost beat of a set stripe",
                            stripe, position, beat));
    expected = chunk_word(layout_n, stripe, position, beat);
    if (data !== expected)
      finish_fail($sformatf("East beat of stripe %0d position %0d beat %0d reads %h, expected %h%s", stripe,
                            position, beat, data, expected, new_run ? " (run after the core reset)" : ""));
    if (last !== (position == lost1 && beat == 511))
      finish_fail($sformatf("rc_tlast %b on beat %0d of position %0d of stripe %0d", last, beat, position, stripe));
    if (!new_run) return;
    side = position == lost0 ? 0 : 1;
    if (east_seen[index][side][beat])
      finish_fail($sformatf("East beat %0d of position %0d of stripe %0d sent twice", beat, position, stripe));
    east_seen[index][side][beat] = 1'b1;
    east_new_beats++;
  endtask

  // Everything sampled here is the value before the edge, and the bench's
  // outputs to the core change by nonblocking assignment after it.
  always @(posedge core_clk) begin
    longint now;
    logic   ready [2];
    bit     moved;
    now      = cycle;
    ready[0] = sv0_tready;
    ready[1] = sv1_tready;

    if (core_rst_n && bu_valid && bu_ready) begin
      updates_taken++;
      update_cycle  = now;
      update_stripe = int'(bu_data[13:0]);
      if (update_stripe == watch_stripe && !watch_on) begin
        watch_on     = 1'b1;
        watch_update = now;
      end
      bu_valid <= 1'b0;
    end

    if (core_rst_n && rq_valid && request_fresh) request_presented(now, rq_data);
    request_fresh = !(core_rst_n && rq_valid && !rq_ready);
    if (core_rst_n && rq_valid && rq_ready && fabric_on) accept_request(now, rq_data);

    for (int s = 0; s < 2; s++) begin
      moved = 1'b0;
      if (core_rst_n && sv_valid[s] && ready[s]) begin
        finish_beat(s);
        moved = 1'b1;
      end
      if (!sv_valid[s] || moved) present_beat(s, now);
    end

    if (core_rst_n && rc_tvalid && rc_tready) east_beat(rc_tdata, rc_tuser, rc_tlast);

    cycle = now + 1;
  end

  // ------------------------------------------------------------------ core-domain drivers
  // These are called at a falling edge of core_clk, where cycle numbers the
  // clock period under way.
  task automatic wait_period(input longint target);
    do @(negedge core_clk); while (cycle < target);
  endtask

  task automatic bu_send_now(input logic [31:0] word);
    longint taken;
    taken    = updates_taken;
    bu_valid = 1'b1;
    bu_data  = word;
    for (int i = 0; i < 600 && updates_taken == taken; i++) @(negedge core_clk);
    if (updates_taken == taken) finish_fail($sformatf("bitmap update %h not taken", word));
  endtask

  task automatic bu_send(input logic [31:0] word);
    @(negedge core_clk);
    bu_send_now(word);
  endtask

  function automatic logic [31:0] set_word(input int stripe, input bit single);
    return {16'd0, 1'b1, single, 14'(stripe)};
  endfunction

  // ------------------------------------------------------------------ epoch
  localparam int EPOCH_STRIPES [6] = '{0, 1, 13, 14, 15, 16};

  task automatic epoch_updates();
    for (int i = 0; i < 6; i++) bu_send(set_word(EPOCH_STRIPES[i], 1'b0));
  endtask

  task automatic test_epoch();
    logic [31:0] value;
    longint      outstanding;
    longint      start;
    int          count;
    int          lost0;
    int          lost1;

    power_up();
    latency = 700;
    void'($value$plusargs("latency=%d", latency));
    write_layout(4, 4, 1, 2);
    for (int i = 0; i < 6; i++) begin
      count = lost_of(EPOCH_STRIPES[i], 4, 4, 1, 2, lost0, lost1);
      if (count != 2) finish_fail($sformatf("bench: stripe %0d is no double-loss stripe", EPOCH_STRIPES[i]));
      east_stripes.push_back(EPOCH_STRIPES[i]);
      load_coefficient(EPOCH_STRIPES[i]);
    end
    check_start_errors("before the first run");
    east_check = 1'b1;
    fabric_on  = 1'b1;
    rq_ready   = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    epoch_updates();

    // reads in flight at the core reset
    wait_period(update_cycle + 900);
    outstanding = bursts[0].size() + bursts[1].size();
    $display("fault_tb: %0d reads outstanding 900 cycles after the last update, latency %0d cycles",
             outstanding, latency);
    if (outstanding == 0) finish_fail("bench: no read outstanding at the core reset");

    // The fabric takes and sends nothing around the core reset, because the
    // block's ready outputs are undefined until the reset has acted. The old
    // reads stay held and return from the first cycle after the reset.
    rq_ready    = 1'b0;
    fabric_hold = 1'b1;
    repeat (4) @(negedge core_clk);
    for (int s = 0; s < 2; s++) for (int i = 0; i < bursts[s].size(); i++) bursts[s][i].old = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    counting_old = 1'b1;
    fabric_hold  = 1'b0;
    rq_ready     = 1'b1;

    // firmware start
    wait_status_clear(STATUS_CLEARING, 40, "after the core reset");
    write_layout(4, 4, 1, 2);
    check_start_errors("after the core reset");
    new_run = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    epoch_updates();

    start = cycle;
    while (east_new_beats < 6 * 2 * 512) begin
      repeat (64) @(negedge core_clk);
      if (cycle - start > 80000)
        finish_fail($sformatf("the run after the core reset sent %0d of %0d East beats in %0d cycles",
                              east_new_beats, 6 * 2 * 512, cycle - start));
    end
    while (bursts[0].size() + bursts[1].size() > 0) @(negedge core_clk);
    repeat (40) @(negedge core_clk);
    $display("fault_tb: %0d beats of %0d old reads returned after the core reset, %0d of them after the new run's first request",
             old_beats_after_reset, outstanding, old_beats_in_new_run);
    if (old_beats_in_new_run == 0)
      finish_fail("bench: no old beat returned while the new run had requests outstanding");

    reg_read(REG_STALE_COUNT, value);
    if (longint'(value) != old_beats_after_reset)
      finish_fail($sformatf("STALE_COUNT %0d, but %0d beats of reads made before the core reset returned after it",
                            value, old_beats_after_reset));
    reg_read(REG_TAG_COUNT, value);
    if (value !== 32'd0) finish_fail($sformatf("TAG_ERROR_COUNT %0d after the run", value));
    reg_read(REG_ERROR, value);
    if (value !== 32'd0) finish_fail($sformatf("ERROR reads 0x%h after the run", value));
    reg_read(REG_DONE_COUNT, value);
    if (value !== 32'd6) finish_fail($sformatf("DONE_COUNT %0d after the run, expected 6", value));
    $display("fault_tb: %0d East beats bit-exact after the core reset, STALE_COUNT %0d", east_new_beats,
             old_beats_after_reset);
    finish_pass();
  endtask

  // ------------------------------------------------------------------ reset_order
  // The cfg_clk side of the port: rp_ack rises only for a raised request.
  bit   ack_watch;
  logic ack_before;
  logic req_before;
  int   ack_violations;

  initial ack_violations = 0;

  always @(negedge cfg_clk) begin
    if (ack_watch && cfg_rst_n && rp_ack && !ack_before && !rp_req && !req_before) ack_violations++;
    ack_before = rp_ack;
    req_before = rp_req;
  end

  task automatic test_reset_order();
    logic [31:0] ctrl;
    logic [31:0] error;
    real         offset;
    int          runs;
    int          failures;
    string       first;

    power_up();
    ack_watch = 1'b1;
    runs      = 0;
    failures  = 0;
    for (int extra = 0; extra < 2; extra++) begin
      for (int phase = 0; phase < 8; phase++) begin
        for (int step = 0; step <= 52; step++) begin
          offset = -10.0 + 0.5 * step;

          // A configuration reset well inside a core reset starts every run
          // with the port's toggles equal, so the access count below fixes
          // their parity at the reset under test.
          @(negedge cfg_clk);
          core_rst_n = 1'b0;
          #(8.0);
          cfg_rst_n = 1'b0;
          #(RESET_NS);
          cfg_rst_n = 1'b1;
          #(RESET_NS);
          core_rst_n = 1'b1;
          repeat (4) @(negedge cfg_clk);

          // last access before the resets
          reg_read(REG_STATUS, ctrl);
          if (extra == 1) reg_read(REG_ID, ctrl);
          reg_write(REG_CTRL, 32'd1);
          repeat (3) @(negedge cfg_clk);
          #(0.5 * phase);
          core_rst_n = 1'b0;
          fork
            begin
              #(RESET_NS);
              core_rst_n = 1'b1;
            end
            begin
              #(RESET_NS + offset);
              cfg_rst_n = 1'b0;
              #(RESET_NS);
              cfg_rst_n = 1'b1;
            end
          join
          repeat (4) @(negedge cfg_clk);
          wait_status_clear(STATUS_CLEARING, 40, "after both resets");
          reg_read(REG_CTRL, ctrl);
          reg_read(REG_ERROR, error);
          runs++;
          if (ctrl !== 32'd0 || error !== 32'd0) begin
            if (failures == 0)
              first = $sformatf("cfg_rst_n falling %0.1f ns %s the rise of core_rst_n, which fell %0.1f ns after a falling edge of cfg_clk, %0d accesses since the last configuration reset",
                                offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after", 0.5 * phase,
                                2 + extra);
            failures++;
            $display("fault_tb: offset %0.1f ns, phase %0.1f ns, %0d accesses: CTRL 0x%h, ERROR 0x%h after both resets",
                     offset, 0.5 * phase, 2 + extra, ctrl, error);
          end
        end
      end
    end
    $display("fault_tb: %0d runs, cfg_rst_n from 10 ns before to 16 ns after the rise of core_rst_n, core period %0.3f ns, cfg_clk phase %0.3f ns",
             runs, core_period, cfg_phase);
    if (failures > 0)
      finish_fail($sformatf("CTRL or ERROR not 0 after both resets in %0d of %0d runs, so the last access ran again (first: %s)",
                            failures, runs, first));
    if (ack_violations > 0) finish_fail($sformatf("rp_ack rose %0d times with no request", ack_violations));
    finish_pass();
  endtask

  // ------------------------------------------------------------------ single_stall
  int    stall_cases;
  int    stall_failures;
  string stall_first;

  // A stripe with the wanted number of lost chunks, and a data chunk among
  // them for a single loss, so that the group reads P.
  function automatic int find_stripe(input int wanted);
    int count;
    int lost0;
    int lost1;
    for (int stripe = 0; stripe < 64; stripe++) begin
      count = lost_of(stripe, layout_n, layout_log2, failed_drive0, failed_drive1, lost0, lost1);
      if (count == wanted && lost0 < 16) return stripe;
    end
    return -1;
  endfunction

  // from_end = 0 is the case of Design Review finding 56: rq_ready is low
  // from the start and the double-loss update follows the single-loss
  // group's first request. A positive from_end drops rq_ready as the request
  // that many from the end of group 1 of the single-loss stripe is presented.
  task automatic stall_case(input int n, input int group_log2, input int from_end, input int delay);
    int          single_stripe;
    int          double_stripe;
    int          rank;
    int          last_stripe;
    int          last_group;
    longint      presented;
    string       label;

    label = from_end == 0 ? $sformatf("N = %0d, rq_ready low from the start, update %0d cycles later", n, delay)
                          : $sformatf("N = %0d, rq_ready falling on request %0d of %0d, update %0d cycles later", n,
                                      n + 1 - from_end, n, delay);
    reg_write(REG_CTRL, 32'd0);
    wait_status_clear(STATUS_BUSY, 100, "with no work");
    write_layout(n, group_log2, 1, 2);
    single_stripe = find_stripe(1);
    double_stripe = find_stripe(2);
    if (single_stripe < 0 || double_stripe < 0) finish_fail($sformatf("bench: no stripes for %s", label));
    load_coefficient(single_stripe);
    load_coefficient(double_stripe);
    check_start_errors(label);
    stripe_done[single_stripe] = 1'b0;
    stripe_done[double_stripe] = 1'b0;
    group_size       = n;
    have_group       = 1'b0;
    watch_on         = 1'b0;
    watch_done       = 1'b0;
    watch_first      = -1;
    watch_stripe     = double_stripe;
    watch_violations = 0;
    reg_write(REG_CTRL, 32'd1);

    // single-loss stripe under way
    @(negedge core_clk);
    rq_ready = from_end != 0;
    bu_send_now(set_word(single_stripe, 1'b1));
    rank        = 0;
    last_stripe = -1;
    last_group  = -1;
    presented   = -1;
    for (int i = 0; i < 20000 && presented < 0; i++) begin
      @(negedge core_clk);
      if (rq_valid && request_fresh && int'(rq_data[31:18]) == single_stripe) begin
        rank = (int'(rq_data[31:18]) == last_stripe && int'(rq_data[6:1]) == last_group) ? rank + 1 : 0;
        last_stripe = int'(rq_data[31:18]);
        last_group  = int'(rq_data[6:1]);
        if (from_end == 0) begin
          presented = cycle;
        end else if (last_group == 1 && rank == n - from_end) begin
          rq_ready  = 1'b0;
          presented = cycle;
        end
      end
    end
    if (presented < 0) finish_fail($sformatf("bench: %s, the single-loss request was never presented", label));

    // double-loss update, rq_ready high 40 cycles after it
    wait_period(presented + delay);
    bu_send_now(set_word(double_stripe, 1'b0));
    wait_period(watch_update + 40);
    rq_ready = 1'b1;
    for (int i = 0; i < 200 && watch_first < 0; i++) @(negedge core_clk);
    if (watch_first < 0)
      watch_violation($sformatf("double-loss stripe %0d not started 200 cycles after rq_ready rose", double_stripe));

    for (int i = 0; i < 60000 && !(stripe_done[single_stripe] && stripe_done[double_stripe]); i++) @(negedge core_clk);
    if (!(stripe_done[single_stripe] && stripe_done[double_stripe]))
      finish_fail($sformatf("%s: stripes %0d and %0d not rebuilt", label, single_stripe, double_stripe));
    watch_on = 1'b0;
    stall_cases++;
    $display("fault_tb: %s: update of stripe %0d in cycle %0d, its group 0 presented in cycle %0d, %0d violations",
             label, double_stripe, watch_update, watch_first, watch_violations);
    if (watch_violations > 0) begin
      if (stall_failures == 0) stall_first = {label, ": ", watch_first_violation};
      stall_failures++;
    end
  endtask

  localparam int STALL_N [4]      = '{3, 4, 8, 16};
  localparam int STALL_DELAYS [3] = '{6, 1, 20};

  task automatic test_single_stall();
    power_up();
    fabric_on      = 1'b1;
    stall_cases    = 0;
    stall_failures = 0;
    for (int d = 0; d < 3; d++) begin
      stall_case(2, 4, 0, STALL_DELAYS[d]);
      for (int c = 0; c < 4; c++) begin
        stall_case(STALL_N[c], STALL_N[c] > 14 ? 5 : 4, 1, STALL_DELAYS[d]);
        stall_case(STALL_N[c], STALL_N[c] > 14 ? 5 : 4, 2, STALL_DELAYS[d]);
      end
    end
    if (stall_failures > 0)
      finish_fail($sformatf("%0d of %0d cases, first %s", stall_failures, stall_cases, stall_first));
    finish_pass();
  endtask

  // ------------------------------------------------------------------ rdata_hold
  // The read data is followed inside the register port. Each change of the
  // late acknowledge toggle takes a copy of core_rdata, and a later change
  // of core_rdata marks the copy as moved. Both run 1 ps after the event, so
  // that every flop of the edge has settled.
  logic [31:0] toggle_data;
  bit          toggle_seen;
  bit          data_moved;
  bit          hold_check;
  int          cfg_up_edges;
  int          hold_failures;
  string       hold_first;
  string       hold_point;

  initial begin
    toggle_seen   = 1'b0;
    data_moved    = 1'b0;
    hold_check    = 1'b0;
    cfg_up_edges  = 0;
    hold_failures = 0;
  end

  always @(dut.u_regport.acknowledge_toggle_late) begin
    #(0.001);
    toggle_data = dut.u_regport.core_rdata;
    toggle_seen = 1'b1;
    data_moved  = 1'b0;
  end

  always @(dut.u_regport.core_rdata) begin
    #(0.001);
    if (dut.u_regport.core_rdata !== toggle_data) data_moved = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_up_edges = cfg_rst_n ? cfg_up_edges + 1 : 0;
    if (hold_check && toggle_seen && cfg_up_edges > 4 && dut.u_regport.waiting && !dut.u_regport.outstanding &&
        (data_moved || dut.u_regport.core_rdata !== toggle_data)) begin
      if (hold_failures == 0)
        hold_first = $sformatf("core_rdata %h at the acknowledge, %h at the load (%s)", toggle_data,
                               dut.u_regport.core_rdata, hold_point);
      hold_failures++;
    end
  end

  task automatic test_rdata_hold();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    real         raised;
    real         length;
    real         offset;
    int          points;
    int          port_failures;
    int          failed_points;
    int          earlier;
    bit          acked;
    string       port_first;

    power_up();
    hold_check = 1'b1;

    // length of a read, from the raise of rp_req to the acknowledge
    @(negedge cfg_clk);
    raised  = $realtime;
    rp_req  = 1'b1;
    rp_we   = 1'b0;
    rp_addr = REG_ID;
    for (int i = 0; i < ACK_CYCLES && !rp_ack; i++) @(negedge cfg_clk);
    length = $realtime - raised;
    rp_req = 1'b0;
    while (rp_ack) @(negedge cfg_clk);
    $display("fault_tb: a read takes %0.1f ns from rp_req to rp_ack", length);

    points        = 0;
    port_failures = 0;
    failed_points = 0;
    for (int r = 0; r < 2; r++) begin
      address  = r == 0 ? REG_ID : REG_IRQ_ENABLE;
      expected = r == 0 ? ID_VALUE : IRQ_ENABLE_RESET;
      for (int step = 0; 0.125 * step <= length + 4.0; step++) begin
        offset     = 0.125 * step;
        hold_point = $sformatf("%s read, core_rst_n falling %0.3f ns after rp_req rose", r == 0 ? "ID" : "IRQ_ENABLE",
                               offset);
        earlier    = hold_failures;
        repeat (3) @(negedge cfg_clk);
        rp_req  = 1'b1;
        rp_we   = 1'b0;
        rp_addr = address;
        acked   = 1'b0;
        fork
          begin
            #(offset);
            core_rst_n = 1'b0;
            #(RESET_NS);
            core_rst_n = 1'b1;
          end
          begin
            for (int i = 0; i < 2 * ACK_CYCLES && !acked; i++) begin
              @(negedge cfg_clk);
              if (rp_ack) begin
                acked = 1'b1;
                value = rp_rdata;
              end
            end
            rp_req = 1'b0;
          end
        join
        if (!acked) finish_fail($sformatf("no acknowledge for the %s", hold_point));
        for (int i = 0; i < ACK_CYCLES && rp_ack; i++) @(negedge cfg_clk);
        if (value !== expected && value !== 32'd0) begin
          if (port_failures == 0) port_first = $sformatf("rp_rdata %h for the %s", value, hold_point);
          port_failures++;
        end
        reg_read(REG_ID, value);
        if (value !== ID_VALUE) finish_fail($sformatf("ID reads %h after the %s", value, hold_point));
        points++;
        if (hold_failures != earlier) failed_points++;
      end
    end
    $display("fault_tb: %0d reads with a core reset, %0d loads with moved read data at %0d of them", points,
             hold_failures, failed_points);
    if (hold_failures > 0)
      finish_fail($sformatf("read data changed between the acknowledge and its load into rp_rdata at %0d of %0d points (first: %s)",
                            failed_points, points, hold_first));
    if (port_failures > 0)
      finish_fail($sformatf("read data neither zero nor the register at %0d of %0d points (first: %s)", port_failures,
                            points, port_first));
    finish_pass();
  endtask

  // ------------------------------------------------------------------ main
  initial begin
    #(0.01);
    $readmemh(coefficient_file, coefficients);
    $display("fault_tb: test %s, core period %0.3f ns, cfg_clk phase %0.3f ns", test, core_period, cfg_phase);
    case (test)
      "epoch":        test_epoch();
      "reset_order":  test_reset_order();
      "single_stall": test_single_stall();
      "rdata_hold":   test_rdata_hold();
      default:        finish_fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
