// =============================================================================
// kava_rbe_tb_scoreboard.sv
// Request, East and bitmap checks against the model
// =============================================================================

`timescale 1ns/1ps

module kava_rbe_tb_scoreboard
  import kava_rbe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rq_valid,
  input  logic        rq_ready,
  input  logic [47:0] rq_data,
  input  logic        rc_tvalid,
  output logic        rc_tready,
  input  logic [63:0] rc_tdata,
  input  logic [27:0] rc_tuser,
  input  logic        rc_tlast,
  input  logic        bu_valid,
  input  logic        bu_ready,
  input  logic [31:0] bu_data,
  input  logic        sv0_tvalid,
  input  logic        sv0_tready,
  input  logic        sv1_tvalid,
  input  logic        sv1_tready
);

  // ---------------------------------------------------------------------------
  // Settings and firmware view, written by the test
  // ---------------------------------------------------------------------------

  int         rc_ready_pct;
  bit         rc_hold;
  int         layout_n;
  int         group_size;
  logic [6:0] failed0;
  logic [6:0] failed1;
  bit         run;
  bit         epoch;
  bit         grace_request;
  bit         grace_east;
  bit         figure_armed;
  bit         trace;
  logic [27:0] stop_user;
  logic        stop_mask;
  logic        rc_offer;

  // ---------------------------------------------------------------------------
  // Watch of a double-loss set: no single-loss group may start between the
  // update handshake and the stripe's first request
  // ---------------------------------------------------------------------------

  // A single-loss group whose first request comes at most 6 cycles after
  // the update may still go.
  localparam int WATCH_GRACE = 6;

  int          watch_stripe;
  bit          watch_armed;
  longint      watch_cycle;
  longint      watch_wait;
  longint      watch_single_end;

  // ---------------------------------------------------------------------------
  // Bitmap and stripe state
  // ---------------------------------------------------------------------------

  bit          double_map [STRIPES];
  bit          single_map [STRIPES];
  bit          active [STRIPES];
  bit          again [STRIPES];
  bit          maybe [STRIPES];
  bit          parked [STRIPES];
  bit          signature_known [STRIPES];
  logic [63:0] signature_expected [STRIPES];
  logic [63:0] signature [STRIPES];
  int          next_group [STRIPES];
  int          descriptor_of [STRIPES];
  bit          double_class [STRIPES];
  int          rebuilds [STRIPES];
  int          owner [16];
  int          descriptor_uses [16];
  bit          partway [16];
  int          restarts [16];
  int          start_order [$];

  int double_count;
  int single_count;
  int parked_count;
  int active_count;
  int doubles_left;
  int done_count;
  int request_count;
  int east_beats;
  int signatures_checked;

  typedef struct {
    int stripe;
    int group;
    int count;
    int lost0;
    int lost1;
    int n;
  } group_t;

  group_t groups [$];
  int     segment;
  int     lost_index;

  int     current_stripe;
  int     current_group;
  int     current_rank;
  int     current_count;
  int     current_lost0;
  int     current_lost1;
  bit     in_group;

  // ---------------------------------------------------------------------------
  // Timing records
  // ---------------------------------------------------------------------------

  longint cycle;
  longint last_activity;
  longint first_request_cycle;
  longint first_beat_cycle;
  longint window_beats;
  longint survivor_beats;
  longint completion_cycle [$];
  realtime completion_time [$];
  int     completion_stripe [$];
  longint reset_low_cycles;
  longint reset_high_cycles;

  logic        rq_valid_q;
  logic        rq_ready_q;
  logic [47:0] rq_data_q;
  logic        rc_valid_q;
  logic        rc_ready_q;
  logic [63:0] rc_data_q;
  logic [27:0] rc_user_q;
  logic        rc_last_q;

  task automatic fail(input string message);
    $display("BENCH FAIL scoreboard: %s (at %0.3f ns)", message, $realtime);
    $finish;
  endtask

  initial begin
    rc_ready_pct        = 100;
    rc_hold             = 1'b0;
    layout_n            = 16;
    group_size          = 32;
    failed0             = 7'd0;
    failed1             = 7'd0;
    run                 = 1'b0;
    epoch               = 1'b0;
    grace_request       = 1'b0;
    grace_east          = 1'b0;
    figure_armed        = 1'b0;
    trace               = $test$plusargs("trace");
    cycle               = 0;
    last_activity       = 0;
    first_request_cycle = -1;
    first_beat_cycle    = -1;
    window_beats        = 0;
    survivor_beats      = 0;
    reset_low_cycles    = 0;
    reset_high_cycles   = 0;
    rc_offer            = 1'b0;
    east_beats          = 0;
    signatures_checked  = 0;
    stop_user           = 28'd0;
    stop_mask           = 1'b0;
    rq_valid_q          = 1'b0;
    rq_ready_q          = 1'b0;
    rq_data_q           = 48'd0;
    rc_valid_q          = 1'b0;
    rc_ready_q          = 1'b0;
    rc_data_q           = 64'd0;
    rc_user_q           = 28'd0;
    rc_last_q           = 1'b0;
    watch_stripe        = -1;
    watch_armed         = 1'b0;
    watch_cycle         = 0;
    watch_wait          = -1;
    watch_single_end    = -1;
    for (int d = 0; d < 16; d++) begin
      descriptor_uses[d] = 0;
      owner[d]           = -1;
      partway[d]         = 1'b0;
      restarts[d]        = 0;
    end
    for (int s = 0; s < STRIPES; s++) begin
      signature_known[s]    = 1'b0;
      signature_expected[s] = 64'd0;
      rebuilds[s]           = 0;
    end
    clear_all();
  end

  // ---------------------------------------------------------------------------
  // Model maintenance
  // ---------------------------------------------------------------------------

  // Run bit cleared: work is dropped, bitmap bits stay. A descriptor that
  // held a stripe is marked, since its next stripe must start at group 0.
  task automatic flush();
    for (int d = 0; d < 16; d++) if (owner[d] >= 0) partway[d] = 1'b1;
    watch_armed = 1'b0;
    for (int s = 0; s < STRIPES; s++) begin
      active[s]     = 1'b0;
      again[s]      = 1'b0;
      maybe[s]      = 1'b0;
      next_group[s] = 0;
    end
    for (int d = 0; d < 16; d++) owner[d] = -1;
    groups.delete();
    segment       = 0;
    lost_index    = 0;
    in_group      = 1'b0;
    active_count  = 0;
    doubles_left  = 0;
    request_count = 0;
  endtask

  // Core reset: the block clears both bitmaps and every register.
  task automatic clear_all();
    flush();
    for (int s = 0; s < STRIPES; s++) begin
      double_map[s] = 1'b0;
      single_map[s] = 1'b0;
      parked[s]     = 1'b0;
    end
    double_count = 0;
    single_count = 0;
    parked_count = 0;
    done_count   = 0;
    run          = 1'b0;
    epoch        = 1'b0;
  endtask

  task automatic set_bit(int stripe, bit single, bit value);
    if (single) begin
      if (single_map[stripe] != value) single_count += value ? 1 : -1;
      single_map[stripe] = value;
    end else begin
      if (double_map[stripe] != value) double_count += value ? 1 : -1;
      double_map[stripe] = value;
    end
  endtask

  task automatic apply_update(logic [31:0] word);
    int stripe;
    bit single;
    stripe = int'(word[13:0]);
    single = word[14];
    if (word[15] && active[stripe] && double_class[stripe] == !single) again[stripe] = 1'b1;
    // A clear may meet a stripe that is held but has sent nothing yet, and
    // that rebuild then goes on.
    if (!word[15] && !active[stripe] && map_bit(stripe, single)) maybe[stripe] = 1'b1;
    set_bit(stripe, single, word[15]);
  endtask

  task automatic park(int stripe);
    if (!parked[stripe]) parked_count++;
    parked[stripe] = 1'b1;
  endtask

  task automatic unpark(int stripe);
    if (parked[stripe]) parked_count--;
    parked[stripe] = 1'b0;
  endtask

  function automatic bit pending();
    return (double_count + single_count - parked_count) > 0 || active_count > 0 || groups.size() > 0;
  endfunction

  function automatic bit map_bit(int stripe, bit single);
    return single ? single_map[stripe] : double_map[stripe];
  endfunction

  // ---------------------------------------------------------------------------
  // Request checks
  // ---------------------------------------------------------------------------

  task automatic check_request(logic [47:0] word);
    logic [15:0] tag;
    int stripe;
    int drive;
    int position;
    int group;
    int port;
    int descriptor;
    int count;
    int lost0;
    int lost1;
    tag        = word[47:32];
    stripe     = int'(word[31:18]);
    drive      = int'(word[17:12]);
    position   = int'(word[11:7]);
    group      = int'(word[6:1]);
    port       = int'(word[0]);
    descriptor = int'(tag[9:6]);

    if (!run && !grace_request) fail($sformatf("request %h while the run bit is clear", word));
    grace_request = 1'b0;
    if (port != (request_count & 1)) fail($sformatf("request %0d on stream %0d", request_count, port));
    request_count++;
    if (tag[5] != word[0]) fail($sformatf("slot bit 5 differs from port in %h", word));
    if (int'(tag[14:10]) != position) fail($sformatf("tag position differs in %h", word));
    if (tag[15] != epoch) fail($sformatf("tag epoch %0d, expected %0d", tag[15], epoch));
    if (drive != drive_of(stripe, layout_n, position, group_size))
      fail($sformatf("request %h names drive %0d, expected %0d", word, drive,
                     drive_of(stripe, layout_n, position, group_size)));

    // continuation of the group in progress
    if (in_group) begin
      if (stripe != current_stripe || group != current_group)
        fail($sformatf("group %0d of stripe %0d broken by stripe %0d group %0d",
                       current_group, current_stripe, stripe, group));
      if (position != survivor_at(layout_n, current_count, current_lost0, current_lost1, current_rank))
        fail($sformatf("stripe %0d group %0d rank %0d reads position %0d", stripe, group,
                       current_rank, position));
      if (descriptor != descriptor_of[stripe])
        fail($sformatf("stripe %0d changed descriptor", stripe));
      if (watch_armed && current_count == 1) watch_single_end = cycle;
      current_rank++;
      if (current_rank == layout_n) in_group = 1'b0;
      return;
    end

    // first request of a group
    lost_of(stripe, layout_n, group_size, failed0, failed1, count, lost0, lost1);
    if (count == 0) fail($sformatf("request for stripe %0d, which has no lost position", stripe));
    if (!active[stripe]) begin
      if (group != 0) fail($sformatf("stripe %0d starts at group %0d", stripe, group));
      if (!map_bit(stripe, count == 1) && !maybe[stripe])
        fail($sformatf("stripe %0d rebuilt without its bit set", stripe));
      if (owner[descriptor] >= 0)
        fail($sformatf("descriptor %0d of stripe %0d still holds stripe %0d", descriptor, stripe,
                       owner[descriptor]));
      if (partway[descriptor]) restarts[descriptor]++;
      partway[descriptor]   = 1'b0;
      owner[descriptor]     = stripe;
      descriptor_of[stripe] = descriptor;
      active[stripe]        = 1'b1;
      double_class[stripe]  = (count == 2);
      signature[stripe]     = 64'd0;
      next_group[stripe]    = 0;
      active_count++;
      descriptor_uses[descriptor]++;
      start_order.push_back(stripe);
      if (count == 2) doubles_left++;
      if (first_request_cycle < 0 && figure_armed) first_request_cycle = cycle;
    end else begin
      if (group == 0) fail($sformatf("stripe %0d held twice", stripe));
      if (group != next_group[stripe])
        fail($sformatf("stripe %0d group %0d after group %0d", stripe, group, next_group[stripe] - 1));
      if (descriptor != descriptor_of[stripe]) fail($sformatf("stripe %0d changed descriptor", stripe));
    end
    if (count == 1 && doubles_left > 0)
      fail($sformatf("single-loss stripe %0d issues while a double-loss stripe has groups left", stripe));
    if (watch_armed && stripe == watch_stripe) begin
      watch_armed  = 1'b0;
      watch_wait   = cycle - watch_cycle;
      watch_stripe = -1;
    end else if (watch_armed && count == 1 && cycle - watch_cycle <= WATCH_GRACE) begin
      $display("single-loss stripe %0d starts group %0d %0d cycles after the set of double-loss stripe %0d",
               stripe, group, cycle - watch_cycle, watch_stripe);
      watch_single_end = cycle;
    end else if (watch_armed && count == 1) begin
      fail($sformatf("single-loss stripe %0d starts group %0d %0d cycles after the set of double-loss stripe %0d",
                     stripe, group, cycle - watch_cycle, watch_stripe));
    end
    if (position != survivor_at(layout_n, count, lost0, lost1, 0))
      fail($sformatf("stripe %0d group %0d starts at position %0d", stripe, group, position));
    next_group[stripe] = group + 1;
    if (trace) $display("%0.3f group %0d of stripe %0d, descriptor %0d", $realtime, group, stripe, descriptor);
    if (group == GROUPS - 1 && count == 2) doubles_left--;
    begin
      group_t entry;
      entry.stripe = stripe;
      entry.group  = group;
      entry.count  = count;
      entry.lost0  = lost0;
      entry.lost1  = lost1;
      entry.n      = layout_n;
      groups.push_back(entry);
    end
    current_stripe = stripe;
    current_group  = group;
    current_rank   = 1;
    current_count  = count;
    current_lost0  = lost0;
    current_lost1  = lost1;
    in_group       = (layout_n > 1);
  endtask

  // ---------------------------------------------------------------------------
  // East checks
  // ---------------------------------------------------------------------------

  task automatic check_east(logic [63:0] data, logic [27:0] user, logic last);
    group_t      head;
    int          beat;
    int          position;
    bit          final_beat;
    logic [63:0] expected;
    if (groups.size() == 0) fail($sformatf("East beat %h with no group requested", user));
    head       = groups[0];
    beat       = 8 * head.group + segment;
    position   = (lost_index == 0) ? head.lost0 : head.lost1;
    final_beat = (head.group == GROUPS - 1) && (segment == 7) && (lost_index == head.count - 1);
    expected   = chunk_beat(head.n, head.stripe, position, beat);
    if (user != {head.stripe[13:0], position[4:0], beat[8:0]})
      fail($sformatf("East identity %0d/%0d/%0d, expected %0d/%0d/%0d", user[27:14], user[13:9],
                     user[8:0], head.stripe, position, beat));
    if (data !== expected)
      fail($sformatf("East data of stripe %0d position %0d beat %0d is %h, expected %h",
                     head.stripe, position, beat, data, expected));
    if (last !== final_beat) fail($sformatf("rc_tlast %0d on stripe %0d beat %0d", last, head.stripe, beat));
    signature[head.stripe] = signature_step(signature[head.stripe], data);
    east_beats++;

    lost_index++;
    if (lost_index == head.count) begin
      lost_index = 0;
      segment++;
      if (segment == 8) begin
        segment = 0;
        void'(groups.pop_front());
      end
    end
    if (final_beat) complete(head.stripe);
  endtask

  task automatic complete(int stripe);
    if (signature_known[stripe] && signature[stripe] != signature_expected[stripe])
      fail($sformatf("stripe %0d signature %h, model %h", stripe, signature[stripe],
                     signature_expected[stripe]));
    owner[descriptor_of[stripe]] = -1;
    active[stripe] = 1'b0;
    maybe[stripe]  = 1'b0;
    active_count--;
    if (signature_known[stripe]) signatures_checked++;
    rebuilds[stripe]++;
    done_count++;
    if (trace) $display("%0.3f stripe %0d complete", $realtime, stripe);
    completion_cycle.push_back(cycle);
    completion_time.push_back($realtime);
    completion_stripe.push_back(stripe);
    if (again[stripe]) again[stripe] = 1'b0;
    else set_bit(stripe, !double_class[stripe], 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    bit quiet_reset;
    cycle++;

    if (!core_rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_high_cycles++;
      if (reset_high_cycles > 1) reset_low_cycles = 0;
    end
    quiet_reset = (reset_low_cycles > 0) || (reset_high_cycles < 6);

    // ports held during a core reset
    if (!core_rst_n && reset_low_cycles >= 5) begin
      if (rq_valid || rc_tvalid || bu_ready || sv0_tready || sv1_tready)
        fail("a core port is open during a core reset");
    end
    if (core_rst_n && reset_high_cycles >= 5 && (!sv0_tready || !sv1_tready))
      fail("survivor ready low outside a core reset");

    // valid and payload hold until taken
    if (!quiet_reset) begin
      if (rq_valid_q && !rq_ready_q && (!rq_valid || rq_data != rq_data_q))
        fail("request withdrawn or changed before it was taken");
      if (rc_valid_q && !rc_ready_q &&
          (!rc_tvalid || rc_tdata != rc_data_q || rc_tuser != rc_user_q || rc_tlast != rc_last_q))
        fail("East beat withdrawn or changed before it was taken");
    end
    rq_valid_q = rq_valid;
    rq_ready_q = rq_ready;
    rq_data_q  = rq_data;
    rc_valid_q = rc_tvalid;
    rc_ready_q = rc_tready;
    rc_data_q  = rc_tdata;
    rc_user_q  = rc_tuser;
    rc_last_q  = rc_tlast;

    if (core_rst_n) begin
      if (rq_valid && rq_ready) begin
        check_request(rq_data);
        last_activity = cycle;
      end
      if (rc_tvalid && rc_tready) begin
        if (!run && !grace_east) fail("East beat while the run bit is clear");
        grace_east = 1'b0;
        check_east(rc_tdata, rc_tuser, rc_tlast);
        last_activity = cycle;
      end
      if (bu_valid && bu_ready) begin
        if (trace) $display("%0.3f bitmap update %h", $realtime, bu_data[15:0]);
        if (watch_stripe >= 0 && bu_data[15:14] == 2'b10 && int'(bu_data[13:0]) == watch_stripe) begin
          watch_armed      = 1'b1;
          watch_cycle      = cycle;
          watch_single_end = -1;
        end
        apply_update(bu_data);
      end
      if ((sv0_tvalid && sv0_tready) || (sv1_tvalid && sv1_tready)) begin
        int taken;
        taken = int'(sv0_tvalid && sv0_tready) + int'(sv1_tvalid && sv1_tready);
        survivor_beats += taken;
        last_activity = cycle;
        if (figure_armed && first_beat_cycle < 0) first_beat_cycle = cycle;
        if (first_beat_cycle >= 0 && cycle > first_beat_cycle && cycle <= first_beat_cycle + 4096)
          window_beats += taken;
      end
    end

    rc_offer <= !rc_hold && ($urandom_range(0, 99) < rc_ready_pct);
  end

  // The final beat of a chosen stripe can be held on the port.
  assign rc_tready = rc_offer &&
                     !(stop_mask && rc_tvalid && rc_tlast && rc_tuser[27:14] == stop_user[27:14] &&
                       rc_tuser[8:0] == stop_user[8:0]);

endmodule
