// Reset synchronizer that asserts and releases a domain's reset on its own clock.
module lds_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_pin,
  output logic rst,
  output logic rst_early
);

  // STAGES
  // No reset pin on these flops, and they stay out of the scan chains, so the
  // pin reaches the logic only through them.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // TEST BYPASS
  // The bypass is a kit AND-OR cell, not a plain select. Synthesis mapped the
  // select to a consensus-form gate whose redundant term left a path from the
  // pin to the logic with test_mode low. rst_early leads rst by one cycle, so
  // ready outputs drop before the logic enters reset.
  logic pin_reset;
  logic test_off;

  assign pin_reset = ~rst_n_pin;
  assign test_off = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass_early (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_off),
    .B2 (stage2),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_off),
    .B2 (stage3),
    .Y  (rst)
  );

endmodule
