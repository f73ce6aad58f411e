// Shift test of every scan chain of the netlist.
`timescale 1ns/1ps
module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;          // both clocks at 100 MHz in shift mode
  localparam int  SHIFTS    = 2 * LONGEST;   // load, then unload while the next pattern goes in

  // CLOCKS
  // The fabric clock runs a quarter period behind the core clock, as the two are unrelated.
  logic core_clk = 1'b1;
  logic fabric_clk = 1'b1;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  // DESIGN
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  capricorn_lds dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stat_valid    (1'b0),
    .stat_ready    (),
    .stat_data     ('0),
    .stat_sof      (1'b0),
    .stat_eol      (1'b0),
    .stat_sub      (1'b0),
    .stat_frame    ('0),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (),
    .pix_in_data   ('0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_sub    (1'b0),
    .pix_in_frame  ('0),
    .pix_out_valid (),
    .pix_out_ready (1'b0),
    .pix_out_data  (),
    .pix_out_sof   (),
    .pix_out_eol   (),
    .pix_out_sub   (),
    .pix_out_frame (),
    .laser_valid   (),
    .laser_ready   (1'b0),
    .laser_data    (),
    .laser_last    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // PATTERNS
  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // At the falling edge of cycle m the flop at position k (1 from scan_in) holds the bit driven in
  // cycle m - k, inverted once by each QN on the way, and scan_out shows position LENGTH.
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int load_wrong [CHAINS];
  int load_first [CHAINS];
  int domains_done = 0;

  task automatic check_load(input int chain, input int cycle);
    for (int position = 1; position <= LENGTH[chain]; position++) begin
      bit expected = pattern[chain][cycle - position] ^ bit'(position % 2);
      if (chain_state[OFFSET[chain] + position - 1] !== expected) begin
        if (load_wrong[chain] == 0)
          load_first[chain] = position;
        load_wrong[chain]++;
      end
    end
  endtask

  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      if (fabric)
        @(negedge fabric_clk);
      else
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_FABRIC[chain] != fabric)
          continue;
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
        if (cycle == LONGEST)
          check_load(chain, cycle);
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    domains_done++;
  endtask

  initial begin
    fork
      shift(1'b0);
      shift(1'b1);
    join_none
  end

  // VERDICT
  initial begin
    automatic int failing = 0;
    wait (domains_done == 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string load_text;
      string unload_text;
      if (load_wrong[chain] == 0)
        load_text = "load ok";
      else
        load_text = $sformatf("load wrong in %0d flops from position %0d", load_wrong[chain], load_first[chain]);
      if (wrong[chain] == 0 && compared[chain] > 0)
        unload_text = $sformatf("unload ok (%0d bits)", compared[chain]);
      else
        unload_text = $sformatf("unload wrong in %0d of %0d bits from shift %0d", wrong[chain], compared[chain],
                                first_wrong[chain]);
      $display("SCAN chain %0d %s %0d flops %s: %s, %s %s", chain, ON_FABRIC[chain] ? "fabric_clk" : "core_clk",
               LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", load_text, unload_text,
               (load_wrong[chain] == 0 && wrong[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
      if (load_wrong[chain] != 0 || wrong[chain] != 0 || compared[chain] == 0)
        failing++;
    end
    if (failing == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $error("SCAN FAIL %0d of %0d chains", failing, CHAINS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (SHIFTS + 100));
    $error("SCAN FAIL watchdog: the shift did not finish");
    $finish;
  end

endmodule
