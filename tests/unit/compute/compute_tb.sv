// Unit bench of the compute unit: one solve and one field build against the reference model's files.
`timescale 1ns/1ps
module compute_tb;
  import lds_pkg::*;

  localparam int FIELD_WORDS = 216;           // words of both subframes in a bank
  localparam int SOLVE_LIMIT = 40000;
  localparam int BUILD_LIMIT = 40000;

  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   errors;
  int   idle_requests;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // CASE FILES
  // +cfg, +kernel and +stats give the inputs in the formats of the test case
  // folders; +power, +field and +residual give the expected memory contents.
  string       cfg_file;
  string       kernel_file;
  string       stats_file;
  string       power_file;
  string       field_file;
  string       residual_file;
  logic [31:0] cfg_words [7];
  logic [31:0] kernel_window [1024];
  logic [63:0] stats_words [512];
  logic [63:0] power_expected [256];
  logic [63:0] field_expected [12 * 256];
  logic [63:0] residual_expected [512];
  cfg_t        cfg;

  // DEVICE UNDER TEST
  logic          solve_start = 1'b0;
  logic          build_start = 1'b0;
  logic          solve_busy;
  logic          solve_done;
  logic          build_busy;
  logic          build_done;
  logic [1:0]          dut_stats_req;
  logic [1:0]          dut_stats_we;
  logic [1:0][7:0]     dut_stats_addr;
  logic [1:0][63:0]    dut_stats_wdata;
  logic [1:0][63:0]    stats_rdata;
  logic [1:0]          dut_power_req;
  logic [1:0]          dut_power_we;
  logic [1:0][6:0]     dut_power_addr;
  logic [1:0][63:0]    dut_power_wdata;
  logic [1:0][63:0]    power_rdata;
  logic [3:0]          dut_kernel_req;
  logic [3:0][5:0]     dut_kernel_addr;
  logic [3:0][255:0]   kernel_rdata;
  logic [11:0]         dut_field_req;
  logic [11:0]         dut_field_we;
  logic [95:0]         dut_field_addr;
  logic [767:0]        dut_field_wdata;
  logic [767:0]        field_rdata;

  lds_compute u_compute (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .solve_start    (solve_start),
    .build_start    (build_start),
    .cfg            (cfg),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .build_busy     (build_busy),
    .build_done     (build_done),
    .stats0_req     (dut_stats_req[0]),
    .stats0_we      (dut_stats_we[0]),
    .stats0_addr    (dut_stats_addr[0]),
    .stats0_wdata   (dut_stats_wdata[0]),
    .stats0_rdata   (stats_rdata[0]),
    .stats1_req     (dut_stats_req[1]),
    .stats1_we      (dut_stats_we[1]),
    .stats1_addr    (dut_stats_addr[1]),
    .stats1_wdata   (dut_stats_wdata[1]),
    .stats1_rdata   (stats_rdata[1]),
    .power0_req     (dut_power_req[0]),
    .power0_we      (dut_power_we[0]),
    .power0_addr    (dut_power_addr[0]),
    .power0_wdata   (dut_power_wdata[0]),
    .power0_rdata   (power_rdata[0]),
    .power1_req     (dut_power_req[1]),
    .power1_we      (dut_power_we[1]),
    .power1_addr    (dut_power_addr[1]),
    .power1_wdata   (dut_power_wdata[1]),
    .power1_rdata   (power_rdata[1]),
    .kernel00_req   (dut_kernel_req[0]),
    .kernel00_addr  (dut_kernel_addr[0]),
    .kernel00_rdata (kernel_rdata[0]),
    .kernel01_req   (dut_kernel_req[1]),
    .kernel01_addr  (dut_kernel_addr[1]),
    .kernel01_rdata (kernel_rdata[1]),
    .kernel10_req   (dut_kernel_req[2]),
    .kernel10_addr  (dut_kernel_addr[2]),
    .kernel10_rdata (kernel_rdata[2]),
    .kernel11_req   (dut_kernel_req[3]),
    .kernel11_addr  (dut_kernel_addr[3]),
    .kernel11_rdata (kernel_rdata[3]),
    .field_req      (dut_field_req),
    .field_we       (dut_field_we),
    .field_addr     (dut_field_addr),
    .field_wdata    (dut_field_wdata),
    .field_rdata    (field_rdata)
  );

  // MEMORIES
  // The bench takes the memory ports to load the inputs and read the results.
  logic                bench;
  logic [1:0]          bench_stats_req;
  logic [1:0]          bench_stats_we;
  logic [7:0]          bench_stats_addr;
  logic [1:0][63:0]    bench_stats_wdata;
  logic [1:0]          bench_power_req;
  logic [1:0]          bench_power_we;
  logic [6:0]          bench_power_addr;
  logic [1:0][63:0]    bench_power_wdata;
  logic [3:0]          bench_kernel_req;
  logic [5:0]          bench_kernel_addr;
  logic [3:0][255:0]   bench_kernel_wdata;
  logic [11:0]         bench_field_req;
  logic                bench_field_we;
  logic [7:0]          bench_field_addr;
  logic [11:0][63:0]   bench_field_wdata;

  for (genvar s = 0; s < 2; s++) begin : gen_subframe
    lds_sram_stats u_stats (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (bench ? bench_stats_req[s] : dut_stats_req[s]),
      .we      (bench ? bench_stats_we[s] : dut_stats_we[s]),
      .addr    (bench ? bench_stats_addr : dut_stats_addr[s]),
      .wdata   (bench ? bench_stats_wdata[s] : dut_stats_wdata[s]),
      .rdata   (stats_rdata[s])
    );

    lds_sram_power u_power (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (bench ? bench_power_req[s] : dut_power_req[s]),
      .we      (bench ? bench_power_we[s] : dut_power_we[s]),
      .addr    (bench ? bench_power_addr : dut_power_addr[s]),
      .wdata   (bench ? bench_power_wdata[s] : dut_power_wdata[s]),
      .rdata   (power_rdata[s])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : gen_kernel
    lds_sram_kernel u_kernel (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (bench ? bench_kernel_req[m] : dut_kernel_req[m]),
      .we      (bench ? bench_kernel_req[m] : 1'b0),
      .addr    (bench ? bench_kernel_addr : dut_kernel_addr[m]),
      .wdata   (bench_kernel_wdata[m]),
      .rdata   (kernel_rdata[m])
    );
  end

  for (genvar b = 0; b < 12; b++) begin : gen_field
    lds_sram_field u_field (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (bench ? bench_field_req[b] : dut_field_req[b]),
      .we      (bench ? bench_field_we : dut_field_we[b]),
      .addr    (bench ? bench_field_addr : dut_field_addr[8 * b +: 8]),
      .wdata   (bench ? bench_field_wdata[b] : dut_field_wdata[64 * b +: 64]),
      .rdata   (field_rdata[64 * b +: 64])
    );
  end

  // REQUESTS OUTSIDE A PHASE
  always @(posedge clk) begin
    if (!rst && !bench && !solve_busy && !build_busy && (|dut_stats_req || |dut_power_req || |dut_kernel_req || |dut_field_req)) begin
      $error("compute_tb: memory request while the compute unit is idle");
      idle_requests <= idle_requests + 1;
    end
  end

  // KERNEL MEMORY WORDS
  // Word w of either copy holds sample row w / 2, columns 16 (w mod 2) to 16 (w mod 2) + 15.
  function automatic logic [255:0] kernel_word(input int subframe, input int word);
    logic [255:0] value;
    for (int n = 0; n < 16; n++) begin
      int         column;
      logic [9:0] window;
      column = 16 * (word % 2) + n;
      window = 10'(512 * subframe + 16 * (word / 2) + column / 2);
      value[16 * n +: 16] = kernel_window[window][16 * (column % 2) +: 16];
    end
    return value;
  endfunction

  // SEQUENCE
  // Inputs change on the falling edge; read data is taken on the falling edge
  // of the third cycle after the request. +runs=N runs the frame N times
  // without a reset between runs. +abort_solve=C and +abort_build=C first cut
  // a run by a 16-cycle reset C cycles after the start.
  int          runs;
  int          abort_solve;
  int          abort_build;
  int          solve_cycles;
  int          build_cycles;
  int          mismatches;
  logic [63:0] word;

  task automatic load_inputs();
    bench = 1'b1;
    for (int w = 0; w < 256; w++) begin
      bench_stats_req = '1;
      bench_stats_we = '1;
      bench_stats_addr = 8'(w);
      bench_stats_wdata = {stats_words[256 + w], stats_words[w]};
      bench_power_req = w < 128 ? 2'b11 : 2'b00;
      bench_power_we = '1;
      bench_power_addr = 7'(w);
      bench_power_wdata = {{$urandom, $urandom}, {$urandom, $urandom}};
      bench_kernel_req = w < 64 ? 4'hf : 4'h0;
      bench_kernel_addr = 6'(w);
      for (int m = 0; m < 4; m++) begin
        bench_kernel_wdata[m] = kernel_word(m / 2, w % 64);
      end
      bench_field_req = '1;
      bench_field_we = 1'b1;
      bench_field_addr = 8'(w);
      for (int b = 0; b < 12; b++) begin
        bench_field_wdata[b] = {$urandom, $urandom};
      end
      @(negedge clk);
    end
    bench_stats_req = '0;
    bench_power_req = '0;
    bench_kernel_req = '0;
    bench_field_req = '0;
    repeat (4) @(negedge clk);
    bench = 1'b0;
    @(negedge clk);
  endtask

  task automatic reset_unit();
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
  endtask

  // Returns the cycles from the start pulse to the done pulse, 0 after an abort.
  task automatic run_phase(input logic build, input int abort, input int limit, output int cycles);
    if (build)
      build_start = 1'b1;
    else
      solve_start = 1'b1;
    @(negedge clk);
    build_start = 1'b0;
    solve_start = 1'b0;
    cycles = 1;
    while (!(build ? build_done : solve_done) && cycles < limit) begin
      if (cycles == abort) begin
        reset_unit();
        cycles = 0;
        return;
      end
      @(negedge clk);
      cycles++;
    end
    if (!(build ? build_done : solve_done)) begin
      $error("compute_tb: %s did not finish", build ? "field build" : "solve");
      errors++;
    end
  endtask

  task automatic check_power();
    mismatches = 0;
    bench = 1'b1;
    for (int a = 0; a < 128 + 3; a++) begin
      if (a >= 3) begin
        for (int s = 0; s < 2; s++) begin
          if (power_rdata[s] !== power_expected[128 * s + a - 3]) begin
            if (mismatches < 8) begin
              $display("power subframe %0d word %0d: %h, expected %h", s, a - 3, power_rdata[s], power_expected[128 * s + a - 3]);
            end
            mismatches++;
          end
        end
      end
      bench_power_req = a < 128 ? 2'b11 : 2'b00;
      bench_power_we = '0;
      bench_power_addr = 7'(a);
      @(negedge clk);
    end
    $display("power words wrong %0d of 256", mismatches);
    errors += mismatches;
  endtask

  task automatic check_residual();
    mismatches = 0;
    bench = 1'b1;
    for (int a = 0; a < 256 + 3; a++) begin
      if (a >= 3) begin
        for (int s = 0; s < 2; s++) begin
          if (stats_rdata[s] !== residual_expected[256 * s + a - 3]) begin
            if (mismatches < 8) begin
              $display("statistics subframe %0d word %0d: %h, expected %h", s, a - 3, stats_rdata[s], residual_expected[256 * s + a - 3]);
            end
            mismatches++;
          end
        end
      end
      bench_stats_req = a < 256 ? 2'b11 : 2'b00;
      bench_stats_we = '0;
      bench_stats_addr = 8'(a);
      @(negedge clk);
    end
    $display("statistics words wrong %0d of 512", mismatches);
    errors += mismatches;
  endtask

  task automatic check_field();
    mismatches = 0;
    bench = 1'b1;
    for (int a = 0; a < FIELD_WORDS + 3; a++) begin
      if (a >= 3) begin
        for (int b = 0; b < 12; b++) begin
          word = field_rdata[64 * b +: 64];
          if (word !== field_expected[256 * b + a - 3]) begin
            if (mismatches < 8) begin
              $display("field bank %0d word %0d: %h, expected %h", b, a - 3, word, field_expected[256 * b + a - 3]);
            end
            mismatches++;
          end
        end
      end
      bench_field_req = a < FIELD_WORDS ? '1 : '0;
      bench_field_we = 1'b0;
      bench_field_addr = 8'(a);
      @(negedge clk);
    end
    $display("field words wrong %0d of %0d", mismatches, 12 * FIELD_WORDS);
    errors += mismatches;
  endtask

  initial begin
    if (!$value$plusargs("cfg=%s", cfg_file) || !$value$plusargs("kernel=%s", kernel_file) || !$value$plusargs("stats=%s", stats_file)
        || !$value$plusargs("power=%s", power_file) || !$value$plusargs("residual=%s", residual_file) || !$value$plusargs("field=%s", field_file)) begin
      $error("UNIT FAIL: +cfg, +kernel, +stats, +power, +residual and +field are required");
      $finish;
    end
    if (!$value$plusargs("runs=%d", runs))
      runs = 1;
    if (!$value$plusargs("abort_solve=%d", abort_solve))
      abort_solve = 0;
    if (!$value$plusargs("abort_build=%d", abort_build))
      abort_build = 0;
    errors = 0;
    idle_requests = 0;
    $readmemh(cfg_file, cfg_words);
    $readmemh(kernel_file, kernel_window);
    $readmemh(stats_file, stats_words);
    $readmemh(power_file, power_expected);
    $readmemh(residual_file, residual_expected);
    $readmemh(field_file, field_expected);
    cfg.width = cfg_words[0][11:0];
    cfg.height = cfg_words[1][11:0];
    cfg.iterations = cfg_words[2][3:0];
    cfg.step = cfg_words[3][7:0];
    cfg.zone_limit = cfg_words[4][11:0];
    cfg.total_limit = cfg_words[5][21:0];
    cfg.field_norm = cfg_words[6][15:0];

    bench = 1'b1;
    bench_stats_req = '0;
    bench_power_req = '0;
    bench_kernel_req = '0;
    bench_field_req = '0;
    bench_stats_we = '0;
    bench_power_we = '0;
    bench_field_we = 1'b0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Cut runs
    if (abort_solve > 0) begin
      load_inputs();
      run_phase(1'b0, abort_solve, SOLVE_LIMIT, solve_cycles);
      $display("solve cut by a reset after %0d cycles", abort_solve);
    end
    if (abort_build > 0) begin
      load_inputs();
      run_phase(1'b0, 0, SOLVE_LIMIT, solve_cycles);
      repeat (3) @(negedge clk);
      run_phase(1'b1, abort_build, BUILD_LIMIT, build_cycles);
      $display("field build cut by a reset after %0d cycles", abort_build);
    end

    // Full runs
    for (int run = 0; run < runs; run++) begin
      load_inputs();
      run_phase(1'b0, 0, SOLVE_LIMIT, solve_cycles);
      $display("solve_cycles %0d", solve_cycles);
      repeat (3) @(negedge clk);
      run_phase(1'b1, 0, BUILD_LIMIT, build_cycles);
      $display("build_cycles %0d", build_cycles);
      repeat (3) @(negedge clk);
      check_power();
      check_residual();
      check_field();
    end

    errors += idle_requests;
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
