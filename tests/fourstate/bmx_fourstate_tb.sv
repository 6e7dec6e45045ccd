// ============================================================================
// bmx_fourstate_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module bmx_fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  localparam real         CLK_PERIOD    = 12.5;
  localparam real         CLK_HIGH      = 3.7;
  localparam real         APB_HALF      = 10.0;
  localparam real         UNKNOWN_TIME  = 41.3;
  localparam real         RESET_STAGGER = 3.6;
  localparam real         RESET_LENGTH  = 80.0;
  localparam int          IDLE_CYCLES   = 300;
  localparam int          READ_CYCLES   = 100;
  localparam int          READY_LIMIT   = 100;
  localparam logic [31:0] BLOCK_ID      = 32'h424D_5801;

  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'bx;
  logic        apb_presetn = 1'bx;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;

  wire         s_axis_tready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_PERIOD - CLK_HIGH);
    end
  end

  initial begin
    #3.1;
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  bmx #(
    .LANES (2)
  ) u_bmx (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  // Sampled at both edges of both clocks, from the first edge after both
  // resets have asserted to the end of the run
  logic checking  = 1'b0;
  int   unknown   = 0;
  int   samples   = 0;
  int   clk_edges = 0;
  int   apb_edges = 0;

  task automatic check_outputs(input string where);
    logic [43:0] outputs;
    outputs = {s_axis_tready, apb_pready, apb_pslverr, irq, scan_out, apb_prdata};
    samples++;
    if ((^outputs) === 1'bx) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown output at %0.1f ns on %s: tready %b pready %b pslverr %b irq %b scan_out %b prdata %h",
                 $realtime, where, s_axis_tready, apb_pready, apb_pslverr, irq, scan_out, apb_prdata);
      end
    end
  endtask

  always @(clk) begin
    if (checking) begin
      clk_edges++;
      check_outputs("clk");
    end
  end

  always @(apb_pclk) begin
    if (checking) begin
      apb_edges++;
      check_outputs("apb_pclk");
    end
  end

  // --------------------------------------------------------------------------
  // APB transfer
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error,
                          output logic timed_out);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    timed_out = 1'b1;
    for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        timed_out = 1'b0;
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // +skip_reset=core or +skip_reset=apb leaves that reset unasserted, so its
  // domain keeps the unknown start state and the run must fail
  string       skip_reset;
  logic [31:0] block_id;
  int          failures = 0;
  logic [31:0] read_data;
  logic        error;
  logic        timed_out;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end
    if (!$value$plusargs("block_id=%h", block_id)) begin
      block_id = BLOCK_ID;
    end
    if (skip_reset != "none" && skip_reset != "core" && skip_reset != "apb") begin
      $display("FAIL: unknown +skip_reset=%s", skip_reset);
      $finish;
    end

    // Unknown start, then each reset for exactly its minimum length
    #(UNKNOWN_TIME);
    if (skip_reset != "core") begin
      rst_n = 1'b0;
    end
    #(RESET_STAGGER);
    if (skip_reset != "apb") begin
      apb_presetn = 1'b0;
    end
    checking = 1'b1;
    #(RESET_LENGTH - RESET_STAGGER);
    rst_n = 1'b1;
    #(RESET_STAGGER);
    apb_presetn = 1'b1;

    // Idle ports
    repeat (IDLE_CYCLES) @(posedge apb_pclk);

    // One read of the ID register
    apb_read(12'h000, read_data, error, timed_out);
    if (timed_out || error !== 1'b0 || read_data !== block_id) begin
      failures++;
      $display("ID read %h, pslverr %b, timed out %b", read_data, error, timed_out);
    end
    repeat (READ_CYCLES) @(posedge apb_pclk);

    $display("reset skipped: %s, edges checked: %0d of clk, %0d of apb_pclk", skip_reset, clk_edges, apb_edges);
    if (unknown != 0 || failures != 0) begin
      $display("FAIL: %0d of %0d output samples unknown, %0d failed reads", unknown, samples, failures);
    end else begin
      $display("PASS: %0d output samples known after reset", samples);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
