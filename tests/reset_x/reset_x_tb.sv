// Four-state check that no control output of the block is unknown after a reset.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS   = 0.714;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  CORE_RESET_CYCLES   = 16;   // minimum low times of the pins
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam int  FRAME_BEATS = 1024;         // 128 x 16 pixels, four to a beat, two subframes

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // DESIGN
  logic         core_rst_n = 1'b0;    // both pins are low from power-up
  logic         fabric_rst_n = 1'b0;
  logic         stat_valid = 1'b0;
  logic [143:0] stat_data = '0;
  logic         stat_sof = 1'b0;
  logic         stat_eol = 1'b0;
  logic         stat_sub = 1'b0;
  logic [1:0]   stat_frame = '0;
  logic         pix_in_valid = 1'b0;
  logic [143:0] pix_in_data = '0;
  logic         pix_in_sof = 1'b0;
  logic         pix_in_eol = 1'b0;
  logic         pix_in_sub = 1'b0;
  logic [1:0]   pix_in_frame = '0;
  logic         pix_out_ready = 1'b0;
  logic         laser_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;

  wire          stat_ready;
  wire          pix_in_ready;
  wire          pix_out_valid;
  wire  [143:0] pix_out_data;
  wire          pix_out_sof;
  wire          pix_out_eol;
  wire          pix_out_sub;
  wire  [1:0]   pix_out_frame;
  wire          laser_valid;
  wire  [63:0]  laser_data;
  wire          laser_last;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [16:0]  scan_out;

  capricorn_lds dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (stat_data),
    .stat_sof      (stat_sof),
    .stat_eol      (stat_eol),
    .stat_sub      (stat_sub),
    .stat_frame    (stat_frame),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_sub    (pix_in_sub),
    .pix_in_frame  (pix_in_frame),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_sub   (pix_out_sub),
    .pix_out_frame (pix_out_frame),
    .laser_valid   (laser_valid),
    .laser_ready   (laser_ready),
    .laser_data    (laser_data),
    .laser_last    (laser_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CONTROL OUTPUTS
  // A domain's outputs are checked at every falling edge of its clock once its pin has been low for the
  // minimum time, whether or not the pin has risen since.
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  string phase = "power-up";
  int unknown_samples = 0;
  bit reported [string];

  task automatic check(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("RESET_X %s unknown (%b) at %t, %s", name, value, $realtime, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      check("stat_ready", stat_ready);
      check("pix_in_ready", pix_in_ready);
      check("pix_out_valid", pix_out_valid);
      check("pix_out_sof", pix_out_sof);
      check("pix_out_eol", pix_out_eol);
      check("pix_out_sub", pix_out_sub);
      check("pix_out_frame", pix_out_frame);
      check("laser_valid", laser_valid);
      check("laser_last", laser_last);
      check("scan_out[15:0]", scan_out[15:0]);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      check("scan_out[16]", scan_out[16]);
    end
  end

  // RESETS
  // Each pin is held low for its minimum time, plus an extra number of cycles of its own clock.
  task automatic reset_core(input int extra);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_checked = 1'b1;
    repeat (extra) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_fabric(input int extra);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge fabric_clk);
    fabric_checked = 1'b1;
    repeat (extra) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  task automatic reset(input string which);
    phase = $sformatf("after the %s reset", which);
    $display("RESET_X %s reset at %t", which, $realtime);
    case (which)
      "core":   reset_core(0);
      "fabric": reset_fabric(0);
      default:
        fork
          reset_core(0);
          reset_fabric(0);
        join
    endcase
  endtask

  // TRAFFIC
  // Every port but the laser link is kept busy. An input beat changes only once it is taken.
  bit traffic = 1'b0;
  int stat_index = 0;
  int pix_index = 0;

  always @(posedge core_clk) begin
    if (stat_valid && stat_ready === 1'b1)
      stat_index++;
    if (pix_in_valid && pix_in_ready === 1'b1)
      pix_index++;
  end

  always @(negedge core_clk) begin
    stat_valid = traffic;
    stat_sof = (stat_index % FRAME_BEATS) == 0;
    stat_eol = (stat_index % 16) == 15;
    stat_sub = (stat_index % FRAME_BEATS) >= FRAME_BEATS / 2;
    stat_frame = 2'(stat_index / FRAME_BEATS);
    stat_data = {5{$urandom}};
    pix_in_valid = traffic;
    pix_in_sof = (pix_index % FRAME_BEATS) == 0;
    pix_in_eol = (pix_index % 16) == 15;
    pix_in_sub = (pix_index % FRAME_BEATS) >= FRAME_BEATS / 2;
    pix_in_frame = 2'(pix_index / FRAME_BEATS);
    pix_in_data = {5{$urandom}};
    pix_out_ready = traffic && ($urandom_range(3) != 0);
    laser_ready = traffic && $urandom_range(1);
  end

  // One transfer at a time. A transfer that a fabric reset cuts off is dropped.
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      if (ahb_hreadyout === 1'b1 || fabric_rst_n == 1'b0)
        break;
      @(negedge fabric_clk);
    end
  endtask

  initial begin
    wait (traffic);
    forever begin
      ahb_write(16'h0004, 32'h0010_0080);   // FRAME_SIZE 128 x 16
      ahb_write(16'h0008, 32'h0000_4001);   // SOLVE, one iteration
      ahb_write(16'h0018, 32'h0000_0001);   // COMMIT
      ahb_write(16'h001C, 32'h0000_0001);   // KERNEL_CTRL.OPEN
      for (int word = 0; word < 4; word++)
        ahb_write(16'h1000 + 16'(4 * word), $urandom);
      ahb_write(16'h001C, 32'h0000_0002);   // KERNEL_CTRL.COMMIT
      ahb_write(16'h0004, 32'h0000_0001);   // out of range: ERROR
    end
  end

  // SEQUENCE
  // Both pins are low from power-up, with every register unknown, and the one named first rises first. The
  // other stays low for 64 more cycles of its clock. The later resets come in mid-traffic.
  string first;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("first=%s", first))
      first = "both";
    $display("RESET_X first reset: %s", first);
    phase = $sformatf("after power-up, %s released first", first);
    case (first)
      "core":
        fork
          reset_core(0);
          reset_fabric(64);
        join
      "fabric":
        fork
          reset_core(64);
          reset_fabric(0);
        join
      "both":
        fork
          reset_core(0);
          reset_fabric(0);
        join
      default:
        $fatal(1, "RESET_X unknown first reset %s", first);
    endcase
    repeat (64) @(negedge core_clk);

    phase = "in traffic";
    traffic = 1'b1;
    repeat (1500) @(negedge core_clk);
    reset("core");
    repeat (300) @(negedge core_clk);
    reset("fabric");
    repeat (300) @(negedge core_clk);
    reset("both");
    repeat (600) @(negedge core_clk);

    $display("RESET_X %0d tap beats and %0d pixel beats taken", stat_index, pix_index);
    if (unknown_samples == 0)
      $display("RESET_X PASS");
    else
      $error("RESET_X FAIL %0d unknown samples of %0d outputs", unknown_samples, reported.num());
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD_NS * 20000);
    $error("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
