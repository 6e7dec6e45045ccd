// ============================================================================
// bmx_solver.sv : normalization, Cholesky and substitutions of one set
// ============================================================================

module bmx_solver
  import bmx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                busy,

  input  logic                start,
  input  logic                set,
  input  logic [4:0]          k,
  input  logic [16:0]         count,
  input  logic [4:0]          pivot_shift,
  output logic                done,
  output logic                result,
  output logic [4:0]          singular_term,

  output logic                coef_we,
  output logic [3:0]          coef_index,
  output logic [23:0]         coef_re,
  output logic [23:0]         coef_im,
  output logic [7:0]          coef_exp,

  output logic                solver_req,
  output lane_packet_t        solver_packet,
  output logic [1:0]          solver_lane,
  input  logic                solver_grant,
  input  logic [LANES-1:0]    rd_valid,
  input  logic [LANES-1:0]    rd_owner,
  input  logic [LANES*80-1:0] rd_data
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PH_PRED,
    PH_PREC,
    PH_COL,
    PH_FWD,
    PH_BACK,
    PH_OUT
  } phase_t;

  typedef enum logic [2:0] {
    J_PRED,
    J_PREC,
    J_COL,
    J_DIAG,
    J_FWD,
    J_BACK,
    J_OUT
  } job_t;

  typedef enum logic [2:0] {
    RD_H,
    RD_R,
    RD_A,
    RD_B,
    RD_S,
    RD_END
  } role_t;

  typedef struct packed {
    role_t      role;
    logic [4:0] index;
  } step_t;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_CHECK,
    ST_SETUP,
    ST_READ,
    ST_PRE_RE,
    ST_PRE_IM,
    ST_PRE_WAIT,
    ST_PRE_END,
    ST_OUT,
    ST_FIN_A,
    ST_FIN_A2,
    ST_FIN_AW,
    ST_FIN_M,
    ST_FIN_M2,
    ST_FIN_MW,
    ST_FIN_W,
    ST_FIN_W2,
    ST_FIN_WW,
    ST_PIV_LEN,
    ST_PIV_LENW,
    ST_PIV_NORM,
    ST_PIV_NORMW,
    ST_PIV_TEST,
    ST_NEWTON_MUL,
    ST_NEWTON_MULW,
    ST_NEWTON_RSS,
    ST_NEWTON_RSSW,
    ST_WRITE,
    ST_WRITE_WAIT,
    ST_NEXT
  } state_t;

  typedef enum logic [1:0] {
    IS_IDLE,
    IS_LOAD,
    IS_READY,
    IS_WAIT
  } issue_t;

  // Multiplier operands
  typedef enum logic [1:0] {
    MA_HOLD_RE,
    MA_HOLD_IM,
    MA_RET_RE,
    MA_RET_IM
  } mul_a_t;

  typedef enum logic [1:0] {
    MB_RET_RE,
    MB_RET_IM,
    MB_RECIP
  } mul_b_t;

  // Shifter sources and destinations
  typedef enum logic [1:0] {
    RS_RAW_RE,
    RS_RAW_IM,
    RS_ACC_RE,
    RS_ACC_IM
  } rss_src_t;

  typedef enum logic [2:0] {
    RD_NONE,
    RD_ACC_RE,
    RD_ACC_IM,
    RD_HOLD_RE,
    RD_HOLD_IM,
    RD_RECIP,
    RD_DATA_RE,
    RD_DATA_IM
  } rss_dest_t;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ACC_BITS = 54;
  localparam logic [47:0] BOOTH_SIGNS = 48'haaaaab000000;
  localparam int NEWTON_STEPS = 3;
  localparam logic [4:0] SHORT_RECORD = 5'd31;
  localparam logic [6:0] PIVOT_FLOOR = 7'd13;
  localparam logic signed [7:0] TOP_START = -8'sd64;
  localparam logic signed [7:0] T_MIN = -8'sd13;
  localparam logic signed [7:0] C_LENGTH = 8'sd21;

  // Shift amounts of the shifter, with its offsets of 24 (sums) and 10 (accumulators)
  localparam logic [5:0] SH_SUM = 6'd24;
  localparam logic [5:0] SH_ACC = 6'd10;
  localparam logic [5:0] SH_FRACTION = 6'd32;
  localparam logic [5:0] SH_HALF = 6'd33;

  // --------------------------------------------------------------------------
  // Prefix adder
  // --------------------------------------------------------------------------

  // Kogge-Stone carry tree. Every add or compare wider than a few bits uses
  // it, since a ripple carry of 20 bits alone fills a cycle at the slow
  // corner. ABC's area rewriting turns a Sklansky tree back into long carry
  // chains, while this form keeps its depth.
  function automatic logic [63:0] prefix_add(input logic [63:0] a, input logic [63:0] b,
                                             input logic carry_in);
    logic [63:0] half_sum;
    logic [63:0] group_g;
    logic [63:0] group_p;
    logic [63:0] carry;
    half_sum   = a ^ b;
    group_g    = a & b;
    group_p    = half_sum;
    group_g[0] = group_g[0] | (group_p[0] & carry_in);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i-span]);
        group_p[i] = group_p[i] & group_p[i-span];
      end
    end
    carry = {group_g[62:0], carry_in};
    return half_sum ^ carry;
  endfunction

  function automatic logic [63:0] prefix_sub(input logic [63:0] a, input logic [63:0] b);
    return prefix_add(a, ~b, 1'b1);
  endfunction

  function automatic logic prefix_negative(input logic [63:0] a, input logic [63:0] b);
    return 1'(prefix_sub(a, b) >> 63);
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  state_t            state;
  phase_t            phase;
  job_t              job;
  logic [4:0]        row_i;
  logic [4:0]        col_j;
  logic              set_r;
  logic [4:0]        terms;
  logic [4:0]        pivot_r;
  logic              short_r;

  logic signed [4:0] term_shift [16];
  logic signed [7:0] exp_t;
  logic signed [7:0] top;
  logic [5:0]        excess;

  logic              has_recip;
  logic              single;
  logic [4:0]        k_first;
  logic [4:0]        k_end;
  step_t             issue_step;
  step_t             issue_after;
  step_t             take_step;
  step_t             take_after;

  issue_t            issue_state;
  logic              issue_write;
  role_t             issue_role;
  logic [1:0]        outstanding;
  logic [1:0]        outstanding_next;
  logic              last_pair_b;
  logic              issue_allowed;
  logic [4:0]        word_row;
  logic [4:0]        word_col;
  logic [1:0]        word_start;
  logic [7:0]        word_base;
  logic [7:0]        word_u;
  logic [7:0]        word_u_r;
  logic [7:0]        start_i;
  logic [7:0]        start_k;
  logic [7:0]        start_end;
  logic [7:0]        start_step;
  logic [7:0]        start_next;
  logic              index_step;
  logic [7:0]        row_step;
  logic [7:0]        row_back;

  logic              returned;
  logic [79:0]       returned_data;
  logic [39:0]       ret_re;
  logic [39:0]       ret_im;
  logic              ret_valid;
  role_t             ret_role;
  logic              head_im_pending;

  logic [23:0]       hold_re;
  logic [23:0]       hold_im;
  logic [23:0]       recip_y;
  logic [3:0]        recip_e;
  logic [23:0]       diagonal;
  logic signed [4:0] pivot_q;
  logic [1:0]        newton_step;
  logic [1:0]        newton_iter;

  logic              mul_fire;
  mul_a_t            mul_a_sel;
  mul_b_t            mul_b_sel;
  logic              mul_im;
  logic              mul_neg;
  logic              mul_load;
  logic              mul_three;
  logic [1:0]        seq_left;
  logic [1:0]        seq_index;
  logic              seq_single;
  logic [1:0]        pick_index;
  logic              pick_single;
  logic              conj;

  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic [3:0]         mul_tag0;
  logic [3:0]         mul_tag1;
  logic [3:0]         mul_tag2;
  logic [3:0]         mul_valid;
  logic [2:0]         booth_digit;
  logic [24:0]        booth_part;
  logic [47:0]        booth_rows [13];
  logic [47:0]        tree [13];
  logic [47:0]        tree_sum;
  logic [47:0]        tree_carry;
  int                 rows_left;
  int                 rows_out;
  logic [47:0]        part_sum;
  logic [47:0]        part_carry;
  logic [26:0]        product_low;
  logic               product_carry;
  logic [20:0]        high_without_carry;
  logic [20:0]        high_with_carry;
  logic [14:0]        product_base;
  logic [13:0]        product_upper0;
  logic [13:0]        product_upper1;
  logic [27:0]        product_add;
  logic [20:0]        product_high0;
  logic [20:0]        product_high1;
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;
  logic [26:0]        low_base;
  logic [26:0]        low_addend;
  logic [27:0]        low_sum;
  logic [26:0]        high_base;
  logic [26:0]        high_addend;
  logic [26:0]        high_sum;
  logic [3:0]         mul_tag3;
  logic               low_carry;
  logic [20:0]        product_high;

  logic              rss_fire;
  rss_src_t          rss_src;
  rss_dest_t         rss_dest;
  logic [5:0]        rss_shift;
  logic              rss_track;
  logic              rss_measure;
  logic [63:0]       rss_in;
  logic [63:0]       rss_in_r;
  logic [5:0]        rss_shift_r;
  rss_dest_t         rss_dest0;
  logic              rss_track0;
  logic              rss_measure0;
  logic              rss_valid0;
  logic [64:0]       rss_shifted;
  logic [64:0]       rss_shifted_r;
  rss_dest_t         rss_dest_h;
  logic              rss_track_h;
  logic              rss_measure_h;
  logic              rss_valid_h;
  logic [32:0]       rss_low;
  logic [31:0]       rss_low_r;
  logic              rss_low_carry;
  logic [31:0]       rss_high_r;
  rss_dest_t         rss_dest_s;
  logic              rss_track_s;
  logic              rss_measure_s;
  logic              rss_valid_s;
  logic [63:0]       rss_round_r;
  logic [7:0]        group_any;
  logic [3:0]        group_length [8];
  logic [2:0]        group_top;
  logic              rss_wide;
  rss_dest_t         rss_dest1;
  logic              rss_track1;
  logic              rss_measure1;
  logic              rss_valid1;
  logic [63:0]       rss_round;
  logic [63:0]       rss_mag;
  logic [6:0]        rss_length;
  logic [23:0]       rss_value;
  logic [6:0]        rss_len_r;
  logic              rss_track2;
  logic              rss_measure2;
  logic              rss_valid2;

  logic              pipes_idle;
  logic              reads_done;
  logic signed [4:0] shift_i;
  logic signed [4:0] shift_j;
  logic [9:0]        shift_c;
  logic [5:0]        shift_pair;
  logic [5:0]        shift_head;
  logic [5:0]        shift_head_r;
  logic signed [7:0] measure;
  logic              over_top;
  logic [5:0]        over_count;
  logic              over_more;
  logic signed [6:0] pivot_order;
  logic              pivot_low;
  logic [6:0]        pivot_limit;
  logic              below_twice;
  logic              below_once;
  logic              below_half;
  logic              record_short;
  logic [23:0]       seed;
  logic              last_term;

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------

  always_comb begin
    case (phase)
      PH_PRED: job = J_PRED;
      PH_PREC: job = J_PREC;
      PH_COL:  job = job_t'((row_i == col_j) ? J_DIAG : J_COL);
      PH_FWD:  job = J_FWD;
      PH_BACK: job = J_BACK;
      default: job = J_OUT;
    endcase
  end

  // Reads of a job: head, reciprocal, then pairs A, B or singles S over k
  always_comb begin
    has_recip = (job == J_COL) | (job == J_FWD) | (job == J_BACK);
    single    = (job == J_DIAG);
    conj      = (job != J_BACK);
    case (job)
      J_COL:   k_first = 5'd0;
      J_FWD:   k_first = 5'd0;
      J_DIAG:  k_first = 5'd0;
      J_BACK:  k_first = row_i + 5'd1;
      default: k_first = 5'd0;
    endcase
    case (job)
      J_COL:   k_end = row_i;
      J_FWD:   k_end = row_i;
      J_DIAG:  k_end = col_j;
      J_BACK:  k_end = terms;
      default: k_end = 5'd0;
    endcase
  end

  function automatic step_t next_step(input step_t now, input logic recip, input logic one,
                                      input logic [4:0] first, input logic [4:0] last);
    step_t after;
    after = now;
    case (now.role)
      RD_H: begin
        if (recip) begin
          after.role = RD_R;
        end else if (first != last) begin
          after.role  = role_t'(one ? RD_S : RD_A);
          after.index = first;
        end else begin
          after.role = RD_END;
        end
      end
      RD_R: begin
        if (first != last) begin
          after.role  = RD_A;
          after.index = first;
        end else begin
          after.role = RD_END;
        end
      end
      RD_A: begin
        after.role = RD_B;
      end
      RD_B, RD_S: begin
        if (now.index + 5'd1 != last) begin
          after.role  = role_t'((now.role == RD_B) ? RD_A : RD_S);
          after.index = now.index + 5'd1;
        end else begin
          after.role = RD_END;
        end
      end
      default: begin
        after.role = RD_END;
      end
    endcase
    return after;
  endfunction

  assign issue_after = next_step(issue_step, has_recip, single, k_first, k_end);
  assign take_after  = next_step(take_step, has_recip, single, k_first, k_end);

  // --------------------------------------------------------------------------
  // Word address
  // --------------------------------------------------------------------------

  // Entry (r, c) is sum u = R(r) + c - r, where row r starts at
  // R(r) = r(2K + 3 - r)/2. The vector of z and w' is row K, columns K to
  // 2K - 1, just past the last sum of the set. R is kept for three rows: the
  // job's row i, the issue index k, and row K.
  always_comb begin
    word_row   = row_i;
    word_col   = col_j;
    word_start = 2'd0;
    if (issue_state == IS_IDLE && state == ST_WRITE) begin
      if (job != J_COL && job != J_DIAG) begin
        word_row   = terms;
        word_col   = terms + row_i;
        word_start = 2'd2;
      end
    end else begin
      case (issue_step.role)
        RD_H: begin
          case (job)
            J_PRED: word_col = row_i;
            J_PREC: word_col = terms;
            J_FWD:  word_col = terms;
            J_COL:  word_col = col_j;
            J_DIAG: word_col = col_j;
            default: begin
              word_row   = terms;
              word_col   = terms + row_i;
              word_start = 2'd2;
            end
          endcase
        end
        RD_R: begin
          word_col = row_i;
        end
        RD_A: begin
          if (job == J_BACK) begin
            word_col = issue_step.index;
          end else begin
            word_row   = issue_step.index;
            word_col   = row_i;
            word_start = 2'd1;
          end
        end
        RD_B: begin
          if (job == J_COL) begin
            word_row   = issue_step.index;
            word_start = 2'd1;
          end else begin
            word_row   = terms;
            word_col   = terms + issue_step.index;
            word_start = 2'd2;
          end
        end
        default: begin
          word_row   = issue_step.index;
          word_start = 2'd1;
        end
      endcase
    end
    case (word_start)
      2'd0:    word_base = start_i;
      2'd1:    word_base = start_k;
      default: word_base = start_end;
    endcase
  end

  assign word_u = 8'(prefix_add(64'(word_base), 64'(word_col - word_row), 1'b0));

  // Row starts: R(r + 1) = R(r) + K + 1 - r
  assign index_step = (issue_step.role == RD_B || issue_step.role == RD_S) && issue_after.role != RD_END;
  assign start_step = 8'(terms) + 8'd1 - 8'(issue_step.index);

  always_ff @(posedge clk) begin
    if (state == ST_CHECK) begin
      start_end <= 8'((10'(terms) * (10'(terms) + 10'd3)) >> 1);
    end
    if (state == ST_SETUP) begin
      start_k <= 8'd0;
    end else if (issue_state == IS_IDLE && state == ST_READ && index_step) begin
      start_k <= 8'(prefix_add(64'(start_k), 64'(start_step), 1'b0));
    end
  end

  // --------------------------------------------------------------------------
  // Slot requests
  // --------------------------------------------------------------------------

  // A read may follow one in flight, except a B read: the pair's products use
  // the returned word for four cycles, so the next return must wait for them.
  assign outstanding_next = outstanding - 2'(returned);
  assign issue_allowed    = (outstanding_next == 2'd0) | ((outstanding_next == 2'd1) & ~last_pair_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= IS_IDLE;
      issue_write <= 1'b0;
      issue_role  <= RD_H;
      solver_req  <= 1'b0;
      last_pair_b <= 1'b0;
    end else begin
      case (issue_state)
        IS_IDLE: begin
          if (state == ST_WRITE) begin
            issue_write <= 1'b1;
            issue_state <= IS_LOAD;
          end else if (state == ST_READ && issue_step.role != RD_END) begin
            issue_write <= 1'b0;
            issue_role  <= issue_step.role;
            issue_state <= IS_LOAD;
          end
        end
        IS_LOAD: begin
          issue_state <= IS_READY;
        end
        IS_READY: begin
          if (issue_write || issue_allowed) begin
            solver_req  <= 1'b1;
            issue_state <= IS_WAIT;
          end
        end
        default: begin
          if (solver_grant) begin
            solver_req  <= 1'b0;
            last_pair_b <= ~issue_write & (issue_role == RD_B);
            issue_state <= IS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state == IS_IDLE) begin
      word_u_r <= word_u;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= step_t'({RD_END, 5'd0});
    end else if (state == ST_SETUP) begin
      issue_step <= step_t'({RD_H, 5'd0});
    end else if (issue_state == IS_IDLE && state == ST_READ && issue_step.role != RD_END) begin
      issue_step <= issue_after;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding_next + {1'b0, solver_grant & ~issue_write};
    end
  end

  // Packet
  always_ff @(posedge clk) begin
    if (issue_state == IS_LOAD) begin
      solver_packet.op    <= OP_ACCESS;
      solver_packet.set   <= set_r;
      solver_packet.addr  <= 7'(word_u_r / 8'(LANES));
      solver_packet.first <= 1'b0;
      solver_packet.rd    <= ~issue_write;
      solver_packet.wr    <= issue_write;
      solver_packet.waddr <= 7'(word_u_r / 8'(LANES));
      solver_packet.owner <= 1'b0;
      solver_lane         <= 2'(word_u_r % 8'(LANES));
    end
    if (state == ST_WRITE && job == J_DIAG) begin
      solver_packet.data <= {20'd0, recip_e, recip_y};
    end
    if (rss_valid1 && rss_dest1 == RD_DATA_RE) begin
      solver_packet.data[23:0] <= rss_value;
    end
    if (rss_valid1 && rss_dest1 == RD_DATA_IM) begin
      solver_packet.data[47:24] <= rss_value;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  always_comb begin
    returned      = 1'b0;
    returned_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_valid[lane] && !rd_owner[lane]) begin
        returned      = 1'b1;
        returned_data = returned_data | rd_data[lane*80 +: 80];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      ret_re   <= returned_data[39:0];
      ret_im   <= returned_data[79:40];
      ret_role <= take_step.role;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid       <= 1'b0;
      head_im_pending <= 1'b0;
      take_step       <= step_t'({RD_END, 5'd0});
    end else begin
      ret_valid       <= returned;
      head_im_pending <= ret_valid & (ret_role == RD_H) & (job != J_PRED) & (job != J_PREC) & (job != J_OUT);
      if (state == ST_SETUP) begin
        take_step <= step_t'({RD_H, 5'd0});
      end else if (returned) begin
        take_step <= take_after;
      end
    end
  end

  // Operands
  always_ff @(posedge clk) begin
    if (ret_valid && ret_role == RD_R) begin
      recip_y <= ret_re[23:0];
      recip_e <= ret_im[3:0];
    end else if (state == ST_PIV_TEST) begin
      recip_y <= seed;
      recip_e <= 4'(5'sd11 - pivot_q);
    end else if (rss_valid1 && rss_dest1 == RD_RECIP) begin
      recip_y <= rss_value;
    end
    if (ret_valid && ret_role == RD_A) begin
      hold_re <= ret_re[23:0];
      hold_im <= ret_im[23:0];
    end else begin
      if (rss_valid1 && rss_dest1 == RD_HOLD_RE) begin
        hold_re <= rss_value;
      end
      if (rss_valid1 && rss_dest1 == RD_HOLD_IM) begin
        hold_im <= rss_value;
      end
    end
    if (rss_valid1 && rss_dest1 == RD_ACC_RE) begin
      diagonal <= rss_value;
    end
    if (state == ST_PIV_LENW) begin
      pivot_q <= 5'(($signed({1'b0, rss_len_r}) - 8'sd22) >>> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier issue
  // --------------------------------------------------------------------------

  assign pick_index  = (seq_left != 2'd0) ? seq_index : 2'd0;
  assign pick_single = (seq_left != 2'd0) ? seq_single : (ret_role == RD_S);

  // Products of a pair and of a single, in the order of pick_index
  always_comb begin
    mul_fire  = 1'b0;
    mul_a_sel = MA_HOLD_RE;
    mul_b_sel = MB_RECIP;
    mul_im    = 1'b0;
    mul_neg   = 1'b0;
    mul_load  = 1'b0;
    mul_three = 1'b0;
    if ((ret_valid && (ret_role == RD_B || ret_role == RD_S)) || seq_left != 2'd0) begin
      mul_fire = 1'b1;
      if (pick_single) begin
        mul_a_sel = mul_a_t'(pick_index[0] ? MA_RET_IM : MA_RET_RE);
        mul_b_sel = mul_b_t'(pick_index[0] ? MB_RET_IM : MB_RET_RE);
        mul_neg   = 1'b1;
      end else begin
        case (pick_index)
          2'd0: begin
            mul_a_sel = MA_HOLD_RE;
            mul_b_sel = MB_RET_RE;
            mul_neg   = 1'b1;
          end
          2'd1: begin
            mul_a_sel = MA_HOLD_IM;
            mul_b_sel = MB_RET_IM;
            mul_neg   = conj;
          end
          2'd2: begin
            mul_a_sel = MA_HOLD_RE;
            mul_b_sel = MB_RET_IM;
            mul_im    = 1'b1;
            mul_neg   = 1'b1;
          end
          default: begin
            mul_a_sel = MA_HOLD_IM;
            mul_b_sel = MB_RET_RE;
            mul_im    = 1'b1;
            mul_neg   = ~conj;
          end
        endcase
      end
    end else begin
      case (state)
        ST_FIN_M: begin
          mul_fire  = 1'b1;
          mul_load  = 1'b1;
        end
        ST_FIN_M2: begin
          mul_fire  = 1'b1;
          mul_a_sel = MA_HOLD_IM;
          mul_im    = 1'b1;
          mul_load  = 1'b1;
        end
        ST_NEWTON_MUL: begin
          mul_fire  = 1'b1;
          mul_a_sel = mul_a_t'((newton_step == 2'd0) ? MA_HOLD_IM : MA_HOLD_RE);
          mul_load  = 1'b1;
          mul_three = (newton_step == 2'd1);
          mul_neg   = (newton_step == 2'd1);
        end
        default: begin
          mul_fire = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_left   <= 2'd0;
      seq_index  <= 2'd0;
      seq_single <= 1'b0;
    end else if (ret_valid && (ret_role == RD_B || ret_role == RD_S)) begin
      seq_left   <= (ret_role == RD_B) ? 2'd3 : 2'd1;
      seq_index  <= 2'd1;
      seq_single <= (ret_role == RD_S);
    end else if (seq_left != 2'd0) begin
      seq_left  <= seq_left - 2'd1;
      seq_index <= seq_index + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier and accumulators
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 4'b0000;
    end else begin
      mul_valid <= {mul_valid[2:0], mul_fire};
    end
  end

  // Operand stage
  always_ff @(posedge clk) begin
    if (mul_fire) begin
      case (mul_a_sel)
        MA_HOLD_RE: mul_a <= hold_re;
        MA_HOLD_IM: mul_a <= hold_im;
        MA_RET_RE:  mul_a <= ret_re[23:0];
        default:    mul_a <= ret_im[23:0];
      endcase
      case (mul_b_sel)
        MB_RET_RE: mul_b <= ret_re[23:0];
        MB_RET_IM: mul_b <= ret_im[23:0];
        default:   mul_b <= recip_y;
      endcase
      mul_tag0 <= {mul_three, mul_load, mul_neg, mul_im};
    end
  end

  // Radix-4 Booth rows with inverted signs, reduced by carry-save adders to
  // two vectors in the first stage. The constant row restores the signs.
  always_comb begin
    for (int row = 0; row < 12; row++) begin
      booth_digit = {mul_b[2*row+1], mul_b[2*row], (row == 0) ? 1'b0 : mul_b[2*row-1]};
      case (booth_digit)
        3'b001, 3'b010: booth_part = {mul_a[23], mul_a};
        3'b011:         booth_part = {mul_a, 1'b0};
        3'b100:         booth_part = ~{mul_a, 1'b0};
        3'b101, 3'b110: booth_part = ~{mul_a[23], mul_a};
        default:        booth_part = '0;
      endcase
      booth_rows[row] = 48'({~booth_part[24], booth_part[23:0]}) << (2 * row);
    end
    booth_rows[12] = BOOTH_SIGNS;
    for (int row = 0; row < 12; row++) begin
      booth_rows[12][2*row] = mul_b[2*row+1] & ~(mul_b[2*row] & ((row == 0) ? 1'b0 : mul_b[2*row-1]));
    end
  end

  // Carry-save tree, 13 rows to 2 in five levels
  always_comb begin
    for (int row = 0; row < 13; row++) begin
      tree[row] = booth_rows[row];
    end
    rows_left = 13;
    for (int level = 0; level < 5; level++) begin
      rows_out = 0;
      for (int i = 0; i + 2 < 13; i += 3) begin
        if (i + 2 < rows_left) begin
          tree_sum   = tree[i] ^ tree[i+1] ^ tree[i+2];
          tree_carry = ((tree[i] & tree[i+1]) | (tree[i] & tree[i+2]) | (tree[i+1] & tree[i+2])) << 1;
          tree[rows_out]   = tree_sum;
          tree[rows_out+1] = tree_carry;
          rows_out         = rows_out + 2;
        end
      end
      for (int i = 0; i < 13; i++) begin
        if (i >= (rows_left / 3) * 3 && i < rows_left) begin
          tree[rows_out] = tree[i];
          rows_out       = rows_out + 1;
        end
      end
      rows_left = rows_out;
    end
  end

  // The final add of the two vectors is split at bit 27 like the accumulator.
  // Both halves are carry-select adds, because abc maps a plain add of this
  // width to a ripple chain that misses the period once placed. The high half
  // is selected by the registered carry in the next cycle, when the
  // accumulator needs it.
  assign product_base   = 15'(prefix_add(64'(part_sum[13:0]), 64'(part_carry[13:0]), 1'b0));
  assign product_upper0 = 14'(prefix_add(64'(part_sum[26:14]), 64'(part_carry[26:14]), 1'b0));
  assign product_upper1 = 14'(prefix_add(64'(part_sum[26:14]), 64'(part_carry[26:14]), 1'b1));
  assign product_add    = product_base[14] ? {product_upper1, product_base[13:0]}
                                           : {product_upper0, product_base[13:0]};
  assign product_high0  = 21'(prefix_add(64'(part_sum[47:27]), 64'(part_carry[47:27]), 1'b0));
  assign product_high1  = 21'(prefix_add(64'(part_sum[47:27]), 64'(part_carry[47:27]), 1'b1));

  always_ff @(posedge clk) begin
    part_sum   <= tree[0];
    part_carry <= tree[1];
    mul_tag1   <= mul_tag0;
    product_low   <= product_add[26:0];
    product_carry <= product_add[27];
    high_without_carry <= product_high0;
    high_with_carry    <= product_high1;
    mul_tag2      <= mul_tag1;
  end

  // Accumulate, or load 0 or 3 * 2^44, with the product added or subtracted.
  // The 54-bit add is split over two cycles: bits 26:0 first, then bits 53:27
  // with the registered carry. Successive products meet no hazard, because
  // each half is updated in its own cycle.
  always_comb begin
    if (mul_tag2[2]) begin
      low_base = '0;
    end else begin
      low_base = mul_tag2[0] ? acc_im[26:0] : acc_re[26:0];
    end
    low_addend = product_low ^ {27{mul_tag2[1]}};
    low_sum    = 28'(prefix_add(64'(low_base), 64'(low_addend), mul_tag2[1]));
    if (mul_tag3[2]) begin
      high_base = mul_tag3[3] ? 27'(3 << 17) : '0;
    end else begin
      high_base = mul_tag3[0] ? acc_im[53:27] : acc_re[53:27];
    end
    high_addend = 27'($signed(product_high)) ^ {27{mul_tag3[1]}};
    high_sum    = 27'(prefix_add(64'(high_base), 64'(high_addend), low_carry));
  end

  always_ff @(posedge clk) begin
    low_carry    <= low_sum[27];
    product_high <= product_carry ? high_with_carry : high_without_carry;
    mul_tag3     <= mul_tag2;
  end

  always_ff @(posedge clk) begin
    if (mul_valid[2] && !mul_tag2[0]) begin
      acc_re[26:0] <= low_sum[26:0];
    end else if (rss_valid1 && rss_dest1 == RD_ACC_RE) begin
      acc_re[26:0] <= {rss_value[4:0], 22'd0};
    end
    if (mul_valid[3] && !mul_tag3[0]) begin
      acc_re[53:27] <= high_sum;
    end else if (rss_valid1 && rss_dest1 == RD_ACC_RE) begin
      acc_re[53:27] <= 27'($signed(rss_value[23:5]));
    end
    if (mul_valid[2] && mul_tag2[0]) begin
      acc_im[26:0] <= low_sum[26:0];
    end else if (rss_valid1 && rss_dest1 == RD_ACC_IM) begin
      acc_im[26:0] <= {rss_value[4:0], 22'd0};
    end
    if (mul_valid[3] && mul_tag3[0]) begin
      acc_im[53:27] <= high_sum;
    end else if (rss_valid1 && rss_dest1 == RD_ACC_IM) begin
      acc_im[53:27] <= 27'($signed(rss_value[23:5]));
    end
  end

  // --------------------------------------------------------------------------
  // Round, shift and saturate
  // --------------------------------------------------------------------------

  assign shift_i = term_shift[row_i[3:0]];
  assign shift_j = term_shift[col_j[3:0]];
  assign shift_c    = 10'(prefix_add(64'(shift_i), prefix_add(64'(exp_t), 64'd24, 1'b0), 1'b0));
  assign shift_pair = 6'(prefix_add(64'(shift_i), prefix_add(64'(shift_j), 64'd24, 1'b0), 1'b0));

  always_comb begin
    case (job)
      J_FWD: begin
        if (shift_c[9]) begin
          shift_head = 6'd0;
        end else if (shift_c[8:6] != 3'd0) begin
          shift_head = 6'd63;
        end else begin
          shift_head = shift_c[5:0];
        end
      end
      J_BACK:  shift_head = SH_SUM;
      default: shift_head = shift_pair;
    endcase
  end

  // The head shift is constant over a job, so it is registered.
  always_ff @(posedge clk) begin
    shift_head_r <= shift_head;
  end

  always_comb begin
    rss_fire    = 1'b0;
    rss_src     = RS_ACC_RE;
    rss_dest    = RD_NONE;
    rss_shift   = SH_FRACTION;
    rss_track   = 1'b0;
    rss_measure = 1'b0;
    if (ret_valid && ret_role == RD_H && (job == J_COL || job == J_DIAG || job == J_FWD || job == J_BACK)) begin
      rss_fire  = 1'b1;
      rss_src   = RS_RAW_RE;
      rss_dest  = RD_ACC_RE;
      rss_shift = shift_head_r;
    end else if (head_im_pending) begin
      rss_fire  = 1'b1;
      rss_src   = RS_RAW_IM;
      rss_dest  = RD_ACC_IM;
      rss_shift = shift_head_r;
    end else begin
      case (state)
        ST_PRE_RE: begin
          rss_fire    = 1'b1;
          rss_src     = RS_RAW_RE;
          rss_shift   = SH_SUM;
          rss_measure = (job == J_PREC);
        end
        ST_PRE_IM: begin
          rss_fire    = 1'b1;
          rss_src     = RS_RAW_IM;
          rss_shift   = SH_SUM;
          rss_measure = 1'b1;
        end
        ST_FIN_A: begin
          rss_fire  = 1'b1;
          rss_dest  = RD_HOLD_RE;
          rss_track = (job != J_COL);
        end
        ST_FIN_A2: begin
          rss_fire  = 1'b1;
          rss_src   = RS_ACC_IM;
          rss_dest  = RD_HOLD_IM;
          rss_track = (job != J_COL);
        end
        ST_FIN_W: begin
          rss_fire  = 1'b1;
          rss_dest  = RD_DATA_RE;
          rss_shift = SH_FRACTION - 6'(recip_e);
          rss_track = (job != J_COL);
        end
        ST_FIN_W2: begin
          rss_fire  = 1'b1;
          rss_src   = RS_ACC_IM;
          rss_dest  = RD_DATA_IM;
          rss_shift = SH_FRACTION - 6'(recip_e);
          rss_track = (job != J_COL);
        end
        ST_PIV_LEN: begin
          rss_fire  = 1'b1;
          rss_shift = SH_ACC;
        end
        ST_PIV_NORM: begin
          rss_fire  = 1'b1;
          rss_dest  = RD_HOLD_IM;
          rss_shift = 6'(7'(pivot_q) * 7'sd2 + 7'sd10);
        end
        ST_NEWTON_RSS: begin
          rss_fire  = 1'b1;
          rss_dest  = rss_dest_t'((newton_step == 2'd2) ? RD_RECIP : RD_HOLD_RE);
          rss_shift = (newton_step == 2'd1) ? SH_HALF : SH_FRACTION;
        end
        default: begin
          rss_fire = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    case (rss_src)
      RS_RAW_RE: rss_in = {ret_re, 24'd0};
      RS_RAW_IM: rss_in = {ret_im, 24'd0};
      RS_ACC_RE: rss_in = {acc_re, 10'd0};
      default:   rss_in = {acc_im, 10'd0};
    endcase
  end

  // Stage 0: operand, shift and destination. The operand is a snapshot, so
  // the returned word may change in the next cycle.
  always_ff @(posedge clk) begin
    if (rss_fire) begin
      rss_in_r     <= rss_in;
      rss_shift_r  <= rss_shift;
      rss_dest0    <= rss_dest;
      rss_track0   <= rss_track;
      rss_measure0 <= rss_measure;
    end
  end

  // Stage 1: arithmetic shift keeping the rounding bit below the result
  assign rss_shifted = 65'($signed({rss_in_r, 1'b0}) >>> rss_shift_r);

  always_ff @(posedge clk) begin
    rss_shifted_r <= rss_shifted;
    rss_dest_h    <= rss_dest0;
    rss_track_h   <= rss_track0;
    rss_measure_h <= rss_measure0;
  end

  // Stage 2: the rounding add on the low half
  assign rss_low = 33'(prefix_add(64'(rss_shifted_r[32:1]), 64'd0, rss_shifted_r[0]));

  always_ff @(posedge clk) begin
    rss_low_r     <= rss_low[31:0];
    rss_low_carry <= rss_low[32];
    rss_high_r    <= rss_shifted_r[64:33];
    rss_dest_s    <= rss_dest_h;
    rss_track_s   <= rss_track_h;
    rss_measure_s <= rss_measure_h;
  end

  // Stage 3: the rounding carry into the high half
  assign rss_round = {32'(prefix_add(64'(rss_high_r), 64'd0, rss_low_carry)), rss_low_r};

  always_ff @(posedge clk) begin
    rss_round_r  <= rss_round;
    rss_dest1    <= rss_dest_s;
    rss_track1   <= rss_track_s;
    rss_measure1 <= rss_measure_s;
  end

  // Stage 4: bit length by groups of eight, and saturation
  always_comb begin
    rss_mag = rss_round_r ^ {64{rss_round_r[63]}};
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = |rss_mag[8*g +: 8];
      group_length[g] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (rss_mag[8*g+b]) begin
          group_length[g] = 4'(b + 1);
        end
      end
    end
    group_top = 3'd0;
    for (int g = 1; g < 8; g++) begin
      if (group_any[g]) begin
        group_top = 3'(g);
      end
    end
    if (group_any == 8'd0) begin
      rss_length = 7'd0;
    end else begin
      rss_length = {group_top, 3'd0} + 7'(group_length[group_top]);
    end
    rss_wide = |rss_mag[63:23];
    if (!rss_wide) begin
      rss_value = rss_round_r[23:0];
    end else if (rss_round_r[63]) begin
      rss_value = 24'h800000;
    end else begin
      rss_value = 24'h7fffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rss_valid0  <= 1'b0;
      rss_valid_h <= 1'b0;
      rss_valid_s <= 1'b0;
      rss_valid1  <= 1'b0;
      rss_valid2 <= 1'b0;
    end else begin
      rss_valid0  <= rss_fire;
      rss_valid_h <= rss_valid0;
      rss_valid_s <= rss_valid_h;
      rss_valid1  <= rss_valid_s;
      rss_valid2 <= rss_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (rss_valid1) begin
      rss_len_r    <= rss_length;
      rss_track2   <= rss_track1;
      rss_measure2 <= rss_measure1;
    end
  end

  // Largest excess over 24 bits, and the largest c length, of the substitutions
  assign measure    = 8'(prefix_sub(64'(rss_len_r), 64'(shift_i)));
  assign over_top   = prefix_negative(64'(top), 64'(measure));
  assign over_count = 6'(rss_len_r - 7'd23);
  assign over_more  = (rss_len_r > 7'd23) & prefix_negative(64'(excess), 64'(over_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess <= 6'd0;
      top    <= TOP_START;
    end else if (state == ST_CHECK) begin
      excess <= 6'd0;
      top    <= TOP_START;
    end else if (state == ST_NEXT && phase == PH_BACK && row_i == 5'd0) begin
      excess <= 6'd0;
    end else if (rss_valid2) begin
      if (rss_track2 && over_more) begin
        excess <= over_count;
      end
      if (rss_measure2 && over_top) begin
        top <= measure;
      end
    end
  end

  assign pipes_idle = (mul_valid == 4'b0000) & ~mul_fire & (seq_left == 2'd0) & ~rss_valid0 & ~rss_valid_h & ~rss_valid_s & ~rss_valid1 & ~rss_valid2
                    & ~ret_valid & ~head_im_pending;
  assign reads_done = (take_step.role == RD_END) & (outstanding == 2'd0) & pipes_idle;

  // --------------------------------------------------------------------------
  // Pivot test and seed
  // --------------------------------------------------------------------------

  // Rounded pivot x 4^q against G'_jj 2^(22 - P), with x and G'_jj both in [2^21, 2^23)
  assign pivot_limit = 7'(pivot_r) - 7'd22;
  assign pivot_order = 7'(prefix_add(64'($signed({pivot_q, 1'b0})), 64'($signed(pivot_limit)), 1'b0));
  assign below_twice = prefix_negative(64'(hold_im), 64'({diagonal, 1'b0}));
  assign below_once  = prefix_negative(64'(hold_im), 64'(diagonal));
  assign below_half  = prefix_negative(64'({hold_im, 1'b0}), 64'(diagonal));

  always_comb begin
    if (pivot_order <= -7'sd2) begin
      pivot_low = 1'b1;
    end else if (pivot_order == -7'sd1) begin
      pivot_low = below_twice;
    end else if (pivot_order == 7'sd0) begin
      pivot_low = below_once;
    end else if (pivot_order == 7'sd1) begin
      pivot_low = below_half;
    end else begin
      pivot_low = 1'b0;
    end
  end

  always_comb begin
    case (hold_im[22:19])
      4'd4:    seed = {1'b0, 9'd341, 14'd0};
      4'd5:    seed = {1'b0, 9'd309, 14'd0};
      4'd6:    seed = {1'b0, 9'd284, 14'd0};
      4'd7:    seed = {1'b0, 9'd264, 14'd0};
      4'd8:    seed = {1'b0, 9'd248, 14'd0};
      4'd9:    seed = {1'b0, 9'd235, 14'd0};
      4'd10:   seed = {1'b0, 9'd223, 14'd0};
      4'd11:   seed = {1'b0, 9'd214, 14'd0};
      4'd12:   seed = {1'b0, 9'd205, 14'd0};
      4'd13:   seed = {1'b0, 9'd197, 14'd0};
      4'd14:   seed = {1'b0, 9'd190, 14'd0};
      default: seed = {1'b0, 9'd184, 14'd0};
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign last_term    = (row_i == terms - 5'd1);
  assign record_short = prefix_negative(64'(count), 64'(k));

  // R(i) for the next job's row
  assign row_step = 8'(terms) + 8'd1 - 8'(row_i);
  assign row_back = 8'(terms) + 8'd2 - 8'(row_i);

  always_comb begin
    start_next = start_i;
    case (phase)
      PH_COL: begin
        if (row_i != col_j) begin
          start_next = 8'(prefix_add(64'(start_i), 64'(row_step), 1'b0));
        end else begin
          start_next = 8'd0;
        end
      end
      PH_FWD: begin
        if (last_term) begin
          start_next = start_end - 8'd2;
        end else begin
          start_next = 8'(prefix_add(64'(start_i), 64'(row_step), 1'b0));
        end
      end
      PH_BACK: begin
        if (row_i != 5'd0) begin
          start_next = 8'(prefix_sub(64'(start_i), 64'(row_back)));
        end else begin
          start_next = 8'd0;
        end
      end
      default: begin
        if (last_term) begin
          start_next = 8'd0;
        end else begin
          start_next = 8'(prefix_add(64'(start_i), 64'(row_step), 1'b0));
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ST_CHECK) begin
      start_i <= 8'd0;
    end else if (state == ST_NEXT) begin
      start_i <= start_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_IDLE;
      phase         <= PH_PRED;
      row_i         <= 5'd0;
      col_j         <= 5'd0;
      set_r         <= 1'b0;
      terms         <= 5'd2;
      pivot_r       <= 5'd16;
      short_r       <= 1'b0;
      exp_t         <= 8'sd0;
      newton_step   <= 2'd0;
      newton_iter   <= 2'd0;
      done          <= 1'b0;
      result        <= 1'b0;
      singular_term <= 5'd0;
      coef_we       <= 1'b0;
      coef_index    <= 4'd0;
      coef_re       <= 24'd0;
      coef_im       <= 24'd0;
      coef_exp      <= 8'd0;
      for (int t = 0; t < 16; t++) begin
        term_shift[t] <= 5'sd0;
      end
    end else begin
      done    <= 1'b0;
      coef_we <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start) begin
            set_r   <= set;
            terms   <= k;
            short_r <= record_short;
            pivot_r <= pivot_shift;
            state   <= ST_CHECK;
          end
        end

        ST_CHECK: begin
          if (short_r) begin
            done          <= 1'b1;
            result        <= 1'b1;
            singular_term <= SHORT_RECORD;
            state         <= ST_IDLE;
          end else begin
            phase <= PH_PRED;
            row_i <= 5'd0;
            col_j <= 5'd0;
            state <= ST_SETUP;
          end
        end

        ST_SETUP: begin
          state <= ST_READ;
        end

        ST_READ: begin
          if (reads_done) begin
            case (job)
              J_PRED:  state <= ST_PRE_RE;
              J_PREC:  state <= ST_PRE_RE;
              J_OUT:   state <= ST_OUT;
              J_DIAG:  state <= ST_PIV_LEN;
              default: state <= ST_FIN_A;
            endcase
          end
        end

        // Exponents s_i and the length of c
        ST_PRE_RE: begin
          state <= state_t'((job == J_PREC) ? ST_PRE_IM : ST_PRE_WAIT);
        end
        ST_PRE_IM: begin
          state <= ST_PRE_WAIT;
        end
        ST_PRE_WAIT: begin
          if (pipes_idle) begin
            state <= ST_PRE_END;
          end
        end
        ST_PRE_END: begin
          if (job == J_PRED) begin
            if (ret_re[39] || rss_len_r == 7'd0) begin
              done          <= 1'b1;
              result        <= 1'b1;
              singular_term <= row_i;
              state         <= ST_IDLE;
            end else begin
              term_shift[row_i[3:0]] <= 5'(($signed({1'b0, rss_len_r}) - 8'sd22) >>> 1);
              state                  <= ST_NEXT;
            end
          end else begin
            state <= ST_NEXT;
          end
        end

        // Coefficient file
        ST_OUT: begin
          coef_we    <= 1'b1;
          coef_index <= row_i[3:0];
          coef_re    <= ret_re[23:0];
          coef_im    <= ret_im[23:0];
          coef_exp   <= 8'(prefix_sub(prefix_sub(64'(exp_t), 64'(shift_i)), 64'd22));
          state      <= ST_NEXT;
        end

        // Round the dot product, multiply by 1/U_ii, round again
        ST_FIN_A:  state <= ST_FIN_A2;
        ST_FIN_A2: state <= ST_FIN_AW;
        ST_FIN_AW: begin
          if (pipes_idle) begin
            state <= ST_FIN_M;
          end
        end
        ST_FIN_M:  state <= ST_FIN_M2;
        ST_FIN_M2: state <= ST_FIN_MW;
        ST_FIN_MW: begin
          if (pipes_idle) begin
            state <= ST_FIN_W;
          end
        end
        ST_FIN_W:  state <= ST_FIN_W2;
        ST_FIN_W2: state <= ST_FIN_WW;
        ST_FIN_WW: begin
          if (pipes_idle) begin
            state <= ST_WRITE;
          end
        end

        // Pivot: sign, length, normalization and test
        ST_PIV_LEN: begin
          state <= ST_PIV_LENW;
        end
        ST_PIV_LENW: begin
          if (pipes_idle) begin
            if (acc_re[ACC_BITS-1] || acc_re == '0 || rss_len_r <= PIVOT_FLOOR) begin
              done          <= 1'b1;
              result        <= 1'b1;
              singular_term <= col_j;
              state         <= ST_IDLE;
            end else begin
              state <= ST_PIV_NORM;
            end
          end
        end
        ST_PIV_NORM: begin
          state <= ST_PIV_NORMW;
        end
        ST_PIV_NORMW: begin
          if (pipes_idle) begin
            state <= ST_PIV_TEST;
          end
        end
        ST_PIV_TEST: begin
          if (pivot_low) begin
            done          <= 1'b1;
            result        <= 1'b1;
            singular_term <= col_j;
            state         <= ST_IDLE;
          end else begin
            newton_step <= 2'd0;
            newton_iter <= 2'd0;
            state       <= ST_NEWTON_MUL;
          end
        end

        // Newton steps y = y (3 - x y^2) / 2
        ST_NEWTON_MUL: begin
          state <= ST_NEWTON_MULW;
        end
        ST_NEWTON_MULW: begin
          if (pipes_idle) begin
            state <= ST_NEWTON_RSS;
          end
        end
        ST_NEWTON_RSS: begin
          state <= ST_NEWTON_RSSW;
        end
        ST_NEWTON_RSSW: begin
          if (pipes_idle) begin
            if (newton_step != 2'd2) begin
              newton_step <= newton_step + 2'd1;
              state       <= ST_NEWTON_MUL;
            end else if (newton_iter != 2'(NEWTON_STEPS - 1)) begin
              newton_step <= 2'd0;
              newton_iter <= newton_iter + 2'd1;
              state       <= ST_NEWTON_MUL;
            end else begin
              state <= ST_WRITE;
            end
          end
        end

        ST_WRITE: begin
          if (issue_state == IS_IDLE) begin
            state <= ST_WRITE_WAIT;
          end
        end
        ST_WRITE_WAIT: begin
          if (solver_grant) begin
            state <= ST_NEXT;
          end
        end

        // Next job
        default: begin
          state <= ST_SETUP;
          case (phase)
            PH_PRED: begin
              row_i <= last_term ? 5'd0 : row_i + 5'd1;
              phase <= phase_t'(last_term ? PH_PREC : PH_PRED);
            end
            PH_PREC: begin
              row_i <= last_term ? 5'd0 : row_i + 5'd1;
              phase <= phase_t'(last_term ? PH_COL : PH_PREC);
              if (last_term) begin
                exp_t <= (top < T_MIN + C_LENGTH) ? T_MIN : 8'(prefix_sub(64'(top), 64'(C_LENGTH)));
              end
            end
            PH_COL: begin
              if (row_i != col_j) begin
                row_i <= row_i + 5'd1;
              end else if (col_j != terms - 5'd1) begin
                row_i <= 5'd0;
                col_j <= col_j + 5'd1;
              end else begin
                row_i <= 5'd0;
                phase <= PH_FWD;
              end
            end
            PH_FWD: begin
              row_i <= last_term ? terms - 5'd1 : row_i + 5'd1;
              phase <= phase_t'(last_term ? PH_BACK : PH_FWD);
            end
            PH_BACK: begin
              if (row_i != 5'd0) begin
                row_i <= row_i - 5'd1;
              end else if (excess != 6'd0) begin
                exp_t <= 8'(prefix_add(64'(exp_t), 64'(excess), 1'b0));
                phase <= PH_FWD;
              end else begin
                phase <= PH_OUT;
              end
            end
            default: begin
              if (last_term) begin
                done   <= 1'b1;
                result <= 1'b0;
                state  <= ST_IDLE;
              end else begin
                row_i <= row_i + 5'd1;
              end
            end
          endcase
        end
      endcase
    end
  end

  assign busy = start | done | (state != ST_IDLE);

endmodule
