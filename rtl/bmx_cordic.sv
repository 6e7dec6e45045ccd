// ============================================================================
// bmx_cordic.sv : vectoring CORDIC shared by stimulus and response
// ============================================================================

module bmx_cordic (
  input  logic        clk,
  input  logic        rst_n,

  // Samples from the stream input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_set,

  // Samples to the basis generator
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_x12,
  output logic [23:0] out_y12,
  output logic [15:0] out_x_mag,
  output logic [15:0] out_x_angle,
  output logic [15:0] out_y_mag,
  output logic [15:0] out_y_angle,
  output logic        out_first,
  output logic        out_last,
  output logic        out_set,

  output logic        idle,
  output logic        busy
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) with 2^16 per turn, from i = 15 down to 0. The table is one
  // flat vector because Icarus rejects array parameters.
  localparam logic [16*ITERATIONS-1:0] ANGLE = {
    16'd0,  16'd1,   16'd1,   16'd3,   16'd5,    16'd10,   16'd20,   16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // 39797 / 2^18 removes the CORDIC gain, split into two 8-bit halves
  localparam logic [7:0] GAIN_HIGH = 8'd155;
  localparam logic [6:0] GAIN_LOW  = 7'd117;

  // (a + 8) >> 4 of a 16-bit value a, held at 2047, from bits 15:3 of a
  function automatic logic [11:0] round12(input logic [12:0] upper);
    logic [12:0] sum;
    sum = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    return (sum[12:11] == 2'b01) ? 12'h7FF : sum[11:0];
  endfunction

  logic                     advance;
  logic                     pass_q;
  logic                     exit_pass_q;
  logic [ITERATIONS+1:0]    valid_q;

  logic signed [19:0]       stage_x     [ITERATIONS+1];
  logic signed [19:0]       stage_y     [ITERATIONS+1];
  logic [15:0]              stage_z     [ITERATIONS+1];
  logic [23:0]              stage_r12   [ITERATIONS+1];
  logic [2:0]               stage_flags [ITERATIONS+1];

  logic [26:0]              gain_high_q;
  logic [25:0]              gain_low_q;
  logic [15:0]              gain_z_q;
  logic [23:0]              gain_r12_q;
  logic [2:0]               gain_flags_q;

  logic                     out_valid_q;
  logic [16:0]              magnitude_full;
  logic [15:0]              magnitude;

  // ==========================================================================
  // Stall and pass control
  // ==========================================================================

  // The whole pipeline holds while a finished sample waits at the output.
  // Stimulus and response of one sample enter in consecutive advancing
  // cycles, so they stay adjacent and leave in the same order.
  assign advance  = ~out_valid_q | out_ready;
  assign in_ready = advance & pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q     <= '0;
      pass_q      <= 1'b0;
      exit_pass_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else if (advance) begin
      valid_q     <= {valid_q[ITERATIONS:0], in_valid};
      pass_q      <= pass_q ^ in_valid;
      exit_pass_q <= exit_pass_q ^ valid_q[ITERATIONS+1];
      out_valid_q <= valid_q[ITERATIONS+1] & exit_pass_q;
    end
  end

  // ==========================================================================
  // Entry and pre-rotation
  // ==========================================================================

  logic [31:0]        in_value;
  logic [15:0]        in_i;
  logic [15:0]        in_q;
  logic               flip;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;

  assign in_value = pass_q ? in_y : in_x;
  assign in_i     = in_value[15:0];
  assign in_q     = in_value[31:16];
  assign flip     = in_i[15];
  assign scaled_i = {{2{in_i[15]}}, in_i, 2'b00};
  assign scaled_q = {{2{in_q[15]}}, in_q, 2'b00};

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_x[0]     <= flip ? -scaled_i : scaled_i;
      stage_y[0]     <= flip ? -scaled_q : scaled_q;
      stage_z[0]     <= {flip, 15'd0};
      stage_r12[0]   <= {round12(in_q[15:3]), round12(in_i[15:3])};
      stage_flags[0] <= {in_set, in_last, in_first};
    end
  end

  // ==========================================================================
  // Iterations
  // ==========================================================================

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic               descend;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;

    assign descend   = ~stage_y[i][19];
    assign x_shifted = stage_x[i] >>> i;
    assign y_shifted = stage_y[i] >>> i;

    always_ff @(posedge clk) begin
      if (advance) begin
        stage_x[i+1]     <= descend ? stage_x[i] + y_shifted : stage_x[i] - y_shifted;
        stage_y[i+1]     <= descend ? stage_y[i] - x_shifted : stage_y[i] + x_shifted;
        stage_z[i+1]     <= descend ? stage_z[i] + ANGLE[16*i +: 16] : stage_z[i] - ANGLE[16*i +: 16];
        stage_r12[i+1]   <= stage_r12[i];
        stage_flags[i+1] <= stage_flags[i];
      end
    end
  end

  // ==========================================================================
  // Gain correction
  // ==========================================================================

  // After pre-rotation x is never negative and stays below 2^19
  always_ff @(posedge clk) begin
    if (advance) begin
      gain_high_q  <= stage_x[ITERATIONS][18:0] * GAIN_HIGH;
      gain_low_q   <= stage_x[ITERATIONS][18:0] * GAIN_LOW;
      gain_z_q     <= stage_z[ITERATIONS];
      gain_r12_q   <= stage_r12[ITERATIONS];
      gain_flags_q <= stage_flags[ITERATIONS];
    end
  end

  assign magnitude_full = 17'(({gain_high_q, 8'd0} + {9'd0, gain_low_q}) >> 18);
  assign magnitude      = magnitude_full[16] ? 16'hFFFF : magnitude_full[15:0];

  // ==========================================================================
  // Output
  // ==========================================================================

  // The stimulus fields can load while the last sample leaves, because an
  // advancing cycle means the output is empty or being taken.
  always_ff @(posedge clk) begin
    if (advance & valid_q[ITERATIONS+1] & ~exit_pass_q) begin
      out_x_mag   <= magnitude;
      out_x_angle <= gain_z_q;
      out_x12     <= gain_r12_q;
    end
    if (advance & valid_q[ITERATIONS+1] & exit_pass_q) begin
      out_y_mag   <= magnitude;
      out_y_angle <= gain_z_q;
      out_y12     <= gain_r12_q;
      out_set     <= gain_flags_q[2];
      out_last    <= gain_flags_q[1];
      out_first   <= gain_flags_q[0];
    end
  end

  assign out_valid = out_valid_q;
  assign idle      = ~|valid_q & ~out_valid_q;
  assign busy      = in_valid | ~idle;

endmodule
