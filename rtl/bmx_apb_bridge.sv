// ============================================================================
// bmx_apb_bridge.sv : APB slave and request handshake to the core
// ============================================================================

module bmx_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // APB slave
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the core domain
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic        core_running;
  logic        ack_sync;
  logic        active;
  logic        start;
  logic        abort;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Low at once with the core reset, high two apb_pclk edges after it ends
  bmx_reset_sync u_core_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // Resets to the busy level, so after an APB reset no request is raised
  // until the core has lowered the acknowledge of the dropped transfer.
  bmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------

  // The completing cycle is skipped, so the next setup phase starts the next
  // access and the current one is not taken twice.
  assign start = apb_psel & ~active & ~apb_pready;

  // No reset, since the core may read these while the APB side is reset
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      req_addr  <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset during a transfer
  // --------------------------------------------------------------------------

  // The core reset asserts at any time, so exactly one flop samples it while
  // a transfer is open. The response then comes from that flop alone, and a
  // late assertion gives either a clean error or a clean normal response.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= active & ~abort & ~core_running;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // A request rises only while core_running is high, whose release is
  // synchronous, so no request of a refused transfer outlives the core reset.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active         <= 1'b0;
      req            <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end
      if (abort) begin
        active <= 1'b0;
        req    <= 1'b0;
      end else if (active) begin
        if (req && ack_sync) begin
          active         <= 1'b0;
          req            <= 1'b0;
          response_ready <= 1'b1;
          response_error <= ack_err;
          response_data  <= ack_err ? 32'd0 : ack_rdata;
        end else if (!req && !ack_sync && core_running) begin
          req <= 1'b1;
        end
      end
    end
  end

  // Response
  assign apb_pready  = response_ready | abort;
  assign apb_pslverr = response_error | abort;
  assign apb_prdata  = abort ? 32'd0 : response_data;

  // Byte lanes and the access phase flag are not needed
  logic [2:0] unused_inputs;

  assign unused_inputs = {apb_penable, apb_paddr[1:0]};

endmodule
