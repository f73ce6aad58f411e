// Unit bench of one compensation lane over every field level, against the model's gain tables.
`timescale 1ns/1ps
module lane_tb;

  localparam int NORMS = 6;

  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   errors = 0;
  int   checked = 0;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // SETTINGS AND TABLES
  string folder;
  int    stall_percent;
  int    seed;
  logic [15:0] norms [NORMS];
  logic [15:0] gains [NORMS][65536];

  initial begin
    if (!$value$plusargs("gains=%s", folder)) folder = "build/unit/pass/gains";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 10;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({folder, "/norms.hex"}, norms);
    for (int n = 0; n < NORMS; n++) begin
      $readmemh($sformatf("%s/gain%0d.hex", folder, n), gains[n]);
    end
  end

  // DUT
  logic            advance = 1'b0;
  logic [15:0]     level = '0;
  logic [5:0]      weight_x = '0;
  logic [5:0]      weight_y = '0;
  logic [35:0]     pixel_in = '0;
  logic            context_select = 1'b0;
  logic [1:0][15:0] context_norm;
  logic [1:0]      context_unity = '0;
  logic            tag_in = 1'b0;
  logic [35:0]     pixel_out;
  logic            tag_out;

  lds_lane #(
    .TAG_BITS (1)
  ) u_lane (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .point_00       (level),
    .point_01       (level),
    .point_10       (level),
    .point_11       (level),
    .weight_x       (weight_x),
    .weight_y       (weight_y),
    .pixel_in       (pixel_in),
    .context_select (context_select),
    .context_norm   (context_norm),
    .context_unity  (context_unity),
    .tag_in         (tag_in),
    .pixel_out      (pixel_out),
    .tag_out        (tag_out)
  );

  // EXPECTED PIXELS
  // Equal points give the level itself at any weights.
  logic [35:0] expected [$];
  int          norm_index [2];

  function automatic logic [35:0] compensate(input logic [35:0] pixel, input logic [15:0] gain);
    logic [35:0] result;
    for (int c = 0; c < 3; c++) begin
      logic [27:0] scaled;
      scaled = (28'(pixel[12*c +: 12]) * 28'(gain) + 28'd2048) >> 12;
      result[12*c +: 12] = (scaled > 28'd4095) ? 12'hfff : scaled[11:0];
    end
    return result;
  endfunction

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (!rst && advance && tag_out) begin
      logic [35:0] want;
      want = expected.pop_front();
      if (pixel_out !== want) begin
        if (errors < 10) begin
          $display("FAIL pixel %0d: %h, expected %h", checked, pixel_out, want);
        end
        errors++;
      end
      checked++;
    end
  end

  // SEQUENCE
  // Inputs change on the falling edge. A pixel enters on an advance.
  task automatic send(input logic [15:0] value, input logic unity_run);
    logic [15:0] gain;
    do begin
      @(negedge clk);
      advance = $urandom_range(99) >= stall_percent;
      tag_in = 1'b0;
    end while (!advance);
    level = value;
    weight_x = 6'($urandom_range(62));
    weight_y = 6'($urandom_range(62));
    pixel_in = {$urandom_range(4095) == 0 ? 12'hfff : 12'($urandom), 12'($urandom), 12'($urandom_range(1) ? 12'hfff : 12'($urandom))};
    context_select = 1'($urandom_range(1));
    tag_in = 1'b1;
    if (context_unity[context_select]) begin
      gain = 16'd4096;
    end else begin
      gain = gains[norm_index[context_select]][value];
    end
    expected.push_back(compensate(pixel_in, gain));
    if (unity_run && context_unity == '0) begin
      $display("FAIL: unity run without a unity context");
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    advance = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < NORMS; n++) begin
      norm_index[0] = n;
      norm_index[1] = (n + 1) % NORMS;
      context_norm[0] = norms[norm_index[0]];
      context_norm[1] = norms[norm_index[1]];
      context_unity = (n == NORMS - 1) ? 2'b10 : 2'b00;
      for (int value = 0; value < 65536; value++) begin
        send(16'(value), n == NORMS - 1);
      end
      // drain before the contexts change
      @(negedge clk);
      tag_in = 1'b0;
      advance = 1'b1;
      repeat (20) @(negedge clk);
    end

    if (expected.size() != 0) begin
      $display("FAIL: %0d pixels did not come out", expected.size());
      errors++;
    end
    $display("lane: %0d pixels checked", checked);
    if (errors == 0 && checked == NORMS * 65536) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
