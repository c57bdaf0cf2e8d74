// ------------------------------------------------------------------------------
// armed_tb.sv
// Armed-flag runs of the register port
// ------------------------------------------------------------------------------

// Every input changes at a falling edge of cfg_clk. Index 0 is the falling
// edge at which cfg_rst_n rises, index i the falling edge 4i ns from it, and
// edge E(i) the rising edge 2 ns before index i. A value set at index i is
// first sampled at E(i+1), and in a 16 ns reset the synchronized reset is
// high at E(-1) to E(2). "Raised in cycle c" means rp_req rises at index c.
//
// With +define+ARMED_NETLIST the bench names no signal inside the design.
// The two-state runs redraw the start state through ARMED_REDRAW, which the
// simulator's own include defines.

`timescale 1ns/1ps

module armed_tb;

  localparam real         CORE_PERIOD = 1.0;
  localparam real         CFG_PERIOD  = 4.0;
  localparam int          MIN_RESET   = 4;     // cfg_clk cycles, 16 ns
  localparam int          ACK_BOUND   = 24;    // interface section 7
  localparam int          WATCH       = 40;    // cycles a request not taken is watched
  localparam logic [31:0] ID_VALUE    = 32'h4B524245;
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_IRQEN  = 12'h01C;

  // ------------------------------------------------------------------ two instances
  // Instance 0 runs every run. Instance 1 is clocked only in powerup,
  // random_start and forced_start, for the case of the core reset ending with
  // the configuration reset.
  logic        core_clk;
  logic        cfg_clk;
  logic        clk_on      [2];
  logic        core_rst_n  [2];
  logic        cfg_rst_n   [2];
  logic        rp_req      [2];
  logic        rp_we       [2];
  logic [11:0] rp_addr     [2];
  logic [31:0] rp_wdata    [2];
  logic        rp_ack      [2];
  logic [31:0] rp_rdata    [2];
  logic        rp_irq      [2];
  logic        sv0_tready  [2];
  logic        sv1_tready  [2];
  logic        rc_tvalid   [2];
  logic        rq_valid    [2];
  logic        bu_ready    [2];

  initial begin
    clk_on[0] = 1'b1;
    clk_on[1] = $test$plusargs("test=powerup") || $test$plusargs("test=random_start")
                || $test$plusargs("test=forced_start");
    for (int i = 0; i < 2; i++) begin
      core_rst_n[i] = 1'b0;
      cfg_rst_n[i]  = 1'b0;
      rp_req[i]     = 1'b0;
      rp_we[i]      = 1'b0;
      rp_addr[i]    = ADDR_ID;
      rp_wdata[i]   = 32'd0;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : inst
    wire core_clk_g = core_clk & clk_on[g];
    wire cfg_clk_g  = cfg_clk & clk_on[g];

    kava_rbe dut (
      .sv0_tvalid (1'b0),
      .sv0_tready (sv0_tready[g]),
      .sv0_tdata  (64'd0),
      .sv0_tuser  (16'd0),
      .sv0_tlast  (1'b0),
      .sv1_tvalid (1'b0),
      .sv1_tready (sv1_tready[g]),
      .sv1_tdata  (64'd0),
      .sv1_tuser  (16'd0),
      .sv1_tlast  (1'b0),
      .rc_tvalid  (rc_tvalid[g]),
      .rc_tready  (1'b1),
      .rc_tdata   (),
      .rc_tuser   (),
      .rc_tlast   (),
      .rq_valid   (rq_valid[g]),
      .rq_ready   (1'b1),
      .rq_data    (),
      .bu_valid   (1'b0),
      .bu_ready   (bu_ready[g]),
      .bu_data    (32'd0),
      .rp_req     (rp_req[g]),
      .rp_we      (rp_we[g]),
      .rp_addr    (rp_addr[g]),
      .rp_wdata   (rp_wdata[g]),
      .rp_ack     (rp_ack[g]),
      .rp_rdata   (rp_rdata[g]),
      .rp_irq     (rp_irq[g]),
      .core_clk   (core_clk_g),
      .cfg_clk    (cfg_clk_g),
      .core_rst_n (core_rst_n[g]),
      .cfg_rst_n  (cfg_rst_n[g]),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (16'd0),
      .scan_out   ()
    );
  end

  // ------------------------------------------------------------------ clocks
  // The configuration clock starts a third of a core period late, so that
  // the two clocks have no common edge.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CORE_PERIOD / 3.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------ failures
  string test_name;
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string reason);
    failures++;
    if (first_failure == "") first_failure = reason;
    $display("%0.3f ns: ARMED %s: %s", $realtime, test_name, reason);
  endfunction

  // ------------------------------------------------------------------ control outputs known
  // Interface section 8: from the third rising edge of its clock after a
  // reset pin falls, the control outputs of that domain are defined. They are
  // checked at every falling edge from then on, until the pin falls again.
  int core_since_fall [2] = '{0, 0};
  int cfg_since_fall  [2] = '{0, 0};

  for (genvar g = 0; g < 2; g++) begin : xcheck
    always @(negedge core_rst_n[g]) core_since_fall[g] = 0;
    always @(negedge cfg_rst_n[g]) cfg_since_fall[g] = 0;
    always @(posedge core_clk) if (clk_on[g]) core_since_fall[g]++;
    always @(posedge cfg_clk) if (clk_on[g]) cfg_since_fall[g]++;

    always @(negedge core_clk) begin
      if (clk_on[g] && core_since_fall[g] >= 3) begin
        unknown(g, "sv0_tready", sv0_tready[g]);
        unknown(g, "sv1_tready", sv1_tready[g]);
        unknown(g, "bu_ready", bu_ready[g]);
        unknown(g, "rq_valid", rq_valid[g]);
        unknown(g, "rc_tvalid", rc_tvalid[g]);
      end
    end

    always @(negedge cfg_clk) begin
      if (clk_on[g] && cfg_since_fall[g] >= 3) begin
        unknown(g, "rp_ack", rp_ack[g]);
        unknown(g, "rp_irq", rp_irq[g]);
      end
    end
  end

  // The first unknown time of each output, in the order found
  string unknown_names [$];
  real   unknown_first [string];

  function automatic void unknown(input int g, input string name, input logic value);
    string key = $sformatf("%s of instance %0d", name, g);
    if (!$isunknown(value)) return;
    failures++;
    if (!unknown_first.exists(key)) begin
      unknown_first[key] = $realtime;
      unknown_names.push_back(key);
      $display("%0.3f ns: ARMED %s: %s unknown", $realtime, test_name, key);
    end
  endfunction

  function automatic string unknown_summary();
    string text = "control outputs unknown after the reset:";
    foreach (unknown_names[k])
      text = {text, k == 0 ? " " : ", ", $sformatf("%s from %0.3f ns", unknown_names[k], unknown_first[unknown_names[k]])};
    return text;
  endfunction

  // ------------------------------------------------------------------ host
  task automatic neg(input int n = 1);
    repeat (n) @(negedge cfg_clk);
  endtask

  // One access by the four-phase handshake, raised at the current falling
  // edge. lat is the number of rising edges from the raise to rp_ack.
  task automatic access(input int i, input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int lat, input string what);
    rp_we[i]    = we;
    rp_addr[i]  = addr;
    rp_wdata[i] = wdata;
    rp_req[i]   = 1'b1;
    lat = 0;
    rdata = 'x;
    while (1) begin
      neg();
      lat++;
      if (rp_ack[i] === 1'b1) break;
      if (lat > ACK_BOUND + 16) break;
    end
    if (rp_ack[i] !== 1'b1) fail($sformatf("instance %0d, %s: no acknowledge %0d cycles after the raise", i, what, lat));
    else if (lat > ACK_BOUND) fail($sformatf("instance %0d, %s: acknowledged after %0d cycles, bound %0d", i, what, lat, ACK_BOUND));
    rdata = rp_rdata[i];
    rp_req[i] = 1'b0;
    for (int k = 0; k < 4 && rp_ack[i] !== 1'b0; k++) neg();
    if (rp_ack[i] !== 1'b0) fail($sformatf("instance %0d, %s: rp_ack still high after the request dropped", i, what));
  endtask

  task automatic read_check(input int i, input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          lat;
    access(i, 1'b0, addr, 32'd0, data, lat, what);
    if (data !== expected) fail($sformatf("instance %0d, %s: read 0x%08h, expected 0x%08h", i, what, data, expected));
  endtask

  task automatic write(input int i, input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    int          lat;
    access(i, 1'b1, addr, data, unused, lat, what);
  endtask

  // Accesses work: a write, its read back and an ID read.
  task automatic accesses_work(input int i, input logic [31:0] value, input string what);
    write(i, ADDR_IRQEN, value, {what, ", IRQ_ENABLE write"});
    read_check(i, ADDR_IRQEN, value & 32'hF, {what, ", IRQ_ENABLE read"});
    read_check(i, ADDR_ID, ID_VALUE, {what, ", ID read"});
  endtask

  // Both resets together for 16 ns, request low, then the port idle and ready.
  task automatic both_reset_once(input int i);
    rp_req[i] = 1'b0;
    core_rst_n[i] = 1'b0;
    cfg_rst_n[i]  = 1'b0;
    neg(MIN_RESET);
    core_rst_n[i] = 1'b1;
    cfg_rst_n[i]  = 1'b1;
    neg(40);
  endtask

  // A request held since before index 3 (the first cycle out of reset) is
  // watched: it is taken if rp_ack rises by index 2 + WATCH. The host drops
  // its request on the acknowledge. Returns the index of rp_ack, or -1.
  task automatic watch_held(input int i, input int from_index, output int ack_index, output logic [31:0] data);
    ack_index = -1;
    data = 'x;
    for (int idx = from_index; idx <= 2 + WATCH; idx++) begin
      if (idx > from_index) neg();
      if (idx >= 3 && rp_ack[i] === 1'b1) begin
        ack_index = idx;
        data = rp_rdata[i];
        break;
      end
    end
  endtask

  // Recovery of a request left unacknowledged (or the end of a taken one):
  // the host drops it for one cycle and raises it again, an ID read, which
  // is acknowledged within the bound.
  task automatic drop_and_raise(input int i, input string what, output int lat);
    logic [31:0] data;
    rp_req[i] = 1'b0;
    for (int k = 0; k < 4 && rp_ack[i] !== 1'b0; k++) neg();
    neg();
    access(i, 1'b0, ADDR_ID, 32'd0, data, lat, {what, ", drop and raise"});
    if (data !== ID_VALUE) fail($sformatf("instance %0d, %s: read 0x%08h after drop and raise, expected ID", i, what, data));
  endtask

  // ------------------------------------------------------------------ power-up: held request through the first resets
  // Case a (instance 0): core_rst_n low from 0 to 16 ns, cfg_rst_n low from
  // 0.1 to 16.1 ns, so the configuration reset is 16 ns long, every cfg_clk
  // edge up to the rise sees the pin low, and the core reset ends 0.1 ns
  // before it. Case b
  // (instance 1): both low from 0 to 16 ns. The request, an ID read, is high
  // from the start (t0).
  task automatic start_case(input int i, output string result);
    int       ack_index;
    int       lat;
    logic [31:0] data;
    rp_req[i]  = 1'b1;
    rp_we[i]   = 1'b0;
    rp_addr[i] = ADDR_ID;
    core_rst_n[i] = 1'b0;
    cfg_rst_n[i]  = i == 0 ? 1'b1 : 1'b0;
    if (i == 0) begin
      #(0.1);
      cfg_rst_n[i] = 1'b0;
      #(15.9);
      core_rst_n[i] = 1'b1;
      #(0.1);
      cfg_rst_n[i] = 1'b1;
    end else begin
      #(16.0);
      core_rst_n[i] = 1'b1;
      cfg_rst_n[i]  = 1'b1;
    end
    // The pin rose between two falling edges: index 0 is the next one.
    neg();
    watch_held(i, 0, ack_index, data);
    if (ack_index >= 0) begin
      fail($sformatf("instance %0d (core reset ending %s): the held request was acknowledged %0d cycles after the reset pin rose",
                     i, i == 0 ? "before" : "with the configuration reset", ack_index));
      result = "taken";
    end else result = "not taken";
    drop_and_raise(i, "held request", lat);
    result = $sformatf("%s, drop and raise acknowledged in %0d cycles", result, lat);
  endtask

  // ------------------------------------------------------------------ random start states
`ifndef ARMED_NETLIST
  function automatic string start_state(input int i);
    if (i == 0)
      return $sformatf("stage %b held %b cfg_up %b armed %b", inst[0].dut.u_cfg_reset.stage,
                       inst[0].dut.u_cfg_reset.held, inst[0].dut.u_regport.cfg_up, inst[0].dut.u_regport.armed);
    return $sformatf("stage %b held %b cfg_up %b armed %b", inst[1].dut.u_cfg_reset.stage,
                     inst[1].dut.u_cfg_reset.held, inst[1].dut.u_regport.cfg_up, inst[1].dut.u_regport.armed);
  endfunction
`else
  function automatic string start_state(input int i);
    return "";
  endfunction
`endif

  string start_state_text [2];

  task automatic run_starts(input int starts, input int seed, input bit redraw, output string summary);
    int    taken = 0;
    int    exposed = 0;
    string results [2];
    string state;
    for (int s = 0; s < starts; s++) begin
      if (s > 0) begin
        // A new start: the pins as at time 0, then a new draw of the design
        // between two edges, the next cfg_clk edge 2 ns later.
        neg();
        for (int i = 0; i < 2; i++) begin
          rp_req[i] = 1'b1;
          core_rst_n[i] = 1'b0;
          cfg_rst_n[i] = i == 0 ? 1'b1 : 1'b0;
        end
`ifdef ARMED_TWO_STATE
        if (redraw) `ARMED_REDRAW(seed * 1000 + s);
`else
        fail("random_start needs +define+ARMED_TWO_STATE and a two-state start");
`endif
      end
      #0.001;
      for (int i = 0; i < 2; i++) begin
        state = start_state(i);
        start_state_text[i] = state;
        if (state == "stage 0 held 0 cfg_up 0 armed 1") exposed++;
        fork
          automatic int k = i;
          start_case(k, results[k]);
        join_none
      end
      wait fork;
      $display("ARMED %s start %0d: instance 0 (%s): %s; instance 1 (%s): %s", test_name, s,
               start_state_text[0], results[0], start_state_text[1], results[1]);
      for (int i = 0; i < 2; i++) if (results[i].substr(0, 4) == "taken") taken++;
    end
    summary = $sformatf("%0d start states, %0d draw%s on each of two instances (%0d in the state that release 3.0 takes the request from), %0d held requests taken",
                        2 * starts, starts, starts == 1 ? "" : "s", exposed, taken);
  endtask

  // ------------------------------------------------------------------ raise sweep
  // One case: the tested reset at minimum length with the request raised at
  // index c and then held (held = 1: raised 10 cycles before the pin falls).
  // Variant 0 (power-up): after both resets once, the port idle, the tested
  // reset is a configuration reset with a 16 ns core reset ending one cycle
  // before it. Variant 1 (mid-traffic): accesses run up to the reset; a
  // configuration reset alone. For c >= -3 the last access is raised two
  // cycles before the pin falls, so it is in flight when the pin falls, and is
  // dropped at index c - 1. For c <= -4 the accesses end before index c - 1.
  // Returns 1 if the request was taken after the reset.
  bit pre_ack;

  task automatic sweep_case(input int variant, input int c, input bit held, output bit taken, output int lat);
    int          i = 0;
    int          start_index;
    int          ack_index;
    int          raise_index;
    logic [31:0] data;
    logic [31:0] unused;
    int          unused_lat;
    string       what;
    raise_index = held ? -MIN_RESET - 10 : c;
    what = $sformatf("%s, %s", variant == 0 ? "power-up" : "mid-traffic",
                     held ? "held" : $sformatf("cycle %0d", c));
    both_reset_once(i);
    if (variant == 0) begin
      start_index = raise_index - 1 < -MIN_RESET - 2 ? raise_index - 1 : -MIN_RESET - 2;
    end else begin
      // Traffic: writes and reads back to back.
      for (int k = 0; k < 3; k++) begin
        write(i, ADDR_IRQEN, 32'(k), {what, ", traffic"});
        read_check(i, ADDR_ID, ID_VALUE, {what, ", traffic"});
      end
      if (c >= -3 || held) begin
        // The last traffic access, raised now, two cycles before the pin
        // falls; for held it is the held request.
        start_index = -MIN_RESET - 2;
        rp_we[i] = 1'b0;
        rp_addr[i] = ADDR_ID;
        rp_req[i] = 1'b1;
        if (held) raise_index = start_index;
      end else start_index = c - 1;
    end
    // From start_index (the current falling edge) to index 2. An
    // acknowledge of the swept request before the reset is noted.
    pre_ack = 0;
    for (int idx = start_index; idx <= 2; idx++) begin
      if (idx > start_index) neg();
      if (idx > raise_index && rp_req[i] === 1'b1 && rp_ack[i] === 1'b1) pre_ack = 1;
      if (idx == -MIN_RESET) cfg_rst_n[i] = 1'b0;
      if (idx == 0) cfg_rst_n[i] = 1'b1;
      if (variant == 0 && idx == -MIN_RESET - 1) core_rst_n[i] = 1'b0;
      if (variant == 0 && idx == -1) core_rst_n[i] = 1'b1;
      if (!held && idx == c - 1) rp_req[i] = 1'b0;
      if (idx == raise_index) begin
        rp_we[i] = 1'b0;
        rp_addr[i] = ADDR_ID;
        rp_req[i] = 1'b1;
      end
    end
    watch_held(i, 2, ack_index, data);
    taken = ack_index >= 0;
    lat = taken ? ack_index - (raise_index > 0 ? raise_index : 0) : -1;
    if (taken && data !== ID_VALUE) fail($sformatf("%s: read 0x%08h, expected ID", what, data));
    if (taken && lat > ACK_BOUND) fail($sformatf("%s: acknowledged %0d cycles after the later of the raise and the pin's rise, bound %0d", what, lat, ACK_BOUND));
    drop_and_raise(i, what, unused_lat);
  endtask

  // The release 3.1 rule at minimum reset length: a request is taken after
  // the reset only if it rose at E(1) or later, that is in cycle 0 or later.
  function automatic bit rule_sweep(input int c, input bit held);
    return !held && c >= 0;
  endfunction

  // ------------------------------------------------------------------ drop and rise
  // A long configuration reset (LONG cycles) after both resets once. The
  // request is raised at index -LONG + 2, while the synchronized reset is
  // high, held, dropped at index d - 1 and raised again at index d, so it is
  // low at E(d) only. Returns 1 if it is taken after the reset.
  localparam int LONG = 12;

  task automatic drop_rise_case(input int d, output bit taken, output int lat);
    int          i = 0;
    int          ack_index;
    logic [31:0] data;
    int          unused_lat;
    string       what;
    what = $sformatf("long reset, low at E(%0d) only", d);
    both_reset_once(i);
    for (int idx = -LONG - 1; idx <= 2; idx++) begin
      if (idx > -LONG - 1) neg();
      if (idx == -LONG) cfg_rst_n[i] = 1'b0;
      if (idx == 0) cfg_rst_n[i] = 1'b1;
      if (idx == -LONG + 2 || idx == d) begin
        rp_we[i] = 1'b0;
        rp_addr[i] = ADDR_ID;
        rp_req[i] = 1'b1;
      end
      if (idx == d - 1) rp_req[i] = 1'b0;
    end
    watch_held(i, 2, ack_index, data);
    taken = ack_index >= 0;
    lat = taken ? ack_index - (d > 0 ? d : 0) : -1;
    if (taken && data !== ID_VALUE) fail($sformatf("%s: read 0x%08h, expected ID", what, data));
    if (taken && lat > ACK_BOUND) fail($sformatf("%s: acknowledged after %0d cycles, bound %0d", what, lat, ACK_BOUND));
    drop_and_raise(i, what, unused_lat);
  endtask

  // The release 3.1 rule: the request, high at every edge of the reset but
  // E(d), is taken if it is high at no three successive edges of the
  // synchronized reset after E(d): d >= 0 (high at most at E(d+1) and E(d+2)).
  function automatic bit rule_drop(input int d);
    return d >= 0;
  endfunction

  // ------------------------------------------------------------------ runs
  string summary;

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  task automatic run_powerup();
    string results [2];
    fork
      start_case(0, results[0]);
      start_case(1, results[1]);
    join
    summary = $sformatf("held request through a 16 ns configuration reset from X: core reset ending before it: %s; ending with it: %s; control outputs known after the resets",
                        results[0], results[1]);
  endtask

  task automatic run_random_start(input bit redraw);
    int starts;
    int seed;
    if (!$value$plusargs("starts=%d", starts)) starts = 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!redraw) starts = 1;
    run_starts(starts, seed, redraw, summary);
  endtask

  task automatic run_raise_sweep();
    bit    taken;
    int    lat;
    int    rows = 0;
    int    wrong = 0;
    string line;
    for (int variant = 0; variant < 2; variant++) begin
      for (int c = -7; c <= 2; c++) begin
        bit held = c == -7;
        bit expected = rule_sweep(c, held);
        sweep_case(variant, c, held, taken, lat);
        rows++;
        line = $sformatf("ARMED raise_sweep %s %s expected %s got %s%s", pad(variant == 0 ? "power-up" : "mid-traffic", 11),
                         pad(held ? "held" : $sformatf("cycle %0d", c), 9), pad(expected ? "taken" : "never", 6),
                         pad(taken ? "taken" : "never", 5), taken ? $sformatf(" (rp_ack %0d cycles after the later of raise and pin rise)", lat)
                         : pre_ack ? " (acknowledged before the reset)" : "");
        if (taken != expected) begin
          wrong++;
          fail($sformatf("%s, %s: expected %s after the reset, got %s", variant == 0 ? "power-up" : "mid-traffic",
                         held ? "held" : $sformatf("cycle %0d", c), expected ? "taken" : "never taken", taken ? "taken" : "never taken"));
          line = {line, "  MISMATCH"};
        end
        $display("%s", line);
      end
    end
    summary = $sformatf("%0d rows (cycles -6 to 2 and held, at power-up and in mid-traffic), %0d as the release 3.1 rule", rows, rows - wrong);
  endtask

  task automatic run_drop_rise();
    bit    taken;
    int    lat;
    int    rows = 0;
    int    wrong = 0;
    string line;
    for (int d = -3; d <= 2; d++) begin
      bit expected = rule_drop(d);
      drop_rise_case(d, taken, lat);
      rows++;
      line = $sformatf("ARMED drop_rise low at E(%0d) only, then high: expected %s got %s", d,
                       pad(expected ? "taken" : "never", 6), taken ? "taken" : "never");
      if (taken != expected) begin
        wrong++;
        fail($sformatf("long reset, request low at E(%0d) only: expected %s, got %s", d,
                       expected ? "taken" : "never taken", taken ? "taken" : "never taken"));
        line = {line, "  MISMATCH"};
      end
      $display("%s", line);
    end
    // Recovery: an access in flight when the reset begins is held through a
    // minimum-length configuration reset, never acknowledged, then dropped for
    // one cycle and raised again.
    begin
      int ack_index;
      int rec_lat;
      logic [31:0] data;
      both_reset_once(0);
      rp_we[0] = 1'b0;
      rp_addr[0] = ADDR_ID;
      rp_req[0] = 1'b1;
      for (int idx = -MIN_RESET - 1; idx <= 2; idx++) begin
        if (idx > -MIN_RESET - 1) neg();
        if (idx == -MIN_RESET) cfg_rst_n[0] = 1'b0;
        if (idx == 0) cfg_rst_n[0] = 1'b1;
      end
      watch_held(0, 2, ack_index, data);
      if (ack_index >= 0) fail("recovery: the request in flight at the reset was taken again after it");
      drop_and_raise(0, "recovery", rec_lat);
      $display("ARMED drop_rise recovery: request in flight at the reset %s after it, drop and raise acknowledged in %0d cycles",
               ack_index >= 0 ? "taken" : "not taken", rec_lat);
    end
    summary = $sformatf("%0d drop positions in a %0d-cycle reset, %0d as the release 3.1 rule, and the drop-and-raise recovery", rows, LONG, rows - wrong);
  endtask

  task automatic run_warm_reset();
    int          ack_index;
    int          lat;
    logic [31:0] data;
    both_reset_once(0);
    accesses_work(0, 32'h3, "after both resets");
    // Warm, idle.
    cfg_rst_n[0] = 1'b0;
    neg(MIN_RESET);
    cfg_rst_n[0] = 1'b1;
    neg(3);
    accesses_work(0, 32'h5, "after a warm reset, idle");
    // An access in flight: a write raised one cycle before the pin falls and
    // held through the reset.
    neg(5);
    rp_we[0] = 1'b1;
    rp_addr[0] = ADDR_IRQEN;
    rp_wdata[0] = 32'hA;
    rp_req[0] = 1'b1;
    for (int idx = -MIN_RESET - 1; idx <= 2; idx++) begin
      if (idx > -MIN_RESET - 1) neg();
      if (idx == -MIN_RESET) cfg_rst_n[0] = 1'b0;
      if (idx == 0) cfg_rst_n[0] = 1'b1;
    end
    watch_held(0, 2, ack_index, data);
    if (ack_index >= 0) fail("warm reset with an access in flight: the held access was taken again after the reset");
    rp_req[0] = 1'b0;
    neg(2);
    write(0, ADDR_IRQEN, 32'hA, "warm reset in flight, write raised again");
    accesses_work(0, 32'h6, "after a warm reset with an access in flight");
    summary = "idle warm reset and one with an access in flight (not taken again, then raised again); accesses work after both";
  endtask

  task automatic run_both_resets();
    both_reset_once(0);
    accesses_work(0, 32'h3, "after the first resets");
    // Both together, idle.
    core_rst_n[0] = 1'b0;
    cfg_rst_n[0]  = 1'b0;
    neg(MIN_RESET);
    core_rst_n[0] = 1'b1;
    cfg_rst_n[0]  = 1'b1;
    neg(3);
    accesses_work(0, 32'h9, "after both resets together, idle");
    // Both together with an access in flight, which the host drops at the
    // pin's fall.
    neg(5);
    rp_we[0] = 1'b0;
    rp_addr[0] = ADDR_ID;
    rp_req[0] = 1'b1;
    neg();
    core_rst_n[0] = 1'b0;
    cfg_rst_n[0]  = 1'b0;
    rp_req[0] = 1'b0;
    neg(MIN_RESET);
    core_rst_n[0] = 1'b1;
    cfg_rst_n[0]  = 1'b1;
    neg(3);
    accesses_work(0, 32'hC, "after both resets together, access in flight");
    summary = "both resets together, idle and with an access in flight; accesses work after each";
  endtask

  // An access (ID read) raised at index k of each reset, k = 0 (as the pin
  // rises), 1 and 2 (the first cycle after the synchronized reset), and
  // acknowledged within the bound from its raise.
  task automatic run_first_access();
    int          lat;
    int          worst = 0;
    logic [31:0] data;
    string       kinds [3] = '{"configuration reset alone", "core reset alone", "both resets"};
    both_reset_once(0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= 2; k++) begin
        neg(10);
        if (kind != 1) cfg_rst_n[0] = 1'b0;
        if (kind != 0) core_rst_n[0] = 1'b0;
        neg(MIN_RESET);
        cfg_rst_n[0]  = 1'b1;
        core_rst_n[0] = 1'b1;
        neg(k);
        access(0, 1'b0, ADDR_ID, 32'd0, data, lat, $sformatf("%s, raised in cycle %0d", kinds[kind], k));
        if (data !== ID_VALUE) fail($sformatf("%s, raised in cycle %0d: read 0x%08h", kinds[kind], k, data));
        $display("ARMED first_access %s, raised in cycle %0d: acknowledged in %0d cycles", kinds[kind], k, lat);
        if (lat > worst) worst = lat;
      end
    end
    summary = $sformatf("an access raised in cycle 0, 1 or 2 after each of the three resets is acknowledged, in %0d cycles at most", worst);
  endtask

  // ------------------------------------------------------------------ forced start
  // Release 3.0 takes the held request from the start state stage 0, held 0,
  // cfg_up 0, armed 1 (the rest as the two-state start gives). Forced at time
  // 0 on both instances and released before the first edge.
`ifndef ARMED_NETLIST
  task automatic force_start();
    force inst[0].dut.u_cfg_reset.stage = 1'b0;
    force inst[0].dut.u_cfg_reset.held = 1'b0;
    force inst[0].dut.u_regport.cfg_up = 1'b0;
    force inst[0].dut.u_regport.armed = 1'b1;
    force inst[1].dut.u_cfg_reset.stage = 1'b0;
    force inst[1].dut.u_cfg_reset.held = 1'b0;
    force inst[1].dut.u_regport.cfg_up = 1'b0;
    force inst[1].dut.u_regport.armed = 1'b1;
    #0.5;
    release inst[0].dut.u_cfg_reset.stage;
    release inst[0].dut.u_cfg_reset.held;
    release inst[0].dut.u_regport.cfg_up;
    release inst[0].dut.u_regport.armed;
    release inst[1].dut.u_cfg_reset.stage;
    release inst[1].dut.u_cfg_reset.held;
    release inst[1].dut.u_regport.cfg_up;
    release inst[1].dut.u_regport.armed;
  endtask
`endif

  // ------------------------------------------------------------------ main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "powerup": run_powerup();
      "random_start": run_random_start(1'b1);
`ifndef ARMED_NETLIST
      "forced_start": begin
        fork
          force_start();
        join_none
        #0.1;
        run_random_start(1'b0);
      end
`endif
      "raise_sweep": run_raise_sweep();
      "drop_rise": run_drop_rise();
      "warm_reset": run_warm_reset();
      "both_resets": run_both_resets();
      "first_access": run_first_access();
      default: begin
        $fatal(1, "ARMED %s FAIL no such run", test_name);
      end
    endcase
    neg(4);
    if (failures == 0) begin
      $display("ARMED %s PASS %s", test_name, summary);
      $finish;
    end
    if (unknown_names.size() > 0) first_failure = unknown_summary();
    $fatal(1, "ARMED %s FAIL %s (%0d failures)", test_name, first_failure, failures);
  end

  initial begin
    #2ms;
    $fatal(1, "ARMED %s FAIL timeout", test_name);
  end

endmodule
