// ============================================================================
// bmx_sram.sv : 256x32 macro with one write and one read port
// ============================================================================

module bmx_sram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] port0_unused;

  // Port 0 only writes and port 1 only reads. Read data follows the falling
  // edge and is held until 1 ns after the next rising edge, so it must be
  // captured on that rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (port0_unused),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
