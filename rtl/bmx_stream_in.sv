// ============================================================================
// bmx_stream_in.sv : sample stream skid buffer and record framing
// ============================================================================

module bmx_stream_in
  import bmx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Record sets and front end state
  input  logic        free_valid,
  input  logic        free_set,
  input  logic        fe_idle,
  output logic        record_start,
  output logic        record_set,
  output logic        length_error,

  // Samples to the CORDIC
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_x,
  output logic [31:0] out_y,
  output logic        out_first,
  output logic        out_last,
  output logic        out_set,

  output logic        busy
);

  localparam logic [14:0] INDEX_LAST = 15'(RECORD_MAX - 1);

  // Buffer entry: {set, last, first, response, stimulus}
  typedef struct packed {
    logic        set;
    logic        last;
    logic        first;
    logic [31:0] y;
    logic [31:0] x;
  } entry_t;

  logic        ready_q;
  logic        ready_d;
  logic        in_record_q;
  logic        in_record_d;
  logic        dropping_q;
  logic        dropping_d;
  logic [14:0] count_q;
  logic        set_q;
  logic        start_pulse_q;
  logic        error_pulse_q;

  logic        main_valid_q;
  logic        main_valid_d;
  entry_t      main_q;
  logic        skid_valid_q;
  logic        skid_valid_d;
  entry_t      skid_q;

  logic        accept;
  logic        start_beat;
  logic [14:0] index;
  logic        at_limit;
  logic        push;
  logic        main_free;
  logic        start_ok;
  entry_t      incoming;

  // ==========================================================================
  // Record framing
  // ==========================================================================

  assign accept     = s_axis_tvalid & ready_q;
  assign start_beat = ~in_record_q & ~dropping_q;
  assign index      = in_record_q ? count_q : 15'd0;
  assign at_limit   = index == INDEX_LAST;
  assign push       = accept & ~dropping_q;

  assign incoming.set   = start_beat ? free_set : set_q;
  assign incoming.last  = s_axis_tlast | at_limit;
  assign incoming.first = start_beat;
  assign incoming.y     = s_axis_tdata[63:32];
  assign incoming.x     = s_axis_tdata[31:0];

  // A record closed at its length limit drops beats up to and with tlast
  always_comb begin
    in_record_d = in_record_q;
    dropping_d  = dropping_q;
    if (accept & dropping_q) begin
      dropping_d = ~s_axis_tlast;
    end
    if (push) begin
      in_record_d = ~incoming.last;
      dropping_d  = at_limit & ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record_q   <= 1'b0;
      dropping_q    <= 1'b0;
      start_pulse_q <= 1'b0;
      error_pulse_q <= 1'b0;
    end else begin
      in_record_q   <= in_record_d;
      dropping_q    <= dropping_d;
      start_pulse_q <= push & start_beat;
      error_pulse_q <= push & at_limit & ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      count_q <= index + 15'd1;
    end
    if (push & start_beat) begin
      set_q <= free_set;
    end
  end

  assign record_start = start_pulse_q;
  assign record_set   = set_q;
  assign length_error = error_pulse_q;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  assign main_free = ~main_valid_q | out_ready;

  always_comb begin
    main_valid_d = main_valid_q;
    skid_valid_d = skid_valid_q;
    if (main_free) begin
      main_valid_d = skid_valid_q | push;
      skid_valid_d = 1'b0;
    end else if (push) begin
      skid_valid_d = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : incoming;
    end
    if (push & ~main_free) begin
      skid_q <= incoming;
    end
  end

  assign out_valid = main_valid_q;
  assign out_x     = main_q.x;
  assign out_y     = main_q.y;
  assign out_first = main_q.first;
  assign out_last  = main_q.last;
  assign out_set   = main_q.set;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // A first beat waits until both buffers and the rest of the front end are
  // empty, so that no sample of the last record sees the new configuration.
  // Nothing can enter the front end while the buffers are empty, so fe_idle
  // and free_valid still hold in the cycle that ready is high.
  assign start_ok = free_valid & fe_idle & ~main_valid_q & ~skid_valid_q & ~push;
  assign ready_d  = ~skid_valid_d & (in_record_d | dropping_d | start_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign s_axis_tready = ready_q;

  // With the other busy terms low, no beat is offered or held, so ready_d
  // reduces to ready_idle. Comparing with it keeps the stall chain of the
  // front end out of the clock gate enable.
  logic ready_idle;

  assign ready_idle = in_record_q | dropping_q | (free_valid & fe_idle);
  assign busy       = s_axis_tvalid | main_valid_q | skid_valid_q | start_pulse_q | error_pulse_q | (ready_idle ^ ready_q);

endmodule
