// Formal stand-in for fre_sram_64x256 that keeps one row, the watched slot of the
// check's top. Reads of every other row return free data, so any content is covered.
module fre_sram_64x256 (
  input  wire         clk,
  input  wire         test_en,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output reg  [255:0] rdata
);

  wire [5:0] watch = `FRE_CHECK_TOP.watch;
  wire [255:0] other_row;

  reg [255:0] row;

  always @(posedge clk) begin
    if (ce) begin
      rdata <= (addr == watch) ? row : other_row;
      if (we && addr == watch) begin
        row <= wdata;
      end
    end
  end

endmodule
