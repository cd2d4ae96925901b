// ============================================================================
// xae_inflight.sv   In-flight context table and write-back buffer
// ============================================================================

module xae_inflight #(
  parameter int INFLIGHT_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             contexts_ready,

  // D0 admission
  output logic             table_room,

  // pipeline contents, D1 to D4
  input  logic [4:1]       stage_valid,
  input  logic [4:1][10:0] stage_xid,

  // D1 bank read on a miss
  output logic             read_valid,
  output logic [10:0]      read_xid,

  // D2 table copy
  output logic             d2_hit,
  output logic [127:0]     d2_ctx,

  // D4 write
  input  logic             d4_valid,
  input  logic [127:0]     d4_ctx,
  input  logic             d4_changed,

  // frame builder context read
  input  logic             ctx_req_valid,
  output logic             ctx_req_ready,
  input  logic [10:0]      ctx_req_xid,
  output logic             ctx_rsp_valid,
  output logic [127:0]     ctx_rsp_data,
  output logic             frame_read_valid,
  output logic [10:0]      frame_read_xid,
  input  logic             frame_read_grant,
  input  logic [127:0]     frame_read_data,

  // write-back
  output logic [7:0]       drain_load,
  output logic [7:0]       drain_row,
  output logic [127:0]     drain_data,
  output logic             drain_urgent,
  input  logic [7:0]       wb_free,
  input  logic [7:0]       wb_done,

  // memory test
  input  logic             drain_stop,
  input  logic             flush
);

  localparam int ENTRIES     = INFLIGHT_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_dirty;
  logic [ENTRIES-1:0]        entry_draining;
  logic [ENTRIES-1:0][10:0]  entry_xid;
  logic [ENTRIES-1:0][127:0] entry_ctx;

  logic [ENTRIES-1:0]        entry_held;
  logic [ENTRIES-1:0]        entry_held_next;
  logic [ENTRIES-1:0]        entry_alloc;
  logic [ENTRIES-1:0]        entry_write;
  logic [ENTRIES-1:0]        entry_snap;
  logic [ENTRIES-1:0]        entry_wb_done;
  logic [ENTRIES-1:0]        dirty_next;
  logic [ENTRIES-1:0]        draining_next;
  logic [ENTRIES-1:0]        entry_keep;

  // --------------------------------------------------------------------------
  // Free entries
  // --------------------------------------------------------------------------

  // A balanced tree counts free entries, saturating at three, which is
  // all that admission and write-back priority need.
  localparam int LEAVES = 1 << $clog2(ENTRIES);

  logic [2*LEAVES-1:1][1:0] free_tree;
  logic [1:0]               free_count;
  logic [INDEX_WIDTH-1:0]   free_index;
  logic [ENTRIES-1:0]       free_first;

  for (genvar n = 0; n < LEAVES; n++) begin : free_leaf
    if (n < ENTRIES) begin : used
      assign free_tree[LEAVES + n] = {1'b0, ~entry_valid[n]};
    end
    else begin : unused
      assign free_tree[LEAVES + n] = 2'd0;
    end
  end

  for (genvar n = LEAVES - 1; n >= 1; n--) begin : free_node
    logic [2:0] sum;
    assign sum          = {1'b0, free_tree[2 * n]} + {1'b0, free_tree[2 * n + 1]};
    assign free_tree[n] = (sum > 3'd3) ? 2'd3 : sum[1:0];
  end

  assign free_count = free_tree[1];

  always_comb begin
    free_index = '0;
    free_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = INDEX_WIDTH'(e);
        free_first = ENTRIES'(1) << e;
      end
    end
  end

  // Every op in D1 may still allocate, so D0 admits only while a free
  // entry is left over for the op it takes.
  assign table_room   = free_count > {1'b0, stage_valid[1]};
  assign drain_urgent = free_count != 2'd3;

  // --------------------------------------------------------------------------
  // D1: lookup, hold and allocation
  // --------------------------------------------------------------------------

  logic                   d1_valid;
  logic [10:0]            d1_xid;
  logic [ENTRIES-1:0]     lookup_match;
  logic                   lookup_hit;
  logic [INDEX_WIDTH-1:0] lookup_index;
  logic [INDEX_WIDTH-1:0] d1_index;

  assign d1_valid = stage_valid[1];
  assign d1_xid   = stage_xid[1];

  always_comb begin
    lookup_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = entry_valid[e] & (entry_xid[e] == d1_xid);
      if (lookup_match[e])
        lookup_index = lookup_index | INDEX_WIDTH'(e);
    end
  end

  assign lookup_hit = |lookup_match;
  assign d1_index   = lookup_hit ? lookup_index : free_index;
  assign read_valid = d1_valid & ~lookup_hit;
  assign read_xid   = d1_xid;

  // Each op holds its entry from D1 to its D4 write. The table keeps its
  // own copy of the entry index for D2 to D4.
  logic                   i2_valid;
  logic                   i3_valid;
  logic                   i4_valid;
  logic [INDEX_WIDTH-1:0] i2_index;
  logic [INDEX_WIDTH-1:0] i3_index;
  logic [INDEX_WIDTH-1:0] i4_index;
  logic                   i2_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
      i3_valid <= 1'b0;
      i4_valid <= 1'b0;
    end
    else begin
      i2_valid <= d1_valid;
      i3_valid <= i2_valid;
      i4_valid <= i3_valid;
    end
    i2_index <= d1_index;
    i3_index <= i2_index;
    i4_index <= i3_index;
    i2_hit   <= lookup_hit;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_alloc[e]     = d1_valid & ~lookup_hit & free_first[e];
      entry_write[e]     = d4_valid & (i4_index == INDEX_WIDTH'(e));
      entry_held[e]      = (i2_valid & (i2_index == INDEX_WIDTH'(e)))
                         | (i3_valid & (i3_index == INDEX_WIDTH'(e)))
                         | (i4_valid & (i4_index == INDEX_WIDTH'(e)));
      entry_held_next[e] = (d1_valid & lookup_match[e]) | entry_alloc[e]
                         | (i2_valid & (i2_index == INDEX_WIDTH'(e)))
                         | (i3_valid & (i3_index == INDEX_WIDTH'(e)));
    end
  end

  // --------------------------------------------------------------------------
  // D2: table copy
  // --------------------------------------------------------------------------

  assign d2_hit = i2_hit;
  assign d2_ctx = entry_ctx[i2_index];

  // --------------------------------------------------------------------------
  // Frame builder lookup
  // --------------------------------------------------------------------------

  logic               frame_lookup;
  logic               frame_bank;
  logic               frame_data;
  logic               frame_copy;
  logic [10:0]        frame_xid;
  logic [ENTRIES-1:0] frame_match;
  logic [ENTRIES-1:0] frame_select;
  logic               frame_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      frame_match[e] = entry_valid[e] & (entry_xid[e] == frame_xid);
  end

  assign frame_hit = |frame_match;

  // --------------------------------------------------------------------------
  // Write-back selection
  // --------------------------------------------------------------------------

  // One dirty entry a cycle is picked for its bank's write-back register
  // and copied there in the next cycle. Entries that no op holds go first,
  // because their drain frees them.
  logic               copy_valid;
  logic [ENTRIES-1:0] copy_select;
  logic [7:0]         copy_bank;
  logic [7:0]         bank_open;
  logic [7:0]         pick_bank;
  logic [ENTRIES-1:0] drain_candidate;
  logic [ENTRIES-1:0] drain_unheld;
  logic [ENTRIES-1:0] pick_unheld;
  logic [ENTRIES-1:0] pick_any;
  logic [ENTRIES-1:0] drain_pick;
  logic [ENTRIES-1:0] drain_fire;
  logic               pick_enable;

  assign bank_open = wb_free & ~copy_bank;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drain_candidate[e] = entry_dirty[e] & ~entry_draining[e] & bank_open[entry_xid[e][2:0]];
      entry_wb_done[e]   = wb_done[entry_xid[e][2:0]];
    end
  end

  assign drain_unheld = drain_candidate & ~entry_held;

  always_comb begin
    pick_unheld = '0;
    pick_any    = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (drain_unheld[e])
        pick_unheld = ENTRIES'(1) << e;
      if (drain_candidate[e])
        pick_any = ENTRIES'(1) << e;
    end
  end

  assign drain_pick = (|drain_unheld) ? pick_unheld : pick_any;

  // The write-back copy and a frame copy share one read port. A frame hit
  // owns it in the next cycle, so no write-back is picked in its lookup.
  // The memory test stops picks while it loads pattern words into the
  // write-back registers.
  assign pick_enable = ~(frame_lookup & frame_hit) & ~drain_stop;
  assign drain_fire  = pick_enable ? drain_pick : '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pick_bank[b] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain_fire[e] && entry_xid[e][2:0] == 3'(b))
          pick_bank[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      copy_valid <= 1'b0;
      copy_bank  <= '0;
      frame_copy <= 1'b0;
    end
    else begin
      copy_valid <= |drain_fire;
      copy_bank  <= pick_bank;
      frame_copy <= frame_lookup & frame_hit;
    end
    copy_select  <= drain_fire;
    frame_select <= (frame_lookup && frame_hit) ? frame_match : '0;
  end

  logic [ENTRIES-1:0] port_select;
  logic [127:0]       port_data;

  assign port_select = copy_select | frame_select;

  always_comb begin
    drain_row = '0;
    port_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (copy_select[e])
        drain_row = drain_row | entry_xid[e][10:3];
      if (port_select[e])
        port_data = port_data | entry_ctx[e];
    end
  end

  // The dirty bit clears in the copy cycle, so a D4 write in that cycle
  // leaves the entry dirty.
  assign entry_snap = copy_valid ? copy_select : '0;
  assign drain_load = copy_bank;
  assign drain_data = port_data;

  // --------------------------------------------------------------------------
  // Entry state update
  // --------------------------------------------------------------------------

  // An entry is freed once it is clean, has no write-back in flight and is
  // held by no op, including the cycle in which its last hold ends.
  assign dirty_next    = (entry_dirty & ~entry_snap) | (entry_write & {ENTRIES{d4_changed}});
  assign draining_next = (entry_draining & ~entry_wb_done) | drain_fire;

  // A picked entry is still dirty, so the pick need not be part of this.
  assign entry_keep    = dirty_next | (entry_draining & ~entry_wb_done) | entry_held_next;

  // The memory test's restore frees every entry, dirty or not, together
  // with the banks' write-back registers, because the walk that follows
  // clears every context.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid    <= '0;
      entry_dirty    <= '0;
      entry_draining <= '0;
    end
    else begin
      entry_valid    <= entry_alloc | (entry_valid & entry_keep);
      entry_dirty    <= dirty_next;
      entry_draining <= draining_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_alloc[e])
        entry_xid[e] <= d1_xid;
    end
  end

  // context registers, clock gated by the D4 write
  for (genvar e = 0; e < ENTRIES; e++) begin : entry

    logic         entry_clk;
    logic [127:0] context_q;

    xae_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      context_q <= d4_ctx;
    end

    assign entry_ctx[e] = context_q;

  end

  // --------------------------------------------------------------------------
  // Frame builder context read
  // --------------------------------------------------------------------------

  // A request waits while an op on its exchange is in D1 to D4. The next
  // cycle looks the table up and either copies the entry through the shared
  // port or asks for a bank read.
  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int s = 1; s <= 4; s++) begin
      if (stage_valid[s] && stage_xid[s] == ctx_req_xid)
        pipe_busy = 1'b1;
    end
  end

  assign ctx_req_ready    = contexts_ready & ~frame_lookup & ~frame_bank & ~frame_data & ~frame_copy
                          & ~pipe_busy;
  assign frame_read_valid = (frame_lookup & ~frame_hit) | frame_bank;
  assign frame_read_xid   = frame_xid;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_lookup  <= 1'b0;
      frame_bank    <= 1'b0;
      frame_data    <= 1'b0;
      ctx_rsp_valid <= 1'b0;
    end
    else begin
      frame_lookup  <= ctx_req_valid & ctx_req_ready;
      frame_bank    <= frame_read_valid & ~frame_read_grant;
      frame_data    <= frame_read_valid & frame_read_grant;
      ctx_rsp_valid <= frame_copy | frame_data;
    end
    if (ctx_req_valid && ctx_req_ready)
      frame_xid <= ctx_req_xid;
    if (frame_data)
      ctx_rsp_data <= frame_read_data;
    else if (frame_copy)
      ctx_rsp_data <= port_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The port reset also stops the checks, because rst is unknown until
  // the reset synchronizer has filled.
  for (genvar a = 0; a < ENTRIES; a++) begin : check_entry

    for (genvar b = a + 1; b < ENTRIES; b++) begin : check_pair
      unique_xid: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
        !(entry_valid[a] && entry_valid[b] && entry_xid[a] == entry_xid[b]));
    end

    no_idle_entry: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
      !entry_valid[a] || entry_dirty[a] || entry_draining[a] || entry_held[a]);

    no_state_when_free: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
      entry_valid[a] || !(entry_dirty[a] || entry_draining[a] || entry_held[a]));

  end

  for (genvar k = 0; k < 8; k++) begin : check_bank
    logic [ENTRIES-1:0] draining_here;
    for (genvar e = 0; e < ENTRIES; e++) begin : member
      assign draining_here[e] = entry_draining[e] && entry_xid[e][2:0] == 3'(k);
    end
    one_drain_per_bank: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
      $countones(draining_here) == ((!wb_free[k] || copy_bank[k]) ? 1 : 0));
  end

  // Allocation happens in D1, so this is where a full table would show.
  table_never_full: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !(d1_valid && !lookup_hit) || free_count != 2'd0);

  stages_agree: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    d4_valid == i4_valid);

endmodule
