// Two-stage synchronizer for levels arriving from the other clock domain.
module lds_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit must be an independent level. A bus passed through here can be
  // seen with some bits old and some new.
  logic [WIDTH-1:0] stage1;     // may go metastable
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
