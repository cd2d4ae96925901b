// ============================================================================
// xae_ahb.sv   AHB-Lite slave and hclk to core_clk bridge
// ============================================================================

module xae_ahb (
  // hclk side
  input  logic        clk_h,
  input  logic        rst_h,
  input  logic        rst_core_h,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_h_core,
  input  logic        contexts_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // The request and the response cross with a four-phase level handshake
  // (req_flag, ack_flag). The request fields, the read data and the response
  // are held in registers while their flag crosses. Only the AHB reset clears
  // the flags. A core reset instead makes the core side answer with ERROR
  // every request that the registers have not answered, so the response
  // always tells whether the access took effect.

  // --------------------------------------------------------------------------
  // hclk side: address phase
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        contexts_ready_h;
  logic        ack_sync;
  logic        req_flag;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic        hold_error;
  logic        address_taken;
  logic        address_good;
  logic        address_ready;
  logic        core_done;
  logic        issue_h;

  xae_sync #(
    .WIDTH (1)
  ) u_contexts_ready_sync (
    .clk (clk_h),
    .d   (contexts_ready),
    .q   (contexts_ready_h)
  );

  assign address_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_good  = (ahb_hsize == 3'b010) & ~rst_core_h & contexts_ready_h;

  // a new address phase can only meet a bus cycle that this slave ends
  assign address_ready = (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_SECOND);

  // --------------------------------------------------------------------------
  // hclk side: data phase
  // --------------------------------------------------------------------------

  // A new request waits until the previous acknowledge has returned to 0.
  assign issue_h   = (bus_state == BUS_WAIT) & ~req_flag & ~ack_sync & ~rst_core_h;
  assign core_done = req_flag & ack_sync;

  // rst_h returns the slave to idle once the bus has been quiet for three
  // cycles. The master drives IDLE while hresetn is low, but it can start a
  // transfer in the first cycle after hresetn rises, while rst_h is still 1
  // for up to three cycles, and that transfer must be served. Its quiet count
  // cannot refill before rst_h falls. A detector of the reset's rising edge
  // would need a flop with a known power-up value, which no reset can give.
  logic [2:0] bus_quiet;
  logic       reset_entry;

  always_ff @(posedge clk_h) begin
    bus_quiet <= {bus_quiet[1:0], ~address_taken};
  end

  assign reset_entry = rst_h & (&bus_quiet) & ~address_taken;

  always_ff @(posedge clk_h) begin
    if (reset_entry) begin
      bus_state <= BUS_IDLE;
    end else begin
      case (bus_state)
        BUS_IDLE,
        BUS_ERROR_SECOND: begin
          if (address_taken && address_good) begin
            bus_state <= BUS_WAIT;
          end else if (address_taken) begin
            bus_state <= BUS_ERROR_FIRST;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        // A request already sent waits for the core's answer even in a core
        // reset, because the core may have made the access before the reset.
        BUS_WAIT: begin
          if (core_done) begin
            bus_state <= hold_error ? BUS_ERROR_FIRST : BUS_IDLE;
          end else if (rst_core_h && !req_flag) begin
            bus_state <= BUS_ERROR_FIRST;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      req_flag <= 1'b0;
    end else if (issue_h) begin
      req_flag <= 1'b1;
    end else if (core_done) begin
      req_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (address_ready && address_taken && address_good) begin
      hold_write <= ahb_hwrite;
      hold_addr  <= ahb_haddr;
    end
  end

  // HWDATA is held by the master through the wait states
  always_ff @(posedge clk_h) begin
    if (issue_h) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_h) begin
    if (core_done) begin
      ahb_hrdata <= hold_rdata;
    end
  end

  // HREADYOUT is also forced in the cycle that enters reset, before the
  // state has returned to idle.
  assign ahb_hreadyout = reset_entry | (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_SECOND);
  assign ahb_hresp     = ~reset_entry & ((bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_SECOND));

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic req_sync;
  logic rst_bridge;
  logic request_taken;
  logic request_pending;
  logic ack_flag;
  logic issue_core;

  xae_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk_core),
    .d   (req_flag),
    .q   (req_sync)
  );

  assign rst_bridge = rst_core | rst_h_core;

  // request_pending follows the register access and takes only the core
  // reset. After an AHB reset it still blocks a new request until the
  // abandoned one has answered. A request answered ERROR in a core reset is
  // never issued, although req_sync can outlast the reset.
  assign issue_core = req_sync & ~request_taken & ~ack_flag & ~request_pending & ~rst_bridge;

  // A response in a core reset cycle comes from an access made before the
  // reset and is answered OKAY. Without one, the reset has dropped the
  // request unmade or it was never issued, and the answer is ERROR.
  always_ff @(posedge clk_core) begin
    if (rst_h_core || !req_sync) begin
      request_taken <= 1'b0;
      ack_flag      <= 1'b0;
    end else begin
      if (issue_core) begin
        request_taken <= 1'b1;
      end
      if (!ack_flag && rsp_valid && request_taken) begin
        ack_flag   <= 1'b1;
        hold_error <= 1'b0;
      end else if (!ack_flag && rst_core) begin
        ack_flag   <= 1'b1;
        hold_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_pending <= 1'b0;
    end else if (issue_core) begin
      request_pending <= 1'b1;
    end else if (rsp_valid) begin
      request_pending <= 1'b0;
    end
  end

  // The core reset also masks a request issued in the cycle before it
  // arrived, so that no register takes an access that is answered ERROR.
  logic request_issued;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_issued <= 1'b0;
    end else begin
      request_issued <= issue_core;
    end
  end

  assign req_valid = request_issued & ~rst_core;

  always_ff @(posedge clk_core) begin
    if (issue_core) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ack_flag && rsp_valid && request_taken) begin
      hold_rdata <= rsp_rdata;
    end
  end

  xae_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_h),
    .d   (ack_flag),
    .q   (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------

  // The port resets also stop the checks, because the synchronized resets
  // are unknown until their synchronizers have filled.
  assert property (@(posedge clk_h) disable iff (reset_entry || !griffin_xae.hresetn)
    !$past(ahb_hresp && !ahb_hreadyout) || (ahb_hresp && ahb_hreadyout));

  assert property (@(posedge clk_core) disable iff (rst_core || !griffin_xae.core_rst_n)
    !req_valid || !$past(request_pending));

endmodule
