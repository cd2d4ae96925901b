// ============================================================================
// xae_tx.sv   Transmit crossing FIFO and transmit bus port
// ============================================================================

module xae_tx #(
  parameter bit TAG_CHECK = 1'b1
) (
  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_half,
  input  logic        in_port,
  input  logic [10:0] in_xid,
  input  logic [1:0]  in_kind,
  input  logic [2:0]  in_tag,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [10:0] done_xid,
  output logic [1:0]  done_kind,
  output logic        done_port,
  output logic        done_cut,
  output logic [2:0]  done_tag,

  // link side
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        rst_core_link,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_sof,
  output logic        tx_eof,
  output logic        tx_half,
  output logic        tx_abort,
  output logic        tx_port
);

  // Beat FIFO written on core_clk and read on link_clk, and result FIFO
  // written on link_clk and read on core_clk. Storage has no reset and the
  // pointers take the core reset only, never the link reset.
  logic [67:0] beats [8];
  logic        results [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_link;
  logic [3:0]  free_binary;
  logic [3:0]  free_gray;
  logic [3:0]  free_gray_core;
  logic [3:0]  result_write_binary;
  logic [3:0]  result_write_gray;
  logic [3:0]  result_write_gray_core;
  logic [3:0]  result_read_binary;
  logic [3:0]  result_read_gray;

  // ==========================================================================
  // Core side
  // ==========================================================================

  xae_sync #(
    .WIDTH (4)
  ) u_free_sync (
    .clk (clk_core),
    .d   (free_gray),
    .q   (free_gray_core)
  );

  xae_sync #(
    .WIDTH (4)
  ) u_result_sync (
    .clk (clk_core),
    .d   (result_write_gray),
    .q   (result_write_gray_core)
  );

  // --------------------------------------------------------------------------
  // Beat write
  // --------------------------------------------------------------------------

  logic [13:0] frames [8];
  logic [3:0]  frame_head;
  logic [3:0]  frame_tail;
  logic        beats_full;
  logic        frames_full;
  logic        push;

  assign beats_full  = (write_gray == {~free_gray_core[3:2], free_gray_core[1:0]});
  assign frames_full = (frame_tail == {~frame_head[3], frame_head[2:0]});
  assign in_ready    = ~rst_core & ~beats_full & ~(in_sof & frames_full);
  assign push        = in_valid & in_ready;

  always_ff @(posedge clk_core) begin
    if (push)
      beats[write_binary[2:0]] <= {in_data, in_sof, in_eof, in_half, in_port};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Frame information queue and done events
  // --------------------------------------------------------------------------

  logic done;

  always_ff @(posedge clk_core) begin
    if (push & in_sof)
      frames[frame_tail[2:0]] <= {in_xid, in_kind, in_port};
  end

  assign done_valid = ~rst_core & (result_read_gray != result_write_gray_core);
  assign done_cut   = results[result_read_binary[2:0]];
  assign done       = done_valid & done_ready;

  assign {done_xid, done_kind, done_port} = frames[frame_head[2:0]];

  if (TAG_CHECK) begin : g_frame_tag
    logic [2:0] frame_tags [8];

    always_ff @(posedge clk_core) begin
      if (push & in_sof)
        frame_tags[frame_tail[2:0]] <= in_tag;
    end

    assign done_tag = frame_tags[frame_head[2:0]];
  end
  else begin : g_no_frame_tag
    assign done_tag = 3'd0;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frame_head         <= '0;
      frame_tail         <= '0;
      result_read_binary <= '0;
      result_read_gray   <= '0;
    end else begin
      if (push & in_sof)
        frame_tail <= frame_tail + 4'd1;
      if (done) begin
        frame_head         <= frame_head + 4'd1;
        result_read_binary <= result_read_binary + 4'd1;
        result_read_gray   <= (result_read_binary + 4'd1) ^ ((result_read_binary + 4'd1) >> 1);
      end
    end
  end

  // A frame's result is written only after its beats have crossed, and its
  // entry was queued with its first beat. The port reset also stops the
  // check, because rst_core is unknown until the reset synchronizer has
  // filled.
  assert property (@(posedge clk_core) disable iff (rst_core || !griffin_xae.core_rst_n)
    !done_valid || (frame_head != frame_tail));

  // ==========================================================================
  // Link side
  // ==========================================================================

  xae_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (clk_link),
    .d   (write_gray),
    .q   (write_gray_link)
  );

  // --------------------------------------------------------------------------
  // Head of the beat FIFO
  // --------------------------------------------------------------------------

  // The output register reads ahead at load_binary. free_binary trails it by
  // the beat that the register holds, and only it is returned to the core,
  // so a link reset can rewind to the first beat not yet taken.
  logic [3:0]  load_binary;
  logic [3:0]  load_gray;
  logic        head_available;
  logic [63:0] head_data;
  logic        head_sof;
  logic        head_eof;
  logic        head_half;
  logic        head_port;

  assign load_gray      = load_binary ^ (load_binary >> 1);
  assign head_available = (load_gray != write_gray_link);

  assign {head_data, head_sof, head_eof, head_half, head_port} = beats[load_binary[2:0]];

  // --------------------------------------------------------------------------
  // Output register control
  // --------------------------------------------------------------------------

  logic tx_full;
  logic in_frame;
  logic in_frame_next;
  logic abort_owed;
  logic core_flush;
  logic take;
  logic take_beat;
  logic load;
  logic discard;
  logic result_push;

  // A core reset empties the FIFO behind the output register but never
  // withdraws the beat that it holds. abort_owed keeps that beat apart from
  // the FIFO when the reset ends before the beat is taken, so its take frees
  // no entry and pushes no result, and the abort beat still follows it.
  assign core_flush = rst_core_link | abort_owed;

  assign tx_valid  = tx_full & ~rst_link;
  assign take      = tx_valid & tx_ready;
  assign take_beat = take & ~tx_abort & ~core_flush;

  always_comb begin
    in_frame_next = in_frame;
    if (take & tx_sof)
      in_frame_next = 1'b1;
    if (take & tx_eof)
      in_frame_next = 1'b0;
  end

  // One idle cycle follows the beat that ends a frame. A head beat without
  // sof outside a frame is the rest of a frame cut by a link reset.
  assign load        = (~tx_full | take) & ~(take & tx_eof) & head_available
                     & (head_sof | in_frame_next) & ~core_flush;
  assign discard     = ~tx_full & head_available & ~head_sof & ~in_frame;
  assign result_push = (take_beat & tx_eof) | (discard & head_eof);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      tx_full    <= 1'b0;
      tx_abort   <= 1'b0;
      tx_sof     <= 1'b0;
      tx_eof     <= 1'b0;
      tx_half    <= 1'b0;
      tx_port    <= 1'b0;
      in_frame   <= 1'b0;
      abort_owed <= 1'b0;
    end else if (core_flush) begin
      // held beat first, then the abort beat unless that beat ended the frame
      in_frame   <= in_frame_next;
      abort_owed <= tx_full & ~tx_abort & ~take;
      if (tx_full ? (take & ~tx_eof) : in_frame) begin
        tx_full  <= 1'b1;
        tx_abort <= 1'b1;
        tx_sof   <= 1'b0;
        tx_eof   <= 1'b1;
        tx_half  <= 1'b0;
        tx_data  <= '0;
      end else if (take) begin
        tx_full <= 1'b0;
      end
    end else begin
      in_frame <= in_frame_next;
      if (load) begin
        tx_full  <= 1'b1;
        tx_abort <= 1'b0;
        tx_data  <= head_data;
        tx_sof   <= head_sof;
        tx_eof   <= head_eof;
        tx_half  <= head_half;
        tx_port  <= head_port;
      end else if (take) begin
        tx_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link-side pointers and results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_link) begin
    if (~rst_link & ~rst_core_link & result_push)
      results[result_write_binary[2:0]] <= discard;
  end

  always_ff @(posedge clk_link) begin
    if (rst_core_link) begin
      load_binary         <= '0;
      free_binary         <= '0;
      free_gray           <= '0;
      result_write_binary <= '0;
      result_write_gray   <= '0;
    end else if (rst_link) begin
      load_binary <= free_binary;
    end else begin
      if (load | discard)
        load_binary <= load_binary + 4'd1;
      if (take_beat | discard) begin
        free_binary <= free_binary + 4'd1;
        free_gray   <= (free_binary + 4'd1) ^ ((free_binary + 4'd1) >> 1);
      end
      if (result_push) begin
        result_write_binary <= result_write_binary + 4'd1;
        result_write_gray   <= (result_write_binary + 4'd1) ^ ((result_write_binary + 4'd1) >> 1);
      end
    end
  end

endmodule
