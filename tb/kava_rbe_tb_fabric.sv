// =============================================================================
// kava_rbe_tb_fabric.sv
// Drive fabric model answering survivor read requests
// =============================================================================

`timescale 1ns/1ps

module kava_rbe_tb_fabric
  import kava_rbe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [47:0] rq_data,
  output logic        sv0_tvalid,
  input  logic        sv0_tready,
  output logic [63:0] sv0_tdata,
  output logic [15:0] sv0_tuser,
  output logic        sv0_tlast,
  output logic        sv1_tvalid,
  input  logic        sv1_tready,
  output logic [63:0] sv1_tdata,
  output logic [15:0] sv1_tuser,
  output logic        sv1_tlast
);

  localparam int POOL = 256;

  // ---------------------------------------------------------------------------
  // Settings written by the test
  // ---------------------------------------------------------------------------

  int latency_min;
  int latency_max;
  int rq_ready_pct;
  bit rq_hold;
  int gap_pct;
  bit interleave;
  bit hold;
  int dead_drive;
  int layout_n;
  int tlast_fault;
  int          flood [2];
  logic [15:0] flood_tag [2];

  // ---------------------------------------------------------------------------
  // Outstanding bursts
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          used;
    bit          dead;
    logic [15:0] tag;
    int          stripe;
    int          position;
    int          group;
    int          stream;
    longint      ready;
    longint      order;
    int          sent;
    int          fault;
  } burst_t;

  typedef struct {
    int          stream;
    logic [15:0] tag;
    logic [63:0] data;
    logic        last;
  } injection_t;

  burst_t     pool [POOL];
  injection_t injections [$];
  bit         slot_busy [64];
  longint     cycle;
  longint     order_count;
  longint     delivered [2];
  longint     requests;
  int         outstanding;
  int         dead_reads;
  int         faults_applied;

  bit         presenting [2];
  int         presented [2];
  logic       valid_q [2];
  logic [63:0] data_q [2];
  logic [15:0] user_q [2];
  logic       last_q [2];

  assign sv0_tvalid = valid_q[0];
  assign sv0_tdata  = data_q[0];
  assign sv0_tuser  = user_q[0];
  assign sv0_tlast  = last_q[0];
  assign sv1_tvalid = valid_q[1];
  assign sv1_tdata  = data_q[1];
  assign sv1_tuser  = user_q[1];
  assign sv1_tlast  = last_q[1];

  task automatic fail(input string message);
    $display("BENCH FAIL fabric: %s (at %0.3f ns)", message, $realtime);
    $finish;
  endtask

  initial begin
    latency_min    = 40;
    latency_max    = 40;
    rq_ready_pct   = 100;
    rq_hold        = 1'b0;
    gap_pct        = 0;
    interleave     = 1'b0;
    hold           = 1'b0;
    dead_drive     = -1;
    layout_n       = 16;
    tlast_fault    = 0;
    cycle          = 0;
    order_count    = 0;
    requests       = 0;
    outstanding    = 0;
    dead_reads     = 0;
    faults_applied = 0;
    rq_ready       = 1'b0;
    for (int s = 0; s < 2; s++) begin
      delivered[s]  = 0;
      flood[s]      = 0;
      flood_tag[s]  = 16'd0;
      presenting[s] = 1'b0;
      presented[s]  = -1;
      valid_q[s]    = 1'b0;
      data_q[s]     = 64'd0;
      user_q[s]     = 16'd0;
      last_q[s]     = 1'b0;
    end
    for (int i = 0; i < POOL; i++) pool[i].used = 1'b0;
    for (int i = 0; i < 64; i++) slot_busy[i] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Queries and controls for the test
  // ---------------------------------------------------------------------------

  function automatic bit empty();
    return outstanding == 0 && !presenting[0] && !presenting[1] && injections.size() == 0 &&
           flood[0] == 0 && flood[1] == 0;
  endfunction

  function automatic longint total_delivered();
    return delivered[0] + delivered[1];
  endfunction

  // Reads of a dead drive never return, and firmware writes them off once the
  // run bit is clear.
  task automatic drop_dead();
    for (int i = 0; i < POOL; i++) begin
      if (pool[i].used && pool[i].dead) begin
        pool[i].used = 1'b0;
        slot_busy[pool[i].tag[5:0]] = 1'b0;
        dead_reads--;
      end
    end
  endtask

  task automatic inject(input int stream, input logic [15:0] tag, input logic [63:0] data,
                        input logic last);
    injection_t entry;
    entry.stream = stream;
    entry.tag    = tag;
    entry.data   = data;
    entry.last   = last;
    injections.push_back(entry);
  endtask

  // Tag of a burst of the stream that still awaits beats, or -1.
  function automatic int awaiting_tag(int stream);
    for (int i = 0; i < POOL; i++) begin
      if (pool[i].used && !pool[i].dead && pool[i].stream == stream && pool[i].sent < 8)
        return int'(pool[i].tag);
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle behaviour
  // ---------------------------------------------------------------------------

  function automatic int pick_burst(int stream);
    int     best;
    int     eligible [$];
    longint oldest;
    best   = -1;
    oldest = -1;
    for (int i = 0; i < POOL; i++) begin
      if (pool[i].used && !pool[i].dead && pool[i].stream == stream && pool[i].sent < 8) begin
        if (interleave) begin
          if (pool[i].ready <= cycle + 1) eligible.push_back(i);
        end else if (oldest < 0 || pool[i].order < oldest) begin
          oldest = pool[i].order;
          best   = i;
        end
      end
    end
    if (interleave) begin
      if (eligible.size() == 0) return -1;
      return eligible[$urandom_range(0, eligible.size() - 1)];
    end
    if (best >= 0 && pool[best].ready > cycle + 1) return -1;
    return best;
  endfunction

  task automatic accept_request();
    int   slot;
    int   free;
    int   drive;
    slot  = int'(rq_data[37:32]);
    drive = int'(rq_data[17:12]);
    if (slot_busy[slot]) fail($sformatf("request reuses slot %0d with beats still due", slot));
    free = -1;
    for (int i = 0; i < POOL; i++) if (!pool[i].used && free < 0) free = i;
    if (free < 0) fail("burst pool overflow");
    pool[free].used     = 1'b1;
    pool[free].dead     = (drive == dead_drive);
    pool[free].tag      = rq_data[47:32];
    pool[free].stripe   = int'(rq_data[31:18]);
    pool[free].position = int'(rq_data[11:7]);
    pool[free].group    = int'(rq_data[6:1]);
    pool[free].stream   = int'(rq_data[0]);
    pool[free].ready    = cycle + $urandom_range(latency_min, latency_max);
    pool[free].order    = order_count;
    pool[free].sent     = 0;
    pool[free].fault    = 0;
    order_count++;
    requests++;
    slot_busy[slot] = 1'b1;
    if (pool[free].dead) dead_reads++;
    else outstanding++;
    if (tlast_fault != 0 && !pool[free].dead) begin
      pool[free].fault = tlast_fault;
      tlast_fault      = 0;
      faults_applied++;
    end
  endtask

  task automatic present(int stream);
    int index;
    int beat;
    presenting[stream] = 1'b0;
    presented[stream]  = -1;
    for (int i = 0; i < injections.size(); i++) begin
      if (injections[i].stream == stream) begin
        valid_q[stream]    <= 1'b1;
        data_q[stream]     <= injections[i].data;
        user_q[stream]     <= injections[i].tag;
        last_q[stream]     <= injections[i].last;
        presenting[stream] = 1'b1;
        presented[stream]  = -2;
        return;
      end
    end
    if (flood[stream] > 0) begin
      valid_q[stream]    <= 1'b1;
      data_q[stream]     <= {$urandom(), $urandom()};
      user_q[stream]     <= flood_tag[stream];
      last_q[stream]     <= 1'b0;
      presenting[stream] = 1'b1;
      presented[stream]  = -3;
      return;
    end
    index = (hold || $urandom_range(0, 99) < gap_pct) ? -1 : pick_burst(stream);
    if (index < 0) begin
      valid_q[stream] <= 1'b0;
      return;
    end
    beat = 8 * pool[index].group + pool[index].sent;
    valid_q[stream] <= 1'b1;
    data_q[stream]  <= chunk_beat(layout_n, pool[index].stripe, pool[index].position, beat);
    user_q[stream]  <= pool[index].tag;
    case (pool[index].fault)
      1:       last_q[stream] <= (pool[index].sent == 7) || (pool[index].sent == 3);
      2:       last_q[stream] <= 1'b0;
      default: last_q[stream] <= (pool[index].sent == 7);
    endcase
    presenting[stream] = 1'b1;
    presented[stream]  = index;
  endtask

  task automatic finish_beat(int stream);
    int index;
    delivered[stream]++;
    index = presented[stream];
    if (index == -3) begin
      flood[stream]--;
    end else if (index == -2) begin
      for (int i = 0; i < injections.size(); i++) begin
        if (injections[i].stream == stream) begin
          injections.delete(i);
          break;
        end
      end
    end else begin
      pool[index].sent++;
      if (pool[index].sent == 8) begin
        pool[index].used = 1'b0;
        slot_busy[pool[index].tag[5:0]] = 1'b0;
        outstanding--;
      end
    end
    presenting[stream] = 1'b0;
  endtask

  always @(posedge clk) begin
    logic ready [2];
    ready[0] = sv0_tready;
    ready[1] = sv1_tready;
    cycle++;
    // outputs are undefined until the reset has acted, so take nothing then
    if (core_rst_n && rq_valid && rq_ready) accept_request();
    for (int s = 0; s < 2; s++) begin
      if (core_rst_n && valid_q[s] && ready[s]) finish_beat(s);
      if (!presenting[s]) present(s);
    end
    rq_ready <= !rq_hold && ($urandom_range(0, 99) < rq_ready_pct);
  end

endmodule
