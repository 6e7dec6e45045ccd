// ============================================================================
// bmx_fourstate_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module bmx_fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        apb_presetn = 1'b0;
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

  always #6.25 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  bmx u_bmx (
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

  // Checked at both edges of both clocks from the first edge after the
  // resets assert, so the asynchronous reset of every output register counts
  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;

  task automatic check_outputs(input string where);
    logic [43:0] outputs;
    outputs = {s_axis_tready, apb_pready, apb_pslverr, irq, scan_out, apb_prdata};
    samples++;
    if ((^outputs) === 1'bx) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown output at %0t ns on %s: tready %b pready %b pslverr %b irq %b scan_out %b prdata %h",
                 $time, where, s_axis_tready, apb_pready, apb_pslverr, irq, scan_out, apb_prdata);
      end
    end
  endtask

  always @(clk) begin
    if (checking) begin
      check_outputs("clk");
    end
  end

  always @(apb_pclk) begin
    if (checking) begin
      check_outputs("apb_pclk");
    end
  end

  // --------------------------------------------------------------------------
  // APB transfer
  // --------------------------------------------------------------------------

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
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

  int          failures = 0;
  logic [31:0] read_data;
  logic        error;

  initial begin
    // Both resets for 100 ns, above the 80 ns minimum
    @(posedge clk);
    checking = 1'b1;
    #100.0;
    rst_n = 1'b1;
    #7.0;
    apb_presetn = 1'b1;

    // Register access: ID, then K = 2 for a short record
    apb_transfer(1'b0, 12'h000, 32'd0, read_data, error);
    if (error !== 1'b0 || read_data !== 32'h424D_5801) begin
      failures++;
      $display("ID read %h, pslverr %b", read_data, error);
    end
    apb_transfer(1'b1, 12'h018, 32'd2, read_data, error);
    apb_transfer(1'b1, 12'h004, 32'd1, read_data, error);

    // Three samples ending with tlast
    for (int beat = 0; beat < 3; beat++) begin
      @(posedge clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tlast  <= (beat == 2);
      s_axis_tdata  <= {16'(-300 * beat), 16'(1000 + 500 * beat), 16'(200 * beat), 16'(4000 - 900 * beat)};
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;

    repeat (2000) @(posedge clk);
    apb_transfer(1'b0, 12'h00C, 32'd0, read_data, error);
    $display("STATUS after the record: %h", read_data);

    if (unknown != 0 || failures != 0) begin
      $display("FAIL: %0d of %0d output samples unknown, %0d failed transfers", unknown, samples, failures);
    end else begin
      $display("PASS: %0d output samples known after reset", samples);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
