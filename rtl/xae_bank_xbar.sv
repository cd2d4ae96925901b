// ============================================================================
// xae_bank_xbar.sv   Context banks, reset walk and bank arbitration
// ============================================================================

module xae_bank_xbar #(
  parameter bit MBIST = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  output logic         contexts_ready,
  output logic         walk_done,

  // D1 read
  input  logic         read_valid,
  input  logic [10:0]  read_xid,
  output logic [127:0] read_data,

  // frame builder read
  input  logic         frame_read_valid,
  input  logic [10:0]  frame_read_xid,
  output logic         frame_read_grant,
  output logic [127:0] frame_read_data,

  // write-back
  input  logic [7:0]   drain_load,
  input  logic [7:0]   drain_row,
  input  logic [127:0] drain_data,
  input  logic         drain_urgent,
  output logic [7:0]   wb_free,
  output logic [7:0]   wb_done,

  // memory test
  input  logic         banks_held,
  input  logic         restore,
  output logic         restore_end,
  input  logic         mbist_clear,
  input  logic         mbist_op_valid,
  input  logic [3:0]   mbist_op_memory,
  input  logic         mbist_op_write,
  input  logic [7:0]   mbist_op_row,
  input  logic         mbist_op_value,
  input  logic         mbist_op_background,
  output logic [7:0]   mbist_fail,
  input  logic         mbist_show,
  input  logic [3:0]   mbist_show_memory,
  input  logic [1:0]   mbist_show_word,
  output logic [31:0]  mbist_fail_bits
);

  // --------------------------------------------------------------------------
  // Reset walk and restore walk
  // --------------------------------------------------------------------------

  // walking is the walk after a core reset alone, which the AHB slave
  // answers with ERROR. The memory test's restore walk uses restoring.
  logic       walking;
  logic       restoring;
  logic       sweep;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking  <= 1'b1;
      walk_row <= 8'd0;
    end
    else if (sweep) begin
      walking  <= walking & (walk_row != 8'd255);
      walk_row <= walk_row + 8'd1;
    end
  end

  if (MBIST) begin : g_restore
    always_ff @(posedge clk) begin
      if (rst)
        restoring <= 1'b0;
      else if (restore)
        restoring <= 1'b1;
      else if (walk_row == 8'd255)
        restoring <= 1'b0;
    end
  end
  else begin : g_no_restore
    assign restoring = 1'b0;
  end

  assign sweep          = walking | restoring;
  assign walk_done      = ~rst & ~walking;
  assign contexts_ready = ~rst & ~sweep;
  assign restore_end    = restoring & (walk_row == 8'd255);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0]        bank_read;
  logic [7:0]        bank_frame;
  logic [7:0]        bank_write;
  logic [7:0][127:0] bank_rdata;
  logic [7:0][31:0]  bank_fail_bits;
  logic              functional;

  // The walks and the memory test's run own every bank port.
  assign functional = ~sweep & ~banks_held;

  // D1 reads always win, because D1 never stalls. A write-back wins over a
  // frame read only while the table is nearly full.
  for (genvar b = 0; b < 8; b++) begin : bank

    logic         wb_valid;
    logic [7:0]   wb_row;
    logic [127:0] wb_data;
    logic         read_here;
    logic         frame_here;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic         test_ce;
    logic         test_we;
    logic [7:0]   test_addr;
    logic         test_load;
    logic [127:0] test_word;

    assign read_here     = functional & read_valid & (read_xid[2:0] == 3'(b));
    assign frame_here    = functional & frame_read_valid & (frame_read_xid[2:0] == 3'(b));
    assign bank_read[b]  = read_here;
    assign bank_write[b] = functional & wb_valid & ~read_here & (drain_urgent | ~frame_here);
    assign bank_frame[b] = frame_here & ~read_here & ~(wb_valid & drain_urgent);

    assign wb_free[b] = ~wb_valid;
    assign wb_done[b] = bank_write[b];

    // memory test collar
    xae_mbist_collar #(
      .WORDS   (256),
      .WIDTH   (128),
      .MEMORY  (4'(b)),
      .PRELOAD (1'b1),
      .ENABLE  (MBIST)
    ) u_mbist_collar (
      .clk           (clk),
      .rst           (rst),
      .clear         (mbist_clear),
      .op_valid      (mbist_op_valid),
      .op_memory     (mbist_op_memory),
      .op_write      (mbist_op_write),
      .op_row        (mbist_op_row),
      .op_value      (mbist_op_value),
      .op_background (mbist_op_background),
      .sram_ce       (test_ce),
      .sram_we       (test_we),
      .sram_addr     (test_addr),
      .write_select  (test_load),
      .write_word    (test_word),
      .sram_rdata    (bank_rdata[b]),
      .fail          (mbist_fail[b]),
      .show          (mbist_show),
      .show_memory   (mbist_show_memory),
      .show_word     (mbist_show_word),
      .fail_bits     (bank_fail_bits[b])
    );

    // Write-back registers sit beside the bank. Their data resets to zero
    // and stays there through the walk, which writes it to every row. The
    // restore empties them for the same reason. In the memory test they
    // hold the pattern word, loaded with the collar's operation register.
    always_ff @(posedge clk) begin
      if (rst || restore) begin
        wb_valid <= 1'b0;
        wb_data  <= '0;
      end
      else begin
        if (drain_load[b]) begin
          wb_valid <= 1'b1;
          wb_data  <= drain_data;
        end
        else begin
          if (bank_write[b])
            wb_valid <= 1'b0;
          if (test_load)
            wb_data <= test_word;
        end
      end
      if (drain_load[b])
        wb_row <= drain_row;
    end

    // The test takes the walk's leg of the SRAM input select, so the
    // functional legs keep their depth.
    always_comb begin
      ce = sweep ? ~rst : (bank_read[b] | bank_write[b] | bank_frame[b] | test_ce);
      we = sweep | bank_write[b] | test_we;
      if (sweep | test_ce)
        addr = sweep ? walk_row : test_addr;
      else if (bank_read[b])
        addr = read_xid[10:3];
      else if (bank_write[b])
        addr = wb_row;
      else
        addr = frame_read_xid[10:3];
    end

    xae_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wb_data),
      .rdata (bank_rdata[b])
    );

  end

  assign frame_read_grant = |bank_frame;

  always_comb begin
    mbist_fail_bits = 32'd0;
    for (int b = 0; b < 8; b++)
      mbist_fail_bits = mbist_fail_bits | bank_fail_bits[b];
  end

  // --------------------------------------------------------------------------
  // Read data, used only in the cycle after the read
  // --------------------------------------------------------------------------

  logic [2:0] read_bank_q;
  logic [2:0] frame_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q  <= read_xid[2:0];
    frame_bank_q <= frame_read_xid[2:0];
  end

  assign read_data       = bank_rdata[read_bank_q];
  assign frame_read_data = bank_rdata[frame_bank_q];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The port reset also stops the checks, because rst is unknown until
  // the reset synchronizer has filled.
  no_load_while_busy: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    (drain_load & ~wb_free) == 8'd0);

  one_access_per_bank: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    (bank_read & bank_write) == 8'd0 && (bank_read & bank_frame) == 8'd0
    && (bank_write & bank_frame) == 8'd0);

  // The restore walk starts from row 0, where every walk leaves walk_row.
  restore_from_row_0: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !restore || (!sweep && walk_row == 8'd0));

  no_load_in_test: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !banks_held || drain_load == 8'd0);

endmodule
