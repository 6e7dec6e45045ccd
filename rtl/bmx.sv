// ============================================================================
// bmx.sv : behavioral-model extraction accumulator, block top
// ============================================================================

module bmx
  import bmx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  // Sample stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  bmx_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bmx_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Unit clocks
  // --------------------------------------------------------------------------

  logic             front_clk;
  logic             binner_clk;
  logic             solver_clk;
  logic             regs_clk;
  logic [LANES-1:0] lane_clk;

  logic             stream_busy;
  logic             cordic_busy;
  logic             basis_busy;
  logic             sched_busy;
  logic             binner_busy;
  logic             solver_busy;
  logic             regs_busy;
  logic [LANES-1:0] lane_busy;
  logic             in_reset;

  // Every unit clock runs while the core is in reset, so that the reset
  // takes effect on registers whose unit was idle when it asserted.
  assign in_reset = ~core_rst_n;

  bmx_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (stream_busy | cordic_busy | basis_busy | sched_busy | in_reset),
    .test_mode (test_mode),
    .gclk      (front_clk)
  );

  bmx_clock_gate u_binner_gate (
    .clk       (clk),
    .enable    (binner_busy | in_reset),
    .test_mode (test_mode),
    .gclk      (binner_clk)
  );

  bmx_clock_gate u_solver_gate (
    .clk       (clk),
    .enable    (solver_busy | in_reset),
    .test_mode (test_mode),
    .gclk      (solver_clk)
  );

  bmx_clock_gate u_regs_gate (
    .clk       (clk),
    .enable    (regs_busy | in_reset),
    .test_mode (test_mode),
    .gclk      (regs_clk)
  );

  // --------------------------------------------------------------------------
  // APB bridge and request synchronizer
  // --------------------------------------------------------------------------

  logic        bridge_req;
  logic        req_sync;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;

  // The bridge takes the core reset from the pin through its own
  // synchronizer, so its release does not wait for the core's synchronizer.
  bmx_apb_bridge u_apb_bridge (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (bridge_req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err)
  );

  // On the free-running clock, because the request must wake the registers
  bmx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic                    free_valid;
  logic                    free_set;
  logic                    fe_idle;
  logic                    record_start;
  logic                    start_set;
  logic                    length_error;

  logic                    stream_valid;
  logic                    stream_ready;
  logic [31:0]             stream_x;
  logic [31:0]             stream_y;
  logic                    stream_first;
  logic                    stream_last;
  logic                    stream_set;

  logic                    cordic_valid;
  logic                    cordic_ready;
  logic [23:0]             cordic_x12;
  logic [23:0]             cordic_y12;
  logic [15:0]             cordic_x_mag;
  logic [15:0]             cordic_x_angle;
  logic [15:0]             cordic_y_mag;
  logic [15:0]             cordic_y_angle;
  logic                    cordic_first;
  logic                    cordic_last;
  logic                    cordic_set;
  logic                    cordic_idle;

  logic [4:0]              cfg_k;
  logic [TERMS_MAX*11-1:0] cfg_terms;
  logic [27:0]             cfg_shift;
  logic [3:0]              cfg_bin_shift;
  logic [15:0]             cfg_ref_phase;

  logic                    cur_valid;
  logic [TERMS_MAX*24-1:0] cur_terms;
  logic [23:0]             cur_y;
  logic [4:0]              cur_k;
  logic                    cur_set;
  logic                    cur_first;
  logic                    cur_last;
  logic [5:0]              cur_bin;
  logic [15:0]             cur_ymag;
  logic [15:0]             cur_dphase;
  logic                    cur_release;

  bmx_stream_in u_stream_in (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .free_valid    (free_valid),
    .free_set      (free_set),
    .fe_idle       (fe_idle),
    .record_start  (record_start),
    .record_set    (start_set),
    .length_error  (length_error),
    .out_valid     (stream_valid),
    .out_ready     (stream_ready),
    .out_x         (stream_x),
    .out_y         (stream_y),
    .out_first     (stream_first),
    .out_last      (stream_last),
    .out_set       (stream_set),
    .busy          (stream_busy)
  );

  bmx_cordic u_cordic (
    .clk         (front_clk),
    .rst_n       (core_rst_n),
    .in_valid    (stream_valid),
    .in_ready    (stream_ready),
    .in_x        (stream_x),
    .in_y        (stream_y),
    .in_first    (stream_first),
    .in_last     (stream_last),
    .in_set      (stream_set),
    .out_valid   (cordic_valid),
    .out_ready   (cordic_ready),
    .out_x12     (cordic_x12),
    .out_y12     (cordic_y12),
    .out_x_mag   (cordic_x_mag),
    .out_x_angle (cordic_x_angle),
    .out_y_mag   (cordic_y_mag),
    .out_y_angle (cordic_y_angle),
    .out_first   (cordic_first),
    .out_last    (cordic_last),
    .out_set     (cordic_set),
    .idle        (cordic_idle),
    .busy        (cordic_busy)
  );

  bmx_basis u_basis (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .in_valid      (cordic_valid),
    .in_ready      (cordic_ready),
    .in_x12        (cordic_x12),
    .in_y12        (cordic_y12),
    .in_x_mag      (cordic_x_mag),
    .in_x_angle    (cordic_x_angle),
    .in_y_mag      (cordic_y_mag),
    .in_y_angle    (cordic_y_angle),
    .in_first      (cordic_first),
    .in_last       (cordic_last),
    .in_set        (cordic_set),
    .cordic_idle   (cordic_idle),
    .cfg_k         (cfg_k),
    .cfg_terms     (cfg_terms),
    .cfg_shift     (cfg_shift),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_ref_phase (cfg_ref_phase),
    .cur_valid     (cur_valid),
    .cur_terms     (cur_terms),
    .cur_y         (cur_y),
    .cur_k         (cur_k),
    .cur_set       (cur_set),
    .cur_first     (cur_first),
    .cur_last      (cur_last),
    .cur_bin       (cur_bin),
    .cur_ymag      (cur_ymag),
    .cur_dphase    (cur_dphase),
    .cur_release   (cur_release),
    .fe_idle       (fe_idle),
    .busy          (basis_busy)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [LANES*PACKET_BITS-1:0] bundle;

  logic                         upd_valid;
  logic [1:0]                   upd_kind;
  logic [5:0]                   upd_bin;
  logic [15:0]                  upd_value;
  logic                         acc_valid;
  logic [7:0]                   acc_addr;
  logic                         bin_clear_req;
  logic                         bin_clearing;
  logic                         bin_clear;

  logic                         solver_req;
  lane_packet_t                 solver_packet;
  logic [1:0]                   solver_lane;
  logic                         solver_grant;

  logic                         apb_req;
  logic                         apb_target;
  logic [1:0]                   apb_lane;
  logic                         apb_set;
  logic [7:0]                   apb_addr;
  logic                         apb_grant;

  logic                         sample_issued;
  logic                         sample_set;
  logic                         record_done;
  logic                         done_set;

  bmx_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .busy          (sched_busy),
    .cur_valid     (cur_valid),
    .cur_terms     (cur_terms),
    .cur_y         (cur_y),
    .cur_k         (cur_k),
    .cur_set       (cur_set),
    .cur_first     (cur_first),
    .cur_last      (cur_last),
    .cur_bin       (cur_bin),
    .cur_ymag      (cur_ymag),
    .cur_dphase    (cur_dphase),
    .cur_release   (cur_release),
    .bundle        (bundle),
    .upd_valid     (upd_valid),
    .upd_kind      (upd_kind),
    .upd_bin       (upd_bin),
    .upd_value     (upd_value),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .bin_clear_req (bin_clear_req),
    .bin_clearing  (bin_clearing),
    .bin_clear     (bin_clear),
    .solver_busy   (solver_busy),
    .solver_req    (solver_req),
    .solver_packet (solver_packet),
    .solver_lane   (solver_lane),
    .solver_grant  (solver_grant),
    .apb_req       (apb_req),
    .apb_target    (apb_target),
    .apb_lane      (apb_lane),
    .apb_set       (apb_set),
    .apb_addr      (apb_addr),
    .apb_grant     (apb_grant),
    .sample_issued (sample_issued),
    .sample_set    (sample_set),
    .record_done   (record_done),
    .record_set    (done_set)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            rd_valid;
  logic [LANES-1:0]            rd_owner;
  logic [LANES*2*SUM_BITS-1:0] rd_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int IN_BITS  = (LANES - i) * PACKET_BITS;
    localparam int OUT_BITS = (LANES - i > 1) ? (LANES - i - 1) * PACKET_BITS : 1;

    logic [IN_BITS-1:0]  bundle_in;
    logic [OUT_BITS-1:0] bundle_out;

    // Each lane passes the packets of the lanes after it one register on
    if (i == 0) begin : g_head
      assign bundle_in = bundle;
    end else begin : g_chain
      assign bundle_in = g_lane[i-1].bundle_out;
    end

    bmx_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_busy[i] | in_reset),
      .test_mode (test_mode),
      .gclk      (lane_clk[i])
    );

    bmx_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk        (lane_clk[i]),
      .rst_n      (core_rst_n),
      .bundle_in  (bundle_in),
      .bundle_out (bundle_out),
      .rd_valid   (rd_valid[i]),
      .rd_owner   (rd_owner[i]),
      .rd_data    (rd_data[i*2*SUM_BITS +: 2*SUM_BITS]),
      .busy       (lane_busy[i])
    );
  end

  // The last lane's output is a one-bit stub driven low
  logic unused_bundle_tail;

  assign unused_bundle_tail = g_lane[LANES-1].bundle_out[0];

  // Read return to the registers; one lane returns at a time
  logic                  lane_rd_valid;
  logic                  lane_rd_owner;
  logic [2*SUM_BITS-1:0] lane_rd_data;

  always_comb begin
    lane_rd_valid = 1'b0;
    lane_rd_owner = 1'b0;
    lane_rd_data  = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_rd_valid = lane_rd_valid | rd_valid[l];
      lane_rd_owner = lane_rd_owner | (rd_valid[l] & rd_owner[l]);
      lane_rd_data  = lane_rd_data | (rd_valid[l] ? rd_data[l*2*SUM_BITS +: 2*SUM_BITS] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Binner
  // --------------------------------------------------------------------------

  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic [63:0] bin_valid;
  logic        bin_overflow;

  bmx_binner u_binner (
    .clk       (binner_clk),
    .rst_n     (core_rst_n),
    .upd_valid (upd_valid),
    .upd_kind  (upd_kind),
    .upd_bin   (upd_bin),
    .upd_value (upd_value),
    .acc_valid (acc_valid),
    .acc_addr  (acc_addr),
    .clear     (bin_clear),
    .rd_valid  (bin_rd_valid),
    .rd_data   (bin_rd_data),
    .bin_valid (bin_valid),
    .overflow  (bin_overflow),
    .busy      (binner_busy)
  );

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  logic        solver_start;
  logic        solver_set;
  logic [4:0]  solver_k;
  logic [16:0] solver_count;
  logic [4:0]  solver_pivot_shift;
  logic        solver_done;
  logic        solver_result;
  logic [4:0]  solver_singular_term;
  logic        coef_we;
  logic [3:0]  coef_index;
  logic [23:0] coef_re;
  logic [23:0] coef_im;
  logic [7:0]  coef_exp;

  bmx_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk           (solver_clk),
    .rst_n         (core_rst_n),
    .busy          (solver_busy),
    .start         (solver_start),
    .set           (solver_set),
    .k             (solver_k),
    .count         (solver_count),
    .pivot_shift   (solver_pivot_shift),
    .done          (solver_done),
    .result        (solver_result),
    .singular_term (solver_singular_term),
    .coef_we       (coef_we),
    .coef_index    (coef_index),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .coef_exp      (coef_exp),
    .solver_req    (solver_req),
    .solver_packet (solver_packet),
    .solver_lane   (solver_lane),
    .solver_grant  (solver_grant),
    .rd_valid      (rd_valid),
    .rd_owner      (rd_owner),
    .rd_data       (rd_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  bmx_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (regs_clk),
    .rst_n                (core_rst_n),
    .busy                 (regs_busy),
    .req                  (req_sync),
    .req_addr             (req_addr),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .ack_err              (ack_err),
    .free_valid           (free_valid),
    .free_set             (free_set),
    .record_start         (record_start),
    .record_set           (start_set),
    .length_error         (length_error),
    .cfg_k                (cfg_k),
    .cfg_terms            (cfg_terms),
    .cfg_shift            (cfg_shift),
    .cfg_bin_shift        (cfg_bin_shift),
    .cfg_ref_phase        (cfg_ref_phase),
    .sample_issued        (sample_issued),
    .sample_set           (sample_set),
    .record_done          (record_done),
    .done_set             (done_set),
    .bin_clear_req        (bin_clear_req),
    .bin_clearing         (bin_clearing),
    .apb_req              (apb_req),
    .apb_target           (apb_target),
    .apb_lane             (apb_lane),
    .apb_set              (apb_set),
    .apb_addr             (apb_addr),
    .apb_grant            (apb_grant),
    .lane_rd_valid        (lane_rd_valid),
    .lane_rd_owner        (lane_rd_owner),
    .lane_rd_data         (lane_rd_data),
    .bin_rd_valid         (bin_rd_valid),
    .bin_rd_data          (bin_rd_data),
    .bin_valid            (bin_valid),
    .bin_overflow         (bin_overflow),
    .solver_start         (solver_start),
    .solver_set           (solver_set),
    .solver_k             (solver_k),
    .solver_count         (solver_count),
    .solver_pivot_shift   (solver_pivot_shift),
    .solver_done          (solver_done),
    .solver_result        (solver_result),
    .solver_singular_term (solver_singular_term),
    .coef_we              (coef_we),
    .coef_index           (coef_index),
    .coef_re              (coef_re),
    .coef_im              (coef_im),
    .coef_exp             (coef_exp),
    .irq                  (irq)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout flow
  logic [8:0] unused_scan;

  assign unused_scan = {scan_en, scan_in};
  assign scan_out    = '0;

endmodule
