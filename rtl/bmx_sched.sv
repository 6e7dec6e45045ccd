// ============================================================================
// bmx_sched.sv : update walk, lane bundle and shared-cycle slots
// ============================================================================

module bmx_sched
  import bmx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         busy,

  input  logic                         cur_valid,
  input  logic [TERMS_MAX*24-1:0]      cur_terms,
  input  logic [23:0]                  cur_y,
  input  logic [4:0]                   cur_k,
  input  logic                         cur_set,
  input  logic                         cur_first,
  input  logic                         cur_last,
  input  logic [5:0]                   cur_bin,
  input  logic [15:0]                  cur_ymag,
  input  logic [15:0]                  cur_dphase,
  output logic                         cur_release,

  output logic [LANES*PACKET_BITS-1:0] bundle,

  output logic                         upd_valid,
  output logic [1:0]                   upd_kind,
  output logic [5:0]                   upd_bin,
  output logic [15:0]                  upd_value,
  output logic                         acc_valid,
  output logic [7:0]                   acc_addr,

  input  logic                         bin_clear_req,
  output logic                         bin_clearing,
  output logic                         bin_clear,

  input  logic                         solver_busy,
  input  logic                         solver_req,
  input  lane_packet_t                 solver_packet,
  input  logic [1:0]                   solver_lane,
  output logic                         solver_grant,

  input  logic                         apb_req,
  input  logic                         apb_target,
  input  logic [1:0]                   apb_lane,
  input  logic                         apb_set,
  input  logic [7:0]                   apb_addr,
  output logic                         apb_grant,

  output logic                         sample_issued,
  output logic                         sample_set,
  output logic                         record_done,
  output logic                         record_set
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Cycles from the bundle register to the last lane's write, plus two of margin
  localparam int DONE_DELAY  = LANES + 8;
  // Cycles after the last binner update before the valid bits may be cleared
  localparam int DRAIN_LIMIT = 6;

  // Index of the last issue cycle of a sample, by term count
  function automatic logic [6:0] last_cycle_of(input int k);
    int updates;
    int cycles;
    updates = k * (k + 3) / 2;
    cycles  = (updates + LANES - 1) / LANES;
    if (cycles < 3) begin
      cycles = 3;
    end
    return 7'(cycles - 1);
  endfunction

  // The table is one flat vector, entry k at bits 7k+6:7k, because Icarus
  // rejects array parameters and functions that return arrays.
  function automatic logic [32*7-1:0] last_table();
    logic [32*7-1:0] table_out;
    for (int k = 0; k < 32; k++) begin
      table_out[7*k +: 7] = last_cycle_of((k < 2) ? 2 : ((k > TERMS_MAX) ? TERMS_MAX : k));
    end
    return table_out;
  endfunction

  localparam logic [32*7-1:0] LAST_CYCLE = last_table();

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // The wait count restarts at each slot and rests at 0, so slots are four or
  // more cycles apart and fall on every fourth cycle while the solver runs.
  logic [1:0] slot_wait;
  logic       slot_open;
  logic       slot_cycle;

  assign slot_open    = (slot_wait == 2'd0);
  assign slot_cycle   = slot_open & (solver_busy | apb_req);
  assign apb_grant    = slot_open & apb_req;
  assign solver_grant = slot_open & solver_busy & solver_req & ~apb_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_wait <= 2'd0;
    end else if (slot_cycle) begin
      slot_wait <= 2'd3;
    end else if (!slot_open) begin
      slot_wait <= slot_wait - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------

  logic [6:0] walk_cycle;
  logic       walk_active;
  logic       walk_last;
  logic       clear_pending;
  logic       hold;
  logic       issue;
  logic       binner_issue;

  assign hold         = clear_pending & ~walk_active;
  assign issue        = cur_valid & ~slot_cycle & ~hold;
  assign binner_issue = issue & (walk_cycle < 7'd3);
  assign cur_release  = issue & walk_last;

  // --------------------------------------------------------------------------
  // Update walk
  // --------------------------------------------------------------------------

  // Each lane keeps its own (i, j) one cycle ahead of the operand mux and
  // steps LANES updates per issue cycle. Rows hold two or more updates, so a
  // step crosses at most one row end inside the sample.
  logic [4:0]       lane_i    [LANES];
  logic [4:0]       lane_j    [LANES];
  logic             lane_valid[LANES];

  logic [5:0]       step_j    [LANES];
  logic             step_wrap [LANES];
  logic [4:0]       next_i    [LANES];
  logic [4:0]       next_j    [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_walk
    assign step_j[l]    = {1'b0, lane_j[l]} + 6'(LANES);
    assign step_wrap[l] = (step_j[l] > {1'b0, cur_k});
    assign next_i[l]    = step_wrap[l] ? lane_i[l] + 5'd1 : lane_i[l];
    assign next_j[l]    = step_wrap[l] ? 5'(step_j[l] + {1'b0, lane_i[l]} - {1'b0, cur_k}) : 5'(step_j[l]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_i[l]     <= 5'd0;
        lane_j[l]     <= 5'(l);
        lane_valid[l] <= 1'b1;
      end else if (issue) begin
        if (walk_last) begin
          lane_i[l]     <= 5'd0;
          lane_j[l]     <= 5'(l);
          lane_valid[l] <= 1'b1;
        end else begin
          lane_i[l]     <= next_i[l];
          lane_j[l]     <= next_j[l];
          lane_valid[l] <= lane_valid[l] & (next_i[l] < cur_k) & (next_j[l] <= cur_k);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_cycle  <= 7'd0;
      walk_active <= 1'b0;
      walk_last   <= 1'b0;
    end else if (issue) begin
      if (walk_last) begin
        walk_cycle  <= 7'd0;
        walk_active <= 1'b0;
        walk_last   <= 1'b0;
      end else begin
        walk_cycle  <= walk_cycle + 7'd1;
        walk_active <= 1'b1;
        walk_last   <= (walk_cycle + 7'd1 == LAST_CYCLE[7*cur_k +: 7]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access packet
  // --------------------------------------------------------------------------

  lane_packet_t access;
  logic [1:0]   access_lane;
  logic         access_to_lanes;

  always_comb begin
    access       = solver_packet;
    access.op    = OP_ACCESS;
    access.owner = 1'b0;
    if (apb_req) begin
      access.set   = apb_set;
      access.addr  = apb_addr[6:0];
      access.rd    = 1'b1;
      access.wr    = 1'b0;
      access.owner = 1'b1;
    end
  end

  assign access_lane     = apb_req ? apb_lane : solver_lane;
  assign access_to_lanes = (apb_grant & ~apb_target) | solver_grant;

  // --------------------------------------------------------------------------
  // Operand mux and bundle register
  // --------------------------------------------------------------------------

  lane_op_t     packet_op  [LANES];
  lane_packet_t packet_body[LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [23:0]  operand_a;
    logic [23:0]  operand_b;
    lane_packet_t packet_next;

    assign operand_a = cur_terms[24*lane_i[l][3:0] +: 24];
    // Column K stands for the cross-vector, so b is the response there
    assign operand_b = (lane_j[l] == cur_k) ? cur_y : cur_terms[24*lane_j[l][3:0] +: 24];

    always_comb begin
      packet_next       = access;
      packet_next.op    = OP_IDLE;
      packet_next.rd    = 1'b0;
      packet_next.wr    = 1'b0;
      if (slot_cycle) begin
        packet_next.rd = access.rd;
        packet_next.wr = access.wr;
        if (access_to_lanes && access_lane == 2'(l)) begin
          packet_next.op = OP_ACCESS;
        end
      end else begin
        packet_next.set   = cur_set;
        packet_next.addr  = walk_cycle;
        packet_next.first = cur_first;
        packet_next.data  = {operand_b, operand_a};
        if (issue && lane_valid[l]) begin
          packet_next.op = OP_ACC;
        end
      end
    end

    // Only the op field is reset; the rest is qualified by it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_op[l] <= OP_IDLE;
      end else begin
        packet_op[l] <= packet_next.op;
      end
    end

    always_ff @(posedge clk) begin
      packet_body[l] <= packet_next;
    end

    lane_packet_t packet_out;

    always_comb begin
      packet_out    = packet_body[l];
      packet_out.op = packet_op[l];
    end

    assign bundle[PACKET_BITS*l +: PACKET_BITS] = PACKET_BITS'(packet_out);
  end

  // --------------------------------------------------------------------------
  // Binner update and access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      upd_valid <= binner_issue;
      acc_valid <= apb_grant & apb_target;
    end
  end

  always_ff @(posedge clk) begin
    upd_kind  <= walk_cycle[1:0];
    upd_bin   <= cur_bin;
    upd_value <= walk_cycle[1] ? cur_dphase : cur_ymag;
    acc_addr  <= apb_addr;
  end

  // --------------------------------------------------------------------------
  // Binner clear
  // --------------------------------------------------------------------------

  logic [2:0] drain_count;
  logic       clear_fire;

  assign clear_fire   = hold & (drain_count == 3'd0);
  assign bin_clearing = clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count   <= 3'd0;
      clear_pending <= 1'b0;
      bin_clear     <= 1'b0;
    end else begin
      if (binner_issue) begin
        drain_count <= 3'(DRAIN_LIMIT);
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      clear_pending <= bin_clear_req | (clear_pending & ~clear_fire);
      bin_clear     <= clear_fire;
    end
  end

  // --------------------------------------------------------------------------
  // Record progress
  // --------------------------------------------------------------------------

  logic [DONE_DELAY-1:0] done_valid;
  logic [DONE_DELAY-1:0] done_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_issued <= 1'b0;
      done_valid    <= '0;
    end else begin
      sample_issued <= issue & ~walk_active;
      done_valid    <= {done_valid[DONE_DELAY-2:0], cur_release & cur_last};
    end
  end

  always_ff @(posedge clk) begin
    sample_set <= cur_set;
    done_set   <= {done_set[DONE_DELAY-2:0], cur_set};
  end

  assign record_done = done_valid[DONE_DELAY-1];
  assign record_set  = done_set[DONE_DELAY-1];

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  logic bundle_active;

  always_comb begin
    bundle_active = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      bundle_active = bundle_active | (packet_op[l] != OP_IDLE);
    end
  end

  // The slot counter keeps the clock until it rests, so a later request is
  // not held back by a count frozen behind the clock gate.
  assign busy = cur_valid | solver_busy | solver_req | apb_req | bin_clear_req | clear_pending
              | bin_clear | ~slot_open | bundle_active | upd_valid | acc_valid | sample_issued
              | (|done_valid);

endmodule
