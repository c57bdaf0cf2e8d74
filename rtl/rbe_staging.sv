// ------------------------------------------------------------------------------
// rbe_staging.sv
// Survivor input, slot records, banks and lane scheduler
// ------------------------------------------------------------------------------

module rbe_staging #(
  parameter int ACC_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cfg_run,
  input  logic             cfg_epoch,
  input  logic             run_flush,

  // survivor streams
  input  logic             sv0_tvalid,
  output logic             sv0_tready,
  input  logic [63:0]      sv0_tdata,
  input  logic [15:0]      sv0_tuser,
  input  logic             sv0_tlast,
  input  logic             sv1_tvalid,
  output logic             sv1_tready,
  input  logic [63:0]      sv1_tdata,
  input  logic [15:0]      sv1_tuser,
  input  logic             sv1_tlast,

  // slot allocation by the issue queue
  input  logic             alloc_valid,
  input  logic [5:0]       alloc_slot,
  input  logic [3:0]       alloc_desc,
  input  logic [4:0]       alloc_position,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]       alloc_gseq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]       alloc_group,
  output logic [63:0]      slot_free,

  // accumulator window
  input  logic [6:0]       window_limit,

  // reads to the lanes, index = stream
  output logic [1:0]       rd_valid,
  output logic [1:0]       rd_bank,
  output logic [1:0][4:0]  rd_position,
  output logic [1:0][4:0]  rd_entry,
  output logic [1:0][3:0]  rd_desc,
  output logic [1:0][5:0]  rd_group,
  output logic [1:0][63:0] bank0_data,
  output logic [1:0][63:0] bank1_data,

  // beat outcomes and status
  output logic [1:0]       tag_error,
  output logic [1:0]       stale,
  output logic [1:0]       tlast_error,
  output logic             staging_busy
);

  // ---------------------------------------------------------------- unit clock gate
  logic       new_valid;
  logic       busy_q;
  logic       unit_clk;
  logic [1:0] in_valid;
  logic [1:0] stream_active;

  rbe_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (rst | busy_q | new_valid | run_flush | (|in_valid)),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge clk) begin
    busy_q <= rst | (|stream_active) | new_valid | (|in_valid);
  end

  assign staging_busy = busy_q;

  // ---------------------------------------------------------------- checks
  allocation_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> slot_free[alloc_slot]);

  // ---------------------------------------------------------------- allocation register
  // The issue queue forms an allocation in the cycle it selects, so it is registered before
  // any record is written. The registered slot already reads busy.
  logic [5:0] new_slot;
  logic [3:0] new_desc;
  logic [4:0] new_position;
  logic [3:0] new_gseq;
  logic [5:0] new_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc_valid & ~run_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      new_slot     <= alloc_slot;
      new_desc     <= alloc_desc;
      new_position <= alloc_position;
      new_gseq     <= alloc_gseq[3:0];
      new_group    <= alloc_group;
    end
  end

  // ---------------------------------------------------------------- ring entry of each group
  // Groups are allocated in sequence order, so the first entry of a new group is
  // eight entries past that of the previous one.
  logic [4:0] base_entry;
  logic       base_lsb;
  logic [4:0] base_step;
  logic [4:0] alloc_base;

  assign base_step  = (base_entry + 5'd8 >= 5'(ACC_ENTRIES)) ? base_entry + 5'd8 - 5'(ACC_ENTRIES) : base_entry + 5'd8;
  assign alloc_base = (new_gseq[0] != base_lsb) ? base_step : base_entry;

  always_ff @(posedge unit_clk) begin
    if (rst || run_flush) begin
      base_entry <= '0;
      base_lsb   <= 1'b0;
    end else if (new_valid) begin
      base_entry <= alloc_base;
      base_lsb   <= new_gseq[0];
    end
  end

  // ---------------------------------------------------------------- streams
  logic        port_tvalid [2];
  logic        port_tready [2];
  logic [63:0] port_tdata  [2];
  logic [15:0] port_tuser  [2];
  logic        port_tlast  [2];

  assign port_tvalid[0] = sv0_tvalid;
  assign port_tdata[0]  = sv0_tdata;
  assign port_tuser[0]  = sv0_tuser;
  assign port_tlast[0]  = sv0_tlast;
  assign port_tvalid[1] = sv1_tvalid;
  assign port_tdata[1]  = sv1_tdata;
  assign port_tuser[1]  = sv1_tuser;
  assign port_tlast[1]  = sv1_tlast;
  assign sv0_tready     = port_tready[0];
  assign sv1_tready     = port_tready[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // -------------------------------------------------------------- input register
    logic        ready_q;
    logic [63:0] in_data;
    logic [15:0] in_tag;
    logic        in_last;

    always_ff @(posedge clk) begin
      ready_q <= ~rst;
      if (rst) begin
        in_valid[s] <= 1'b0;
      end else begin
        in_valid[s] <= port_tvalid[s] & ready_q;
      end
    end

    always_ff @(posedge clk) begin
      if (port_tvalid[s] && ready_q) begin
        in_data <= port_tdata[s];
        in_tag  <= port_tuser[s];
        in_last <= port_tlast[s];
      end
    end

    assign port_tready[s] = ready_q;

    // -------------------------------------------------------------- slot records
    logic       slot_busy     [32];
    logic [3:0] slot_desc     [32];
    logic [4:0] slot_position [32];
    logic [3:0] slot_count    [32];
    logic [3:0] slot_gseq     [32];
    logic [4:0] slot_base     [32];
    logic [5:0] slot_group    [32];

    // -------------------------------------------------------------- slot lookup
    logic [4:0] look_slot;
    logic       look_match;

    assign look_slot  = in_tag[4:0];
    assign look_match = slot_busy[look_slot]
                      & (in_tag[5] == 1'(s))
                      & (in_tag[9:6] == slot_desc[look_slot])
                      & (in_tag[14:10] == slot_position[look_slot]);

    // -------------------------------------------------------------- tag check
    logic        check_valid;
    logic [4:0]  check_slot;
    logic [3:0]  check_count;
    logic        check_eighth;
    logic        check_seventh;
    logic        check_sixth;
    logic        bump;
    logic        slot_full;
    logic        last_beat;
    logic        check_match;
    logic        check_follow;
    logic        check_stale;
    logic        check_last;
    logic [63:0] check_data;
    logic        accepted;
    logic [3:0]  beat_count;
    logic        stale_now;
    logic        accept;

    always_ff @(posedge unit_clk) begin
      if (rst || run_flush) begin
        check_valid <= 1'b0;
        accepted    <= 1'b0;
      end else begin
        check_valid <= in_valid[s];
        accepted    <= accept;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (in_valid[s]) begin
        check_slot    <= look_slot;
        check_count   <= slot_count[look_slot];
        check_eighth  <= (slot_count[look_slot] == 4'd8);
        check_seventh <= (slot_count[look_slot] == 4'd7);
        check_sixth   <= (slot_count[look_slot] == 4'd6);
        check_match   <= look_match;
        check_follow  <= check_valid & (check_slot == look_slot);
        check_stale   <= ~cfg_run | (in_tag[15] != cfg_epoch);
        check_last    <= in_last;
        check_data    <= in_data;
      end
    end

    // The count was looked up a cycle ago, so a beat that follows its own slot adds the one
    // accepted in between. Its decodes are looked up alongside to keep the adder off accept.
    assign bump       = check_follow & accepted;
    assign beat_count = check_count + 4'(bump);
    assign slot_full  = bump ? check_seventh : check_eighth;
    assign last_beat  = bump ? check_sixth : check_seventh;
    assign stale_now  = check_stale | run_flush;
    assign accept     = check_valid & ~stale_now & check_match & ~slot_full;

    // beats are counted in arrival order whatever tlast says
    always_ff @(posedge unit_clk) begin
      if (rst) begin
        stale[s]       <= 1'b0;
        tag_error[s]   <= 1'b0;
        tlast_error[s] <= 1'b0;
      end else begin
        stale[s]       <= check_valid & stale_now;
        tag_error[s]   <= check_valid & ~stale_now & ~accept;
        tlast_error[s] <= accept & (check_last != last_beat);
      end
    end

    // -------------------------------------------------------------- allocation order
    logic [4:0] fifo_slot [32];
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [5:0] fifo_count;
    logic       push;
    logic       pop;

    assign push = new_valid & (new_slot[5] == 1'(s));

    always_ff @(posedge unit_clk) begin
      if (push) begin
        fifo_slot[write_pointer] <= new_slot[4:0];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (rst || run_flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        fifo_count    <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 5'd1;
        end
        fifo_count <= fifo_count + 6'(push) - 6'(pop);
      end
    end

    // -------------------------------------------------------------- lane scheduler
    logic        cur_valid;
    logic [4:0]  cur_slot;
    logic [31:0] cur_select;
    logic [4:0]  cur_position;
    logic [3:0]  cur_desc;
    logic [5:0]  cur_group;
    logic [3:0]  cur_gseq;
    logic [2:0]  cur_beat;
    logic [4:0]  cur_entry;
    logic [3:0]  cur_count;
    logic        next_valid;
    logic [4:0]  next_slot;
    logic        in_window;
    // verilator lint_off UNUSEDSIGNAL
    logic [6:0]  distance_same;
    logic [6:0]  distance_step;
    logic [6:0]  distance_next;
    // verilator lint_on UNUSEDSIGNAL
    logic        written;
    logic        issue;
    logic        finish;
    logic        next_to_cur;

    // A segment is in the ring while it lies below the limit. The lane can run at most
    // 32 segments past the head, so the sign of a 7-bit difference decides. The result is
    // registered against the limit of the cycle before, which only errs on the safe side.
    assign distance_same = {cur_gseq, cur_beat} - window_limit;
    assign distance_step = {cur_gseq, cur_beat + 3'd1} - window_limit;
    assign distance_next = {slot_gseq[next_slot], 3'd0} - window_limit;
    assign written       = cur_count > {1'b0, cur_beat};
    assign issue         = cur_valid & written & in_window & ~run_flush;
    assign finish          = issue & (cur_beat == 3'd7);
    assign next_to_cur     = (~cur_valid | finish) & next_valid;

    // the next slot refills only once empty, which a slot of eight beats leaves time for
    assign pop = ~next_valid & (fifo_count != 6'd0);

    always_ff @(posedge unit_clk) begin
      if (rst || run_flush) begin
        cur_valid  <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (next_to_cur) begin
          cur_valid <= 1'b1;
        end else if (finish) begin
          cur_valid <= 1'b0;
        end
        if (pop) begin
          next_valid <= 1'b1;
        end else if (next_to_cur) begin
          next_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (next_to_cur) begin
        cur_slot   <= next_slot;
        cur_select <= 32'd1 << next_slot;
        cur_gseq  <= slot_gseq[next_slot];
        cur_beat  <= '0;
        cur_entry <= slot_base[next_slot];
        in_window <= distance_next[6];
      end else if (issue) begin
        cur_beat  <= cur_beat + 3'd1;
        cur_entry <= (cur_entry == 5'(ACC_ENTRIES - 1)) ? 5'd0 : cur_entry + 5'd1;
        in_window <= distance_step[6];
      end else begin
        in_window <= distance_same[6];
      end

      // copy of the current slot's beat count
      if (next_to_cur) begin
        cur_count <= slot_count[next_slot] + 4'(accept && check_slot == next_slot);
      end else if (accept && check_slot == cur_slot) begin
        cur_count <= cur_count + 4'd1;
      end
      if (pop) begin
        next_slot <= fifo_slot[read_pointer];
      end
    end

    // The reset synchronizer powers up unknown and can show no reset for the first two edges,
    // so each count check also waits until rst has been low for two edges.
    count_follow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      accept && $past(rst === 1'b0, 2) |-> beat_count == slot_count[check_slot]);
    count_copy : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      cur_valid && $past(rst === 1'b0, 2) |-> cur_count == slot_count[cur_slot]);

    // -------------------------------------------------------------- slot state
    for (genvar i = 0; i < 32; i++) begin : g_slot
      logic allocated;

      assign allocated = new_valid & (new_slot == {1'(s), 5'(i)});

      always_ff @(posedge unit_clk) begin
        if (rst || run_flush) begin
          slot_busy[i] <= 1'b0;
        end else if (allocated) begin
          slot_busy[i] <= 1'b1;
        end else if (finish && cur_select[i]) begin
          slot_busy[i] <= 1'b0;
        end
      end

      always_ff @(posedge unit_clk) begin
        if (allocated) begin
          slot_count[i]    <= '0;
          slot_desc[i]     <= new_desc;
          slot_position[i] <= new_position;
          slot_gseq[i]     <= new_gseq;
          slot_base[i]     <= alloc_base;
          slot_group[i]    <= new_group;
        end else if (accept && check_slot == 5'(i)) begin
          slot_count[i] <= slot_count[i] + 4'd1;
        end
      end

      assign slot_free[32*s + i] = ~slot_busy[i] & ~allocated;
    end

    // -------------------------------------------------------------- bank reads
    always_ff @(posedge unit_clk) begin
      if (rst || run_flush) begin
        rd_valid[s] <= 1'b0;
      end else begin
        rd_valid[s] <= issue;
      end
    end

    // record of the current slot, selected one-hot
    always_comb begin
      cur_position = '0;
      cur_desc     = '0;
      cur_group    = '0;
      for (int i = 0; i < 32; i++) begin
        cur_position = cur_position | (cur_select[i] ? slot_position[i] : 5'd0);
        cur_desc     = cur_desc     | (cur_select[i] ? slot_desc[i]     : 4'd0);
        cur_group    = cur_group    | (cur_select[i] ? slot_group[i]    : 6'd0);
      end
    end

    // qualified by rd_valid, so loaded whenever a slot is current to keep issue off their enables
    always_ff @(posedge unit_clk) begin
      if (cur_valid) begin
        rd_bank[s]     <= cur_slot[4];
        rd_position[s] <= cur_position;
        rd_entry[s]    <= cur_entry;
        rd_desc[s]     <= cur_desc;
        rd_group[s]    <= cur_group;
      end
    end

    // -------------------------------------------------------------- banks
    rbe_stage_bank u_bank0 (
      .clk           (clk),
      .write_enable  (accept & ~check_slot[4]),
      .write_address ({check_slot[3:0], beat_count[2:0]}),
      .write_data    (check_data),
      .read_enable   (issue & ~cur_slot[4]),
      .read_address  ({cur_slot[3:0], cur_beat}),
      .read_data     (bank0_data[s])
    );

    rbe_stage_bank u_bank1 (
      .clk           (clk),
      .write_enable  (accept & check_slot[4]),
      .write_address ({check_slot[3:0], beat_count[2:0]}),
      .write_data    (check_data),
      .read_enable   (issue & cur_slot[4]),
      .read_address  ({cur_slot[3:0], cur_beat}),
      .read_data     (bank1_data[s])
    );

    // -------------------------------------------------------------- activity
    logic any_slot;

    always_comb begin
      any_slot = 1'b0;
      for (int i = 0; i < 32; i++) begin
        any_slot = any_slot | slot_busy[i];
      end
    end

    assign stream_active[s] = any_slot | check_valid | rd_valid[s] | stale[s] | tag_error[s] | tlast_error[s];
  end

endmodule
