// Unit bench of the register block and both crossings, with the kernel memories behind them.
`timescale 1ns/1ps
module regs_tb;

  import lds_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst;
  logic core_rst_early;
  logic fabric_rst;
  logic fabric_rst_early;

  initial begin
    core_clk = 1'b0;
    forever #0.357 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.1;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  lds_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (1'b0),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  lds_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .test_mode (1'b0),
    .rst_n_pin (fabric_rst_n),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early)
  );

  // AHB
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // DUT WIRING
  cfg_t        cfg_staged;
  logic        cfg_commit;
  logic        cfg_busy;
  logic        core_in_reset;
  logic [8:0]  status_state;
  logic [31:0] status_events;
  logic [15:0] status_events2;
  cfg_t        cfg_live;
  logic [8:0]  state;
  logic [31:0] events;
  logic [15:0] events2;
  logic        kernel_open;
  logic        kernel_granted;
  logic        kernel_write;
  logic [9:0]  kernel_index;
  logic [31:0] kernel_data;
  logic        kernel_done;
  logic        kernel_accepted;
  logic        kload_open_request;
  logic        kload_granted;
  logic        kload_busy;
  logic        kload_rejected;
  logic        kw_req;
  logic        kw_we;
  logic        kw_sub;
  logic [5:0]  kw_addr;
  logic [255:0] kw_wdata;
  logic [255:0] kw_rdata;

  lds_regs u_regs (
    .fabric_clk      (fabric_clk),
    .rst             (fabric_rst),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hreadyout),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp),
    .ahb_hrdata      (hrdata),
    .cfg_staged      (cfg_staged),
    .cfg_commit      (cfg_commit),
    .cfg_busy        (cfg_busy),
    .kernel_open     (kernel_open),
    .kernel_granted  (kernel_granted),
    .kernel_write    (kernel_write),
    .kernel_index    (kernel_index),
    .kernel_data     (kernel_data),
    .kernel_done     (kernel_done),
    .kernel_accepted (kernel_accepted),
    .core_in_reset   (core_in_reset),
    .status_state    (status_state),
    .status_events   (status_events),
    .status_events2  (status_events2)
  );

  lds_cfg_cdc u_cfg_cdc (
    .fabric_clk     (fabric_clk),
    .fabric_rst     (fabric_rst),
    .cfg_staged     (cfg_staged),
    .cfg_commit     (cfg_commit),
    .cfg_busy       (cfg_busy),
    .core_in_reset  (core_in_reset),
    .status_state   (status_state),
    .status_events  (status_events),
    .status_events2 (status_events2),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_live       (cfg_live),
    .state          (state),
    .events         (events),
    .events2        (events2)
  );

  lds_kernel_cdc u_kernel_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst         (fabric_rst),
    .kernel_open        (kernel_open),
    .core_in_reset      (core_in_reset),
    .kernel_write       (kernel_write),
    .kernel_index       (kernel_index),
    .kernel_data        (kernel_data),
    .kernel_done        (kernel_done),
    .kernel_accepted    (kernel_accepted),
    .kernel_granted     (kernel_granted),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .kload_open_request (kload_open_request),
    .kload_granted      (kload_granted),
    .kload_busy         (kload_busy),
    .kload_rejected     (kload_rejected),
    .kw_req             (kw_req),
    .kw_we              (kw_we),
    .kw_sub             (kw_sub),
    .kw_addr            (kw_addr),
    .kw_wdata           (kw_wdata),
    .kw_rdata           (kw_rdata)
  );

  // SEQUENCER STAND-IN
  // Grants an open load a few cycles later and counts rejected writes.
  logic [3:0] grant_delay;
  logic [7:0] rejected_count;
  logic [7:0] marker;         // set by the bench to time the snapshot

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      grant_delay <= '0;
      kload_granted <= 1'b0;
      rejected_count <= '0;
    end else begin
      if (!kload_open_request) begin
        grant_delay <= '0;
        kload_granted <= 1'b0;
      end else if (grant_delay != 4'd5) begin
        grant_delay <= grant_delay + 4'd1;
      end else begin
        kload_granted <= 1'b1;
      end
      if (kload_rejected && rejected_count != 8'hff) begin
        rejected_count <= rejected_count + 8'd1;
      end
    end
  end

  assign state = {7'h0, kload_granted, 1'b0};
  assign events = {rejected_count, 16'h0, marker};
  assign events2 = 16'hbeef;

  // KERNEL MEMORIES
  logic         bench_req;
  logic         bench_sub;
  logic         bench_copy;
  logic [5:0]   bench_addr;
  logic [255:0] kernel_rdata [4];

  for (genvar sub = 0; sub < 2; sub++) begin : gen_sub
    for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
      logic request;
      assign request = (kw_req && kw_sub == 1'(sub) && (kw_we || copy == 0))
                     || (bench_req && bench_sub == 1'(sub) && bench_copy == 1'(copy));
      lds_sram_kernel u_kernel (
        .clk     (core_clk),
        .rst     (core_rst),
        .scan_en (1'b0),
        .req     (request),
        .we      (kw_req & kw_we),
        .addr    (kw_req ? kw_addr : bench_addr),
        .wdata   (kw_wdata),
        .rdata   (kernel_rdata[2 * sub + copy])
      );
    end
  end

  assign kw_rdata = kernel_rdata[2 * kw_sub];

  // CHECKS
  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  // AHB MASTER
  // Inputs change on the falling edge. The transfer's data phase is followed
  // cycle by cycle, so the ERROR response's two cycles are checked too.
  int last_wait;

  task automatic ahb(input logic write, input logic [15:0] addr, input logic [31:0] data,
                     input logic [2:0] size, output logic error, output logic [31:0] rdata);
    int waits;
    @(negedge fabric_clk);
    while (!hreadyout) @(negedge fabric_clk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = write ? data : 'x;
    waits = 0;
    while (!hreadyout) begin
      if (hresp) begin
        @(negedge fabric_clk);
        if (!hresp || !hreadyout) fail("ERROR response is not two cycles");
        break;
      end
      waits++;
      if (waits > 40) begin
        fail($sformatf("transfer to %h never completes", addr));
        break;
      end
      @(negedge fabric_clk);
    end
    error = hresp;
    rdata = hrdata;
    last_wait = waits;
    hwdata = 'x;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    logic [31:0] unused;
    ahb(1'b1, addr, data, 3'b010, error, unused);
    if (error) fail($sformatf("write %h to %h got ERROR", data, addr));
  endtask

  task automatic write_error(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    logic [31:0] unused;
    ahb(1'b1, addr, data, 3'b010, error, unused);
    if (!error) fail($sformatf("write %h to %h got OKAY", data, addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic error;
    logic [31:0] value;
    ahb(1'b0, addr, 'x, 3'b010, error, value);
    if (error || value !== expected) fail($sformatf("read %h gave %h (error %b), expected %h", addr, value, error, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    logic error;
    ahb(1'b0, addr, 'x, 3'b010, error, value);
    if (error) fail($sformatf("read %h got ERROR", addr));
  endtask

  // KERNEL READ-BACK
  task automatic kernel_word(input logic sub, input logic copy, input logic [5:0] addr, output logic [255:0] word);
    @(negedge core_clk);
    while (kload_busy) @(negedge core_clk);
    bench_req = 1'b1;
    bench_sub = sub;
    bench_copy = copy;
    bench_addr = addr;
    @(negedge core_clk);
    bench_req = 1'b0;
    repeat (2) @(negedge core_clk);
    word = kernel_rdata[2 * sub + copy];
  endtask

  function automatic logic [31:0] sample_pair(input int k);
    return {16'(k * 7 + 1), 16'(k * 13 + 5)};
  endfunction

  task automatic open_load();
    logic [31:0] value;
    int polls;
    write_ok(16'h001C, 32'h1);
    polls = 0;
    value = '0;
    while (value[1] !== 1'b1 && polls < 40) begin
      read_value(16'h001C, value);
      polls++;
    end
    if (value[1] !== 1'b1) fail("kernel load never granted");
  endtask

  // RESET PULSES
  // The port takes transfers from the first cycle after the synchronized
  // reset has ended, so the tasks return one cycle before that.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    while (fabric_rst_early) @(negedge fabric_clk);
  endtask

  // SEQUENCE
  logic [31:0]  value;
  logic [255:0] word;
  logic [255:0] other;
  logic         error;
  int           ok_count = 0;
  int           error_count = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    bench_req = 1'b0;
    bench_sub = 1'b0;
    bench_copy = 1'b0;
    bench_addr = '0;
    marker = 8'h00;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge fabric_clk);
    if (!hreadyout) fail("HREADYOUT low in reset");
    fabric_rst_n = 1'b1;
    while (fabric_rst_early) @(negedge fabric_clk);

    // reset values, identification and the committed set after reset
    read_expect(16'h0000, 32'h4C44_5301);
    read_expect(16'h0004, 32'h0870_0F00);
    read_expect(16'h0008, 32'h0000_4008);
    read_expect(16'h000C, 32'h0000_0FFF);
    read_expect(16'h0010, 32'h003F_FC00);
    read_expect(16'h0014, 32'h0000_1000);
    read_expect(16'h0018, 32'h0);
    read_expect(16'h001C, 32'h0);
    read_expect(16'h1000, 32'h0);
    if (cfg_live.width !== 12'd3840 || cfg_live.height !== 12'd2160 || cfg_live.iterations !== 4'd8)
      fail("core copy does not hold the reset values");

    // illegal accesses
    ahb(1'b0, 16'h0004, 'x, 3'b001, error, value);
    if (!error) fail("halfword read got OKAY");
    ahb(1'b1, 16'h0004, 32'h0870_0F00, 3'b000, error, value);
    if (!error) fail("byte write got OKAY");
    ahb(1'b0, 16'h002C, 'x, 3'b010, error, value);
    if (!error) fail("read past the register map got OKAY");
    ahb(1'b0, 16'h2000, 'x, 3'b010, error, value);
    if (!error) fail("read past the kernel window got OKAY");
    ahb(1'b0, 16'h0006, 'x, 3'b010, error, value);
    if (!error) fail("misaligned read got OKAY");
    write_error(16'h0000, 32'h0);
    write_error(16'h0020, 32'h0);
    write_error(16'h0024, 32'h0);

    // range bounds of FRAME_SIZE and SOLVE
    write_ok(16'h0004, {4'h0, 12'd16, 4'h0, 12'd128});
    read_expect(16'h0004, {4'h0, 12'd16, 4'h0, 12'd128});
    write_ok(16'h0004, {4'hf, 12'd2160, 4'hf, 12'd3840});
    read_expect(16'h0004, {4'h0, 12'd2160, 4'h0, 12'd3840});
    write_error(16'h0004, {4'h0, 12'd2176, 4'h0, 12'd3840});
    write_error(16'h0004, {4'h0, 12'd2160, 4'h0, 12'd3968});
    write_error(16'h0004, {4'h0, 12'd0, 4'h0, 12'd128});
    write_error(16'h0004, {4'h0, 12'd16, 4'h0, 12'd0});
    write_error(16'h0004, {4'h0, 12'd24, 4'h0, 12'd128});
    write_error(16'h0004, {4'h0, 12'd16, 4'h0, 12'd192});
    read_expect(16'h0004, {4'h0, 12'd2160, 4'h0, 12'd3840});
    write_error(16'h0008, 32'h0000_7f00);
    write_ok(16'h0008, 32'h0000_200f);
    read_expect(16'h0008, 32'h0000_200f);
    write_ok(16'h0008, 32'h0000_2001);
    read_expect(16'h0008, 32'h0000_2001);

    // staged set is not live until COMMIT
    write_ok(16'h0004, {4'h0, 12'd1088, 4'h0, 12'd1920});
    write_ok(16'h000C, 32'h0000_0800);
    write_ok(16'h0010, 32'h0012_3456);
    write_ok(16'h0014, 32'h0000_1234);
    repeat (10) @(negedge fabric_clk);
    if (cfg_live.width !== 12'd3840) fail("staged write reached the core before COMMIT");

    // COMMIT and the capture window: the core holds the set 4 fabric cycles
    // after the data phase ends
    write_ok(16'h0018, 32'h0);
    repeat (3) @(negedge fabric_clk);
    if (cfg_live.width !== 12'd1920 || cfg_live.height !== 12'd1088 || cfg_live.iterations !== 4'd1
        || cfg_live.step !== 8'h20 || cfg_live.zone_limit !== 12'h800 || cfg_live.total_limit !== 22'h12_3456
        || cfg_live.field_norm !== 16'h1234)
      fail("committed set not in the core within 4 fabric cycles");

    // two COMMITs in a row: the later set applies
    write_ok(16'h0014, 32'h0000_0111);
    write_ok(16'h0018, 32'h0);
    write_ok(16'h0014, 32'h0000_0222);
    write_ok(16'h0018, 32'h0);
    if (last_wait > 8) fail($sformatf("second COMMIT waited %0d cycles", last_wait));
    repeat (4) @(negedge fabric_clk);
    if (cfg_live.field_norm !== 16'h0222) fail("later COMMIT did not apply");

    // snapshot age: a change in the core shows in EVENTS within 16 fabric cycles
    @(negedge core_clk);
    marker = 8'h5a;
    repeat (14) @(negedge fabric_clk);
    read_value(16'h0024, value);
    if (value[7:0] !== 8'h5a) fail("EVENTS snapshot older than 16 fabric cycles");
    read_expect(16'h0028, 32'h0000_beef);

    // kernel write outside a load: ERROR and counted
    write_error(16'h1000, 32'h1234_5678);
    repeat (12) @(negedge fabric_clk);
    read_value(16'h0024, value);
    if (value[31:24] !== 8'd1) fail($sformatf("REJECTED count is %0d, expected 1", value[31:24]));

    // kernel load: every word of both kernels, then both copies read back
    open_load();
    for (int k = 0; k < 1024; k++) begin
      write_ok(16'h1000 + 16'(4 * k), sample_pair(k));
      if (k == 0 && last_wait > 16) fail($sformatf("kernel write waited %0d cycles", last_wait));
    end
    write_ok(16'h001C, 32'h2);
    read_value(16'h001C, value);
    if (value[0] !== 1'b0) fail("COMMIT left the load open");
    repeat (8) @(negedge fabric_clk);
    read_expect(16'h001C, 32'h0);
    for (int sub = 0; sub < 2; sub++) begin
      for (int addr = 0; addr < 64; addr++) begin
        kernel_word(1'(sub), 1'b0, 6'(addr), word);
        kernel_word(1'(sub), 1'b1, 6'(addr), other);
        if (word !== other) fail($sformatf("copies differ at subframe %0d word %0d", sub, addr));
        for (int lane = 0; lane < 8; lane++) begin
          if (word[32 * lane +: 32] !== sample_pair(512 * sub + 8 * addr + lane))
            fail($sformatf("kernel subframe %0d word %0d lane %0d is %h", sub, addr, lane, word[32 * lane +: 32]));
        end
      end
    end

    // one rewrite keeps the other lanes of its word
    open_load();
    write_ok(16'h1000 + 16'(4 * 517), 32'hcafe_f00d);
    write_ok(16'h001C, 32'h2);
    kernel_word(1'b1, 1'b1, 6'd0, word);
    if (word[32 * 5 +: 32] !== 32'hcafe_f00d || word[32 * 4 +: 32] !== sample_pair(516) || word[32 * 6 +: 32] !== sample_pair(518))
      fail("read-modify-write disturbed its neighbours");

    // core reset in mid-write: ERROR, a bounded wait, and the load ends
    open_load();
    fork
      begin
        ahb(1'b1, 16'h1000 + 16'(4 * 3), 32'h0bad_0bad, 3'b010, error, value);
      end
      begin
        repeat (3) @(negedge fabric_clk);
        core_reset(16);
      end
    join
    if (!error) fail("kernel write in flight at a core reset got OKAY");
    if (last_wait > 16) fail($sformatf("bus waited %0d cycles over a core reset", last_wait));
    read_value(16'h0020, value);
    write_error(16'h1000, 32'h0);
    read_value(16'h001C, value);
    if (value[0] !== 1'b0) fail("load still open after a core reset");

    // the core copy survives a core reset, and STATE[0] shows the reset
    if (cfg_live.field_norm !== 16'h0222) fail("core copy lost at a core reset");
    fork
      core_reset(40);
      begin
        repeat (8) @(negedge fabric_clk);
        read_value(16'h0020, value);
        if (value[0] !== 1'b1) fail("STATE[0] low during a core reset");
      end
    join
    repeat (8) @(negedge fabric_clk);
    read_value(16'h0020, value);
    if (value[0] !== 1'b0) fail("STATE[0] high after a core reset");
    if (cfg_live.field_norm !== 16'h0222) fail("core copy changed after a core reset");

    // a write in the first fabric cycle after a fabric reset, and the reset
    // values as the committed set
    fabric_reset(8);
    write_ok(16'h0014, 32'h0000_0333);
    if (cfg_live.field_norm !== 16'h1000 || cfg_live.width !== 12'd3840) fail("fabric reset did not reach the core copy");
    write_ok(16'h0018, 32'h0);
    repeat (4) @(negedge fabric_clk);
    if (cfg_live.field_norm !== 16'h0333) fail("COMMIT after a fabric reset did not apply");

    // core reset at every core cycle of a kernel write: an OKAY write is in
    // both copies, and the bus waits no longer than the reset
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] data;
      data = 32'hd00d_0000 + 32'(offset);
      open_load();
      fork
        ahb(1'b1, 16'h1000 + 16'(4 * (offset + 64)), data, 3'b010, error, value);
        begin
          @(negedge fabric_clk);
          repeat (offset) @(negedge core_clk);
          core_reset(16);
        end
      join
      if (last_wait > 16) fail($sformatf("bus waited %0d cycles at core reset offset %0d", last_wait, offset));
      repeat (6) @(negedge fabric_clk);
      kernel_word(1'b0, 1'b0, 6'((offset + 64) / 8), word);
      kernel_word(1'b0, 1'b1, 6'((offset + 64) / 8), other);
      if (word !== other) fail($sformatf("copies differ after a core reset at offset %0d", offset));
      if (!error && word[32 * ((offset + 64) % 8) +: 32] !== data) fail($sformatf("write answered OKAY is missing at offset %0d", offset));
      if (!error) ok_count++;
      else error_count++;
    end
    $display("core reset sweep of kernel writes: %0d OKAY, %0d ERROR", ok_count, error_count);

    // core reset at every core cycle of a configuration transfer
    for (int offset = 0; offset < 28; offset++) begin
      write_ok(16'h0014, 32'h0000_0700 + 32'(offset));
      fork
        write_ok(16'h0018, 32'h0);
        begin
          @(negedge fabric_clk);
          repeat (offset) @(negedge core_clk);
          core_reset(16);
        end
      join
      repeat (12) @(negedge fabric_clk);
      if (cfg_live.field_norm !== 16'h0700 + 16'(offset)) fail($sformatf("core copy stale after a core reset at offset %0d", offset));
    end

    // fabric reset at every fabric cycle of a COMMIT: the core ends with the
    // reset values, which are then the committed set
    for (int offset = 0; offset < 10; offset++) begin
      write_ok(16'h0014, 32'h0000_0500 + 32'(offset));
      fork
        ahb(1'b1, 16'h0018, 32'h0, 3'b010, error, value);
        begin
          repeat (offset) @(negedge fabric_clk);
          fabric_reset(8);
        end
      join
      repeat (12) @(negedge fabric_clk);
      if (cfg_live.field_norm !== 16'h1000) fail($sformatf("core copy is %h after a fabric reset at offset %0d", cfg_live.field_norm, offset));
    end

    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
