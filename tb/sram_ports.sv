// ============================================================================
// sram_ports.sv : how the block uses the two ports of each SRAM macro
// ============================================================================
//
// Bound to bmx_sram by tb/sram_ports.sh, never part of the design or of the
// bench's pass or fail. The macro has 128 rows of two words, and addr[0]
// selects the word in the row. On each rising edge with a read on port 1,
// the monitor sorts the read by what port 0 does on the same edge: a write
// to the same row (the same word or the other one), a write to another row,
// or no write. The circuit simulation of the macro reads wrong values at
// ss in each case (plan, section 11.2), so the counts say which of its
// failing cases the block meets, and how often. At the end of the run it
// prints one line per macro.

module sram_ports (
  input logic       clk,
  input logic       write_en,
  input logic [7:0] write_addr,
  input logic       read_en,
  input logic [7:0] read_addr
);

  longint unsigned reads, same_word, same_row, other_row, idle;

  initial begin
    reads = 0;
    same_word = 0;
    same_row = 0;
    other_row = 0;
    idle = 0;
  end

  always @(posedge clk) begin
    if (read_en === 1'b1) begin
      reads++;
      if (write_en !== 1'b1)
        idle++;
      else if (write_addr === read_addr)
        same_word++;
      else if (write_addr[7:1] === read_addr[7:1])
        same_row++;
      else
        other_row++;
    end
  end

  final
    $display("SRAM_PORTS %m reads %0d same_word %0d same_row_other_word %0d other_row %0d port0_idle %0d",
             reads, same_word, same_row, other_row, idle);

endmodule

bind bmx_sram sram_ports u_ports (
  .clk        (clk),
  .write_en   (write_en),
  .write_addr (write_addr),
  .read_en    (read_en),
  .read_addr  (read_addr)
);
