// ============================================================================
// xae_bank_xbar.sv   Context banks, reset walk and bank arbitration
// ============================================================================

module xae_bank_xbar (
  input  logic         clk,
  input  logic         rst,
  output logic         contexts_ready,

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
  output logic [7:0]   wb_done
);

  // --------------------------------------------------------------------------
  // Reset walk
  // --------------------------------------------------------------------------

  logic       walking;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking  <= 1'b1;
      walk_row <= 8'd0;
    end
    else if (walking) begin
      walking  <= walk_row != 8'd255;
      walk_row <= walk_row + 8'd1;
    end
  end

  assign contexts_ready = ~rst & ~walking;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0]        bank_read;
  logic [7:0]        bank_frame;
  logic [7:0]        bank_write;
  logic [7:0][127:0] bank_rdata;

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

    assign read_here     = ~walking & read_valid & (read_xid[2:0] == 3'(b));
    assign frame_here    = ~walking & frame_read_valid & (frame_read_xid[2:0] == 3'(b));
    assign bank_read[b]  = read_here;
    assign bank_write[b] = ~walking & wb_valid & ~read_here & (drain_urgent | ~frame_here);
    assign bank_frame[b] = frame_here & ~read_here & ~(wb_valid & drain_urgent);

    assign wb_free[b] = ~wb_valid;
    assign wb_done[b] = bank_write[b];

    // Write-back registers sit beside the bank. Their data resets to zero
    // and stays there through the walk, which writes it to every row.
    always_ff @(posedge clk) begin
      if (rst) begin
        wb_valid <= 1'b0;
        wb_data  <= '0;
      end
      else begin
        if (drain_load[b]) begin
          wb_valid <= 1'b1;
          wb_data  <= drain_data;
        end
        else if (bank_write[b]) begin
          wb_valid <= 1'b0;
        end
      end
      if (drain_load[b])
        wb_row <= drain_row;
    end

    always_comb begin
      ce   = walking ? ~rst : (bank_read[b] | bank_write[b] | bank_frame[b]);
      we   = walking | bank_write[b];
      if (walking)
        addr = walk_row;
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

endmodule
