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

  // OUTPUTS
  // rst_early leads rst by one cycle, so ready outputs drop before the logic
  // enters reset.
  assign rst_early = test_mode ? ~rst_n_pin : stage2;
  assign rst = test_mode ? ~rst_n_pin : stage3;

endmodule
