// ============================================================================
// netlist.v : two scan chains, the second missing a link
// ============================================================================

module bmx (clk,
    rst_n,
    apb_pclk,
    apb_presetn,
    test_mode,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input apb_pclk;
 input apb_presetn;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire scan_enable;
 wire \u_apb.data [1:0];
 wire lockup_q;
 wire [2:0] core_q;
 wire [2:0] lane_q;

 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
 sky130_fd_sc_hd__buf_2 scan_en_buffer_0 (.A(scan_en),
    .X(scan_enable));
 sky130_fd_sc_hd__sdlclkp_4 u_gate (.CLK(clk),
    .GATE(1'b0),
    .SCE(test_mode),
    .GCLK(gated_clk));

 // Chain 0: APB flops, lockup latch, core flops
 sky130_fd_sc_hd__sdfrtp_1 \u_apb.data[0]_reg  (.CLK(apb_pclk),
    .D(data_in),
    .RESET_B(apb_presetn),
    .SCD(scan_in[0]),
    .SCE(scan_enable),
    .Q(\u_apb.data [0]));
 sky130_fd_sc_hd__sdfrtp_1 \u_apb.data[1]_reg  (.CLK(apb_pclk),
    .D(\u_apb.data [0]),
    .RESET_B(apb_presetn),
    .SCD(\u_apb.data [0]),
    .SCE(scan_enable),
    .Q(\u_apb.data [1]));
 sky130_fd_sc_hd__dlxtn_1 scan_lockup_0 (.D(\u_apb.data [1]),
    .GATE_N(apb_pclk),
    .Q(lockup_q));
 sky130_fd_sc_hd__sdfxtp_1 \core_q[0]_reg  (.CLK(clk),
    .D(\u_apb.data [1]),
    .SCD(lockup_q),
    .SCE(scan_enable),
    .Q(core_q[0]));
 sky130_fd_sc_hd__sdfrtp_1 \core_q[1]_reg  (.CLK(clk),
    .D(core_q[0]),
    .RESET_B(rst_n),
    .SCD(core_q[0]),
    .SCE(scan_enable),
    .Q(core_q[1]));
 sky130_fd_sc_hd__sdfxtp_1 \core_q[2]_reg  (.CLK(gated_clk),
    .D(core_q[1]),
    .SCD(core_q[1]),
    .SCE(scan_enable),
    .Q(core_q[2]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(core_q[2]),
    .X(scan_out[0]));

 // Chain 1: lane_q[1] takes scan_in[1] in place of lane_q[0]
 sky130_fd_sc_hd__sdfxtp_1 \lane_q[0]_reg  (.CLK(gated_clk),
    .D(core_q[2]),
    .SCD(scan_in[1]),
    .SCE(scan_enable),
    .Q(lane_q[0]));
 sky130_fd_sc_hd__sdfxtp_1 \lane_q[1]_reg  (.CLK(gated_clk),
    .D(lane_q[0]),
    .SCD(scan_in[1]),
    .SCE(scan_enable),
    .Q(lane_q[1]));
 sky130_fd_sc_hd__sdfxtp_1 \lane_q[2]_reg  (.CLK(gated_clk),
    .D(lane_q[1]),
    .SCD(lane_q[1]),
    .SCE(scan_enable),
    .Q(lane_q[2]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(lane_q[2]),
    .X(scan_out[1]));
 sky130_fd_sc_hd__buf_2 data_out_buffer (.A(lane_q[2]),
    .X(data_out));
endmodule
