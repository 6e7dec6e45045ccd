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

  // 39797 / 2^18 removes the CORDIC gain. The multiplier has ones at
  // these ten bit positions.
  localparam int GAIN_ROWS = 10;
  localparam logic [4*GAIN_ROWS-1:0] GAIN_BITS = {
    4'd15, 4'd12, 4'd11, 4'd9, 4'd8, 4'd6, 4'd5, 4'd4, 4'd2, 4'd0
  };

  // (a + 8) >> 4 of a 16-bit value a, held at 2047, from bits 15:3 of a
  function automatic logic [11:0] round12(input logic [12:0] upper);
    logic [12:0] sum;
    sum = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    return (sum[12:11] == 2'b01) ? 12'h7FF : sum[11:0];
  endfunction

  // Sum of two vectors of up to 35 bits on a Kogge-Stone carry network
  function automatic logic [34:0] prefix_add(input logic [34:0] a, input logic [34:0] b, input logic carry_in);
    logic [34:0] generate_bits;
    logic [34:0] propagate_bits;
    logic [34:0] group_generate;
    logic [34:0] group_propagate;
    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    group_generate    = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate   = propagate_bits;
    for (int d = 1; d < 35; d = 2 * d) begin
      for (int i = 34; i >= d; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-d]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-d];
      end
    end
    return propagate_bits ^ {group_generate[33:0], carry_in};
  endfunction

  // Three rows to a sum row and a carry row
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [33:0] carry;
    carry = (a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // x times the gain as a sum row and a carry row
  function automatic logic [69:0] gain_rows(input logic [18:0] x);
    logic [34:0] rows [GAIN_ROWS];
    logic [34:0] first [7];
    logic [34:0] second [5];
    logic [34:0] third [4];
    logic [34:0] fourth [3];
    logic [69:0] pair;

    for (int r = 0; r < GAIN_ROWS; r++) begin
      rows[r] = 35'(x) << GAIN_BITS[4*r +: 4];
    end

    for (int g = 0; g < 3; g++) begin
      pair         = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      first[2*g]   = pair[34:0];
      first[2*g+1] = pair[69:35];
    end
    first[6] = rows[9];

    for (int g = 0; g < 2; g++) begin
      pair          = compress(first[3*g], first[3*g+1], first[3*g+2]);
      second[2*g]   = pair[34:0];
      second[2*g+1] = pair[69:35];
    end
    second[4] = first[6];

    pair     = compress(second[0], second[1], second[2]);
    third[0] = pair[34:0];
    third[1] = pair[69:35];
    third[2] = second[3];
    third[3] = second[4];

    pair      = compress(third[0], third[1], third[2]);
    fourth[0] = pair[34:0];
    fourth[1] = pair[69:35];
    fourth[2] = third[3];

    return compress(fourth[0], fourth[1], fourth[2]);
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
  logic                     stage_add_q [ITERATIONS];
  logic                     stage_sub_q [ITERATIONS];

  logic [34:0]              gain_sum_q;
  logic [34:0]              gain_carry_q;
  logic [15:0]              gain_z_q;
  logic [23:0]              gain_r12_q;
  logic [2:0]               gain_flags_q;

  logic                     out_valid_q;
  logic [69:0]              gain_product;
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
  logic [19:0]        entry_y;

  assign in_value = pass_q ? in_y : in_x;
  assign in_i     = in_value[15:0];
  assign in_q     = in_value[31:16];
  assign flip     = in_i[15];
  assign scaled_i = {{2{in_i[15]}}, in_i, 2'b00};
  assign scaled_q = {{2{in_q[15]}}, in_q, 2'b00};
  assign entry_y  = 20'(prefix_add(35'(scaled_q ^ {20{flip}}), 35'd0, flip));

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_x[0]     <= 20'(prefix_add(35'(scaled_i ^ {20{flip}}), 35'd0, flip));
      stage_y[0]     <= entry_y;
      stage_add_q[0] <= ~entry_y[19];
      stage_sub_q[0] <= entry_y[19];
      stage_z[0]     <= {flip, 15'd0};
      stage_r12[0]   <= {round12(in_q[15:3]), round12(in_i[15:3])};
      stage_flags[0] <= {in_set, in_last, in_first};
    end
  end

  // ==========================================================================
  // Iterations
  // ==========================================================================

  // Each step adds or subtracts by inverting one operand and carrying in.
  // The sign of y is also held in two flops of opposite sense, so that no
  // single flop drives the operand inversion of all three adders.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic [19:0]        next_y;
    logic [15:0]        angle;

    assign x_shifted = stage_x[i] >>> i;
    assign y_shifted = stage_y[i] >>> i;
    assign next_y    = 20'(prefix_add(35'(stage_y[i]), 35'(x_shifted ^ {20{stage_add_q[i]}}), stage_add_q[i]));
    assign angle     = ANGLE[16*i +: 16];

    always_ff @(posedge clk) begin
      if (advance) begin
        stage_x[i+1]     <= 20'(prefix_add(35'(stage_x[i]), 35'(y_shifted ^ {20{stage_sub_q[i]}}), stage_sub_q[i]));
        stage_y[i+1]     <= next_y;
        stage_z[i+1]     <= 16'(prefix_add(35'(stage_z[i]), 35'(angle ^ {16{stage_sub_q[i]}}), stage_sub_q[i]));
        stage_r12[i+1]   <= stage_r12[i];
        stage_flags[i+1] <= stage_flags[i];
      end
    end

    if (i + 1 < ITERATIONS) begin : g_direction
      always_ff @(posedge clk) begin
        if (advance) begin
          stage_add_q[i+1] <= ~next_y[19];
          stage_sub_q[i+1] <= next_y[19];
        end
      end
    end
  end

  // ==========================================================================
  // Gain correction
  // ==========================================================================

  // After pre-rotation x is never negative and stays below 2^19
  assign gain_product = gain_rows(stage_x[ITERATIONS][18:0]);

  always_ff @(posedge clk) begin
    if (advance) begin
      gain_sum_q   <= gain_product[34:0];
      gain_carry_q <= gain_product[69:35];
      gain_z_q     <= stage_z[ITERATIONS];
      gain_r12_q   <= stage_r12[ITERATIONS];
      gain_flags_q <= stage_flags[ITERATIONS];
    end
  end

  assign magnitude_full = 17'(prefix_add(gain_sum_q, gain_carry_q, 1'b0) >> 18);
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
