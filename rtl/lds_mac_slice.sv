// Sixteen multiply-accumulate lanes, shared by the zone solver and the field builder.
module lds_mac_slice
  import lds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        active,      // a user owns the slice
  input  logic                        in_first,    // start a new sum
  input  logic [MAC_LANES-1:0][15:0]  in_data,     // signed
  input  logic [MAC_LANES-1:0][15:0]  in_kernel,   // unsigned, zero-extended to 17 bits
  output logic [MAC_LANES-1:0][39:0]  sum
);

  // CLOCK GATE
  logic slice_clk;

  lds_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // FIRST FLAG
  logic operand_first;

  always_ff @(posedge slice_clk) begin
    operand_first <= in_first;
  end

  // LANES
  // The product of operands presented in cycle t is in the sum in cycle t + 3.
  // The users time every read of a sum from their own schedules, so the lanes
  // run in every cycle of the gated clock without valid flags.
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
    logic signed [15:0] data;
    logic        [15:0] kernel;
    logic        [21:0] partial_low;     // kernel x data[5:0]
    logic        [20:0] partial_middle;  // kernel x data[10:6]
    logic signed [20:0] partial_high;    // kernel x data[15:11]
    logic               partial_first;   // a copy in each lane, since one would drive all 640 accumulator bits
    logic signed [39:0] accumulator;
    logic signed [39:0] base;

    assign base = partial_first ? 40'sd0 : accumulator;

    always_ff @(posedge slice_clk) begin
      partial_first <= operand_first;
      data <= in_data[lane];
      kernel <= in_kernel[lane];
      partial_low <= kernel * data[5:0];
      partial_middle <= kernel * data[10:6];
      partial_high <= $signed({1'b0, kernel}) * $signed(data[15:11]);
      accumulator <= base + (40'(partial_high) <<< 11) + $signed({13'd0, partial_middle, 6'd0}) + $signed({18'd0, partial_low});
    end

    assign sum[lane] = accumulator;
  end

endmodule
