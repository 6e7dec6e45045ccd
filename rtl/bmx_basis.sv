// ============================================================================
// bmx_basis.sv : sample history, term chain and term banks
// ============================================================================

module bmx_basis
  import bmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Samples from the CORDIC
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [23:0]                   in_x12,
  input  logic [23:0]                   in_y12,
  input  logic [15:0]                   in_x_mag,
  input  logic [15:0]                   in_x_angle,
  input  logic [15:0]                   in_y_mag,
  input  logic [15:0]                   in_y_angle,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_set,
  input  logic                          cordic_idle,

  // Record configuration
  input  logic [4:0]                    cfg_k,
  input  logic [TERMS_MAX*11-1:0]       cfg_terms,
  input  logic [27:0]                   cfg_shift,
  input  logic [3:0]                    cfg_bin_shift,
  input  logic [15:0]                   cfg_ref_phase,

  // Current bank to the scheduler
  output logic                          cur_valid,
  output logic [TERMS_MAX*24-1:0]       cur_terms,
  output logic [23:0]                   cur_y,
  output logic [4:0]                    cur_k,
  output logic                          cur_set,
  output logic                          cur_first,
  output logic                          cur_last,
  output logic [5:0]                    cur_bin,
  output logic [15:0]                   cur_ymag,
  output logic [15:0]                   cur_dphase,
  input  logic                          cur_release,

  output logic                          fe_idle,
  output logic                          busy
);

  localparam int HISTORY = 8;
  localparam int STEPS   = 7;
  localparam int QUEUE   = 8;

  // Per-sample fields that bypass the chain
  typedef struct packed {
    logic [23:0] y;
    logic [5:0]  bin;
    logic [15:0] ymag;
    logic [15:0] dphase;
    logic        first;
    logic        last;
    logic        set;
  } sample_t;

  // Shifts right and keeps a 12-bit component, limited to -2048 to 2047.
  // The range check reads the unshifted value with a mask made from the
  // amount, so it runs beside the shifter rather than behind it.
  function automatic logic [11:0] shift_saturate(input logic signed [24:0] value, input logic [3:0] amount);
    logic [11:0]  shifted;
    logic [23:11] ignored;
    logic [23:11] same;
    logic         in_range;
    shifted  = 12'(value >>> amount);
    in_range = 1'b1;
    for (int i = 11; i < 24; i++) begin
      ignored[i] = 5'(amount) > 5'(i - 11);
      same[i]    = value[i] == value[24];
      in_range   = in_range & (same[i] | ignored[i]);
    end
    if (in_range) begin
      return shifted;
    end
    return value[24] ? 12'h800 : 12'h7FF;
  endfunction

  // Sum of two 14-bit vectors on a Kogge-Stone carry network
  function automatic logic [13:0] prefix_add(input logic [13:0] a, input logic [13:0] b, input logic carry_in);
    logic [13:0] generate_bits;
    logic [13:0] propagate_bits;
    logic [13:0] group_generate;
    logic [13:0] group_propagate;
    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    group_generate    = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate   = propagate_bits;
    for (int d = 1; d < 14; d = 2 * d) begin
      for (int i = 13; i >= d; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-d]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-d];
      end
    end
    return propagate_bits ^ {group_generate[12:0], carry_in};
  endfunction

  // Three rows to a sum row and a carry row
  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [23:0] carry;
    carry = (a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // Signed 12-bit data times an unsigned 12-bit factor, plus an addend,
  // left as a sum row and a carry row. The data sign is handled by
  // inverting each row's top bit and adding the constant 0x1800800.
  function automatic logic [49:0] product_rows(input logic [11:0] data, input logic [11:0] factor,
                                               input logic [24:0] addend);
    logic [24:0] rows [13];
    logic [24:0] first [9];
    logic [24:0] second [6];
    logic [24:0] third [4];
    logic [24:0] fourth [3];
    logic [49:0] pair;

    for (int j = 0; j < 12; j++) begin
      rows[j] = 25'(({~(data[11] & factor[j]), data[10:0] & {11{factor[j]}}}) << j);
    end
    rows[12] = 25'h1800800 + addend;

    for (int g = 0; g < 4; g++) begin
      pair         = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      first[2*g]   = pair[24:0];
      first[2*g+1] = pair[49:25];
    end
    first[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      pair          = compress(first[3*g], first[3*g+1], first[3*g+2]);
      second[2*g]   = pair[24:0];
      second[2*g+1] = pair[49:25];
    end

    for (int g = 0; g < 2; g++) begin
      pair         = compress(second[3*g], second[3*g+1], second[3*g+2]);
      third[2*g]   = pair[24:0];
      third[2*g+1] = pair[49:25];
    end

    pair      = compress(third[0], third[1], third[2]);
    fourth[0] = pair[24:0];
    fourth[1] = pair[49:25];
    fourth[2] = third[3];

    return compress(fourth[0], fourth[1], fourth[2]);
  endfunction

  logic                advance;
  logic                swap;
  logic                write;
  logic                next_full_q;
  logic                cur_valid_q;

  // ==========================================================================
  // Sample measures
  // ==========================================================================

  logic [12:0] envelope_sum;
  logic [11:0] envelope;
  logic [15:0] bin_shifted;
  sample_t     incoming;

  assign envelope_sum = {1'b0, in_x_mag[15:4]} + {12'd0, in_x_mag[3]};
  assign envelope     = envelope_sum[12] ? 12'hFFF : envelope_sum[11:0];
  assign bin_shifted  = in_x_mag >> cfg_bin_shift;

  assign incoming.y      = in_y12;
  assign incoming.bin    = |bin_shifted[15:6] ? 6'd63 : bin_shifted[5:0];
  assign incoming.ymag   = in_y_mag;
  assign incoming.dphase = in_y_angle - in_x_angle - cfg_ref_phase;
  assign incoming.first  = in_first;
  assign incoming.last   = in_last;
  assign incoming.set    = in_set;

  // ==========================================================================
  // History and term issue
  // ==========================================================================

  logic [23:0] history_x_q [HISTORY];
  logic [11:0] history_e_q [HISTORY];
  sample_t     sample_q;
  logic        issuing_q;
  logic [3:0]  term_q;
  logic        last_term;
  logic        take;
  logic        issue;
  logic [2:0]  data_tap;
  logic [2:0]  env_tap;
  logic [2:0]  order;

  assign last_term = {1'b0, term_q} == cfg_k - 5'd1;
  assign in_ready  = ~issuing_q | (last_term & advance);
  assign take      = in_valid & in_ready;
  assign issue     = issuing_q & advance;
  assign data_tap  = cfg_terms[11*term_q +: 3];
  assign env_tap   = cfg_terms[11*term_q+4 +: 3];
  assign order     = cfg_terms[11*term_q+8 +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      term_q    <= 4'd0;
    end else if (take) begin
      issuing_q <= 1'b1;
      term_q    <= 4'd0;
    end else if (issue) begin
      issuing_q <= ~last_term;
      term_q    <= term_q + 4'd1;
    end
  end

  // Samples before the first sample of a record read as zero
  always_ff @(posedge clk) begin
    if (take) begin
      history_x_q[0] <= in_x12;
      history_e_q[0] <= envelope;
      sample_q       <= incoming;
      for (int m = 1; m < HISTORY; m++) begin
        history_x_q[m] <= in_first ? 24'd0 : history_x_q[m-1];
        history_e_q[m] <= in_first ? 12'd0 : history_e_q[m-1];
      end
    end
  end

  // ==========================================================================
  // Multiplier chain
  // ==========================================================================

  // Stage 0 is the issued term. Step s multiplies in two stages when the
  // term's order exceeds s and passes the term through with a factor of
  // one otherwise. The first stage reduces the partial products and the
  // rounding constant to two rows and adds their low 11 bits. The second
  // adds the upper bits, shifts by S_s and saturates. The next step's
  // factor and shift, or one and zero for a pass, are registered with
  // each stage to keep the order compare and its fanout off the product
  // path.
  logic [STEPS:0]     chain_valid_q;
  logic [23:0]        chain_p_q      [STEPS+1];
  logic [11:0]        chain_env_q    [STEPS+1];
  logic [2:0]         chain_order_q  [STEPS+1];
  logic [11:0]        chain_factor_q [STEPS];
  logic [3:0]         chain_amount_q [STEPS];
  logic               chain_last_q   [STEPS+1];

  logic [STEPS:1]     product_valid_q;
  logic [11:0]        product_low_re_q   [1:STEPS];
  logic [11:0]        product_low_im_q   [1:STEPS];
  logic [13:0]        product_sum_re_q   [1:STEPS];
  logic [13:0]        product_carry_re_q [1:STEPS];
  logic [13:0]        product_sum_im_q   [1:STEPS];
  logic [13:0]        product_carry_im_q [1:STEPS];
  logic [3:0]         product_amount_q   [1:STEPS];
  logic [11:0]        product_env_q      [1:STEPS];
  logic [2:0]         product_order_q    [1:STEPS];
  logic               product_last_q     [1:STEPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_q   <= '0;
      product_valid_q <= '0;
    end else if (advance) begin
      chain_valid_q[0] <= issuing_q;
      for (int s = 1; s <= STEPS; s++) begin
        product_valid_q[s] <= chain_valid_q[s-1];
        chain_valid_q[s]   <= product_valid_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chain_p_q[0]      <= history_x_q[data_tap];
      chain_env_q[0]    <= history_e_q[env_tap];
      chain_order_q[0]  <= order;
      chain_factor_q[0] <= (order != 3'd0) ? history_e_q[env_tap] : 12'd1;
      chain_amount_q[0] <= (order != 3'd0) ? cfg_shift[3:0] : 4'd0;
      chain_last_q[0]   <= last_term;
    end
  end

  for (genvar s = 1; s <= STEPS; s++) begin : g_step
    logic [24:0]        half;
    logic [49:0]        rows_re;
    logic [49:0]        rows_im;
    logic [13:0]        high_re;
    logic [13:0]        high_im;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;

    // Product stage
    assign half    = (chain_amount_q[s-1] != 4'd0) ? 25'd1 << (chain_amount_q[s-1] - 4'd1) : 25'd0;
    assign rows_re = product_rows(chain_p_q[s-1][11:0], chain_factor_q[s-1], half);
    assign rows_im = product_rows(chain_p_q[s-1][23:12], chain_factor_q[s-1], half);

    always_ff @(posedge clk) begin
      if (advance) begin
        product_low_re_q[s]   <= 12'(prefix_add({3'd0, rows_re[10:0]}, {3'd0, rows_re[35:25]}, 1'b0));
        product_low_im_q[s]   <= 12'(prefix_add({3'd0, rows_im[10:0]}, {3'd0, rows_im[35:25]}, 1'b0));
        product_sum_re_q[s]   <= rows_re[24:11];
        product_carry_re_q[s] <= rows_re[49:36];
        product_sum_im_q[s]   <= rows_im[24:11];
        product_carry_im_q[s] <= rows_im[49:36];
        product_amount_q[s]   <= chain_amount_q[s-1];
        product_env_q[s]      <= chain_env_q[s-1];
        product_order_q[s]    <= chain_order_q[s-1];
        product_last_q[s]     <= chain_last_q[s-1];
      end
    end

    // Sum, shift and saturate
    assign high_re = prefix_add(product_sum_re_q[s], product_carry_re_q[s], product_low_re_q[s][11]);
    assign high_im = prefix_add(product_sum_im_q[s], product_carry_im_q[s], product_low_im_q[s][11]);
    assign sum_re  = {high_re, product_low_re_q[s][10:0]};
    assign sum_im  = {high_im, product_low_im_q[s][10:0]};

    always_ff @(posedge clk) begin
      if (advance) begin
        chain_p_q[s]     <= {shift_saturate(sum_im, product_amount_q[s]), shift_saturate(sum_re, product_amount_q[s])};
        chain_env_q[s]   <= product_env_q[s];
        chain_order_q[s] <= product_order_q[s];
        chain_last_q[s]  <= product_last_q[s];
      end
    end

    if (s < STEPS) begin : g_next
      logic scale;

      assign scale = product_order_q[s] > 3'(s);

      always_ff @(posedge clk) begin
        if (advance) begin
          chain_factor_q[s] <= scale ? product_env_q[s] : 12'd1;
          chain_amount_q[s] <= scale ? cfg_shift[4*s +: 4] : 4'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Sample queue
  // ==========================================================================

  // Holds the fields of every sample whose last term is in the chain. A
  // sample spans at least two chain stages, so eight entries cover the
  // fifteen stages.
  sample_t     queue_q [QUEUE];
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = issue & last_term;
  assign queue_pop  = write & chain_last_q[STEPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q  <= 3'd0;
    end else begin
      queue_write_q <= queue_write_q + 3'(queue_push);
      queue_read_q  <= queue_read_q + 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_write_q] <= sample_q;
    end
  end

  // ==========================================================================
  // Term banks
  // ==========================================================================

  logic [TERMS_MAX*24-1:0] next_terms_q;
  sample_t                 next_sample_q;
  logic [4:0]              next_k_q;
  logic [3:0]              slot_q;
  sample_t                 cur_sample_q;

  // A full next bank holds the chain only while a term waits at its end.
  // It empties on the swap edge, and that edge can write term 0 already.
  assign swap    = next_full_q & (~cur_valid_q | cur_release);
  assign advance = ~(next_full_q & chain_valid_q[STEPS]) | swap;
  assign write   = advance & chain_valid_q[STEPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_full_q <= 1'b0;
      cur_valid_q <= 1'b0;
      slot_q      <= 4'd0;
    end else begin
      next_full_q <= queue_pop | (next_full_q & ~swap);
      cur_valid_q <= swap | (cur_valid_q & ~cur_release);
      if (write) begin
        slot_q <= chain_last_q[STEPS] ? 4'd0 : slot_q + 4'd1;
      end
    end
  end

  // The slot is decoded into one enable per term. Verilator misreads the
  // masked shift that Yosys writes for a variable part-select write.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS_MAX; t++) begin
      if (write && slot_q == 4'(t)) begin
        next_terms_q[24*t +: 24] <= chain_p_q[STEPS];
      end
    end
    if (queue_pop) begin
      next_sample_q <= queue_q[queue_read_q];
      next_k_q      <= cfg_k;
    end
    if (swap) begin
      cur_terms    <= next_terms_q;
      cur_sample_q <= next_sample_q;
      cur_k        <= next_k_q;
    end
  end

  assign cur_valid  = cur_valid_q;
  assign cur_y      = cur_sample_q.y;
  assign cur_set    = cur_sample_q.set;
  assign cur_first  = cur_sample_q.first;
  assign cur_last   = cur_sample_q.last;
  assign cur_bin    = cur_sample_q.bin;
  assign cur_ymag   = cur_sample_q.ymag;
  assign cur_dphase = cur_sample_q.dphase;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign fe_idle = cordic_idle & ~issuing_q & ~|chain_valid_q & ~|product_valid_q;
  assign busy    = in_valid | issuing_q | |chain_valid_q | |product_valid_q | next_full_q | cur_valid_q;

endmodule
