// ============================================================================
// bmx_binner.sv : AM/AM and AM/PM sums of 64 magnitude bins
// ============================================================================

module bmx_binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [1:0]  upd_kind,
  input  logic [5:0]  upd_bin,
  input  logic [15:0] upd_value,
  input  logic        acc_valid,
  input  logic [7:0]  acc_addr,
  input  logic        clear,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [63:0] bin_valid,
  output logic        overflow,
  output logic        busy
);

  localparam logic [1:0] KIND_COUNT = 2'd0;
  localparam logic [1:0] KIND_PHASE = 2'd2;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_upd;
  logic        in_acc;
  logic [1:0]  in_kind;
  logic [5:0]  in_bin;
  logic [15:0] in_value;
  logic [7:0]  in_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_upd <= 1'b0;
      in_acc <= 1'b0;
    end else begin
      in_upd <= upd_valid;
      in_acc <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind  <= upd_kind;
    in_bin   <= upd_bin;
    in_value <= upd_value;
    in_addr  <= acc_addr;
  end

  // --------------------------------------------------------------------------
  // Bin valid bits
  // --------------------------------------------------------------------------

  // The count update decides whether the sample is the first in its bin since
  // the clear, and its magnitude and phase updates follow that decision.
  logic in_count;
  logic in_first;
  logic sample_first;

  assign in_count = in_upd && in_kind == KIND_COUNT;
  assign in_first = in_count ? !bin_valid[in_bin] : sample_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid    <= '0;
      sample_first <= 1'b0;
    end else begin
      if (clear) begin
        bin_valid <= '0;
      end else if (in_count) begin
        bin_valid[in_bin] <= 1'b1;
      end
      if (in_count) begin
        sample_first <= !bin_valid[in_bin];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] sum;

  assign read_en   = in_upd || in_acc;
  assign read_addr = in_acc ? in_addr : {in_kind, in_bin};

  bmx_sram u_sram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (sum),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Pipeline, stages E+1 to E+3
  // --------------------------------------------------------------------------

  logic [3:1]  upd_q;
  logic [3:1]  acc_q;
  logic [2:1]  first_q;
  logic [3:1]  visible_q;
  logic [1:0]  kind_q  [1:3];
  logic [7:0]  addr_q  [1:3];
  logic [15:0] value_q [1:3];
  logic [31:0] capture_q;
  logic [31:0] retime_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_q <= '0;
      acc_q <= '0;
    end else begin
      upd_q <= {upd_q[2:1], in_upd};
      acc_q <= {acc_q[2:1], in_acc};
    end
  end

  // An access sees the valid bits as they stand when it enters, the point at
  // which it is ordered against the updates.
  always_ff @(posedge clk) begin
    first_q    <= {first_q[1], in_first};
    visible_q  <= {visible_q[2:1], in_addr < 8'd192 && bin_valid[in_addr[5:0]]};
    kind_q[1]  <= in_kind;
    addr_q[1]  <= read_addr;
    value_q[1] <= in_value;
    for (int s = 2; s <= 3; s++) begin
      kind_q[s]  <= kind_q[s-1];
      addr_q[s]  <= addr_q[s-1];
      value_q[s] <= value_q[s-1];
    end
    capture_q <= read_data;
    retime_q  <= capture_q;
  end

  // --------------------------------------------------------------------------
  // Forwarding and saturating add, stage E+4
  // --------------------------------------------------------------------------

  logic        sum_valid;
  logic [7:0]  sum_addr;
  logic        history_valid [3];
  logic [7:0]  history_addr  [3];
  logic [31:0] history_data  [3];
  logic [31:0] forward;
  logic [31:0] base;
  logic        phase;
  logic [32:0] addend;
  logic [32:0] total;
  logic        saturate;
  logic [31:0] result;

  // Prefix add, written out as a Kogge-Stone network for the same reason
  // as in the lanes
  function automatic logic [32:0] prefix_add(input logic [32:0] augend_in, input logic [32:0] addend_in);
    logic [32:0] half_sum;
    logic [32:0] group_g;
    logic [32:0] group_p;

    half_sum = augend_in ^ addend_in;
    group_g  = augend_in & addend_in;
    group_p  = half_sum;
    for (int span = 1; span < 33; span = span * 2) begin
      for (int i = 32; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i-span]);
        group_p[i] = group_p[i] & group_p[i-span];
      end
    end
    return half_sum ^ {group_g[31:0], 1'b0};
  endfunction

  // Forward select, one stage early
  //
  // As in the lanes, the writes to compare with are known a cycle ahead, so
  // the address compares are registered and the add stage keeps a one-hot
  // mux. Youngest match wins: sum register, then history.
  logic [3:0] match_next;
  logic [3:0] select_next;
  logic [3:0] select_q;
  logic [4:0] base_select_q;

  always_comb begin
    match_next[0] = upd_q[3] && addr_q[3] == addr_q[2];
    match_next[1] = sum_valid && sum_addr == addr_q[2];
    match_next[2] = history_valid[0] && history_addr[0] == addr_q[2];
    match_next[3] = history_valid[1] && history_addr[1] == addr_q[2];
  end

  assign select_next[0] = match_next[0];
  assign select_next[1] = match_next[1] && !match_next[0];
  assign select_next[2] = match_next[2] && !(|match_next[1:0]);
  assign select_next[3] = match_next[3] && !(|match_next[2:0]);

  // The base selects already hold the first-sample gate
  always_ff @(posedge clk) begin
    select_q      <= select_next;
    base_select_q <= {5{!first_q[2]}} & {~|match_next, select_next};
  end

  always_comb begin
    forward = retime_q & {32{~|select_q}};
    forward = forward | (sum & {32{select_q[0]}});
    for (int h = 0; h < 3; h++) begin
      forward = forward | (history_data[h] & {32{select_q[h+1]}});
    end
  end

  always_comb begin
    base = retime_q & {32{base_select_q[4]}};
    base = base | (sum & {32{base_select_q[0]}});
    for (int h = 0; h < 3; h++) begin
      base = base | (history_data[h] & {32{base_select_q[h+1]}});
    end
  end

  assign phase = kind_q[3] == KIND_PHASE;

  always_comb begin
    if (kind_q[3] == KIND_COUNT) begin
      addend = 33'd1;
    end else if (phase) begin
      addend = {{17{value_q[3][15]}}, value_q[3]};
    end else begin
      addend = {17'b0, value_q[3]};
    end
  end

  assign total = prefix_add({phase && base[31], base}, addend);

  // Count and magnitude saturate on the carry, the phase on a signed overflow.
  assign saturate = phase ? total[32] != total[31] : total[32];

  always_comb begin
    if (!saturate) begin
      result = total[31:0];
    end else if (!phase) begin
      result = 32'hffff_ffff;
    end else if (total[32]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7fff_ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      sum_valid <= upd_q[3];
      overflow  <= upd_q[3] && saturate;
    end
  end

  always_ff @(posedge clk) begin
    sum_addr <= addr_q[3];
    sum      <= result;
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
      rd_valid <= acc_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_q[3]) begin
      rd_data <= visible_q[3] ? forward : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign busy = upd_valid || acc_valid || clear || in_upd || in_acc || (|upd_q) || (|acc_q)
             || sum_valid || rd_valid;

endmodule
