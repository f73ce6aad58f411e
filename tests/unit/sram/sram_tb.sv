// Unit bench of the four memory wrappers on the project's macro models.
`timescale 1ns/1ps
module sram_tb;

  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // REQUEST BUNDLES
  logic         kernel_req = 1'b0;
  logic         kernel_we = 1'b0;
  logic [5:0]   kernel_addr = '0;
  logic [255:0] kernel_wdata = '0;
  logic [255:0] kernel_rdata;
  logic         narrow_req = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  power_rdata;
  logic [63:0]  stats_rdata;
  logic [63:0]  field_rdata;

  lds_sram_kernel u_kernel (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (kernel_req),
    .we      (kernel_we),
    .addr    (kernel_addr),
    .wdata   (kernel_wdata),
    .rdata   (kernel_rdata)
  );

  lds_sram_power u_power (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (narrow_req),
    .we      (narrow_we),
    .addr    (narrow_addr[6:0]),
    .wdata   (narrow_wdata),
    .rdata   (power_rdata)
  );

  lds_sram_stats u_stats (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (narrow_req),
    .we      (narrow_we),
    .addr    (narrow_addr),
    .wdata   (narrow_wdata),
    .rdata   (stats_rdata)
  );

  lds_sram_field u_field (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (narrow_req),
    .we      (narrow_we),
    .addr    (narrow_addr),
    .wdata   (narrow_wdata),
    .rdata   (field_rdata)
  );

  // ONE-CYCLE ACCESSES
  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic access(input logic write, input logic [7:0] addr, input logic [255:0] data);
    kernel_req = 1'b1;
    kernel_we = write;
    kernel_addr = addr[5:0];
    kernel_wdata = data;
    narrow_req = 1'b1;
    narrow_we = write;
    narrow_addr = addr;
    narrow_wdata = data[63:0];
    @(negedge clk);
    kernel_req = 1'b0;
    narrow_req = 1'b0;
    kernel_we = 1'bx;
    kernel_wdata = 'x;
    narrow_we = 1'bx;
    narrow_wdata = 'x;
  endtask

  // Read data is checked in the third cycle after the request cycle.
  task automatic expect_read(input string what, input logic [255:0] data);
    repeat (2) @(negedge clk);
    if (kernel_rdata !== data) begin
      $display("FAIL %s: kernel read %h, expected %h", what, kernel_rdata, data);
      errors++;
    end
    if (power_rdata !== data[63:0] || stats_rdata !== data[63:0] || field_rdata !== data[63:0]) begin
      $display("FAIL %s: narrow reads %h %h %h, expected %h", what, power_rdata, stats_rdata, field_rdata, data[63:0]);
      errors++;
    end
  endtask

  // SEQUENCE
  logic [255:0] ones;
  logic [255:0] pattern;

  initial begin
    ones = '1;
    pattern = {8{32'h5a3c_96e1}};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // all ones then zero: a plain overwrite must read back zero
    access(1'b1, 8'd5, ones);
    access(1'b1, 8'd5, '0);
    access(1'b0, 8'd5, 'x);
    expect_read("overwrite", '0);

    // latency: read data exactly three cycles after the request cycle
    access(1'b1, 8'd6, pattern);
    access(1'b0, 8'd6, 'x);
    @(negedge clk);
    if (kernel_rdata === pattern) begin
      $display("FAIL latency: read data two cycles after the request");
      errors++;
    end
    @(negedge clk);
    if (kernel_rdata !== pattern) begin
      $display("FAIL latency: read data not there three cycles after the request");
      errors++;
    end

    // read data held until the next read, through writes and idle cycles
    access(1'b1, 8'd7, ones);
    repeat (5) @(negedge clk);
    if (kernel_rdata !== pattern || field_rdata !== pattern[63:0]) begin
      $display("FAIL hold: read data changed without a read");
      errors++;
    end

    // back-to-back reads of different words
    access(1'b0, 8'd5, 'x);
    access(1'b0, 8'd7, 'x);
    @(negedge clk);
    if (kernel_rdata !== '0) begin
      $display("FAIL stream: first of two reads");
      errors++;
    end
    @(negedge clk);
    if (kernel_rdata !== ones) begin
      $display("FAIL stream: second of two reads");
      errors++;
    end

    // highest address of every macro
    access(1'b1, 8'd255, pattern);
    access(1'b0, 8'd255, 'x);
    expect_read("top address", pattern);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
