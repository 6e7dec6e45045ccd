// ============================================================================
// bmx_regs.sv : register map, record sets and coefficient file
// ============================================================================

module bmx_regs
  import bmx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     busy,

  // APB handshake, request already synchronized
  input  logic                     req,
  input  logic [9:0]               req_addr,
  input  logic                     req_write,
  input  logic [31:0]              req_wdata,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     ack_err,

  // Stream input
  output logic                     free_valid,
  output logic                     free_set,
  input  logic                     record_start,
  input  logic                     record_set,
  input  logic                     length_error,

  // Record configuration
  output logic [4:0]               cfg_k,
  output logic [TERMS_MAX*11-1:0]  cfg_terms,
  output logic [27:0]              cfg_shift,
  output logic [3:0]               cfg_bin_shift,
  output logic [15:0]              cfg_ref_phase,

  // Scheduler
  input  logic                     sample_issued,
  input  logic                     sample_set,
  input  logic                     record_done,
  input  logic                     done_set,
  output logic                     bin_clear_req,
  input  logic                     bin_clearing,
  output logic                     apb_req,
  output logic                     apb_target,
  output logic [1:0]               apb_lane,
  output logic                     apb_set,
  output logic [7:0]               apb_addr,
  input  logic                     apb_grant,

  // Read return of the lanes and the binner
  input  logic                     lane_rd_valid,
  input  logic                     lane_rd_owner,
  input  logic [2*SUM_BITS-1:0]    lane_rd_data,
  input  logic                     bin_rd_valid,
  input  logic [31:0]              bin_rd_data,
  input  logic [63:0]              bin_valid,
  input  logic                     bin_overflow,

  // Solver
  output logic                     solver_start,
  output logic                     solver_set,
  output logic [4:0]               solver_k,
  output logic [16:0]              solver_count,
  output logic [4:0]               solver_pivot_shift,
  input  logic                     solver_done,
  input  logic                     solver_result,
  input  logic [4:0]               solver_singular_term,
  input  logic                     coef_we,
  input  logic [3:0]               coef_index,
  input  logic [23:0]              coef_re,
  input  logic [23:0]              coef_im,
  input  logic [7:0]               coef_exp,

  output logic                     irq
);

  localparam logic [31:0] BLOCK_ID = 32'h424D_5801;

  // Word offsets (byte offset divided by 4)
  localparam logic [9:0] WORD_COEF   = 10'h040;
  localparam logic [9:0] WORD_BINNER = 10'h080;
  localparam logic [9:0] WORD_GAP    = 10'h140;
  localparam logic [9:0] WORD_WINDOW = 10'h180;
  localparam logic [9:0] WORD_END    = 10'h3E0;

  localparam logic [5:0] REG_ID         = 6'h00;
  localparam logic [5:0] REG_CTRL       = 6'h01;
  localparam logic [5:0] REG_CMD        = 6'h02;
  localparam logic [5:0] REG_STATUS     = 6'h03;
  localparam logic [5:0] REG_FLAGS      = 6'h04;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] REG_NTERMS     = 6'h06;
  localparam logic [5:0] REG_SHIFT      = 6'h07;
  localparam logic [5:0] REG_PIVOT      = 6'h08;
  localparam logic [5:0] REG_BIN_CFG    = 6'h09;
  localparam logic [5:0] REG_REF_PHASE  = 6'h0A;
  localparam logic [5:0] REG_SET_COUNT0 = 6'h0B;
  localparam logic [5:0] REG_SET_COUNT1 = 6'h0C;
  localparam logic [5:0] REG_BIN_VALID0 = 6'h0D;
  localparam logic [5:0] REG_BIN_VALID1 = 6'h0E;

  localparam int FLAG_SOLVED       = 0;
  localparam int FLAG_SINGULAR     = 1;
  localparam int FLAG_LENGTH_ERROR = 2;
  localparam int FLAG_COEF_OVERRUN = 3;
  localparam int FLAG_BIN_OVERFLOW = 4;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic              auto_solve;
  logic              window_set;
  logic [4:0]        flags;
  logic              coef_valid;
  logic [4:0]        irq_enable;
  logic [4:0]        nterms;
  logic [27:0]       shift;
  logic [4:0]        pivot;
  logic [3:0]        bin_cfg;
  logic [15:0]       ref_phase;
  logic [8:0]        term [TERMS_MAX];
  logic              last_set;
  logic [4:0]        singular_term;

  set_state_t        set_state [2];
  logic [1:0]        solve_pending;
  logic [4:0]        set_k     [2];
  logic [16:0]       set_count [2];
  logic              solving;

  logic [23:0]       coef_re_file  [TERMS_MAX];
  logic [23:0]       coef_im_file  [TERMS_MAX];
  logic [7:0]        coef_exp_file [TERMS_MAX];
  logic [4:0]        coef_k;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACCESS_IDLE   = 3'd0,
    ACCESS_DECODE = 3'd1,
    ACCESS_SETUP  = 3'd2,
    ACCESS_GRANT  = 3'd3,
    ACCESS_DATA   = 3'd4
  } access_state_t;

  access_state_t access_state;
  logic          start;
  logic          accept;

  logic          in_control;
  logic          in_coef;
  logic          in_binner;
  logic          in_window;
  logic [5:0]    reg_index;
  logic [7:0]    sum_index;
  logic [7:0]    binner_word;
  logic [3:0]    coef_term;
  logic [9:0]    window_sums;
  logic          window_held;

  // The address is decoded in the cycle after the request is seen and the
  // access is made in the next one. This keeps the bridge's held registers
  // off the read multiplexer, and their bound of one core period is met.
  assign start  = req & ~ack & (access_state == ACCESS_IDLE);
  assign accept = req & (access_state == ACCESS_DECODE);

  // Address decode, registered
  logic       in_control_r;
  logic       in_coef_r;
  logic       in_binner_r;
  logic       in_window_r;
  logic       in_sums_r;
  logic [1:0] word_r;
  logic       write_r;
  logic       range_error;
  logic       range_error_r;

  always_ff @(posedge clk) begin
    if (start) begin
      in_control_r  <= req_addr < WORD_COEF;
      in_coef_r     <= (req_addr >= WORD_COEF) & (req_addr < WORD_BINNER);
      in_binner_r   <= (req_addr >= WORD_BINNER) & (req_addr < WORD_GAP);
      in_window_r   <= (req_addr >= WORD_WINDOW) & (req_addr < WORD_END);
      in_sums_r     <= {2'b00, 8'(req_addr[9:2] - WORD_WINDOW[9:2])} < window_sums;
      reg_index     <= req_addr[5:0];
      binner_word   <= 8'(req_addr - WORD_BINNER);
      sum_index     <= 8'(req_addr[9:2] - WORD_WINDOW[9:2]);
      word_r        <= req_addr[1:0];
      write_r       <= req_write;
      range_error_r <= range_error;
    end
  end

  assign in_control = in_control_r;
  assign in_coef    = in_coef_r;
  assign in_binner  = in_binner_r;
  assign in_window  = in_window_r;
  assign coef_term  = reg_index[5:2];

  // U(K) = K(K+3)/2 sums in the set that the window reads. It is registered
  // every cycle, since K and WINDOW_SET cannot change between a request and
  // its decode.
  logic [9:0] window_k;

  assign window_k = 10'(set_k[window_set]);

  always_ff @(posedge clk) begin
    window_sums <= (window_k * (window_k + 10'd3)) >> 1;
  end

  assign window_held = set_state[window_set] == SET_HELD;

  // --------------------------------------------------------------------------
  // Read value and error
  // --------------------------------------------------------------------------

  logic [31:0] control_value;
  logic        control_mapped;
  logic        control_writable;
  logic [31:0] coef_value;
  logic [31:0] status_value;
  logic        slot_read;
  logic [31:0] access_value;
  logic        access_error;

  always_comb begin
    status_value        = '0;
    status_value[2:0]   = set_state[0];
    status_value[6:4]   = set_state[1];
    status_value[8]     = solving;
    status_value[9]     = coef_valid;
    status_value[10]    = bin_clearing;
    status_value[12]    = last_set;
    status_value[20:16] = singular_term;
  end

  always_comb begin
    control_value    = '0;
    control_mapped   = 1'b1;
    control_writable = 1'b1;
    if (reg_index[5:4] == 2'b01) begin
      control_value[10:8] = term[reg_index[3:0]][8:6];
      control_value[6:4]  = term[reg_index[3:0]][5:3];
      control_value[2:0]  = term[reg_index[3:0]][2:0];
    end else begin
      case (reg_index)
        REG_ID: begin
          control_value    = BLOCK_ID;
          control_writable = 1'b0;
        end
        REG_CTRL: begin
          control_value[0] = auto_solve;
          control_value[4] = window_set;
        end
        REG_CMD: begin
        end
        REG_STATUS: begin
          control_value    = status_value;
          control_writable = 1'b0;
        end
        REG_FLAGS: begin
          control_value[4:0] = flags;
          control_value[8]   = coef_valid;
        end
        REG_IRQ_ENABLE: begin
          control_value[4:0] = irq_enable;
        end
        REG_NTERMS: begin
          control_value[4:0] = nterms;
        end
        REG_SHIFT: begin
          control_value[27:0] = shift;
        end
        REG_PIVOT: begin
          control_value[4:0] = pivot;
        end
        REG_BIN_CFG: begin
          control_value[3:0] = bin_cfg;
        end
        REG_REF_PHASE: begin
          control_value[15:0] = ref_phase;
        end
        REG_SET_COUNT0: begin
          control_value[16:0] = set_count[0];
          control_writable    = 1'b0;
        end
        REG_SET_COUNT1: begin
          control_value[16:0] = set_count[1];
          control_writable    = 1'b0;
        end
        REG_BIN_VALID0: begin
          control_value    = bin_valid[31:0];
          control_writable = 1'b0;
        end
        REG_BIN_VALID1: begin
          control_value    = bin_valid[63:32];
          control_writable = 1'b0;
        end
        default: begin
          control_mapped   = 1'b0;
          control_writable = 1'b0;
        end
      endcase
    end
  end

  // Terms at or above the K of the last successful solve read as zero, which
  // also stands for the reset value of the file.
  always_comb begin
    coef_value = '0;
    if ({1'b0, coef_term} < coef_k) begin
      case (word_r)
        2'd0:    coef_value = 32'(signed'(coef_re_file[coef_term]));
        2'd1:    coef_value = 32'(signed'(coef_im_file[coef_term]));
        2'd2:    coef_value = 32'(signed'(coef_exp_file[coef_term]));
        default: coef_value = '0;
      endcase
    end
  end

  always_comb begin
    range_error = 1'b0;
    case (req_addr[5:0])
      REG_NTERMS: range_error = (req_wdata[4:0] < 5'd2) | (req_wdata[4:0] > 5'd16);
      REG_PIVOT:  range_error = (req_wdata[4:0] < 5'd1) | (req_wdata[4:0] > 5'd30);
      REG_CMD:    range_error = (req_wdata[0] & req_wdata[1]) | (req_wdata[0] & req_wdata[2])
                              | (req_wdata[1] & req_wdata[2]);
      default:    range_error = 1'b0;
    endcase
  end

  // Window and binner reads wait for a slot, every other access completes
  // in its accept cycle
  assign slot_read = ~write_r & ((in_window & window_held & in_sums_r) | in_binner);

  always_comb begin
    access_value = '0;
    access_error = 1'b0;
    if (write_r) begin
      access_error = ~in_control | ~control_writable | range_error_r;
    end else if (in_control) begin
      access_value = control_value;
      access_error = ~control_mapped;
    end else if (in_coef) begin
      access_value = coef_value;
    end else if (in_window) begin
      access_error = ~window_held;
    end else if (!in_binner) begin
      access_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_ok;
  logic cmd_solve;
  logic cmd_release;
  logic cmd_clear;
  logic cmd_set;

  assign write_ok    = accept & write_r & ~access_error;
  assign cmd_solve   = write_ok & (reg_index == REG_CMD) & req_wdata[0];
  assign cmd_release = write_ok & (reg_index == REG_CMD) & req_wdata[1];
  assign cmd_clear   = write_ok & (reg_index == REG_CMD) & req_wdata[2];
  assign cmd_set     = req_wdata[4];

  logic [3:0] unused_wdata;

  assign unused_wdata = req_wdata[31:28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_solve <= 1'b0;
      window_set <= 1'b0;
      irq_enable <= '0;
      nterms     <= 5'd16;
      shift      <= 28'hBBB_BBBB;
      pivot      <= 5'd16;
      bin_cfg    <= 4'd9;
      ref_phase  <= '0;
      for (int t = 0; t < TERMS_MAX; t++) begin
        term[t] <= {3'(t / 4), 3'(t % 4), 3'(t % 4)};
      end
    end else if (write_ok) begin
      if (reg_index[5:4] == 2'b01) begin
        term[reg_index[3:0]] <= {req_wdata[10:8], req_wdata[6:4], req_wdata[2:0]};
      end
      case (reg_index)
        REG_CTRL: begin
          auto_solve <= req_wdata[0];
          window_set <= req_wdata[4];
        end
        REG_IRQ_ENABLE: irq_enable <= req_wdata[4:0];
        REG_NTERMS:     nterms     <= req_wdata[4:0];
        REG_SHIFT:      shift      <= req_wdata[27:0];
        REG_PIVOT:      pivot      <= req_wdata[4:0];
        REG_BIN_CFG:    bin_cfg    <= req_wdata[3:0];
        REG_REF_PHASE:  ref_phase  <= req_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence and handshake
  // --------------------------------------------------------------------------

  // A request that falls before its read returns was dropped by an APB
  // reset. The read still completes in the lanes, and its data is discarded
  // without an acknowledge, so the next transfer never sees it.
  logic        dropped;
  logic [7:0]  access_index;
  logic [1:0]  access_word;
  logic        return_valid;
  logic [31:0] return_value;

  assign return_valid = apb_target ? bin_rd_valid : (lane_rd_valid & lane_rd_owner);

  always_comb begin
    case (access_word)
      2'd0:    return_value = lane_rd_data[31:0];
      2'd1:    return_value = 32'(signed'(lane_rd_data[39:32]));
      2'd2:    return_value = lane_rd_data[71:40];
      default: return_value = 32'(signed'(lane_rd_data[79:72]));
    endcase
    if (apb_target) begin
      return_value = bin_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack          <= 1'b0;
      dropped      <= 1'b0;
      apb_req      <= 1'b0;
    end else begin
      if (ack && !req) begin
        ack <= 1'b0;
      end
      if (access_state != ACCESS_IDLE && !req) begin
        dropped <= 1'b1;
      end
      case (access_state)
        ACCESS_IDLE: begin
          dropped <= 1'b0;
          if (start) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (!accept) begin
            access_state <= ACCESS_IDLE;
          end else if (slot_read) begin
            access_state <= ACCESS_SETUP;
          end else begin
            access_state <= ACCESS_IDLE;
            ack          <= 1'b1;
          end
        end
        ACCESS_SETUP: begin
          apb_req      <= 1'b1;
          access_state <= ACCESS_GRANT;
        end
        ACCESS_GRANT: begin
          if (apb_grant) begin
            apb_req      <= 1'b0;
            access_state <= ACCESS_DATA;
          end
        end
        ACCESS_DATA: begin
          if (return_valid) begin
            access_state <= ACCESS_IDLE;
            if (!dropped && req) begin
              ack <= 1'b1;
            end
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data and error load only in the cycle the acknowledge rises
  always_ff @(posedge clk) begin
    if (accept && !slot_read) begin
      ack_rdata <= access_value;
      ack_err   <= access_error;
    end
    if (access_state == ACCESS_DATA && return_valid && !dropped && req) begin
      ack_rdata <= return_value;
      ack_err   <= 1'b0;
    end
  end

  // Slot request fields
  always_ff @(posedge clk) begin
    if (accept) begin
      apb_target   <= in_binner;
      apb_set      <= window_set;
      access_index <= in_binner ? binner_word : sum_index;
      access_word  <= word_r;
    end
    if (access_state == ACCESS_SETUP) begin
      if (apb_target) begin
        apb_lane <= '0;
        apb_addr <= access_index;
      end else begin
        apb_lane <= 2'(access_index % 8'(LANES));
        apb_addr <= access_index / 8'(LANES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record sets
  // --------------------------------------------------------------------------

  logic [1:0] waiting;
  logic [1:0] launch;
  logic [1:0] release_set;

  for (genvar s = 0; s < 2; s++) begin : g_wait
    assign waiting[s]     = ((set_state[s] == SET_FULL) & auto_solve)
                          | ((set_state[s] == SET_HELD) & solve_pending[s]);
    assign release_set[s] = cmd_release & (cmd_set == 1'(s)) & (set_state[s] == SET_HELD);
  end

  // A set waits only while the solver is busy with the other one, so two
  // waiting sets can only have started in the same cycle, and set 0 goes first
  assign launch[0] = waiting[0] & ~solving & ~release_set[0];
  assign launch[1] = waiting[1] & ~solving & ~release_set[1] & ~launch[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state[0]  <= SET_FREE;
      set_state[1]  <= SET_FREE;
      solve_pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (set_state[s])
          SET_FREE: begin
            if (record_start && record_set == 1'(s)) begin
              set_state[s] <= SET_ACCUM;
            end
          end
          SET_ACCUM: begin
            if (record_done && done_set == 1'(s)) begin
              set_state[s] <= SET_FULL;
            end
          end
          SET_FULL: begin
            if (launch[s]) begin
              set_state[s] <= SET_SOLVE;
            end else if (!auto_solve) begin
              set_state[s] <= SET_HELD;
            end
          end
          SET_SOLVE: begin
            if (solver_done) begin
              set_state[s] <= SET_FREE;
            end
          end
          SET_HELD: begin
            if (release_set[s]) begin
              set_state[s]     <= SET_FREE;
              solve_pending[s] <= 1'b0;
            end else if (launch[s]) begin
              set_state[s]     <= SET_SOLVE;
              solve_pending[s] <= 1'b0;
            end else if (cmd_solve && cmd_set == 1'(s)) begin
              solve_pending[s] <= 1'b1;
            end
          end
          default: begin
            set_state[s] <= SET_FREE;
          end
        endcase
      end
    end
  end

  assign free_valid = (set_state[0] == SET_FREE) | (set_state[1] == SET_FREE);
  assign free_set   = set_state[0] != SET_FREE;

  // Record K and sample counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        set_k[s]     <= 5'd16;
        set_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (record_start && record_set == 1'(s)) begin
          set_k[s]     <= nterms;
          set_count[s] <= '0;
        end else if (sample_issued && sample_set == 1'(s)) begin
          set_count[s] <= set_count[s] + 17'd1;
        end
      end
    end
  end

  // Configuration snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k         <= 5'd16;
      cfg_shift     <= 28'hBBB_BBBB;
      cfg_bin_shift <= 4'd9;
      cfg_ref_phase <= '0;
      for (int t = 0; t < TERMS_MAX; t++) begin
        cfg_terms[11*t +: 11] <= {3'(t / 4), 1'b0, 3'(t % 4), 1'b0, 3'(t % 4)};
      end
    end else if (record_start) begin
      cfg_k         <= nterms;
      cfg_shift     <= shift;
      cfg_bin_shift <= bin_cfg;
      cfg_ref_phase <= ref_phase;
      for (int t = 0; t < TERMS_MAX; t++) begin
        cfg_terms[11*t +: 11] <= {term[t][8:6], 1'b0, term[t][5:3], 1'b0, term[t][2:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  logic solve_success;

  assign solve_success = solver_done & ~solver_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving            <= 1'b0;
      solver_start       <= 1'b0;
      solver_set         <= 1'b0;
      solver_k           <= 5'd16;
      solver_count       <= '0;
      solver_pivot_shift <= 5'd16;
      last_set           <= 1'b0;
      singular_term      <= '0;
      coef_k             <= '0;
    end else begin
      solver_start <= |launch;
      if (|launch) begin
        solving            <= 1'b1;
        solver_set         <= launch[1];
        solver_k           <= set_k[launch[1]];
        solver_count       <= set_count[launch[1]];
        solver_pivot_shift <= pivot;
      end
      if (solver_done) begin
        solving  <= 1'b0;
        last_set <= solver_set;
        if (solver_result) begin
          singular_term <= solver_singular_term;
        end else begin
          coef_k <= solver_k;
        end
      end
    end
  end

  // No reset, since coef_k hides every term until a solve writes it
  always_ff @(posedge clk) begin
    if (coef_we) begin
      coef_re_file[coef_index]  <= coef_re;
      coef_im_file[coef_index]  <= coef_im;
      coef_exp_file[coef_index] <= coef_exp;
    end
  end

  // --------------------------------------------------------------------------
  // Flags and interrupt
  // --------------------------------------------------------------------------

  logic [4:0] flag_set;
  logic [4:0] flag_clear;
  logic       flags_write;

  assign flags_write = write_ok & (reg_index == REG_FLAGS);
  assign flag_clear  = flags_write ? req_wdata[4:0] : 5'd0;

  always_comb begin
    flag_set                    = '0;
    flag_set[FLAG_SOLVED]       = solve_success;
    flag_set[FLAG_SINGULAR]     = solver_done & solver_result;
    flag_set[FLAG_LENGTH_ERROR] = length_error;
    flag_set[FLAG_COEF_OVERRUN] = solve_success & coef_valid;
    flag_set[FLAG_BIN_OVERFLOW] = bin_overflow;
  end

  // A flag that sets in the cycle of its clear stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags         <= '0;
      coef_valid    <= 1'b0;
      irq           <= 1'b0;
      bin_clear_req <= 1'b0;
    end else begin
      flags         <= (flags & ~flag_clear) | flag_set;
      coef_valid    <= (coef_valid & ~(flags_write & req_wdata[8])) | solve_success;
      irq           <= |(flags & irq_enable);
      bin_clear_req <= cmd_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  logic set_moving;

  always_comb begin
    set_moving = 1'b0;
    for (int s = 0; s < 2; s++) begin
      set_moving = set_moving | ((set_state[s] == SET_FULL) & ~auto_solve) | (waiting[s] & ~solving);
    end
  end

  assign busy = req | ack | (access_state != ACCESS_IDLE) | set_moving | solver_start | bin_clear_req
              | (irq != |(flags & irq_enable)) | record_start | record_done | sample_issued
              | length_error | bin_overflow | solver_done | coef_we;

endmodule
