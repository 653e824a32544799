// Behavioral model of the kit's 256x256 macro with the same ports. A write
// replaces the row, where the kit's own model ORs the new data into it.
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      // an unknown address or write enable spoils every row
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {256{1'bx}};
        end
        rd_out <= {256{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
