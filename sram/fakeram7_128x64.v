// Simulation model of the fakeram7_128x64 macro with plain whole-word writes.
module fakeram7_128x64 (
  output reg [63:0]  rd_out,
  input      [6:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:127];

  integer i;

  // ACCESS
  // A read returns the word as it was before a write in the same cycle.
  // An unknown enable, write enable or address spoils every word, as the
  // kit's own models do.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^we_in) === 1'bx || (^addr_in) === 1'bx))) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
