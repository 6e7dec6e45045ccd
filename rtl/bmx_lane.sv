// ============================================================================
// bmx_lane.sv : conjugate multiply and read-add-write loop of one lane
// ============================================================================

module bmx_lane
  import bmx_pkg::*;
#(
  parameter  int LANES    = 3,
  parameter  int INDEX    = 0,
  localparam int PACKETS  = LANES - INDEX,
  localparam int OUT_BITS = (PACKETS > 1) ? (PACKETS - 1) * PACKET_BITS : 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PACKETS*PACKET_BITS-1:0] bundle_in,
  output logic [OUT_BITS-1:0]            bundle_out,
  output logic                           rd_valid,
  output logic                           rd_owner,
  output logic [2*SUM_BITS-1:0]          rd_data,
  output logic                           busy
);

  localparam int STRUCT_BITS  = $bits(lane_packet_t);
  localparam int BODY_BITS    = STRUCT_BITS - 2;
  localparam int PARTIAL_BITS = 18;
  localparam int PRODUCT_BITS = 25;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  lane_op_t             in_op   [PACKETS];
  logic [BODY_BITS-1:0] in_body [PACKETS];
  logic [PACKETS-1:0]   bundle_active;
  logic [PACKETS-1:0]   in_active;
  lane_packet_t         own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PACKETS; p++) begin
        in_op[p] <= OP_IDLE;
      end
    end else begin
      for (int p = 0; p < PACKETS; p++) begin
        in_op[p] <= lane_op_t'(bundle_in[p*PACKET_BITS+BODY_BITS +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PACKETS; p++) begin
      in_body[p] <= bundle_in[p*PACKET_BITS +: BODY_BITS];
    end
  end

  always_comb begin
    for (int p = 0; p < PACKETS; p++) begin
      bundle_active[p] = bundle_in[p*PACKET_BITS+BODY_BITS +: 2] != OP_IDLE;
      in_active[p]     = in_op[p] != OP_IDLE;
    end
  end

  assign own = {in_op[0], in_body[0]};

  // Downstream packets
  if (PACKETS > 1) begin : g_pass
    for (genvar p = 1; p < PACKETS; p++) begin : g_packet
      assign bundle_out[(p-1)*PACKET_BITS +: PACKET_BITS] = PACKET_BITS'({in_op[p], in_body[p]});
    end
  end else begin : g_last
    assign bundle_out = '0;
  end

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  logic                  read_en;
  logic [7:0]            read_addr;
  logic [WORD_BITS-1:0]  read_data;
  logic                  write_en;
  logic [7:0]            write_addr;
  logic [WORD_BITS-1:0]  write_data;
  logic [2*SUM_BITS-1:0] sum;
  logic [15:0]           read_unused;

  assign read_en    = (own.op == OP_ACC && !own.first) || (own.op == OP_ACCESS && own.rd);
  assign read_addr  = {own.set, own.addr};
  assign write_data = {16'b0, sum};

  bmx_tile u_tile (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  assign read_unused = read_data[WORD_BITS-1:2*SUM_BITS];

  // --------------------------------------------------------------------------
  // Pipeline control, stages E+1 to E+3
  // --------------------------------------------------------------------------

  logic [3:1] acc_q;
  logic [3:1] read_q;
  logic [3:1] write_q;
  logic [2:1] first_q;
  logic [3:1] owner_q;
  logic [7:0] raddr_q [1:3];
  logic [7:0] waddr_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q   <= '0;
      read_q  <= '0;
      write_q <= '0;
    end else begin
      acc_q   <= {acc_q[2:1], own.op == OP_ACC};
      read_q  <= {read_q[2:1], own.op == OP_ACCESS && own.rd};
      write_q <= {write_q[2:1], own.op == OP_ACCESS && own.wr};
    end
  end

  always_ff @(posedge clk) begin
    first_q    <= {first_q[1], own.first};
    owner_q    <= {owner_q[2:1], own.owner};
    raddr_q[1] <= {own.set, own.addr};
    waddr_q[1] <= {own.set, own.op == OP_ACC ? own.addr : own.waddr};
    for (int s = 2; s <= 3; s++) begin
      raddr_q[s] <= raddr_q[s-1];
      waddr_q[s] <= waddr_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Conjugate multiply
  // --------------------------------------------------------------------------

  logic signed [11:0]             a_re;
  logic signed [11:0]             a_im;
  logic signed [11:0]             b_re;
  logic signed [11:0]             b_im;
  logic signed [PARTIAL_BITS-1:0] re_re_low;
  logic signed [PARTIAL_BITS-1:0] im_im_low;
  logic signed [PARTIAL_BITS-1:0] re_im_low;
  logic signed [PARTIAL_BITS-1:0] im_re_low;
  logic signed [PARTIAL_BITS-1:0] re_re_high;
  logic signed [PARTIAL_BITS-1:0] im_im_high;
  logic signed [PARTIAL_BITS-1:0] re_im_high;
  logic signed [PARTIAL_BITS-1:0] im_re_high;
  logic signed [PARTIAL_BITS-1:0] re_re_low_q;
  logic signed [PARTIAL_BITS-1:0] im_im_low_q;
  logic signed [PARTIAL_BITS-1:0] re_im_low_q;
  logic signed [PARTIAL_BITS-1:0] im_re_low_q;
  logic signed [PARTIAL_BITS-1:0] re_re_high_q;
  logic signed [PARTIAL_BITS-1:0] im_im_high_q;
  logic signed [PARTIAL_BITS-1:0] re_im_high_q;
  logic signed [PARTIAL_BITS-1:0] im_re_high_q;
  logic        [PARTIAL_BITS:0]   pair_re_high;
  logic        [PARTIAL_BITS:0]   pair_re_low;
  logic        [PARTIAL_BITS:0]   pair_im_high;
  logic        [PARTIAL_BITS:0]   pair_im_low;
  logic        [PARTIAL_BITS:0]   pair_re_high_q;
  logic        [PARTIAL_BITS:0]   pair_re_low_q;
  logic        [PARTIAL_BITS:0]   pair_im_high_q;
  logic        [PARTIAL_BITS:0]   pair_im_low_q;
  logic        [PRODUCT_BITS-1:0] product_re_q;
  logic        [PRODUCT_BITS-1:0] product_im_q;

  assign a_re = own.data[11:0];
  assign a_im = own.data[23:12];
  assign b_re = own.data[35:24];
  assign b_im = own.data[47:36];

  // Three rows to a sum row and a carry row
  function automatic logic [2*PARTIAL_BITS-1:0] compress(
    input logic [PARTIAL_BITS-1:0] a,
    input logic [PARTIAL_BITS-1:0] b,
    input logic [PARTIAL_BITS-1:0] c
  );
    logic [PARTIAL_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Six-bit multiplier times the signed 12-bit factor, as six rows reduced
  // by carry-save adders and a Kogge-Stone add. The top row of a signed
  // multiplier is subtracted, with its +1 in the free bit 0 of row 1. The
  // rows are written out because ABC turns the final add of a plain
  // multiply into a carry chain.
  function automatic logic [PARTIAL_BITS-1:0] partial_product(
    input logic [5:0]  multiplier,
    input logic        signed_top,
    input logic [11:0] factor
  );
    logic [PARTIAL_BITS-1:0]   extended;
    logic [PARTIAL_BITS-1:0]   rows [6];
    logic [2*PARTIAL_BITS-1:0] first_low;
    logic [2*PARTIAL_BITS-1:0] first_high;
    logic [2*PARTIAL_BITS-1:0] second;
    logic [2*PARTIAL_BITS-1:0] third;
    logic [PARTIAL_BITS-1:0]   half_sum;
    logic [PARTIAL_BITS-1:0]   group_g;
    logic [PARTIAL_BITS-1:0]   group_p;

    extended = {{(PARTIAL_BITS-12){factor[11]}}, factor};
    for (int j = 0; j < 5; j++) begin
      rows[j] = multiplier[j] ? (extended << j) : '0;
    end
    rows[5]    = multiplier[5] ? ((extended << 5) ^ {PARTIAL_BITS{signed_top}}) : '0;
    rows[1][0] = multiplier[5] & signed_top;

    first_low  = compress(rows[0], rows[1], rows[2]);
    first_high = compress(rows[3], rows[4], rows[5]);
    second     = compress(first_low[PARTIAL_BITS-1:0], first_low[2*PARTIAL_BITS-1:PARTIAL_BITS], first_high[PARTIAL_BITS-1:0]);
    third      = compress(second[PARTIAL_BITS-1:0], second[2*PARTIAL_BITS-1:PARTIAL_BITS], first_high[2*PARTIAL_BITS-1:PARTIAL_BITS]);

    half_sum = third[PARTIAL_BITS-1:0] ^ third[2*PARTIAL_BITS-1:PARTIAL_BITS];
    group_g  = third[PARTIAL_BITS-1:0] & third[2*PARTIAL_BITS-1:PARTIAL_BITS];
    group_p  = half_sum;
    for (int span = 1; span < PARTIAL_BITS; span = span * 2) begin
      for (int i = PARTIAL_BITS - 1; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i-span]);
        group_p[i] = group_p[i] & group_p[i-span];
      end
    end
    return half_sum ^ {group_g[PARTIAL_BITS-2:0], 1'b0};
  endfunction

  // Eight 6x12 partial products, summed in the next two stages. An access
  // write has no product, so its two 24-bit halves are split into the
  // partial registers and come out of that sum unchanged.
  always_comb begin
    if (own.op == OP_ACCESS) begin
      re_re_low  = {12'b0, own.data[5:0]};
      re_re_high = own.data[23:6];
      re_im_low  = {12'b0, own.data[29:24]};
      re_im_high = own.data[47:30];
      im_im_low  = '0;
      im_im_high = '0;
      im_re_low  = '0;
      im_re_high = '0;
    end else begin
      re_re_low  = partial_product(a_re[5:0], 1'b0, b_re);
      re_re_high = partial_product(a_re[11:6], 1'b1, b_re);
      re_im_low  = partial_product(a_re[5:0], 1'b0, b_im);
      re_im_high = partial_product(a_re[11:6], 1'b1, b_im);
      im_im_low  = partial_product(a_im[5:0], 1'b0, b_im);
      im_im_high = partial_product(a_im[11:6], 1'b1, b_im);
      im_re_low  = partial_product(a_im[5:0], 1'b0, b_re);
      im_re_high = partial_product(a_im[11:6], 1'b1, b_re);
    end
  end

  function automatic logic [PARTIAL_BITS:0] widen(input logic [PARTIAL_BITS-1:0] value);
    return {value[PARTIAL_BITS-1], value};
  endfunction

  // The partials are summed in pairs at E+2 and the pairs at E+3, so that
  // neither stage holds more than one carry-propagate add.
  assign pair_re_high = widen(re_re_high_q) + widen(im_im_high_q);
  assign pair_re_low  = widen(re_re_low_q) + widen(im_im_low_q);
  assign pair_im_high = widen(re_im_high_q) - widen(im_re_high_q);
  assign pair_im_low  = widen(re_im_low_q) - widen(im_re_low_q);

  always_ff @(posedge clk) begin
    re_re_low_q    <= re_re_low;
    re_re_high_q   <= re_re_high;
    re_im_low_q    <= re_im_low;
    re_im_high_q   <= re_im_high;
    im_im_low_q    <= im_im_low;
    im_im_high_q   <= im_im_high;
    im_re_low_q    <= im_re_low;
    im_re_high_q   <= im_re_high;
    pair_re_high_q <= pair_re_high;
    pair_re_low_q  <= pair_re_low;
    pair_im_high_q <= pair_im_high;
    pair_im_low_q  <= pair_im_low;
    product_re_q   <= {pair_re_high_q, 6'b0} + {{(PRODUCT_BITS-PARTIAL_BITS-1){pair_re_low_q[PARTIAL_BITS]}}, pair_re_low_q};
    product_im_q   <= {pair_im_high_q, 6'b0} + {{(PRODUCT_BITS-PARTIAL_BITS-1){pair_im_low_q[PARTIAL_BITS]}}, pair_im_low_q};
  end

  // --------------------------------------------------------------------------
  // Read capture and retime
  // --------------------------------------------------------------------------

  logic [2*SUM_BITS-1:0] capture_q;
  logic [2*SUM_BITS-1:0] retime_q;

  always_ff @(posedge clk) begin
    capture_q <= read_data[2*SUM_BITS-1:0];
    retime_q  <= capture_q;
  end

  // --------------------------------------------------------------------------
  // Forwarding and add, stage E+4
  // --------------------------------------------------------------------------

  logic                  sum_valid;
  logic [7:0]            sum_addr;
  logic                  history_valid [3];
  logic [7:0]            history_addr  [3];
  logic [2*SUM_BITS-1:0] history_data  [3];
  logic [2*SUM_BITS-1:0] forward;
  logic [2*SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0]   sum_re;
  logic [SUM_BITS-1:0]   sum_im;

  // Prefix add of the product
  //
  // The carries are written out as a Kogge-Stone network, because ABC
  // otherwise maps the 40-bit add behind the forwarding mux as one long
  // carry chain.
  function automatic logic [SUM_BITS-1:0] prefix_add(
    input logic [SUM_BITS-1:0]     sum_in,
    input logic [PRODUCT_BITS-1:0] product
  );
    logic [SUM_BITS-1:0] extended;
    logic [SUM_BITS-1:0] half_sum;
    logic [SUM_BITS-1:0] group_g;
    logic [SUM_BITS-1:0] group_p;

    extended = {{(SUM_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
    half_sum = sum_in ^ extended;
    group_g  = sum_in & extended;
    group_p  = half_sum;
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      for (int i = SUM_BITS - 1; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i-span]);
        group_p[i] = group_p[i] & group_p[i-span];
      end
    end
    return half_sum ^ {group_g[SUM_BITS-2:0], 1'b0};
  endfunction

  // Forward select, one stage early
  //
  // The writes that the read will be compared with are known one cycle
  // ahead, so the address compares are registered and the add stage keeps
  // only a one-hot mux. Youngest match wins: sum register, then history.
  logic       accumulate_next;
  logic [3:0] match_next;
  logic [3:0] select_next;
  logic [3:0] select_q;
  logic [4:0] base_select_q;

  always_comb begin
    match_next[0] = (acc_q[3] || write_q[3]) && waddr_q[3] == raddr_q[2];
    match_next[1] = sum_valid && sum_addr == raddr_q[2];
    match_next[2] = history_valid[0] && history_addr[0] == raddr_q[2];
    match_next[3] = history_valid[1] && history_addr[1] == raddr_q[2];
  end

  assign select_next[0]  = match_next[0];
  assign select_next[1]  = match_next[1] && !match_next[0];
  assign select_next[2]  = match_next[2] && !(|match_next[1:0]);
  assign select_next[3]  = match_next[3] && !(|match_next[2:0]);
  assign accumulate_next = acc_q[2] && !first_q[2];

  always_ff @(posedge clk) begin
    select_q <= select_next;
  end

  // The base selects already hold the accumulate gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_select_q <= '0;
    end else begin
      base_select_q <= {5{accumulate_next}} & {~|match_next, select_next};
    end
  end

  always_comb begin
    forward = retime_q & {2*SUM_BITS{~|select_q}};
    forward = forward | (sum & {2*SUM_BITS{select_q[0]}});
    for (int h = 0; h < 3; h++) begin
      forward = forward | (history_data[h] & {2*SUM_BITS{select_q[h+1]}});
    end
  end

  always_comb begin
    base = retime_q & {2*SUM_BITS{base_select_q[4]}};
    base = base | (sum & {2*SUM_BITS{base_select_q[0]}});
    for (int h = 0; h < 3; h++) begin
      base = base | (history_data[h] & {2*SUM_BITS{base_select_q[h+1]}});
    end
  end

  assign sum_re = prefix_add(base[SUM_BITS-1:0], product_re_q);
  assign sum_im = prefix_add(base[2*SUM_BITS-1:SUM_BITS], product_im_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acc_q[3] || write_q[3];
    end
  end

  always_ff @(posedge clk) begin
    sum_addr <= waddr_q[3];
    sum      <= {sum_im, sum_re};
  end

  assign write_en   = sum_valid;
  assign write_addr = sum_addr;

  // History of the writes sampled at the last three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 3; h++) begin
        history_valid[h] <= 1'b0;
      end
    end else begin
      history_valid[0] <= sum_valid;
      for (int h = 1; h < 3; h++) begin
        history_valid[h] <= history_valid[h-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_addr[0] <= sum_addr;
    history_data[0] <= sum;
    for (int h = 1; h < 3; h++) begin
      history_addr[h] <= history_addr[h-1];
      history_data[h] <= history_data[h-1];
    end
  end

  // --------------------------------------------------------------------------
  // Access read return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_q[3]) begin
      rd_owner <= owner_q[3];
      rd_data  <= forward;
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  // Every packet in the input register counts, including those passing
  // downstream, so that the register is flushed to idle before the clock stops.
  assign busy = (|bundle_active) || (|in_active) || (|acc_q) || (|read_q) || (|write_q)
             || sum_valid || rd_valid;

endmodule
