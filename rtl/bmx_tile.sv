// ============================================================================
// bmx_tile.sv : three macros forming one 96-bit lane word
// ============================================================================

module bmx_tile (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [95:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [95:0] read_data
);

  for (genvar part = 0; part < 3; part++) begin : g_part
    bmx_sram u_sram (
      .clk        (clk),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[32*part +: 32]),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data[32*part +: 32])
    );
  end

endmodule
