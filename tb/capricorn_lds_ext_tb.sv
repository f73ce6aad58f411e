module capricorn_lds_ext_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_FRAME_SIZE  = 16'h0004;
  localparam logic [15:0] ADDR_SOLVE       = 16'h0008;
  localparam logic [15:0] ADDR_ZONE_LIMIT  = 16'h000C;
  localparam logic [15:0] ADDR_TOTAL_LIMIT = 16'h0010;
  localparam logic [15:0] ADDR_FIELD_NORM  = 16'h0014;
  localparam logic [15:0] ADDR_COMMIT      = 16'h0018;
  localparam logic [15:0] ADDR_KERNEL_CTRL = 16'h001C;
  localparam logic [15:0] ADDR_STATE       = 16'h0020;
  localparam logic [15:0] ADDR_EVENTS      = 16'h0024;
  localparam logic [15:0] ADDR_EVENTS2     = 16'h0028;
  localparam logic [15:0] ADDR_KERNEL      = 16'h1000;
  localparam logic [31:0] ID_VALUE         = 32'h4C44_5301;

  // LIMITS OF THE SPECIFICATION
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam longint LATENCY_LIMIT   = 32;      // every beat, sof beats included
  localparam longint SOLVE_LIMIT     = 100000;
  localparam int ANSWER_LIMIT        = 16;      // fabric cycles for a kernel write or a COMMIT
  localparam int STATE_AGE           = 16;      // fabric cycles

  // A pixel sof k first offered this many cycles or more after the transfer
  // of tap sof k waits for that tap frame's field.
`ifdef LDS_LANES
  localparam int SOF_WAIT_FROM = (`LDS_LANES == 4) ? 0 : 2;
`else
  localparam int SOF_WAIT_FROM = 2;
`endif

  // BENCH SIZES
  localparam int MAX_BEATS  = 30720;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PASSES = 10;
  localparam int NONE       = 255;

  // Processes that wait on a clock edge drive the design's inputs this long
  // after it. A value driven on the edge itself can reach a flip-flop on that
  // same edge in one of the two simulators.
  localparam real DRIVE_DELAY = 0.1;

  // AHB
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;

  // STREAM MODES
  localparam int SOF_FREE               = 0;
  localparam int SOF_AT_TIME            = 1;
  localparam int SOF_BEFORE_COMMIT_END  = 2;
  localparam int READY_HIGH             = 0;
  localparam int READY_LOW              = 1;
  localparam int READY_RANDOM           = 2;
  localparam int RESET_CORE             = 1;
  localparam int RESET_FABRIC           = 2;
  localparam int RESET_BOTH             = 3;

  typedef struct packed {
    int     position;          // frame position in the case, NONE for a probe
    int     index;
    int     width;
    int     height;
    int     beats;
    bit     pattern;           // checker made here instead of read from a file
    bit     complete;          // a link set follows
    bit     loose;             // no sof: beats between frames, which the block drops
    longint start_cycle;
  } tap_job_t;

  typedef struct packed {
    int     pass;
    int     image;             // frame position whose image is read back
    int     frame;             // frame position whose field applies, NONE for unity
    int     index;
    int     width;
    int     height;
    int     beats;
    bit     pattern;
    longint start_cycle;
  } pixel_job_t;

  typedef struct packed {
    logic [143:0] data;
    logic [143:0] source;      // the input beat, which a unity pass returns
    logic [143:0] other;       // the beat of the outcome that the run must tell apart
    logic         sof;
    logic         eol;
    logic         sub;
    logic [1:0]   frame;
    bit           pattern;     // judged by the checker rule, not by value
    bit           after_cut;   // the sof of a frame that cut the previous frame short
    int           pass;
    int           beat;
    longint       cycle;
  } expect_t;

  // CLOCKS AND RESETS
  logic    core_clk;
  logic    fabric_clk;
  logic    core_rst_n;
  logic    fabric_rst_n;
  real     core_period;
  real     fabric_period = 2.5;
  longint  core_cycle = 0;
  longint  fabric_cycle = 0;
  realtime fabric_edge_time = 0.0;

  // PORTS
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         stat_valid;
  logic         stat_ready;
  logic [143:0] stat_data;
  logic         stat_sof;
  logic         stat_eol;
  logic         stat_sub;
  logic [1:0]   stat_frame;
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [143:0] pix_in_data;
  logic         pix_in_sof;
  logic         pix_in_eol;
  logic         pix_in_sub;
  logic [1:0]   pix_in_frame;
  logic         pix_out_valid;
  logic         pix_out_ready;
  logic [143:0] pix_out_data;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         pix_out_sub;
  logic [1:0]   pix_out_frame;
  logic         laser_valid;
  logic         laser_ready;
  logic [63:0]  laser_data;
  logic         laser_last;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // The block is the only subordinate, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  capricorn_lds dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // RUN STATE
  string  test_name;
  string  case_name;
  int     seed = 1;
  int     error_count = 0;
  int     error_print_limit = 40;
  bit     checks_armed = 0;
  longint watchdog_cycles = 400000;
  int     core_reset_count = 0;

  // CASE DATA
  logic [31:0]  kernel_words [0:1023];
  logic [31:0]  cfg_words [0:MAX_FRAMES-1][0:6];
  logic [31:0]  cfg_file [0:6];

  // FRAME AND PASS RECORDS
  bit      tap_started [MAX_FRAMES];
  bit      tap_done [MAX_FRAMES];
  bit      tap_lost [MAX_FRAMES];
  int      tap_beats_sent [MAX_FRAMES];
  longint  tap_sof_cycle [MAX_FRAMES];
  longint  tap_last_cycle [MAX_FRAMES];
  longint  tap_offer_cycle [MAX_FRAMES];     // first edge with the sof on the port
  realtime tap_sof_time [MAX_FRAMES];
  realtime tap_last_time [MAX_FRAMES];
  bit      pass_started [MAX_FRAMES];      // by frame position
  bit      laser_started [MAX_FRAMES];
  bit      laser_done [MAX_FRAMES];
  longint  laser_first_cycle [MAX_FRAMES];
  longint  laser_done_cycle [MAX_FRAMES];
  bit      pass_sof_taken [MAX_PASSES];
  bit      pass_in_done [MAX_PASSES];
  bit      pass_unity [MAX_PASSES];
  bit      pass_disturbed [MAX_PASSES];
  int      pass_in_beats [MAX_PASSES];
  int      pass_beats [MAX_PASSES];
  int      pass_out_beats [MAX_PASSES];
  longint  pass_sof_cycle [MAX_PASSES];
  longint  pass_offer_cycle [MAX_PASSES];   // first edge with the sof on the port
  longint  pass_second_cycle [MAX_PASSES];
  longint  pass_last_in_cycle [MAX_PASSES];
  longint  pass_first_out_cycle [MAX_PASSES];
  longint  pass_last_out_cycle [MAX_PASSES];
  int      pass_min_latency [MAX_PASSES];
  int      pass_data_errors [MAX_PASSES];
  int      pass_source_beats [MAX_PASSES];   // output beats equal to their input beat
  bit      data_errors_by_pass = 0;          // three data errors a pass, then the pass's outcome check fails
  bit      pass_has_other [MAX_PASSES];
  int      pass_other_case [MAX_PASSES];     // case pass whose expected beats give the other outcome
  string   pass_other_name [MAX_PASSES];
  int      pass_other_beats [MAX_PASSES];
  longint  pass_flow_cycle [MAX_PASSES];
  realtime pass_flow_time [MAX_PASSES];
  realtime pass_sof_time [MAX_PASSES];
  realtime pass_second_time [MAX_PASSES];
  realtime pass_first_out_time [MAX_PASSES];
  realtime pass_last_out_time [MAX_PASSES];
  int      max_latency = 0;
  int      max_latency_after_sof = 0;
  int      max_latency_cut_sof = 0;
  int      latency_beats = 0;              // output beats held to the latency bound


  // STREAM STATE
  bit           noise_active = 0;
  tap_job_t     tap_queue [$];
  tap_job_t     tap_job;
  bit           tap_busy = 0;
  int           tap_beat = 0;
  int           tap_sof_mode = SOF_FREE;
  realtime      tap_sof_target = 0.0;
  realtime      tap_commit_end = 0.0;
  int           tap_gap_percent = 0;
  bit           tap_after_cut = 0;     // the next sof cuts an incomplete frame short
  bit           tap_whole = 0;         // frame in progress started after a complete frame
  logic [31:0]  tap_random = 32'h2545_F491;
  pixel_job_t   pixel_queue [$];
  pixel_job_t   pixel_job;
  bit           pixel_busy = 0;
  bit           pixel_dropping = 0;
  bit           pixel_last_cut = 0;    // the last pixel job ended before its frame was whole
  bit           pixel_unity_now = 0;
  int           pixel_beat = 0;
  int           pixel_gap_percent = 0;
  logic [31:0]  pixel_random = 32'h6A09_E667;
  expect_t      expect_queue [$];
  int           laser_queue [$];
  bit           laser_active = 0;
  int           laser_position = 0;
  int           laser_word = 0;
  int           laser_sets = 0;
  bit           laser_by_rule = 0;      // no file: slots checked by their fields
  int           out_ready_mode = READY_HIGH;
  int           out_ready_percent = 50;
  int           laser_ready_mode = READY_HIGH;
  int           laser_ready_percent = 50;
  bit           ahb_data_phase = 0;
  logic [15:0]  ahb_data_address = '0;
  realtime      ahb_address_time = 0.0;
  realtime      ahb_end_time = 0.0;
  int           ahb_waits = 0;
  event         ahb_address_event;

  // ERRORS
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR %0.3f ns, core cycle %0d, %s: %s", $realtime, core_cycle, test_name, message);
    if (error_count == error_print_limit)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string frame_file(input string kind, input int number);
    return $sformatf("tests/cases/%s/%s%0d.hex", case_name, kind, number);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_edge_time = $realtime;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles: tap busy %0b queued %0d, pixel busy %0b queued %0d, beats waiting %0d, link sets waiting %0d",
                     core_cycle, tap_busy, tap_queue.size(), pixel_busy, pixel_queue.size(), expect_queue.size(), laser_queue.size()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RESET MONITORS
  // The pins pass three synchronizer stages, so the logic is in reset from the
  // fourth core edge after the pin falls to the third after it rises, and the
  // valid outputs are low from the fifth edge after it falls.
  int core_reset_edges = 0;
  int core_release_edges = 3;
  int fabric_reset_edges = 0;

  always @(posedge core_clk) begin
    int edge_number;
    edge_number = (core_rst_n === 1'b0) ? core_reset_edges + 1 : 0;
    if (edge_number >= 4 || (core_rst_n === 1'b1 && core_release_edges < 3)) begin
      if (stat_valid === 1'b1 && stat_ready !== 1'b0)
        fail("statistics tap took a beat during core reset");
      if (pix_in_valid === 1'b1 && pix_in_ready !== 1'b0)
        fail("pixel input took a beat during core reset");
    end
    if (edge_number >= 5) begin
      if (pix_out_valid !== 1'b0)
        fail("pix_out_valid not low during core reset");
      if (laser_valid !== 1'b0)
        fail("laser_valid not low during core reset");
    end
    if (checks_armed && $isunknown({stat_ready, pix_in_ready, pix_out_valid, laser_valid}))
      fail("unknown value on a ready or valid output");
    if (core_rst_n === 1'b0)
      core_release_edges <= edge_number >= 4 ? 0 : core_release_edges;
    else if (core_release_edges < 3)
      core_release_edges <= core_release_edges + 1;
    core_reset_edges <= (core_rst_n === 1'b0) ? core_reset_edges + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    int edge_number;
    edge_number = (fabric_rst_n === 1'b0) ? fabric_reset_edges + 1 : 0;
    if (edge_number >= 5 && ahb_hreadyout !== 1'b1)
      fail("hreadyout not high during fabric reset");
    if (checks_armed && $isunknown(ahb_hreadyout))
      fail("unknown value on hreadyout");
    fabric_reset_edges <= (fabric_rst_n === 1'b0) ? fabric_reset_edges + 1 : 0;
  end

  // Beats taken while the core is in reset are lost, and the block then drops
  // pixel beats up to the next sof.

  always @(negedge core_rst_n) begin
    if (checks_armed) begin
      pixel_dropping = 1;
      core_reset_count++;
      tap_after_cut = 0;
      tap_whole = 0;
      for (int p = 0; p < MAX_PASSES; p++)
        if (pass_sof_taken[p] && pass_out_beats[p] < pass_beats[p])
          pass_disturbed[p] = 1;
      if (pixel_busy)
        pass_disturbed[pixel_job.pass] = 1;
    end
  end

  always @(posedge core_rst_n) begin
    if (checks_armed) begin
      for (int n = 0; n < MAX_FRAMES; n++)
        if (tap_started[n] && !pass_started[n])
          tap_lost[n] = 1;
      expect_queue.delete();
      laser_queue.delete();
      laser_active = 0;
    end
  end

  // STATISTICS TAP DRIVER
  logic [143:0] tap_memory [0:MAX_BEATS-1];

  function automatic logic [143:0] checker_beat(input int width, input int height, input int beat);
    int line_beats;
    int y;
    int x;
    logic [143:0] data;
    line_beats = width / 4;
    y = (beat % (line_beats * height)) / line_beats;
    x = 4 * (beat % line_beats);
    data = '0;
    for (int p = 0; p < 4; p++)
      if ((x + p + y) % 2 == 0)
        data[36 * p +: 36] = 36'hFFF_FFF_FFF;
    return data;
  endfunction

  function automatic logic [2:0] beat_flags(input int width, input int height, input int beat);
    int line_beats;
    int subframe_beats;
    line_beats = width / 4;
    subframe_beats = line_beats * height;
    return {beat == 0, beat % line_beats == line_beats - 1, beat >= subframe_beats};
  endfunction

  function automatic bit tap_may_present();
    logic [31:0] draw;
    if (tap_beat == 0) begin
      if (core_cycle < tap_job.start_cycle)
        return 0;
      if (tap_sof_mode == SOF_AT_TIME)
        return $realtime + core_period >= tap_sof_target - 0.0005;
      if (tap_sof_mode == SOF_BEFORE_COMMIT_END) begin
        if (!(ahb_data_phase && ahb_data_address == ADDR_COMMIT && ahb_hreadyout === 1'b1))
          return 0;
        tap_commit_end = fabric_edge_time + fabric_period;
        return $realtime + 2.0 * core_period >= tap_commit_end;
      end
    end
    if (tap_gap_percent > 0) begin
      tap_random = xorshift(tap_random);
      draw = tap_random % 100;
      return draw >= tap_gap_percent;
    end
    return 1;
  endfunction

  initial begin : tap_driver
    bit accepted;
    bit present;
    logic [2:0] flags;
    stat_valid = 1'b0;
    stat_data = '0;
    stat_sof = 1'b0;
    stat_eol = 1'b0;
    stat_sub = 1'b0;
    stat_frame = 2'd0;
    forever begin
      @(posedge core_clk);
      if (noise_active)
        continue;
      accepted = stat_valid === 1'b1 && stat_ready === 1'b1;
      if (checks_armed && tap_busy && tap_whole && stat_valid === 1'b1 && stat_sof === 1'b0 && stat_ready !== 1'b1
          && core_rst_n === 1'b1 && core_reset_edges == 0 && core_release_edges >= 3)
        fail($sformatf("stat_ready low for beat %0d of tap frame %0d, which follows a complete frame", tap_beat, tap_job.position));
      if (accepted && tap_busy) begin
        tap_accept();
        tap_beat++;
        if (tap_beat == tap_job.beats) begin
          tap_busy = 0;
          tap_after_cut = !tap_job.complete;
        end
      end
      if (!tap_busy && tap_queue.size() > 0) begin
        tap_job = tap_queue.pop_front();
        tap_beat = 0;
        tap_busy = 1;
        if (!tap_job.pattern && tap_job.position != NONE)
          $readmemh(frame_file("frame", tap_job.position), tap_memory, 0, tap_job.beats - 1);
      end
      if (stat_valid === 1'b1 && !accepted)
        continue;
      present = tap_busy && tap_may_present();
      if (present && tap_beat == 0 && tap_job.position != NONE)
        tap_offer_cycle[tap_job.position] = core_cycle + 1;
      #(DRIVE_DELAY);
      if (present) begin
        flags = beat_flags(tap_job.width, tap_job.height, tap_beat);
        stat_valid = 1'b1;
        if (tap_job.position == NONE)
          stat_data = '0;
        else if (tap_job.pattern)
          stat_data = checker_beat(tap_job.width, tap_job.height, tap_beat);
        else
          stat_data = tap_memory[tap_beat];
        stat_sof = flags[2] && !tap_job.loose;
        stat_eol = flags[1];
        stat_sub = flags[0];
        stat_frame = 2'(tap_job.index);
        if (tap_beat == 0)
          tap_sof_mode = SOF_FREE;
      end
      else begin
        stat_valid = 1'b0;
      end
    end
  end

  task automatic tap_accept();
    int position;
    position = tap_job.position;
    if (tap_beat == 0)
      tap_whole = position != NONE && !tap_after_cut && core_rst_n === 1'b1;
    if (position == NONE)
      return;
    if (tap_beat == 0) begin
      tap_started[position] = 1;
      tap_sof_cycle[position] = core_cycle;
      tap_sof_time[position] = $realtime;
    end
    tap_beats_sent[position] = tap_beat + 1;
    if (tap_beat == tap_job.beats - 1) begin
      tap_done[position] = 1;
      tap_last_cycle[position] = core_cycle;
      tap_last_time[position] = $realtime;
      if (tap_job.complete && !tap_lost[position] && core_rst_n === 1'b1)
        laser_queue.push_back(position);
    end
  endtask

  // PIXEL INPUT DRIVER
  logic [143:0] pixel_memory [0:MAX_BEATS-1];
  logic [143:0] pixel_expect [0:MAX_BEATS-1];
  logic [143:0] pixel_other [0:MAX_BEATS-1];

  function automatic bit pixel_may_present();
    logic [31:0] draw;
    if (pixel_beat == 0 && core_cycle < pixel_job.start_cycle)
      return 0;
    if (pixel_gap_percent > 0) begin
      pixel_random = xorshift(pixel_random);
      draw = pixel_random % 100;
      return draw >= pixel_gap_percent;
    end
    return 1;
  endfunction

  initial begin : pixel_driver
    bit accepted;
    bit present;
    logic [2:0] flags;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_sub = 1'b0;
    pix_in_frame = 2'd0;
    forever begin
      @(posedge core_clk);
      if (noise_active)
        continue;
      accepted = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
      if (accepted && pixel_busy) begin
        pixel_accept();
        pixel_beat++;
        if (pixel_beat == pixel_job.beats) begin
          pixel_busy = 0;
          pixel_last_cut = pixel_job.beats < pixel_job.width * pixel_job.height / 2;
          pass_in_done[pixel_job.pass] = 1;
        end
      end
      if (!pixel_busy && pixel_queue.size() > 0) begin
        pixel_job = pixel_queue.pop_front();
        pixel_beat = 0;
        pixel_busy = 1;
        pass_beats[pixel_job.pass] = pixel_job.beats;
        if (!pixel_job.pattern) begin
          $readmemh(frame_file("frame", pixel_job.image), pixel_memory, 0, pixel_job.beats - 1);
          if (pixel_job.frame != NONE)
            $readmemh(frame_file("expect", pixel_job.pass), pixel_expect, 0, pixel_job.beats - 1);
          if (pass_has_other[pixel_job.pass])
            $readmemh(frame_file("expect", pass_other_case[pixel_job.pass]), pixel_other, 0, pixel_job.beats - 1);
        end
      end
      if (pix_in_valid === 1'b1 && !accepted)
        continue;
      present = pixel_busy && pixel_may_present();
      if (present && pixel_beat == 0)
        pass_offer_cycle[pixel_job.pass] = core_cycle + 1;
      #(DRIVE_DELAY);
      if (present) begin
        flags = beat_flags(pixel_job.width, pixel_job.height, pixel_beat);
        pix_in_valid = 1'b1;
        pix_in_data = pixel_job.pattern ? checker_beat(pixel_job.width, pixel_job.height, pixel_beat)
                                        : pixel_memory[pixel_beat];
        pix_in_sof = flags[2];
        pix_in_eol = flags[1];
        pix_in_sub = flags[0];
        pix_in_frame = 2'(pixel_job.index);
      end
      else begin
        pix_in_valid = 1'b0;
      end
    end
  end

  task automatic pixel_accept();
    expect_t entry;
    int pass;
    pass = pixel_job.pass;
    if (core_rst_n !== 1'b1)
      return;
    if (pixel_beat == 0) begin
      pixel_dropping = 0;
      pixel_unity_now = pixel_job.frame == NONE || tap_lost[pixel_job.frame];
      pass_unity[pass] = pixel_unity_now;
      pass_sof_taken[pass] = 1;
      pass_sof_cycle[pass] = core_cycle;
      pass_sof_time[pass] = $realtime;
      if (pixel_job.frame != NONE)
        pass_started[pixel_job.frame] = 1;
    end
    if (pixel_dropping)
      return;
    if (pixel_beat == 1) begin
      pass_second_cycle[pass] = core_cycle;
      pass_second_time[pass] = $realtime;
    end
    if (pixel_beat == 4) begin
      pass_flow_cycle[pass] = core_cycle;
      pass_flow_time[pass] = $realtime;
    end
    pass_in_beats[pass] = pixel_beat + 1;
    pass_last_in_cycle[pass] = core_cycle;
    entry.data = pixel_unity_now ? pix_in_data : pixel_job.pattern ? pix_in_data : pixel_expect[pixel_beat];
    entry.source = pix_in_data;
    entry.other = pass_has_other[pass] ? pixel_other[pixel_beat] : 'x;
    entry.sof = pix_in_sof;
    entry.eol = pix_in_eol;
    entry.sub = pix_in_sub;
    entry.frame = pix_in_frame;
    entry.pattern = pixel_job.pattern && !pixel_unity_now;
    entry.after_cut = pixel_beat == 0 && pixel_last_cut;
    entry.pass = pass;
    entry.beat = pixel_beat;
    entry.cycle = core_cycle;
    expect_queue.push_back(entry);
  endtask

  // PIXEL OUTPUT CHECKER
  logic [31:0] out_random = 32'hBB67_AE85;
  bit          out_waiting = 0;
  logic [148:0] out_held;
  longint      out_ready_low_cycle = -1;     // last edge that saw pix_out_ready low

  // Full-scale checker pixels must come out grey and zero pixels must stay zero.
  function automatic bit checker_output_ok(input logic [143:0] data, input logic [143:0] source);
    for (int p = 0; p < 4; p++) begin
      if (source[36 * p +: 36] == 36'd0) begin
        if (data[36 * p +: 36] !== 36'd0)
          return 0;
      end
      else if (data[36 * p + 24 +: 12] !== data[36 * p + 12 +: 12] || data[36 * p +: 12] !== data[36 * p + 12 +: 12]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge core_clk) begin : pixel_sink
    expect_t entry;
    longint latency;
    bit ok;
    if (checks_armed && out_waiting && core_rst_n === 1'b1 && core_reset_edges == 0) begin
      if (pix_out_valid !== 1'b1 || {pix_out_data, pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame} !== out_held)
        fail("pixel output changed while waiting for pix_out_ready");
    end
    out_waiting = 0;
    if (checks_armed && pix_out_valid === 1'b1 && pix_out_ready === 1'b0) begin
      out_waiting = 1;
      out_held = {pix_out_data, pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame};
    end
    if (checks_armed && pix_out_valid === 1'b1 && pix_out_ready === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail("pixel output beat with no input beat waiting");
      end
      else begin
        entry = expect_queue.pop_front();
        ok = entry.pattern ? checker_output_ok(pix_out_data, entry.data) : pix_out_data === entry.data;
        if (pix_out_data === entry.source)
          pass_source_beats[entry.pass]++;
        if (pass_has_other[entry.pass] && pix_out_data === entry.other)
          pass_other_beats[entry.pass]++;
        if (!ok) begin
          pass_data_errors[entry.pass]++;
          if (!data_errors_by_pass || pass_data_errors[entry.pass] <= 3)
            fail($sformatf("pass %0d beat %0d: data %h, expected %h", entry.pass, entry.beat, pix_out_data, entry.data));
        end
        if ({pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame} !== {entry.sof, entry.eol, entry.sub, entry.frame})
          fail($sformatf("pass %0d beat %0d: sof, eol, sub, frame %b %b %b %0d, expected %b %b %b %0d", entry.pass, entry.beat,
                         pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame, entry.sof, entry.eol, entry.sub, entry.frame));
        latency = core_cycle - entry.cycle;

        // latency bound, with pix_out_ready high since the input handshake
        if (out_ready_low_cycle < entry.cycle) begin
          latency_beats++;
          if (latency > longint'(max_latency))
            max_latency = int'(latency);
          if (!entry.sof && latency > longint'(max_latency_after_sof))
            max_latency_after_sof = int'(latency);
          if (entry.after_cut && latency > longint'(max_latency_cut_sof))
            max_latency_cut_sof = int'(latency);
          if (latency > LATENCY_LIMIT)
            fail($sformatf("pass %0d beat %0d%s: %0d cycles from input to output", entry.pass, entry.beat,
                           entry.after_cut ? " (sof that cut the previous frame short)" : "", latency));
        end

        if (pass_out_beats[entry.pass] == 0) begin
          pass_first_out_cycle[entry.pass] = core_cycle;
          pass_first_out_time[entry.pass] = $realtime;
          pass_min_latency[entry.pass] = int'(latency);
        end
        else if (latency < longint'(pass_min_latency[entry.pass])) begin
          pass_min_latency[entry.pass] = int'(latency);
        end
        pass_out_beats[entry.pass]++;
        pass_last_out_cycle[entry.pass] = core_cycle;
        pass_last_out_time[entry.pass] = $realtime;
      end
    end
    if (pix_out_ready !== 1'b1)
      out_ready_low_cycle = core_cycle;
    if (!noise_active) begin
      case (out_ready_mode)
        READY_LOW:    pix_out_ready <= 1'b0;
        READY_RANDOM: begin
          out_random = xorshift(out_random);
          pix_out_ready <= out_random % 100 < out_ready_percent;
        end
        default:      pix_out_ready <= 1'b1;
      endcase
    end
  end

  // LASER LINK CHECKER
  logic [31:0] laser_random = 32'h3C6E_F372;
  logic [63:0] laser_memory [0:255];
  bit          laser_waiting = 0;
  logic [64:0] laser_held;
  bit          laser_errors_by_set = 0;   // one word error a set, then the run's own check of the set fails
  int          laser_set_errors = 0;

  function automatic bit laser_rule_ok(input logic [63:0] data, input int word, input int index);
    for (int slot = 0; slot < 4; slot++) begin
      if (data[16 * slot + 15] !== 1'b0 || data[16 * slot + 14] !== (word >= 128) || data[16 * slot + 12 +: 2] !== index[1:0])
        return 0;
      if ($isunknown(data[16 * slot +: 12]) || data[16 * slot +: 12] > cfg_words[0][4][11:0])
        return 0;
    end
    return 1;
  endfunction

  always @(posedge core_clk) begin : laser_sink
    bit ok;
    if (checks_armed && laser_waiting && core_rst_n === 1'b1 && core_reset_edges == 0) begin
      if (laser_valid !== 1'b1 || {laser_data, laser_last} !== laser_held)
        fail("link word changed while waiting for laser_ready");
    end
    laser_waiting = 0;
    if (checks_armed && laser_valid === 1'b1 && laser_ready === 1'b0) begin
      laser_waiting = 1;
      laser_held = {laser_data, laser_last};
    end
    if (checks_armed && laser_valid === 1'b1 && laser_ready === 1'b1) begin
      if (!laser_active) begin
        if (laser_queue.size() == 0) begin
          fail("link word with no set expected");
        end
        else begin
          laser_position = laser_queue.pop_front();
          laser_active = 1;
          laser_word = 0;
          laser_set_errors = 0;
          laser_started[laser_position] = 1;
          laser_first_cycle[laser_position] = core_cycle;
          if (!laser_by_rule)
            $readmemh(frame_file("laser", laser_position), laser_memory);
        end
      end
      if (laser_active) begin
        ok = laser_by_rule ? laser_rule_ok(laser_data, laser_word, laser_position % 4) : laser_data === laser_memory[laser_word];
        if (!ok) begin
          laser_set_errors++;
          if (!laser_errors_by_set || laser_set_errors == 1)
            fail($sformatf("frame %0d link word %0d: %h, expected %h", laser_position, laser_word, laser_data,
                           laser_by_rule ? 64'h0 : laser_memory[laser_word]));
        end
        if (laser_last !== (laser_word == 255))
          fail($sformatf("frame %0d link word %0d: laser_last %b", laser_position, laser_word, laser_last));
        laser_word++;
        if (laser_word == 256) begin
          laser_active = 0;
          laser_sets++;
          laser_done[laser_position] = 1;
          laser_done_cycle[laser_position] = core_cycle;
        end
      end
    end
    if (!noise_active) begin
      case (laser_ready_mode)
        READY_LOW:    laser_ready <= 1'b0;
        READY_RANDOM: begin
          laser_random = xorshift(laser_random);
          laser_ready <= laser_random % 100 < laser_ready_percent;
        end
        default:      laser_ready <= 1'b1;
      endcase
    end
  end

  // AHB-LITE MANAGER
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_address(input bit write, input logic [15:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // Called on a fabric edge with now set, the address phase starts in this
  // cycle, else in the next.
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit now,
                            output logic [31:0] rdata, output int status);
    bit first_error_cycle;
    if (!now)
      @(posedge fabric_clk);
    rdata = '0;
    if (fabric_rst_n !== 1'b1) begin
      status = AHB_ABANDONED;
      return;
    end
    #(DRIVE_DELAY);
    ahb_address(write, address, size);
    do begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        #(DRIVE_DELAY);
        ahb_idle();
        status = AHB_ABANDONED;
        return;
      end
    end while (ahb_hready !== 1'b1);
    ahb_address_time = $realtime;
    ahb_data_address = address;
    ahb_data_phase = 1;
    -> ahb_address_event;
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    ahb_waits = 0;
    first_error_cycle = 0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        ahb_data_phase = 0;
        status = AHB_ABANDONED;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout unknown in the data phase of address %h", address));
      first_error_cycle = ahb_hresp === 1'b1;
      ahb_waits++;
    end
    ahb_data_phase = 0;
    ahb_end_time = $realtime;
    rdata = ahb_hrdata;
    if (ahb_hresp === 1'b1) begin
      status = AHB_ERROR;
      if (!first_error_cycle)
        fail($sformatf("ERROR response to address %h without its first cycle", address));
    end
    else begin
      status = AHB_OKAY;
      if (ahb_hresp !== 1'b0)
        fail($sformatf("hresp unknown for address %h", address));
      if (!write && $isunknown(ahb_hrdata))
        fail($sformatf("read data of address %h unknown", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input int expected = AHB_OKAY);
    logic [31:0] unused;
    int status;
    ahb_access(1, address, value, HSIZE_WORD, 0, unused, status);
    if (status != expected)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", value, address, status, expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, input int expected = AHB_OKAY);
    int status;
    ahb_access(0, address, 32'h0, HSIZE_WORD, 0, value, status);
    if (status != expected)
      fail($sformatf("read of %h answered %0d, expected %0d", address, status, expected));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CONFIGURATION
  function automatic logic [31:0] frame_size_word(input int width, input int height);
    return {4'h0, height[11:0], 4'h0, width[11:0]};
  endfunction

  task automatic write_config(input int position);
    reg_write(ADDR_FRAME_SIZE, frame_size_word(cfg_words[position][0], cfg_words[position][1]));
    reg_write(ADDR_SOLVE, {16'h0, cfg_words[position][3][7:0], 4'h0, cfg_words[position][2][3:0]});
    reg_write(ADDR_ZONE_LIMIT, cfg_words[position][4]);
    reg_write(ADDR_TOTAL_LIMIT, cfg_words[position][5]);
    reg_write(ADDR_FIELD_NORM, cfg_words[position][6]);
    commit();
  endtask

  // The next tap frame takes the new set only 4 fabric cycles after the COMMIT.
  task automatic commit(input bit settle = 1);
    reg_write(ADDR_COMMIT, 32'h1);
    if (ahb_waits > ANSWER_LIMIT)
      fail($sformatf("COMMIT waited %0d fabric cycles", ahb_waits));
    if (settle)
      fabric_wait(5);
  endtask

  task automatic commit_size(input int width, input int height);
    reg_write(ADDR_FRAME_SIZE, frame_size_word(width, height));
    commit();
  endtask

  task automatic stage_size_norm(input int width, input int height, input int norm);
    reg_write(ADDR_FRAME_SIZE, frame_size_word(width, height));
    reg_write(ADDR_FIELD_NORM, norm);
  endtask

  // KERNEL LOAD
  // In frames of up to 32 lines only sample rows 15 to 19 reach the field
  // points that the pixels read, and rows 2, 9, 16, 23 and 30 hold the solver's
  // taps. Most runs load only those rows, 288 words, because every kernel
  // write waits for the core's answer. A word left out cannot change an
  // output, and the comparison with the model would show it if it did.
  function automatic bit row_needed(input int word);
    int row;
    row = (word % 512) / 16;
    return row == 2 || row == 9 || (row >= 15 && row <= 19) || row == 23 || row == 30;
  endfunction

  // The central block (sample rows 16 to 19, columns 12 to 19) reaches the
  // field of every frame of 16 lines, so a wrong word there shows at the
  // outputs.
  function automatic int central_word(input int number);
    int subframe;
    int entry;
    subframe = (number / 16) % 2;
    entry = number % 16;
    return 512 * subframe + 16 * (16 + entry / 4) + 6 + entry % 4;
  endfunction

  function automatic bit is_central(input int word);
    int row;
    int column;
    row = (word % 512) / 16;
    column = word % 16;
    return row >= 16 && row <= 19 && column >= 6 && column <= 9;
  endfunction

  task automatic kernel_write(input int word, input logic [31:0] value, output int status);
    logic [31:0] unused;
    ahb_access(1, ADDR_KERNEL + 16'(4 * word), value, HSIZE_WORD, 0, unused, status);
    if (status != AHB_ABANDONED && ahb_waits > ANSWER_LIMIT && core_reset_edges == 0)
      fail($sformatf("kernel write %0d waited %0d fabric cycles", word, ahb_waits));
  endtask

  // The grant bit is synchronized into the fabric, so it can read 1 for a few
  // cycles after a COMMIT: let it settle before the OPEN.
  task automatic kernel_open();
    logic [31:0] value;
    int polls;
    fabric_wait(8);
    reg_write(ADDR_KERNEL_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_KERNEL_CTRL, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 4000);
    if (value[1] !== 1'b1)
      fail("kernel load not granted");
  endtask

  task automatic kernel_commit();
    reg_write(ADDR_KERNEL_CTRL, 32'h2);
  endtask

  // The 1,024 writes of a load are pipelined: each address phase overlaps the
  // data phase of the write before it.
  task automatic kernel_load(input bit central_zero = 0, input bit keep_open = 0, input bit every_word = 0);
    int waits;
    int words [$];
    for (int word = 0; word < 1024; word++)
      if (every_word || row_needed(word))
        words.push_back(word);
    kernel_open();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_address(1, ADDR_KERNEL + 16'(4 * words[0]), HSIZE_WORD);
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    for (int n = 0; n < words.size(); n++) begin
      int word;
      word = words[n];
      #(DRIVE_DELAY);
      ahb_hwdata = (central_zero && is_central(word)) ? 32'h0 : kernel_words[word];
      if (n < words.size() - 1)
        ahb_address(1, ADDR_KERNEL + 16'(4 * words[n + 1]), HSIZE_WORD);
      else
        ahb_idle();
      waits = 0;
      do begin
        @(posedge fabric_clk);
        waits++;
      end while (ahb_hreadyout !== 1'b1);
      if (ahb_hresp !== 1'b0)
        fail($sformatf("kernel write %0d not answered OKAY in a granted load", word));
      if (waits - 1 > ANSWER_LIMIT)
        fail($sformatf("kernel write %0d waited %0d fabric cycles", word, waits - 1));
    end
    if (!keep_open)
      kernel_commit();
  endtask

  // CASES
  task automatic load_case(input string name, input int frames);
    case_name = name;
    $readmemh($sformatf("tests/cases/%s/kernel.hex", name), kernel_words);
    for (int n = 0; n < frames; n++) begin
      $readmemh(frame_file("cfg", n), cfg_file);
      for (int i = 0; i < 7; i++)
        cfg_words[n][i] = cfg_file[i];
    end
    if ($isunknown(kernel_words[1023]) || $isunknown(cfg_words[frames - 1][6]))
      fail($sformatf("vectors of case %s missing", name));
  endtask

  function automatic int frame_beats(input int position);
    return cfg_words[position][0] * cfg_words[position][1] / 2;
  endfunction

  task automatic queue_tap(input int position, input int beats = -1, input longint delay = 0);
    tap_job_t job;
    job.position = position;
    job.index = position % 4;
    job.width = cfg_words[position][0];
    job.height = cfg_words[position][1];
    job.beats = beats < 0 ? frame_beats(position) : beats;
    job.pattern = 0;
    job.complete = beats < 0;
    job.loose = 0;
    job.start_cycle = core_cycle + delay;
    tap_queue.push_back(job);
  endtask

  // Pass P reads back frame image's picture with the field of frame field
  // (NONE for unity gain), sized by the set of frame size_of.
  task automatic queue_pass(input int pass, input int image, input int field, input int index, input int size_of,
                            input longint delay = 0, input int beats = -1);
    pixel_job_t job;
    job.pass = pass;
    job.image = image;
    job.frame = field;
    job.index = index;
    job.width = cfg_words[size_of][0];
    job.height = cfg_words[size_of][1];
    job.beats = beats < 0 ? frame_beats(size_of) : beats;
    job.pattern = 0;
    job.start_cycle = core_cycle + delay;
    pixel_queue.push_back(job);
  endtask

  // A unity pass of a size that no tap frame of the case has, cut short by the
  // next sof after the given number of beats. The image is read from frame 0.
  task automatic queue_unity(input int pass, input int index, input int width, input int height, input int beats);
    pixel_job_t job;
    job.pass = pass;
    job.image = 0;
    job.frame = NONE;
    job.index = index;
    job.width = width;
    job.height = height;
    job.beats = beats;
    job.pattern = 0;
    job.start_cycle = core_cycle;
    pixel_queue.push_back(job);
  endtask

  task automatic queue_probe(input int width, input int height, input int beats);
    tap_job_t job;
    job.position = NONE;
    job.index = 0;
    job.width = width;
    job.height = height;
    job.beats = beats;
    job.pattern = 0;
    job.complete = 0;
    job.loose = 0;
    job.start_cycle = 0;
    tap_queue.push_back(job);
  endtask

  // Beats with no sof after the end of a frame, which the block takes and drops.
  task automatic queue_loose(input int beats);
    tap_job_t job;
    job.position = NONE;
    job.index = 0;
    job.width = 128;
    job.height = 16;
    job.beats = beats;
    job.pattern = 0;
    job.complete = 0;
    job.loose = 1;
    job.start_cycle = 0;
    tap_queue.push_back(job);
  endtask

  task automatic wait_tap(input int position, input int beats = -1);
    if (beats < 0)
      while (!tap_done[position]) @(posedge core_clk);
    else
      while (tap_beats_sent[position] < beats) @(posedge core_clk);
  endtask

  task automatic wait_tap_idle();
    while (tap_busy || tap_queue.size() > 0) @(posedge core_clk);
  endtask

  task automatic wait_pass_sof(input int pass);
    while (!pass_sof_taken[pass]) @(posedge core_clk);
  endtask

  task automatic wait_pass_beats(input int pass, input int beats);
    while (pass_in_beats[pass] < beats) @(posedge core_clk);
  endtask

  task automatic wait_pass_out(input int pass);
    while (!pass_in_done[pass] || pass_out_beats[pass] < pass_in_beats[pass]) @(posedge core_clk);
  endtask

  task automatic wait_all();
    while (tap_busy || tap_queue.size() > 0 || pixel_busy || pixel_queue.size() > 0 || expect_queue.size() > 0
           || laser_active || laser_queue.size() > 0)
      @(posedge core_clk);
  endtask

  // The field of a held frame counts as built when its first output beat
  // leaves, less the pass's shortest input-to-output latency. This holds
  // whether the sof waits at the port or in the input registers.
  function automatic longint field_built_cycle(input int pass);
    return pass_first_out_cycle[pass] - longint'(pass_min_latency[pass]);
  endfunction

  function automatic realtime field_built_time(input int pass);
    return pass_first_out_time[pass] - pass_min_latency[pass] * core_period;
  endfunction

  // A pass flows once its fifth beat is taken, since at most the sof and one
  // more beat can wait in the input registers.
  function automatic bit pass_flowing(input int pass);
    return pass_in_beats[pass] >= 5;
  endfunction

  task automatic check_events(input int incomplete, input int unity, input int skipped, input int rejected,
                              input int dropped = 0, input int format = 0);
    logic [31:0] events;
    logic [31:0] events2;
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_EVENTS2, events2);
    if (events !== {rejected[7:0], skipped[7:0], unity[7:0], incomplete[7:0]})
      fail($sformatf("EVENTS %h: incomplete %0d, unity %0d, skipped %0d, rejected %0d expected", events,
                     incomplete, unity, skipped, rejected));
    if (dropped >= 0 && events2[15:0] !== {format[7:0], dropped[7:0]})
      fail($sformatf("EVENTS2 %h: dropped %0d, format %0d expected", events2, dropped, format));
  endtask

  // Every pass that no core reset cut came out whole.
  task automatic check_passes(input int passes);
    for (int p = 0; p < passes; p++) begin
      if (!pass_in_done[p])
        fail($sformatf("pass %0d not sent", p));
      else if (!pass_disturbed[p] && pass_out_beats[p] != pass_beats[p])
        fail($sformatf("pass %0d: %0d beats out of %0d", p, pass_out_beats[p], pass_beats[p]));
    end
  endtask

  // RESETS
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    fabric_rst_n = 1'b0;
    #(FABRIC_RESET_CYCLES * fabric_period);
    fabric_rst_n = 1'b1;
  endtask

  // Both pins fall lag_ns apart, the core's first unless fabric_first.
  task automatic pulse_resets(input int kind, input real lag_ns = 0.0, input bit fabric_first = 0);
    real core_delay;
    real fabric_delay;
    core_delay = fabric_first ? lag_ns : 0.0;
    fabric_delay = fabric_first ? 0.0 : lag_ns;
    case (kind)
      RESET_CORE:   pulse_core_reset();
      RESET_FABRIC: pulse_fabric_reset();
      default: fork
        begin
          #(core_delay);
          pulse_core_reset();
        end
        begin
          #(fabric_delay);
          pulse_fabric_reset();
        end
      join
    endcase
  endtask

  task automatic start_resets();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * core_period) core_rst_n = 1'b1;
      #(FABRIC_RESET_CYCLES * fabric_period) fabric_rst_n = 1'b1;
    join
    checks_armed = 1;
    fabric_wait(4);
  endtask

  // NOISE
  // Random values on every input during the first reset, from whatever state
  // the design powers up in.

  task automatic input_noise(input int cycles);
    logic [31:0] state;
    state = 32'h510E_527F ^ seed;
    noise_active = 1;
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      state = xorshift(state);
      stat_valid = state[0];
      stat_sof = state[1];
      stat_eol = state[2];
      stat_sub = state[3];
      stat_frame = state[5:4];
      pix_in_valid = state[6];
      pix_in_sof = state[7];
      pix_in_eol = state[8];
      pix_in_sub = state[9];
      pix_in_frame = state[11:10];
      pix_out_ready = state[12];
      laser_ready = state[13];
      stat_data = 144'({5{state ^ 32'hA5A5_5A5A}});
      pix_in_data = 144'({5{state}});
      if (state[14]) begin
        ahb_hsel = state[15];
        ahb_htrans = state[17:16];
        ahb_haddr = {state[20] ? 4'h1 : 4'h0, 6'h0, state[21:18], 2'b00};
        ahb_hwrite = state[22];
        ahb_hsize = state[23] ? HSIZE_WORD : state[26:24];
        ahb_hwdata = xorshift(state);
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    stat_valid = 1'b0;
    stat_sof = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_out_ready = 1'b1;
    laser_ready = 1'b1;
    ahb_idle();
    noise_active = 0;
  endtask

  // FIGURES
  function automatic longint ceil_ns(input realtime value);
    longint whole;
    whole = longint'(value);
    if (real'(whole) < value)
      whole++;
    return whole;
  endfunction

  function automatic longint floor_ns(input realtime value);
    longint whole;
    whole = longint'(value);
    if (real'(whole) > value)
      whole--;
    return whole;
  endfunction

  task automatic report_solve(input int frame, input int pass, input bit windows);
    longint cycles;
    cycles = field_built_cycle(pass) - tap_last_cycle[frame];
    $display("FIGURE solve_cycles %0d", cycles);
    if (cycles > SOLVE_LIMIT)
      fail($sformatf("solve and field build took %0d cycles", cycles));
    if (windows) begin
      $display("FIGURE solve_start_ns %0d", floor_ns(tap_last_time[frame]));
      $display("FIGURE solve_end_ns %0d", ceil_ns(field_built_time(pass)));
    end
  endtask

  task automatic report_pass(input int pass);
    longint cycles;
    cycles = pass_last_out_cycle[pass] - pass_first_out_cycle[pass] + 1;
    $display("pass %0d: %0d beats taken from cycle %0d to %0d, %0d beats out from cycle %0d to %0d", pass,
             pass_in_beats[pass], pass_second_cycle[pass], pass_last_in_cycle[pass], pass_out_beats[pass],
             pass_first_out_cycle[pass], pass_last_out_cycle[pass]);
    $display("FIGURE pixels_per_kcycle %0d", 4 * 1000 * longint'(pass_out_beats[pass]) / cycles);
    $display("FIGURE pass_start_ns %0d", floor_ns(pass_first_out_time[pass]));
    $display("FIGURE pass_end_ns %0d", ceil_ns(pass_last_out_time[pass]));
  endtask

  task automatic report_latency();
    $display("FIGURE pixel_latency %0d", max_latency);
    $display("largest latency of a beat other than a sof: %0d cycles", max_latency_after_sof);
    $display("largest latency of a sof that cut the previous frame short: %0d cycles", max_latency_cut_sof);
  endtask

  // RUNS
  // The sustained pass on the checker image, with the next frame's tap
  // streaming through it and no backpressure. Frame 1 ends with its link set.
  task automatic run_workload();
    watchdog_cycles = 450000;
    load_case("workload", 2);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_pass_sof(0);
    queue_tap(1);
    wait_all();
    check_passes(1);
    check_events(0, 0, 0, 0);
    report_solve(0, 0, 0);
    report_pass(0);
    report_latency();
  endtask

  // A window that the solve and field build fill. Frame 1 is collected
  // while field 0 is built, so its solve is ready before that build ends.
  // Frame 1 is 192 lines tall, so that its pass reads odd field rows and the
  // rows that only the outer kernel rows reach, and its tap has gaps while
  // frame 0 still owns the other slot.
  task automatic run_solve();
    watchdog_cycles = 400000;
    load_case("solve", 2);
    write_config(0);
    kernel_load(0, 0, 1);
    queue_tap(0);
    wait_tap(0);
    write_config(1);
    queue_pass(0, 0, 0, 0, 0, 64);
    while (!laser_started[0]) @(posedge core_clk);
    tap_gap_percent = 10;
    queue_tap(1);
    queue_pass(1, 1, 1, 1, 1);
    wait_tap(1);
    tap_gap_percent = 0;
    if (pass_out_beats[0] > 0)
      fail("field 0 built before frame 1 was collected, the run does not overlap them");
    wait_all();
    if (laser_first_cycle[1] <= field_built_cycle(0))
      fail($sformatf("frame 1 was solved while field 0 was built (link 1 at cycle %0d, field 0 built at %0d)",
                     laser_first_cycle[1], field_built_cycle(0)));
    check_passes(2);
    check_events(0, 0, 0, 0);
    report_solve(0, 0, 1);
    report_latency();
  endtask

  // Frame size and normalization committed at 60 % of each tap, and a
  // frame started at each edge of the capture window. Frame 2 takes a set of
  // its own size, which its link words check.
  localparam int SET_C_WIDTH  = 512;
  localparam int SET_C_HEIGHT = 16;
  localparam int SET_C_NORM   = 3333;
  localparam int SET_D_WIDTH  = 512;
  localparam int SET_D_HEIGHT = 32;
  localparam int SET_D_NORM   = 7777;

  task automatic run_config();
    realtime target;
    watchdog_cycles = 400000;
    load_case("config", 3);
    write_config(0);
    kernel_load();

    // frame 0 keeps set A, B committed during its tap
    queue_tap(0);
    wait_tap(0, frame_beats(0) * 6 / 10);
    stage_size_norm(cfg_words[1][0], cfg_words[1][1], cfg_words[1][6]);
    commit();
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_pass_sof(0);

    // old edge: frame 1 starts on the last core edge before the COMMIT of set C ends
    stage_size_norm(SET_C_WIDTH, SET_C_HEIGHT, SET_C_NORM);
    tap_sof_mode = SOF_BEFORE_COMMIT_END;
    queue_tap(1);
    commit(0);
    while (!tap_started[1]) @(posedge core_clk);
    if (tap_sof_time[1] >= ahb_end_time || tap_sof_time[1] + core_period < ahb_end_time)
      fail($sformatf("frame 1 sof at %0.3f ns, not the last core edge before the COMMIT end at %0.3f ns",
                     tap_sof_time[1], ahb_end_time));
    wait_tap(1, frame_beats(1) * 6 / 10);
    stage_size_norm(SET_D_WIDTH, SET_D_HEIGHT, SET_D_NORM);
    commit();
    if (pass_in_done[0] || pass_in_beats[0] == 0)
      fail("the COMMIT at 60 % of tap 1 did not fall inside pass 0");
    wait_tap(1);
    queue_pass(1, 1, 1, 1, 1, 64);
    wait_pass_sof(1);

    // two COMMITs back to back, the second waiting for the first's transfer
    stage_size_norm(SET_C_WIDTH, SET_C_HEIGHT, SET_C_NORM);
    commit(0);
    commit(0);

    // new edge: frame 2 starts on the first core edge 4 fabric cycles after the COMMIT of set E
    stage_size_norm(cfg_words[2][0], cfg_words[2][1], cfg_words[2][6]);
    tap_sof_target = 1.0e12;
    tap_sof_mode = SOF_AT_TIME;
    queue_tap(2);
    commit(0);
    target = ahb_end_time + 4.0 * fabric_period;
    tap_sof_target = target;
    while (!tap_started[2]) @(posedge core_clk);
    if (tap_sof_time[2] < target - 0.0005 || tap_sof_time[2] >= target + core_period - 0.0005)
      fail($sformatf("frame 2 sof at %0.3f ns, not the first core edge after %0.3f ns", tap_sof_time[2], target));
    wait_tap(2, frame_beats(2) * 6 / 10);
    stage_size_norm(cfg_words[0][0], cfg_words[0][1], cfg_words[0][6]);
    commit();
    if (pass_in_done[1] || pass_in_beats[1] == 0)
      fail("the COMMIT at 60 % of tap 2 did not fall inside pass 1");
    wait_all();
    check_passes(2);
    check_events(0, 0, 0, 0);
  endtask

  // Taps back to back at full rate against a stalled output and link.
  task automatic run_backpressure();
    watchdog_cycles = 330000;
    load_case("backpressure", 3);
    write_config(0);
    kernel_load();
    out_ready_mode = READY_LOW;
    laser_ready_mode = READY_LOW;
    queue_tap(0);
    queue_tap(1);
    queue_tap(2);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0);
    queue_pass(1, 1, 1, 1, 1);
    wait_pass_sof(0);

    // more than two frame periods with pix_out_ready low
    core_wait(3000);
    if (pass_in_done[0])
      fail("pass 0 did not stall behind pix_out_ready");
    if (tap_started[2])
      fail("tap frame 2 started while frame 0 still owns its slot");
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 40;
    wait_pass_out(0);

    // the link still holds frame 0's slot
    core_wait(2000);
    if (tap_started[2])
      fail("tap frame 2 started while the link of frame 0 is stalled");
    laser_ready_mode = READY_RANDOM;
    laser_ready_percent = 30;
    wait_tap(2);
    if (tap_sof_cycle[2] <= laser_done_cycle[0] || tap_sof_cycle[2] <= pass_last_in_cycle[0])
      fail($sformatf("tap frame 2 started at cycle %0d, link 0 done at %0d, pass 0 ended at %0d",
                     tap_sof_cycle[2], laser_done_cycle[0], pass_last_in_cycle[0]));
    wait_all();
    check_passes(2);
    check_events(0, 0, 0, 0);
  endtask

  // Core reset alone at 71 % of a pass and 32 % of the next tap, a tap
  // frame one line short, and a second reset during a tap with a sof waiting
  // at both inputs. Frame 4, taken in the first cycle after that reset, is
  // checked through its link words.
  task automatic run_core_reset();
    real cycles_per_beat;
    longint first_cycle;
    realtime release_time;
    realtime limit;
    logic [31:0] value;
    watchdog_cycles = 260000;
    load_case("core_reset", 5);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_pass_sof(0);

    // the tap takes a beat a cycle, the pass one every cycle per beat measured
    wait_pass_beats(0, 64);
    cycles_per_beat = real'(core_cycle - pass_second_cycle[0]) / real'(pass_in_beats[0] - 1);
    while (real'(frame_beats(0) * 71 / 100 - pass_in_beats[0]) * cycles_per_beat > real'(frame_beats(1) * 32 / 100))
      @(posedge core_clk);
    queue_tap(1);
    wait_pass_beats(0, frame_beats(0) * 71 / 100);
    #(0.1);
    $display("core reset at pass 0 beat %0d of %0d, tap 1 beat %0d of %0d", pass_in_beats[0], frame_beats(0),
             tap_beats_sent[1], frame_beats(1));
    pulse_core_reset();

    // the rest of pass 0 and of tap 1 is dropped, frame 1 passes at unity
    queue_pass(1, 1, NONE, 1, 1);
    fabric_wait(STATE_AGE + 4);
    reg_check(ADDR_STATE, 32'h0, 32'h101);
    check_events(0, 0, 0, 0);
    wait_tap(1);
    queue_tap(2, frame_beats(2) - int'(cfg_words[2][0]) / 4);
    wait_tap(2);
    queue_pass(2, 0, NONE, 2, 0);
    queue_tap(3, frame_beats(3) / 2 + frame_beats(3) / 16);
    wait_tap(3);
    wait_all();
    check_events(1, 2, 0, 0);

    // second reset, at another offset in the cycle, with both sofs waiting
    @(posedge core_clk);
    #(0.5);
    fork
      pulse_core_reset();
      begin
        core_wait(6);
        queue_tap(4);
        queue_pass(3, 0, NONE, 3, 0);
      end
    join
    release_time = $realtime;
    first_cycle = core_cycle + 3;
    reg_read(ADDR_STATE, value);
    while (!tap_started[4] || !pass_sof_taken[3]) @(posedge core_clk);

    // The tap takes its sof in the first cycle after the reset ends. A pixel
    // sof waits while the block decides how to pass the frame, so it may wait
    // as long as the sof of unity pass 1 did, which no tap frame held.
    limit = release_time + 4.0 * core_period + 0.001;
    if (tap_sof_time[4] > limit)
      fail($sformatf("tap sof waiting through the reset taken %0.3f ns after the pin rose, not in the first cycle after the reset",
                     tap_sof_time[4] - release_time));
    $display("pixel sof after the reset taken %0d cycles after its first cycle; unity pass 1 waited %0d cycles",
             pass_sof_cycle[3] - first_cycle, pass_sof_cycle[1] - pass_offer_cycle[1]);
    if (pass_sof_cycle[3] - first_cycle > pass_sof_cycle[1] - pass_offer_cycle[1])
      fail("pixel sof waiting through the reset waited longer than the sof of a unity pass");
    wait_all();
    check_passes(4);
    check_events(0, 1, 0, 0);
  endtask

  // Resets of each side in each core cycle of a kernel write and of a
  // configuration transfer, both together, and a fabric reset mid-frame.
  bit central_right [32];
  bit first_core_recovery = 1;

  task automatic inject_during(input int kind, input int offset, input real lag_ns, input bit fabric_first,
                               output realtime reset_end);
    @(ahb_address_event);
    repeat (offset) @(posedge core_clk);
    #(0.1);
    pulse_resets(kind, lag_ns, fabric_first);
    reset_end = $realtime;
  endtask

  task automatic check_bus_time(input int status, input realtime reset_end, input string what);
    realtime limit;
    if (status == AHB_ABANDONED)
      return;
    limit = ahb_address_time + (ANSWER_LIMIT + 1) * fabric_period;
    if (reset_end + ANSWER_LIMIT * fabric_period > limit)
      limit = reset_end + ANSWER_LIMIT * fabric_period;
    if (ahb_end_time > limit)
      fail($sformatf("%s waited until %0.3f ns, reset ended at %0.3f ns", what, ahb_end_time, reset_end));
  endtask

  task automatic crossing_kernel_write(input int number, input int kind, input int offset,
                                       input real lag_ns = 0.0, input bit fabric_first = 0);
    int word;
    int status;
    int tries;
    realtime reset_end;
    logic [31:0] unused;
    word = central_word(number % 32);
    kernel_write(word, 32'h0, status);
    if (status != AHB_OKAY)
      fail($sformatf("kernel write %0d before the reset answered %0d", word, status));
    central_right[number % 32] = 0;
    fork
      ahb_access(1, ADDR_KERNEL + 16'(4 * word), kernel_words[word], HSIZE_WORD, 0, unused, status);
      inject_during(kind, offset, lag_ns, fabric_first, reset_end);
    join
    check_bus_time(status, reset_end, $sformatf("kernel write %0d", word));
    fabric_wait(4);
    if (kind != RESET_CORE)
      write_config(0);
    if (kind != RESET_FABRIC && first_core_recovery) begin
      kernel_write(central_word((number + 1) % 32), 32'h0, tries);
      if (tries != AHB_ERROR)
        fail("kernel write after a core reset answered OKAY before a new OPEN");
      first_core_recovery = 0;
    end
    kernel_open();
    tries = 0;
    while (status != AHB_OKAY && tries < 4) begin
      kernel_write(word, kernel_words[word], status);
      tries++;
    end
    if (status != AHB_OKAY)
      fail($sformatf("kernel write %0d not answered OKAY after the reset", word));
    central_right[number % 32] = 1;
  endtask

  task automatic probe_set(input int width, input int height);
    logic [31:0] first_count;
    logic [31:0] second_count;
    int beats;
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_EVENTS2, first_count);
    beats = width / 4 + 2;
    queue_probe(width, height, beats);
    wait_tap_idle();
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_EVENTS2, second_count);
    if (second_count[15:8] !== first_count[15:8])
      fail($sformatf("frames after the reset do not take the set %0d x %0d (format count %0d to %0d)",
                     width, height, first_count[15:8], second_count[15:8]));
  endtask

  task automatic crossing_commit(input int kind, input int offset, input int width,
                                 input real lag_ns = 0.0, input bit fabric_first = 0);
    int status;
    realtime reset_end;
    logic [31:0] unused;
    reg_write(ADDR_FRAME_SIZE, frame_size_word(width, 16));
    fork
      ahb_access(1, ADDR_COMMIT, 32'h1, HSIZE_WORD, 0, unused, status);
      inject_during(kind, offset, lag_ns, fabric_first, reset_end);
    join
    check_bus_time(status, reset_end, "COMMIT");
    fabric_wait(STATE_AGE + 8);
    if (kind == RESET_CORE)
      probe_set(width, 16);
    else
      probe_set(3840, 2160);
  endtask

  task automatic run_cdc_reset();
    int write_cycles;
    int number;
    int status;
    logic [31:0] value;
    watchdog_cycles = 450000;
    load_case("cdc_reset", 1);
    write_config(0);
    kernel_load(1, 1);

    // kernel writes
    kernel_write(central_word(0), kernel_words[central_word(0)], status);
    central_right[0] = status == AHB_OKAY;
    write_cycles = int'((ahb_end_time - ahb_address_time) / core_period) + 1;
    $display("kernel write takes %0d core cycles, reset swept over %0d offsets", write_cycles, write_cycles + 3);
    number = 0;
    for (int kind = RESET_CORE; kind <= RESET_FABRIC; kind++)
      for (int offset = 0; offset < write_cycles + 3; offset++) begin
        if (offset % 2 == 1) begin
          kernel_write(central_word((number + 5) % 32), 32'h0, status);
          kernel_write(central_word((number + 5) % 32), kernel_words[central_word((number + 5) % 32)], status);
          central_right[(number + 5) % 32] = status == AHB_OKAY;
        end
        crossing_kernel_write(number, kind, offset);
        number++;
      end
    crossing_kernel_write(number++, RESET_BOTH, 1);
    crossing_kernel_write(number++, RESET_BOTH, write_cycles / 2, 3.0, 0);
    crossing_kernel_write(number++, RESET_BOTH, write_cycles / 2, 3.0, 1);
    crossing_kernel_write(number++, RESET_BOTH, write_cycles - 1, 1.5, 1);
    for (int n = 0; n < 32; n++)
      if (!central_right[n]) begin
        kernel_write(central_word(n), kernel_words[central_word(n)], status);
        if (status != AHB_OKAY)
          fail($sformatf("kernel write %0d answered %0d", central_word(n), status));
      end
    kernel_commit();

    // configuration transfers
    for (int kind = RESET_CORE; kind <= RESET_FABRIC; kind++)
      for (int offset = 0; offset < 25; offset++)
        crossing_commit(kind, offset, offset % 2 == 0 ? 128 : 256);
    crossing_commit(RESET_BOTH, 2, 128);
    crossing_commit(RESET_BOTH, 12, 256, 2.0, 1);

    // a frame through the new kernel, with fabric resets during its link and its pass
    write_config(0);
    queue_tap(0);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    while (!laser_started[0]) @(posedge core_clk);
    #(0.3);
    pulse_fabric_reset();
    first_cycle_writes();
    write_config(0);
    wait_pass_sof(0);
    wait_pass_beats(0, 300);
    #(0.2);
    fork
      pulse_fabric_reset();
      begin
        fabric_wait(4);
        raw_write(ADDR_FRAME_SIZE, frame_size_word(256, 32));
      end
    join
    first_cycle_writes();
    wait_all();
    check_passes(1);
  endtask

  // A write whose address phase is sampled by a fabric edge, with no wait for
  // the response, as a manager that does not know of the reset would issue.
  task automatic raw_write(input logic [15:0] address, input logic [31:0] value);
    #(DRIVE_DELAY);
    ahb_address(1, address, HSIZE_WORD);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_hwdata = value;
    @(posedge fabric_clk);
  endtask

  // Just after fabric_rst_n rises: a write sampled on the second edge, while
  // the synchronizer still holds the reset, is ignored, and one sampled on the
  // fourth, the first cycle after the reset ends, takes effect.
  task automatic first_cycle_writes();
    logic [31:0] value;
    int status;
    realtime third_edge;
    @(posedge fabric_clk);
    raw_write(ADDR_FIELD_NORM, 32'h0000_1234);
    third_edge = $realtime;
    ahb_access(1, ADDR_FRAME_SIZE, frame_size_word(512, 32), HSIZE_WORD, 1, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("write in the first cycle after the fabric reset answered %0d", status));
    if (ahb_address_time > third_edge + fabric_period + 0.001)
      fail("write in the first cycle after the fabric reset was held off");
    reg_check(ADDR_FRAME_SIZE, frame_size_word(512, 32), 32'h0FFF_0FFF);
    reg_check(ADDR_FIELD_NORM, 32'h0000_1000, 32'h0000_FFFF);
    write_config(0);
  endtask

  // Kernel loads bracketed by OPEN and COMMIT, writes outside a grant,
  // writes around the last tap beat, and a load opened while frames wait.
  localparam int GUARD_WORD_0 = 16 * 17 + 11;
  localparam int GUARD_WORD_1 = 512 + 16 * 17 + 11;

  task automatic kernel_stream(input int frame, input int first);
    realtime address [16];
    int status;
    int low;
    int high;
    for (int n = 0; n < 16; n++) begin
      kernel_write(central_word(first + n), kernel_words[central_word(first + n)], status);
      address[n] = ahb_address_time;
      if (status != AHB_OKAY)
        fail($sformatf("kernel write %0d in a granted load answered %0d", central_word(first + n), status));
    end
    wait_tap(frame);
    low = 1000;
    high = -1000;
    for (int n = 0; n < 16; n++) begin
      int cycle;
      cycle = int'((address[n] - tap_last_time[frame]) / fabric_period);
      if (cycle < low)
        low = cycle;
      if (cycle > high)
        high = cycle;
    end
    $display("frame %0d: granted kernel writes from fabric cycle %0d to %0d around its last tap beat", frame, low, high);
    if (low > -4 || high < 8)
      fail($sformatf("kernel writes of frame %0d do not straddle its last tap beat", frame));
  endtask

  task automatic run_kernel();
    int status;
    int rejected;
    int polls;
    logic [31:0] value;
    realtime first_okay;
    bit granted;
    watchdog_cycles = 300000;
    load_case("kernel", 2);
    write_config(0);
    rejected = 0;

    // outside a granted load
    kernel_write(GUARD_WORD_0, 32'h0, status);
    if (status != AHB_ERROR)
      fail("kernel write before any OPEN not answered ERROR");
    rejected++;
    kernel_load(1);
    kernel_write(GUARD_WORD_1, 32'h0, status);
    if (status != AHB_ERROR)
      fail("kernel write after COMMIT not answered ERROR");
    rejected++;
    fabric_wait(8);
    reg_check(ADDR_KERNEL_CTRL, 32'h0, 32'h2);

    // granted load across the last beats of two taps
    kernel_open();
    queue_tap(0);
    queue_tap(1);
    wait_tap(0, frame_beats(0) - 110);
    kernel_stream(0, 0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_tap(1, frame_beats(1) - 107);
    kernel_stream(1, 16);
    queue_pass(1, 1, 1, 1, 1, 64);
    core_wait(400);
    if (pass_flowing(0))
      fail("frame 0 solved while a kernel load was granted");
    kernel_commit();

    // a load opened while both frames wait, kept waiting by a stalled pass 0
    out_ready_mode = READY_LOW;
    fabric_wait(8);
    reg_write(ADDR_KERNEL_CTRL, 32'h1);
    granted = 0;
    first_okay = 0.0;
    polls = 0;
    while (!granted) begin
      kernel_write(central_word(polls % 32), 32'h0, status);
      if (status == AHB_OKAY) begin
        first_okay = $realtime;
        granted = 1;
      end
      else begin
        rejected++;
      end
      reg_read(ADDR_KERNEL_CTRL, value);
      if (value[1] === 1'b1)
        granted = 1;
      if (out_ready_mode == READY_LOW && pass_flowing(0) && core_cycle > pass_flow_cycle[0] + 5000)
        out_ready_mode = READY_HIGH;
      polls++;
    end
    if (!pass_flowing(1))
      fail("kernel load granted before field 1 was built");
    if (first_okay > 0.0 && (!pass_flowing(1) || first_okay < pass_flow_time[1]))
      fail("kernel write answered OKAY before field 1 was built");
    fabric_wait(STATE_AGE + 4);
    reg_check(ADDR_STATE, {23'h0, 1'b1, 2'd1, 6'h0}, 32'h1C0);
    for (int n = 0; n < 32; n++) begin
      kernel_write(central_word(n), kernel_words[central_word(n)], status);
      if (status != AHB_OKAY)
        fail($sformatf("kernel write %0d in a granted load answered %0d", central_word(n), status));
    end
    kernel_commit();
    out_ready_mode = READY_HIGH;
    wait_all();
    check_passes(2);
    check_events(0, 0, 0, rejected > 255 ? 255 : rejected);
  endtask

  // Reset values, each range bound and one past it, illegal accesses,
  // and a full-scale kernel peak on a full-scale frame.
  task automatic size_write(input int width, input int height, input bit legal);
    logic [31:0] previous;
    reg_read(ADDR_FRAME_SIZE, previous);
    reg_write(ADDR_FRAME_SIZE, frame_size_word(width, height), legal ? AHB_OKAY : AHB_ERROR);
    reg_check(ADDR_FRAME_SIZE, legal ? frame_size_word(width, height) : previous, 32'h0FFF_0FFF);
  endtask

  task automatic illegal_access(input logic [15:0] address, input logic [2:0] size);
    logic [31:0] unused;
    int status;
    ahb_access(1, address, 32'h0040_0100, size, 0, unused, status);
    if (status != AHB_ERROR)
      fail($sformatf("write to %h size %0d answered %0d", address, size, status));
    ahb_access(0, address, 32'h0, size, 0, unused, status);
    if (status != AHB_ERROR)
      fail($sformatf("read of %h size %0d answered %0d", address, size, status));
  endtask

  // In test_mode the reset pin drives the core's reset directly, so the tap
  // is out of reset on the first edge after the pin rises and the ready
  // falls on the first edge after it falls.
  task automatic test_mode_reset();
    test_mode = 1'b1;
    core_wait(2);
    if (stat_ready !== 1'b1)
      fail("stat_ready low before a reset in test_mode");
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    if (stat_ready !== 1'b0)
      fail("stat_ready still high one edge after core_rst_n fell in test_mode");
    core_wait(CORE_RESET_CYCLES);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    core_wait(2);
    #(DRIVE_DELAY);
    if (stat_ready !== 1'b1)
      fail("stat_ready not high two edges after core_rst_n rose in test_mode");

    // The fabric's synchronizer is bypassed as well: a register takes a write
    // with the pin high, and the pin alone resets it.
    reg_write(ADDR_ZONE_LIMIT, 32'h0000_0123);
    reg_check(ADDR_ZONE_LIMIT, 32'h0000_0123, 32'h0000_0FFF);
    pulse_fabric_reset();
    fabric_wait(1);
    reg_check(ADDR_ZONE_LIMIT, 32'h0000_0FFF, 32'h0000_0FFF);
    test_mode = 1'b0;
    core_wait(4);
  endtask

  task automatic run_registers();
    watchdog_cycles = 200000;
    load_case("registers", 1);
    test_mode_reset();

    // reset values
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_FRAME_SIZE, 32'h0870_0F00, 32'h0FFF_0FFF);
    reg_check(ADDR_SOLVE, 32'h0000_4008, 32'h0000_FF0F);
    reg_check(ADDR_ZONE_LIMIT, 32'h0000_0FFF, 32'h0000_0FFF);
    reg_check(ADDR_TOTAL_LIMIT, 32'h003F_FC00, 32'h003F_FFFF);
    reg_check(ADDR_FIELD_NORM, 32'h0000_1000, 32'h0000_FFFF);
    reg_check(ADDR_COMMIT, 32'h0);
    reg_check(ADDR_KERNEL_CTRL, 32'h0, 32'h3);
    reg_check(ADDR_EVENTS, 32'h0);
    reg_check(ADDR_EVENTS2, 32'h0, 32'h0000_FFFF);
    reg_check(ADDR_KERNEL, 32'h0);
    reg_check(ADDR_KERNEL + 16'hFFC, 32'h0);

    // frame size bounds
    size_write(128, 16, 1);
    size_write(3840, 2160, 1);
    size_write(1024, 512, 1);
    size_write(0, 16, 0);
    size_write(127, 16, 0);
    size_write(129, 16, 0);
    size_write(3839, 16, 0);
    size_write(3968, 16, 0);
    size_write(4095, 16, 0);
    size_write(256, 0, 0);
    size_write(256, 15, 0);
    size_write(256, 17, 0);
    size_write(256, 2159, 0);
    size_write(256, 2176, 0);
    size_write(256, 4095, 0);

    // iterations and the free fields
    reg_write(ADDR_SOLVE, 32'h0000_0001);
    reg_check(ADDR_SOLVE, 32'h0000_0001, 32'h0000_FF0F);
    reg_write(ADDR_SOLVE, 32'h0000_FF0F);
    reg_check(ADDR_SOLVE, 32'h0000_FF0F, 32'h0000_FF0F);
    reg_write(ADDR_SOLVE, 32'h0000_4000, AHB_ERROR);
    reg_check(ADDR_SOLVE, 32'h0000_FF0F, 32'h0000_FF0F);
    reg_write(ADDR_ZONE_LIMIT, 32'h0);
    reg_check(ADDR_ZONE_LIMIT, 32'h0, 32'h0000_0FFF);
    reg_write(ADDR_TOTAL_LIMIT, 32'h003F_FFFF);
    reg_check(ADDR_TOTAL_LIMIT, 32'h003F_FFFF, 32'h003F_FFFF);
    reg_write(ADDR_FIELD_NORM, 32'h0000_FFFF);
    reg_check(ADDR_FIELD_NORM, 32'h0000_FFFF, 32'h0000_FFFF);

    // read-only, unmapped and narrow accesses
    reg_write(ADDR_ID, 32'h0, AHB_ERROR);
    reg_write(ADDR_STATE, 32'h0, AHB_ERROR);
    reg_write(ADDR_EVENTS, 32'h0, AHB_ERROR);
    reg_write(ADDR_EVENTS2, 32'h0, AHB_ERROR);
    reg_check(ADDR_ID, ID_VALUE);
    illegal_access(16'h002C, HSIZE_WORD);
    illegal_access(16'h0FFC, HSIZE_WORD);
    illegal_access(16'h2000, HSIZE_WORD);
    illegal_access(16'hFFFC, HSIZE_WORD);
    illegal_access(ADDR_FRAME_SIZE, 3'b000);
    illegal_access(ADDR_FRAME_SIZE, 3'b001);
    reg_check(ADDR_FRAME_SIZE, frame_size_word(1024, 512), 32'h0FFF_0FFF);

    // a staged size without COMMIT does not reach the frame
    write_config(0);
    reg_write(ADDR_FRAME_SIZE, frame_size_word(512, 32));
    reg_check(ADDR_FRAME_SIZE, frame_size_word(512, 32), 32'h0FFF_0FFF);
    kernel_load(0, 1, 1);

    // KERNEL_CTRL written with neither bit changes nothing
    reg_write(ADDR_KERNEL_CTRL, 32'h0);
    fabric_wait(8);
    reg_check(ADDR_KERNEL_CTRL, 32'h3, 32'h3);
    kernel_commit();
    queue_tap(0);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_all();
    check_passes(1);
    check_events(0, 0, 0, 0);
  endtask

  // The reader skips a built frame, and two tap frames cut short are
  // never shown. Frame 4 needs the slot of cut frame 2, so it starts only if
  // that slot was freed; it is checked through its link words, which carry
  // the frame index as every set does. The reader then skips frame 4 before
  // its field build starts, and the pass of frame 5 and two unity passes of
  // other committed sizes are each cut short by the next sof.
  //
  // Pass 1 is cut one beat after the first beat of its second line, while
  // the field fetch loads the window after the one that beat took.
  localparam int CUT_BEATS = 65;

  task automatic run_skip();
    logic [31:0] state;
    watchdog_cycles = 260000;
    load_case("skip", 6);
    write_config(0);
    kernel_load();
    queue_tap(0);
    queue_tap(1);
    queue_tap(2, frame_beats(2) / 2 + frame_beats(2) / 4);
    queue_tap(3, frame_beats(3) / 2 + frame_beats(3) / 8);
    queue_tap(4);
    queue_tap(5);
    do begin
      fabric_wait(8);
      reg_read(ADDR_STATE, state);
    end while (!(state[8] === 1'b1 && state[7:6] === 2'd0));
    queue_pass(0, 1, 1, 1, 1);

    // frame 4 skipped before its field build starts
    wait_tap(5);
    if (laser_started[4])
      fail("frame 4 solved before the tap of frame 5 ended, its build cannot be pending at the skip");
    commit_size(1024, 16);
    queue_pass(1, 5, 5, 1, 5, 0, CUT_BEATS);

    // unity passes of other committed sizes, each cut short by the next sof
    queue_unity(2, 2, 1024, 16, 400);
    wait_pass_sof(2);
    commit_size(2048, 16);
    queue_unity(3, 3, 2048, 16, 600);
    wait_pass_sof(3);
    commit_size(cfg_words[0][0], cfg_words[0][1]);
    queue_pass(4, 0, NONE, 2, 0);
    wait_all();
    if (!laser_done[0] || !laser_done[1] || laser_started[2] || laser_started[3] || !laser_done[4] || !laser_done[5])
      fail("link sets are not those of frames 0, 1, 4 and 5");
    check_passes(5);
    check_events(2, 3, 2, 0);
    report_latency();
  endtask

  // Pixel frames of the smallest size cut short by the next sof at several
  // points. At two cuts the next frame's field is built. At the others its tap
  // frame is still being collected, its solve or field build waits, or its tap
  // frame ends incomplete and the frame passes at unity. The cutting sofs are
  // held to the same latency bound as every other beat.
  localparam int LINE_BEATS     = 32;      // 128 pixels
  localparam int SUBFRAME_BEATS = 512;     // 16 lines

  task automatic wait_field(input int index, input string when);
    logic [31:0] state;
    longint limit;
    limit = core_cycle + 60000;           // a solve and field build take about 40,000
    do begin
      fabric_wait(8);
      reg_read(ADDR_STATE, state);
    end while (!(state[8] === 1'b1 && state[7:6] === 2'(index)) && core_cycle < limit);
    if (!(state[8] === 1'b1 && state[7:6] === 2'(index)))
      fail($sformatf("no field of index %0d built %s", index, when));
  endtask

  task automatic run_cut();
    int beats;
    watchdog_cycles = 400000;
    load_case("cut", 8);
    write_config(0);
    kernel_load();

    // field built: a unity pass cut after its first beat
    queue_tap(0);
    wait_field(0, "after tap frame 0");
    queue_pass(0, 0, NONE, 3, 0, 0, 1);
    queue_pass(1, 0, 0, 0, 0, 0, 5 * LINE_BEATS + LINE_BEATS / 2);

    // tap frame still being collected: cut mid-line in line 5
    wait_pass_sof(1);
    tap_gap_percent = 60;
    queue_tap(1);
    queue_pass(2, 1, 1, 1, 1, 0, 3 * LINE_BEATS);
    wait_tap(1);
    tap_gap_percent = 0;

    // solve or field build pending: cut at the end of line 2
    queue_tap(2);
    queue_pass(3, 2, 2, 2, 2, 0, frame_beats(2) - 10);

    // tap frame cut short in turn: cut in the last line, the next frame at unity
    wait_pass_beats(3, frame_beats(2) - 14);
    tap_gap_percent = 50;
    queue_tap(3, frame_beats(3) / 2 + 2 * LINE_BEATS);
    queue_tap(4);
    queue_tap(5);
    queue_pass(4, 4, NONE, 3, 4, 0, frame_beats(4) / 2 + 7 * LINE_BEATS + 5);
    wait_tap(3);
    tap_gap_percent = 0;

    // field built: the unity pass cut in line 7 of subframe 1
    wait_pass_out(4);
    wait_field(0, "after tap frame 4 while a unity pass was cut");
    queue_pass(5, 4, 4, 0, 4, 0, frame_beats(4) / 2);

    // solve or field build pending: cut at the end of subframe 0, and again
    // after the first beat, with the next sof offered in the following cycle
    queue_pass(6, 5, 5, 1, 5, 0, 1);
    queue_tap(6);
    queue_pass(7, 6, 6, 2, 6);
    wait_all();

    // tap frame still being collected: a unity pass cut after the first beat
    tap_gap_percent = 60;
    queue_tap(7);
    while (!tap_started[7]) @(posedge core_clk);
    queue_pass(8, 4, NONE, 0, 4, 0, 1);
    queue_pass(9, 7, 7, 3, 7);
    wait_all();

    if (tap_last_cycle[1] <= pass_offer_cycle[2])
      fail("tap frame 1 ended before the sof of pass 2 was offered");
    if (tap_last_cycle[2] >= pass_offer_cycle[3])
      fail("tap frame 2 had not ended when the sof of pass 3 was offered");
    if (tap_last_cycle[3] <= pass_offer_cycle[4])
      fail("tap frame 3 ended before the sof of pass 4 was offered");
    if (pass_offer_cycle[7] != pass_sof_cycle[6] + 1)
      fail("the sof of pass 7 was not offered in the cycle after the sof of pass 6");
    if (tap_last_cycle[7] <= pass_offer_cycle[9])
      fail("tap frame 7 ended before the sof of pass 9 was offered");
    for (int p = 0; p < 9; p++) begin
      if (p == 7)
        continue;
      beats = pass_beats[p];
      $display("pass %0d cut after %0d beats (subframe %0d, line %0d): the sof of pass %0d waited %0d cycles at the port and left %0d cycles after its input",
               p, beats, (beats - 1) / SUBFRAME_BEATS, ((beats - 1) % SUBFRAME_BEATS) / LINE_BEATS, p + 1,
               pass_sof_cycle[p + 1] - pass_offer_cycle[p + 1], pass_first_out_cycle[p + 1] - pass_sof_cycle[p + 1]);
    end
    if (!laser_done[0] || !laser_done[1] || !laser_done[2] || laser_started[3] || !laser_done[4] || !laser_done[5]
        || !laser_done[6] || !laser_done[7])
      fail("link sets are not those of frames 0, 1, 2 and 4 to 7");
    check_passes(10);
    check_events(1, 3, 0, 0);
    report_latency();
  endtask

  // Resets at their minimum length from a random start state, then
  // alone and together at random points of a frame's life.
  task automatic random_reset(input int frame, input int kind, inout logic [31:0] state);
    int phase;
    real lag;
    string which;
    string when;
    state = xorshift(state);
    phase = kind == RESET_FABRIC ? 0 : state % 3;
    state = xorshift(state);
    case (phase)
      0: wait_tap(frame, 1 + state % (kind == RESET_FABRIC ? frame_beats(frame) * 4 / 10 : frame_beats(frame)));
      1: begin
        wait_tap(frame);
        core_wait(state % 40000);
      end
      default: wait_pass_beats(frame, 1 + state % frame_beats(frame));
    endcase
    state = xorshift(state);
    #(real'(state % 700) / 1000.0);
    state = xorshift(state);
    lag = real'(state % 9000) / 1000.0;
    which = kind == RESET_CORE ? "core" : kind == RESET_FABRIC ? "fabric" : "core and fabric";
    when = phase == 0 ? "during its tap" : phase == 1 ? "while it waits for its field" : "during its pass";
    $display("random %s reset in frame %0d, %s, lag %0.3f ns", which, frame, when, lag);
    pulse_resets(kind, lag, state[20]);
    if (kind != RESET_CORE) begin
      fabric_wait(2);
      write_config(frame);
    end
  endtask

  task automatic run_random_start();
    logic [31:0] state;
    int kind;
    int delay;
    watchdog_cycles = 450000;
    state = xorshift(32'h9B05_688C ^ seed);
    load_case("random_start", 3);

    // both resets from power-up, random inputs through most of them
    fork
      pulse_resets(RESET_BOTH);
      input_noise(4 + state % 10);
    join
    checks_armed = 1;
    fabric_wait(4);
    write_config(0);
    kernel_load();

    tap_gap_percent = 5 + state % 20;
    pixel_gap_percent = 5 + (state >> 8) % 20;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 80;
    laser_ready_mode = READY_RANDOM;
    laser_ready_percent = 70;
    for (int frame = 0; frame < 3; frame++) begin
      kind = frame == 0 ? RESET_CORE : frame == 1 ? RESET_BOTH : RESET_FABRIC;
      queue_tap(frame);
      fork
        random_reset(frame, kind, state);
        begin
          wait_tap(frame);
          state = xorshift(state);
          delay = state % 100;
          queue_pass(frame, frame, frame, frame, frame, longint'(delay));
          while (!pass_in_done[frame]) @(posedge core_clk);
        end
      join
      wait_all();
    end
    check_passes(3);
    if (pass_unity[2])
      fail("the last frame, with a fabric reset alone, passed at unity");
  endtask

  // The long run: one 3840 x 2160 checker frame with the workload's kernel.
  task automatic run_full4k();
    tap_job_t tap;
    pixel_job_t image;
    watchdog_cycles = 14000000;
    load_case("workload", 1);
    cfg_words[0][0] = 3840;
    cfg_words[0][1] = 2160;
    laser_by_rule = 1;
    write_config(0);
    kernel_load(0, 0, 1);
    tap.position = 0;
    tap.index = 0;
    tap.width = 3840;
    tap.height = 2160;
    tap.beats = frame_beats(0);
    tap.pattern = 1;
    tap.complete = 1;
    tap.start_cycle = 0;
    tap_queue.push_back(tap);
    wait_tap(0);
    image.pass = 0;
    image.image = 0;
    image.frame = 0;
    image.index = 0;
    image.width = 3840;
    image.height = 2160;
    image.beats = frame_beats(0);
    image.pattern = 1;
    image.start_cycle = core_cycle + 64;
    pixel_queue.push_back(image);
    wait_all();
    check_passes(1);
    if (laser_sets != 1)
      fail($sformatf("%0d link sets for one frame", laser_sets));
    report_solve(0, 0, 1);
    report_pass(0);
    report_latency();
    $display("full4k: %0d beats out of %0d", pass_out_beats[0], frame_beats(0));
  endtask

  // Sofs with the index of the field in the banks after its frame has
  // passed: compensated frames cut in subframe 1 and in line 0, one after a
  // complete frame, and one after a unity frame while slot 0 holds tap frame
  // 2 with another size and normalization. Each comes out compensated with
  // that field and the set it was built with. The pass after the unity frame
  // stalls until tap frame 2 is solved, and that frame's field build must
  // wait for the end of the next same-index pass, which cuts it.
  localparam longint BUILD_CYCLES = 32768; // 2 subframes x 512 zones x 16 rows x 2 cycles

  function automatic string outcome(input int pass);
    if (pass_out_beats[pass] == 0)
      return "not seen";
    if (pass_source_beats[pass] == pass_out_beats[pass])
      return "unity";
    if (pass_data_errors[pass] == 0)
      return "compensated";
    if (pass_has_other[pass] && pass_other_beats[pass] == pass_out_beats[pass])
      return pass_other_name[pass];
    return "neither compensated nor unity";
  endfunction

  task automatic report_restart(input int pass, input string what);
    string expected;
    expected = pass_unity[pass] ? "unity" : "compensated";
    $display("pass %0d (%s): sof waited %0d cycles at the port and left %0d cycles after its input, %0d beats out, %s",
             pass, what, pass_sof_cycle[pass] - pass_offer_cycle[pass], pass_first_out_cycle[pass] - pass_sof_cycle[pass],
             pass_out_beats[pass], outcome(pass));
    if (outcome(pass) != expected)
      fail($sformatf("pass %0d came out %s, expected %s (%0d of %0d beats differ from the model)", pass, outcome(pass),
                     expected, pass_data_errors[pass], pass_out_beats[pass]));
  endtask

  task automatic run_latency_restart();
    logic [31:0] state;
    longint limit;
    longint build_wait;
    watchdog_cycles = 200000;
    data_errors_by_pass = 1;
    load_case("latency_restart_eco", 5);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0, "after tap frame 0");

    // cuts and a complete frame, all with set A
    queue_pass(0, 0, 0, 0, 0, 0, 700);
    queue_pass(1, 3, 0, 0, 0, 0, 8);
    queue_pass(2, 4, 0, 0, 0);
    queue_pass(3, 0, 0, 0, 0, 0, 300);
    queue_pass(4, 4, NONE, 3, 0, 0, 96);
    queue_pass(5, 3, NONE, 3, 0);
    wait_all();

    // Tap frame 1 ends incomplete, so tap frame 2 takes slot 0, the slot of frame 0, with set B.
    write_config(1);
    queue_tap(1, frame_beats(1) / 2 + frame_beats(1) / 8);
    queue_tap(2);
    wait_tap(2);
    queue_pass(6, 3, 0, 0, 0, 0, 700);
    queue_pass(7, 4, 0, 0, 0);
    queue_pass(8, 2, 2, 2, 2);

    // pass 6 stalls at beat 300 until tap frame 2 is solved
    wait_pass_beats(6, 300);
    out_ready_mode = READY_LOW;
    limit = core_cycle + 20000;
    do begin
      fabric_wait(8);
      reg_read(ADDR_STATE, state);
    end while (state[5:4] !== 2'd2 && core_cycle < limit);
    if (state[5:4] !== 2'd2)
      fail("tap frame 2 not solved while pass 6 stalls");
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_STATE, state);
    $display("STATE %h while pass 6 of index 0 stalls at beat %0d, after the solve of tap frame 2", state, pass_in_beats[6]);
    if (state[8] !== 1'b1 || state[7:6] !== 2'd0)
      fail($sformatf("STATE %h while pass 6 of index 0 stalls: the field of index 0 must stay in the banks, the build of tap frame 2 waits for the pass to end",
                     state));
    if (pass_in_done[6])
      fail("pass 6 ended before tap frame 2 was solved, the run does not overlap them");
    out_ready_mode = READY_HIGH;
    wait_all();

    // the build of tap frame 2 starts only when pass 7 has ended
    build_wait = field_built_cycle(8) - pass_last_in_cycle[7];
    $display("field of index 2 built %0d cycles after the last beat of pass 7", build_wait);
    if (build_wait < BUILD_CYCLES)
      fail($sformatf("field of index 2 built %0d cycles after pass 7 ended, a field build alone takes %0d", build_wait,
                     BUILD_CYCLES));
    if (!laser_done[0] || laser_started[1] || !laser_done[2])
      fail("link sets are not those of frames 0 and 2");
    check_passes(9);
    report_restart(0, "compensated sof after reset");
    report_restart(1, "same-index sof cutting a compensated frame in line 5 of subframe 1");
    report_restart(2, "same-index sof cutting a compensated frame in line 0");
    report_restart(3, "same-index sof after a complete compensated frame");
    report_restart(4, "unity sof cutting a compensated frame in line 9");
    report_restart(5, "same-index sof cutting a unity frame at the end of line 2");
    report_restart(6, "same-index sof after a unity frame, slot 0 holding set B");
    report_restart(7, "same-index sof cutting a compensated frame while a field build waits");
    report_restart(8, "sof of tap frame 2, held until its field is built");
    check_events(1, 2, 0, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // RESTART EDGES
  localparam longint HANG_CYCLES = 100000; // a solve and a field build take about 36,000

  task automatic other_outcome(input int pass, input int case_pass, input string name);
    pass_has_other[pass] = 1;
    pass_other_case[pass] = case_pass;
    pass_other_name[pass] = name;
  endtask

  // A sof that is never taken ends the run at once, with the state that it
  // waits in, instead of at the watchdog.
  task automatic wait_taken(input int pass, input int index, input string what);
    logic [31:0] state;
    string banks;
    longint limit;
    limit = core_cycle + HANG_CYCLES;
    while (!pass_sof_taken[pass] && core_cycle < limit)
      @(posedge core_clk);
    if (pass_sof_taken[pass])
      return;
    reg_read(ADDR_STATE, state);
    banks = "banks empty";
    if (state[8])
      banks = $sformatf("banks hold the field of index %0d", state[7:6]);
    fail($sformatf("hang: pass %0d of index %0d (%s) not taken in %0d cycles, no field of index %0d is built. STATE %h: %s, last solved %0d, last complete %0d",
                   pass, index, what, HANG_CYCLES, index, state, banks, state[5:4], state[3:2]));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_field_state(input int index, input int solved, input int complete, input string when);
    logic [31:0] state;
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_STATE, state);
    $display("STATE %h %s", state, when);
    if (state[8] !== 1'b1 || state[7:6] !== 2'(index))
      fail($sformatf("STATE %h %s: the banks must hold the field of index %0d", state, when, index));
    if (solved >= 0 && state[5:4] !== 2'(solved))
      fail($sformatf("STATE %h %s: last solved index %0d expected", state, when, solved));
    if (complete >= 0 && state[3:2] !== 2'(complete))
      fail($sformatf("STATE %h %s: last complete index %0d expected", state, when, complete));
  endtask

  task automatic wait_sent(input int first, input int second, input string when);
    longint limit;
    limit = core_cycle + HANG_CYCLES;
    while (!(laser_done[first] && tap_done[second]) && core_cycle < limit)
      @(posedge core_clk);
    if (!(laser_done[first] && tap_done[second]))
      fail($sformatf("link set of tap frame %0d not sent or tap frame %0d not collected %s", first, second, when));
  endtask

  // Same-index sofs right behind the last beat of a complete compensated
  // frame, first pass and repeated pass alike, while the field build of tap
  // frame 1 waits for them. The pixel input asks for such a sof a cycle
  // after the pass ends.
  task automatic run_restart_pending();
    longint build_wait;
    watchdog_cycles = 150000;
    data_errors_by_pass = 1;
    load_case("restart_pending", 4);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0, "after tap frame 0");
    queue_pass(0, 0, 0, 0, 0);
    queue_pass(1, 1, 0, 0, 0);
    queue_pass(2, 2, 0, 0, 0, 0, 300);
    queue_pass(3, 3, 0, 0, 0);
    queue_pass(4, 1, 1, 1, 1);

    // pass 0 stalls at beat 200 until tap frame 1 is solved and its set sent
    wait_pass_beats(0, 200);
    out_ready_mode = READY_LOW;
    queue_tap(1);
    wait_sent(1, 1, "while pass 0 stalls");
    check_field_state(0, 1, 1, "while pass 0 stalls, tap frame 1 solved");
    if (pass_in_done[0])
      fail("pass 0 ended before tap frame 1 was solved, the run does not hold its build");
    out_ready_mode = READY_HIGH;
    wait_pass_sof(1);
    check_field_state(0, 1, 1, "in pass 1, behind complete pass 0");
    wait_pass_sof(2);
    check_field_state(0, 1, 1, "in pass 2, behind complete repeated pass 1");
    wait_all();

    for (int p = 1; p <= 2; p++)
      if (pass_offer_cycle[p] != pass_last_in_cycle[p - 1] + 1)
        fail($sformatf("the sof of pass %0d was not offered right behind the last beat of pass %0d", p, p - 1));
    build_wait = field_built_cycle(4) - pass_last_in_cycle[3];
    $display("field of index 1 built %0d cycles after the last beat of pass 3", build_wait);
    if (build_wait < BUILD_CYCLES)
      fail($sformatf("field of index 1 built %0d cycles after pass 3 ended, a field build alone takes %0d", build_wait,
                     BUILD_CYCLES));
    if (!laser_done[0] || !laser_done[1])
      fail("link sets are not those of frames 0 and 1");
    check_passes(5);
    report_restart(0, "compensated sof after reset, stalled until tap frame 1 is solved");
    report_restart(1, "same-index sof right behind complete pass 0, field build of tap frame 1 waiting");
    report_restart(2, "same-index sof right behind complete repeated pass 1, build still waiting");
    report_restart(3, "same-index sof cutting pass 2 at beat 300");
    report_restart(4, "sof of tap frame 1, held until its field is built");
    check_events(0, 0, 0, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // A repeated pass holds the field build of tap frame 1, and the sof of the
  // newer tap frame 3 ends it and skips frame 1. The skipped frame's build
  // must not start, and every tap frame behind the skip must get its own
  // field. The repeated pass is cut at beat 500 in the first round. In the
  // second, with frames 5 and 7, it is complete and the sof of frame 7
  // follows its last beat at once.
  task automatic run_restart_skip();
    watchdog_cycles = 400000;
    data_errors_by_pass = 1;
    load_case("restart_skip", 8);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0, "after tap frame 0");

    // first round
    queue_pass(0, 0, 0, 0, 0);
    queue_pass(1, 6, 0, 0, 0, 0, 500);
    queue_pass(2, 3, 3, 3, 3);
    wait_pass_beats(1, 300);
    out_ready_mode = READY_LOW;
    queue_tap(1);
    queue_tap(3);
    wait_sent(1, 3, "while pass 1 stalls");
    check_field_state(0, 1, 3, "while repeated pass 1 stalls, tap frames 1 and 3 collected");
    if (pass_in_done[1])
      fail("pass 1 ended before tap frames 1 and 3 were collected, the run does not skip a waiting build");
    out_ready_mode = READY_HIGH;
    while (!pass_in_done[1])
      @(posedge core_clk);
    queue_tap(2);
    queue_pass(3, 2, 2, 2, 2);
    wait_taken(2, 3, "tap frame 3, which skips frame 1");
    wait_taken(3, 2, "tap frame 2, taken after the skip");

    // second round
    queue_pass(4, 6, 2, 2, 2);
    queue_pass(5, 7, 7, 3, 7);
    wait_pass_beats(4, 300);
    out_ready_mode = READY_LOW;
    queue_tap(5);
    queue_tap(7);
    wait_sent(5, 7, "while pass 4 stalls");
    check_field_state(2, 1, 3, "while repeated pass 4 stalls, tap frames 5 and 7 collected");
    if (pass_in_done[4])
      fail("pass 4 ended before tap frames 5 and 7 were collected, the run does not skip a waiting build");
    out_ready_mode = READY_HIGH;
    while (!pass_in_done[4])
      @(posedge core_clk);
    queue_tap(4);
    queue_pass(6, 4, 4, 0, 4);
    wait_taken(5, 3, "tap frame 7, which skips frame 5");
    wait_taken(6, 0, "tap frame 4, taken after the skip");
    wait_all();

    if (pass_offer_cycle[5] != pass_last_in_cycle[4] + 1)
      fail("the sof of pass 5 was not offered right behind the last beat of pass 4");
    if (!laser_done[0] || !laser_done[1] || !laser_done[3] || !laser_done[2] || !laser_done[5] || !laser_done[7]
        || !laser_done[4] || laser_started[6])
      fail("link sets are not those of frames 0, 1, 3, 2, 5, 7 and 4");
    check_passes(7);
    report_restart(0, "compensated sof after reset");
    report_restart(1, "same-index sof right behind pass 0, stalled while tap frames 1 and 3 are collected");
    report_restart(2, "sof of tap frame 3 cutting pass 1 at beat 500, skipping frame 1");
    report_restart(3, "sof of tap frame 2, taken after the skip");
    report_restart(4, "same-index sof right behind pass 3, stalled while tap frames 5 and 7 are collected");
    report_restart(5, "sof of tap frame 7 right behind complete pass 4, skipping frame 5");
    report_restart(6, "sof of tap frame 4, taken after the skip");
    check_events(0, 0, 2, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Tap frame 4 has the banked field's index and ends incomplete at the sof
  // of tap frame 3. A pixel sof of index 0 offered while it is collected
  // waits for it and then passes at unity, and so does one offered after it,
  // while the banks still hold the field of tap frame 0.
  task automatic run_restart_superseded();
    watchdog_cycles = 150000;
    data_errors_by_pass = 1;
    load_case("restart_superseded", 5);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0, "after tap frame 0");
    queue_pass(0, 0, 0, 0, 0);
    queue_pass(1, 1, 0, 0, 0);
    wait_all();

    other_outcome(2, 5, "compensated with the field of tap frame 0");
    other_outcome(3, 1, "compensated with the field of tap frame 0");
    queue_tap(4, SUBFRAME_BEATS + 2 * LINE_BEATS);
    while (!tap_started[4])
      @(posedge core_clk);
    core_wait(20);
    queue_pass(2, 2, NONE, 0, 0);
    core_wait(300);
    if (pass_sof_taken[2])
      fail("the sof of pass 2 was taken while tap frame 4 of its index was collected");
    queue_tap(3);
    wait_taken(2, 0, "offered while tap frame 4 is collected");
    queue_pass(3, 1, NONE, 0, 0);
    wait_taken(3, 0, "offered after tap frame 4 ended incomplete");
    check_field_state(0, -1, 3, "in pass 3, after tap frame 4 ended incomplete");
    queue_pass(4, 3, 3, 3, 3);
    wait_all();

    if (pass_sof_cycle[2] <= tap_sof_cycle[3])
      fail("the sof of pass 2 was taken before tap frame 4 ended");
    if (!laser_done[0] || laser_started[4] || !laser_done[3])
      fail("link sets are not those of frames 0 and 3");
    check_passes(5);
    report_restart(0, "compensated sof after reset");
    report_restart(1, "same-index sof right behind pass 0");
    report_restart(2, "sof of index 0 offered while tap frame 4 of index 0 is collected, which ends incomplete");
    report_restart(3, "sof of index 0 right behind pass 2, the field of tap frame 0 still in the banks");
    report_restart(4, "sof of tap frame 3");
    check_events(1, 2, 0, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Pixel sof of index 0 first offered a set number of cycles from the
  // transfer of a tap sof of index 0, between frames, while the banks hold
  // the field of the tap frame of index 0 before it. Tap frames 0 and 4 take
  // turns, so that the older and the newer field differ.
  task automatic window_trial(input int pass, input int position, input int offset, input int image, input int field);
    longint tap_delay;
    wait_all();
    wait_field(0, $sformatf("before pass %0d", pass));
    core_wait(8);
    tap_delay = offset < 0 ? 4 - longint'(offset) : 4;
    tap_started[position] = 0;
    tap_done[position] = 0;
    queue_tap(position, -1, tap_delay);
    queue_pass(pass, image, field, 0, 0, tap_delay + longint'(offset));
    while (!tap_started[position])
      @(posedge core_clk);
    wait_taken(pass, 0, $sformatf("offered at %0d cycles from the sof of tap frame %0d", offset, position));
    $display("pass %0d: sof first offered at %0d cycles from the transfer of the sof of tap frame %0d, taken %0d cycles after its offer",
             pass, pass_offer_cycle[pass] - tap_sof_cycle[position], position, pass_sof_cycle[pass] - pass_offer_cycle[pass]);
    if (tap_sof_cycle[position] != tap_offer_cycle[position])
      fail($sformatf("sof of tap frame %0d taken %0d cycles after its offer, the offset of pass %0d does not hold", position,
                     tap_sof_cycle[position] - tap_offer_cycle[position], pass));
    if (pass_offer_cycle[pass] - tap_sof_cycle[position] != longint'(offset))
      fail($sformatf("sof of pass %0d offered %0d cycles after the tap sof, the run means %0d", pass,
                     pass_offer_cycle[pass] - tap_sof_cycle[position], offset));
  endtask

  task automatic run_restart_window();
    watchdog_cycles = 300000;
    data_errors_by_pass = 1;
    load_case("restart_window", 5);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0, "after tap frame 0");
    queue_pass(0, 0, 0, 0, 0);

    other_outcome(1, 8, "compensated with the older field, of tap frame 0");
    window_trial(1, 4, 0, 1, NONE);
    queue_pass(2, 4, 4, 0, 4);
    other_outcome(3, 9, "compensated with the older field, of tap frame 4");
    window_trial(3, 0, 1, 2, NONE);
    queue_pass(4, 0, 0, 0, 0);
    other_outcome(5, 10, "compensated with the older field, of tap frame 0");
    window_trial(5, 4, 2, 3, 4);
    other_outcome(6, 8, "compensated with the newer field, of tap frame 0");
    window_trial(6, 0, -1, 1, 4);
    queue_pass(7, 0, 0, 0, 0);
    wait_all();

    if (laser_sets != 5)
      fail($sformatf("%0d link sets for five tap frames", laser_sets));
    check_passes(8);
    report_restart(0, "compensated sof after reset");
    report_restart(1, "sof of index 0 offered 0 cycles after the sof of tap frame 4");
    report_restart(2, "sof of tap frame 4");
    report_restart(3, "sof of index 0 offered 1 cycle after the sof of tap frame 0");
    report_restart(4, "sof of tap frame 0");
    report_restart(5, "sof of index 0 offered 2 cycles after the sof of tap frame 4");
    report_restart(6, "sof of index 0 offered 1 cycle before the sof of tap frame 0");
    report_restart(7, "sof of tap frame 0");
    check_events(0, 2, 0, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // COMMIT AT A CORE RESET
  // A COMMIT whose wait can end just as the fabric sees the core leave reset.
  // Every trial is followed by a tap frame of the new set, and the core must
  // have taken that set: its link words must be the model's.
  localparam int     COMMIT_OFFSETS     = 14;     // fabric cycles over which a COMMIT start is swept
  localparam int     LONG_RESET_CYCLES  = 140;    // core cycles
  localparam longint LINK_WAIT_CYCLES   = 15000;  // last tap beat to link set, about 3,000
  localparam longint PASS_WAIT_CYCLES   = 60000;  // last tap beat to the pass's end, about 40,000

  int commit_trial = 0;
  int commit_trials_failed = 0;

  // Records of a frame position and a pass that a trial uses again.
  task automatic forget_trial(input int position, input int pass);
    tap_started[position] = 0;
    tap_done[position] = 0;
    tap_lost[position] = 0;
    tap_beats_sent[position] = 0;
    pass_started[position] = 0;
    laser_started[position] = 0;
    laser_done[position] = 0;
    if (pass < 0)
      return;
    pass_sof_taken[pass] = 0;
    pass_in_done[pass] = 0;
    pass_unity[pass] = 0;
    pass_disturbed[pass] = 0;
    pass_in_beats[pass] = 0;
    pass_out_beats[pass] = 0;
    pass_data_errors[pass] = 0;
    pass_source_beats[pass] = 0;
  endtask

  // The tap frame of the committed set at position, and its pixel frame as
  // pass unless pass is negative. Both must come out as the model gives.
  task automatic commit_trial_frames(input int position, input int pass, input string what);
    longint limit;
    int errors;
    string size;
    errors = error_count;
    size = $sformatf("%0d x %0d", cfg_words[position][0], cfg_words[position][1]);
    forget_trial(position, pass);
    queue_tap(position);
    wait_tap(position);
    if (pass >= 0)
      queue_pass(pass, position, position, position % 4, position, 64);
    limit = core_cycle + LINK_WAIT_CYCLES;
    while (!laser_done[position] && core_cycle < limit)
      @(posedge core_clk);
    if (!laser_done[position])
      fail($sformatf("%s: the %s tap frame sent no link set within %0d cycles of its last beat, the core did not take the new set",
                     what, size, LINK_WAIT_CYCLES));
    else if (laser_set_errors > 0)
      fail($sformatf("%s: %0d of 256 link words of the %s tap frame differ from the model, the core did not take the new set",
                     what, laser_set_errors, size));
    if (pass >= 0) begin
      limit = tap_last_cycle[position] + PASS_WAIT_CYCLES;
      while (!(pass_in_done[pass] && pass_out_beats[pass] >= pass_in_beats[pass]) && core_cycle < limit)
        @(posedge core_clk);
      if (!pass_in_done[pass] || pass_out_beats[pass] < pass_in_beats[pass]) begin
        fail($sformatf("%s: pass %0d of the %s frame not out within %0d cycles of its tap frame's last beat", what, pass,
                       size, PASS_WAIT_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
      if (outcome(pass) != "compensated")
        fail($sformatf("%s: pass %0d of the %s frame came out %s, expected compensated with its own set (%0d of %0d beats differ from the model)",
                       what, pass, size, outcome(pass), pass_data_errors[pass], pass_out_beats[pass]));
    end
    check_events(0, 0, 0, 0);
    if (error_count > errors)
      commit_trials_failed++;
  endtask

  // FRAME_SIZE is staged with the width of position's set, and the pin falls
  // phase ns after a fabric edge. The COMMIT's address phase is driven in
  // fabric cycle offset after the fall and sampled on the next edge.
  task automatic edge_trial(input int position, input int reset_cycles, input real phase, input int offset);
    int status;
    realtime reset_end;
    logic [31:0] unused;
    string what;
    what = $sformatf("trial %0d, core reset of %0d cycles starting %0.1f ns after a fabric edge, COMMIT started %0d fabric cycles after the pin fell",
                     commit_trial, reset_cycles, phase, offset);
    commit_trial++;
    reg_write(ADDR_FRAME_SIZE, frame_size_word(cfg_words[position][0], cfg_words[position][1]));
    fabric_wait(2);
    #(phase);
    fork
      begin
        core_rst_n = 1'b0;
        #(reset_cycles * core_period);
        core_rst_n = 1'b1;
        reset_end = $realtime;
      end
      begin
        repeat (offset) @(posedge fabric_clk);
        ahb_access(1, ADDR_COMMIT, 32'h1, HSIZE_WORD, 1, unused, status);
      end
    join
    if (status != AHB_OKAY)
      fail($sformatf("%s: COMMIT answered %0d", what, status));
    check_bus_time(status, reset_end, what);
    fabric_wait(STATE_AGE + 4);
    commit_trial_frames(position, -1, what);
  endtask

  // A whole set is staged during a core reset of LONG_RESET_CYCLES, and the
  // COMMIT's address phase is sampled on the first fabric edge after the pin
  // rises, shifted by shift fabric cycles.
  task automatic long_trial(input int position, input int pass, input real phase, input int shift);
    int status;
    realtime rise;
    realtime target;
    logic [31:0] unused;
    string what;
    what = $sformatf("trial %0d, core reset of %0d cycles, COMMIT sampled %0d fabric cycles from the first fabric edge after the pin rose",
                     commit_trial, LONG_RESET_CYCLES, shift);
    commit_trial++;
    fabric_wait(2);
    #(phase);
    rise = $realtime + LONG_RESET_CYCLES * core_period;
    target = rise + shift * fabric_period;
    fork
      begin
        core_rst_n = 1'b0;
        #(LONG_RESET_CYCLES * core_period);
        core_rst_n = 1'b1;
      end
      begin
        fabric_wait(2);
        reg_write(ADDR_FRAME_SIZE, frame_size_word(cfg_words[position][0], cfg_words[position][1]));
        reg_write(ADDR_SOLVE, {16'h0, cfg_words[position][3][7:0], 4'h0, cfg_words[position][2][3:0]});
        reg_write(ADDR_ZONE_LIMIT, cfg_words[position][4]);
        reg_write(ADDR_TOTAL_LIMIT, cfg_words[position][5]);
        reg_write(ADDR_FIELD_NORM, cfg_words[position][6]);
        while ($realtime + fabric_period <= target)
          @(posedge fabric_clk);
        ahb_access(1, ADDR_COMMIT, 32'h1, HSIZE_WORD, 1, unused, status);
      end
    join
    if (ahb_address_time <= target || ahb_address_time > target + fabric_period + 0.001)
      fail($sformatf("%s: COMMIT sampled at %0.3f ns, not on the first fabric edge after %0.3f ns", what, ahb_address_time,
                     target));
    if (status != AHB_OKAY)
      fail($sformatf("%s: COMMIT answered %0d", what, status));
    check_bus_time(status, rise, what);
    fabric_wait(STATE_AGE + 4);
    commit_trial_frames(position, pass, what);
  endtask

  task automatic run_commit_reset_edge();
    int resets [3] = '{16, 20, 24};
    real phases [3] = '{0.3, 1.2, 2.1};
    int position;
    watchdog_cycles = 1500000;
    data_errors_by_pass = 1;
    laser_errors_by_set = 1;
    if (!$test$plusargs("errors="))
      error_print_limit = 100;
    load_case("commit_reset_edge", 4);
    write_config(1);
    kernel_load();

    // FRAME_SIZE alone, sets 0 and 1 in turn
    position = 0;
    foreach (resets[r])
      foreach (phases[p])
        for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
          edge_trial(position, resets[r], phases[p], offset);
          position = 1 - position;
        end

    // whole sets 2 and 3 in turn, with their pixel frames
    position = 2;
    for (int shift = 2; shift > 2 - COMMIT_OFFSETS; shift--) begin
      long_trial(position, position - 2, 0.7, shift);
      position = 5 - position;
    end
    $display("%0d trials, %0d with a frame that did not take the new set", commit_trial, commit_trials_failed);
  endtask

  // STATE AFTER A FABRIC RESET
  // A fabric reset during a long core reset. STATE is read from the first
  // cycle after the fabric reset ends, and bit 0 must be set in every read
  // while the core is in reset.
  localparam int STATE_CORE_RESET      = 4000;  // core cycles
  localparam int FABRIC_RESET_LONGEST  = 20;    // fabric cycles

  int state_reads = 0;

  // Reads back to back from the edge after the call until the given time.
  // Bit 0 of STATE must equal in_reset. With open_read every other read is
  // of KERNEL_CTRL, whose bit 0 must show the OPEN. The first wrong read of
  // each register is printed, and the others are counted.
  task automatic state_reads_until(input realtime third_edge, input realtime last_time, input bit in_reset, input bit open_read,
                                   input string what);
    logic [31:0] value;
    logic [15:0] address;
    int status;
    int number;
    int edge_number;
    int first_edge;
    int state_wrong;
    int open_wrong;
    number = 0;
    state_wrong = 0;
    open_wrong = 0;
    while ($realtime + 4.0 * fabric_period < last_time) begin
      address = open_read && number % 2 == 1 ? ADDR_KERNEL_CTRL : ADDR_STATE;
      ahb_access(0, address, 32'h0, HSIZE_WORD, 1, value, status);
      edge_number = 3 + int'((ahb_address_time - third_edge) / fabric_period);
      if (number == 0)
        first_edge = edge_number;
      if (status != AHB_OKAY) begin
        fail($sformatf("%s: read %0d answered %0d", what, number, status));
      end
      else if (address == ADDR_KERNEL_CTRL && value[0] !== 1'b1) begin
        if (open_wrong == 0)
          fail($sformatf("%s: KERNEL_CTRL %h, sampled on fabric edge %0d after fabric_rst_n rose: the OPEN written in the first cycle after the fabric reset was lost",
                         what, value, edge_number));
        open_wrong++;
      end
      else if (address == ADDR_STATE && value[0] !== in_reset) begin
        if (state_wrong == 0)
          fail($sformatf("%s: STATE %h, sampled on fabric edge %0d after fabric_rst_n rose: bit 0 must be %0d %s",
                         what, value, edge_number, in_reset, in_reset ? "while the core is in reset" : "with the core running"));
        state_wrong++;
      end
      if (number == 0 && !open_read && ahb_address_time > third_edge + fabric_period + 0.001)
        fail($sformatf("%s: the first read after the fabric reset was held off", what));
      if (address == ADDR_STATE)
        state_reads++;
      number++;
    end
    $display("%s: %0d reads from fabric edge %0d after fabric_rst_n rose, %0d of STATE with bit 0 wrong, %0d of KERNEL_CTRL without the OPEN",
             what, number, first_edge, state_wrong, open_wrong);
    if (state_wrong > 1)
      fail($sformatf("%s: bit 0 of STATE wrong in %0d reads", what, state_wrong));
  endtask

  // The fabric pin falls start_cycles core cycles into the core reset, plus
  // phase ns, and stays low for fabric_cycles. The first transfer after it
  // is sampled on the fourth fabric edge after the pin rises, the first
  // cycle after the reset ends: a STATE read, or an OPEN if open_first.
  task automatic state_trial(input int fabric_cycles, input int start_cycles, input real phase, input bit open_first);
    realtime core_rise;
    realtime third_edge;
    logic [31:0] unused;
    int status;
    string what;
    what = $sformatf("fabric reset of %0d cycles %0d core cycles into a core reset", fabric_cycles, start_cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    core_rise = $realtime + STATE_CORE_RESET * core_period;
    fork
      begin
        #(STATE_CORE_RESET * core_period);
        core_rst_n = 1'b1;
      end
      begin
        core_wait(start_cycles);
        #(phase);
        fabric_rst_n = 1'b0;
        #(fabric_cycles * fabric_period);
        fabric_rst_n = 1'b1;
        repeat (3) @(posedge fabric_clk);
        third_edge = $realtime;
        if (open_first) begin
          ahb_access(1, ADDR_KERNEL_CTRL, 32'h1, HSIZE_WORD, 1, unused, status);
          if (status != AHB_OKAY)
            fail($sformatf("%s: OPEN in the first cycle after the fabric reset answered %0d", what, status));
          if (ahb_address_time > third_edge + fabric_period + 0.001)
            fail($sformatf("%s: the OPEN after the fabric reset was held off", what));
        end
        state_reads_until(third_edge, core_rise - STATE_AGE * fabric_period, 1'b1, open_first, what);
      end
    join

    // the core has left reset
    fabric_wait(STATE_AGE + 4);
    reg_check(ADDR_STATE, 32'h0, 32'h1);
  endtask

  task automatic run_state_fabric_reset();
    logic [31:0] value;
    int polls;
    realtime third_edge;
    watchdog_cycles = 200000;
    load_case("state_fabric_reset", 1);
    for (int length = FABRIC_RESET_CYCLES; length <= FABRIC_RESET_LONGEST; length++)
      state_trial(length, 150 + 37 * (length - FABRIC_RESET_CYCLES), 0.1 * real'(length % 5), 0);

    // an OPEN in the first cycle after the fabric reset is kept through the core reset
    state_trial(FABRIC_RESET_CYCLES, 300, 0.3, 1);
    polls = 0;
    do begin
      reg_read(ADDR_KERNEL_CTRL, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 100);
    if (value[1] !== 1'b1)
      fail($sformatf("KERNEL_CTRL %h: the OPEN written in the first cycle after a fabric reset, during a core reset, was not granted after the core reset",
                     value));

    // a frame through that load
    kernel_load();
    write_config(0);
    queue_tap(0);
    wait_tap(0);
    queue_pass(0, 0, 0, 0, 0, 64);
    wait_all();
    check_passes(1);
    check_events(0, 0, 0, 0);

    // fabric resets with the core running: bit 0 stays clear
    for (int length = FABRIC_RESET_CYCLES; length <= FABRIC_RESET_LONGEST; length += 12) begin
      #(0.3 * real'(length % 7));
      pulse_fabric_reset();
      repeat (3) @(posedge fabric_clk);
      third_edge = $realtime;
      state_reads_until(third_edge, third_edge + 40.0 * fabric_period, 1'b0, 0,
                        $sformatf("fabric reset of %0d cycles with the core running", length));
    end
    $display("%0d reads of STATE", state_reads);
  endtask

  // NEWEST TAP FRAME OF AN INDEX
  // A core reset clears the slots, the field banks and EVENTS, so every round
  // starts from the same state, and the frame positions are used again after
  // it. The records of the positions are cleared once the reset has ended.
  task automatic newest_reset();
    wait_all();
    pulse_core_reset();
    core_wait(4);
    for (int n = 0; n < MAX_FRAMES; n++) begin
      tap_started[n] = 0;
      tap_done[n] = 0;
      tap_lost[n] = 0;
      tap_beats_sent[n] = 0;
      pass_started[n] = 0;
      laser_started[n] = 0;
      laser_done[n] = 0;
    end
  endtask

  // Waits past the bench's own work on the edge that takes the sof, so that a
  // pass queued right after it is offered in the cycle asked for.
  task automatic wait_tap_sof(input int position);
    do begin
      @(posedge core_clk);
      #(DRIVE_DELAY / 2.0);
    end while (!tap_started[position]);
  endtask

  task automatic queue_pass_offered(input int pass, input int image, input int field, input int index, input int size_of,
                                    input longint offer, input int beats = -1);
    if (offer - 1 < core_cycle)
      fail($sformatf("pass %0d cannot be offered in cycle %0d any more", pass, offer));
    queue_pass(pass, image, field, index, size_of, offer - 1 - core_cycle, beats);
  endtask

  task automatic check_offer(input int pass, input int position, input int offset);
    $display("pass %0d: sof first offered %0d cycles after the transfer of the sof of tap frame %0d, taken %0d cycles after its offer",
             pass, pass_offer_cycle[pass] - tap_sof_cycle[position], position, pass_sof_cycle[pass] - pass_offer_cycle[pass]);
    if (pass_offer_cycle[pass] - tap_sof_cycle[position] != longint'(offset))
      fail($sformatf("sof of pass %0d offered %0d cycles after the sof of tap frame %0d, the run means %0d", pass,
                     pass_offer_cycle[pass] - tap_sof_cycle[position], position, offset));
  endtask

  // Tap frame 0 is built and never shown. Tap frame 4, of the same index, is
  // cut short by the sof of tap frame 5, which needs the slot of frame 0 and
  // waits inside. A pixel sof of index 0 offered after that cut must pass at
  // unity, and its index, that of the newer frame 4, skips frame 0.
  task automatic newest_cut_round(input int pass, input int cut, input int offset, input int image);
    queue_tap(0);
    wait_field(0, $sformatf("before pass %0d", pass));
    queue_tap(4, cut);
    queue_tap(5, 1);
    wait_tap_sof(5);
    queue_pass_offered(pass, image, NONE, 0, 0, tap_sof_cycle[5] + longint'(offset));
    wait_taken(pass, 0, $sformatf("offered %0d cycles after tap frame 4 was cut", offset));
    wait_all();
    check_offer(pass, 5, offset);
    if (!laser_done[0] || laser_started[4] || laser_started[5])
      fail($sformatf("link sets in the round of pass %0d are not that of frame 0 alone", pass));
    report_restart(pass, $sformatf("sof of index 0 after tap frame 4 of index 0 was cut after %0d beats, frame 0 never shown",
                                   cut));
    check_events(1, 1, 1, 0);
  endtask

  // The same with tap frame 0 shown first, so that nothing is skipped, and
  // with pixel sofs of index 0 offered before and after the cut.
  task automatic newest_shown_round(input int pass, input int cut);
    queue_tap(0);
    wait_field(0, $sformatf("before pass %0d", pass));
    queue_pass(pass, 0, 0, 0, 0);
    wait_all();
    queue_tap(4, cut);
    queue_tap(5, 1);
    wait_tap_sof(4);
    queue_pass_offered(pass + 1, 1, NONE, 0, 0, tap_sof_cycle[4] + longint'(cut) / 2);
    wait_taken(pass + 1, 0, "offered while tap frame 4 of index 0 is collected");
    queue_pass(pass + 2, 2, NONE, 0, 0);
    wait_taken(pass + 2, 0, "offered after tap frame 4 ended incomplete");
    wait_all();
    check_offer(pass + 1, 4, cut / 2);
    if (pass_sof_cycle[pass + 1] <= tap_sof_cycle[5])
      fail($sformatf("the sof of pass %0d was taken before tap frame 4 ended", pass + 1));
    report_restart(pass, "compensated sof of tap frame 0");
    report_restart(pass + 1, $sformatf("sof of index 0 offered while tap frame 4 of index 0 is collected, cut after %0d beats",
                                       cut));
    report_restart(pass + 2, "sof of index 0 right behind it, after tap frame 4 ended incomplete");
    check_events(1, 2, 0, 0);
  endtask

  task automatic run_newest_cut();
    watchdog_cycles = 200000;
    data_errors_by_pass = 1;
    load_case("newest_cut", 6);
    write_config(0);
    kernel_load();
    other_outcome(0, 2, "compensated with the field of tap frame 0");
    other_outcome(1, 5, "compensated with the field of tap frame 0");
    other_outcome(3, 6, "compensated with the field of tap frame 0");
    other_outcome(4, 7, "compensated with the field of tap frame 0");
    newest_cut_round(0, 8, 3, 0);
    newest_reset();
    newest_cut_round(1, SUBFRAME_BEATS + 188, 100, 4);
    newest_reset();
    newest_shown_round(2, 40);
    check_passes(5);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Tap frame 0 is built and never shown, and tap frame 4 of the same index
  // is complete. A pixel sof of index 0 offered a few cycles after the sof of
  // tap frame 4 must wait for its field and skip frame 0.
  task automatic newest_complete_round(input int pass, input int offset, input int image);
    queue_tap(0);
    wait_field(0, $sformatf("before pass %0d", pass));
    core_wait(8);
    queue_tap(4, -1, 4);
    queue_pass(pass, image, 4, 0, 4, 4 + longint'(offset));
    wait_taken(pass, 0, $sformatf("offered %0d cycles after the sof of tap frame 4", offset));
    wait_all();
    check_offer(pass, 4, offset);
    if (tap_offer_cycle[4] != tap_sof_cycle[4])
      fail($sformatf("sof of tap frame 4 taken %0d cycles after its offer, the offset of pass %0d does not hold",
                     tap_sof_cycle[4] - tap_offer_cycle[4], pass));
    if (!laser_done[0] || !laser_done[4])
      fail($sformatf("link sets in the round of pass %0d are not those of frames 0 and 4", pass));
    report_restart(pass, $sformatf("sof of index 0 offered %0d cycles after the sof of complete tap frame 4, frame 0 never shown",
                                   offset));
    check_events(0, 0, 1, 0);
  endtask

  task automatic run_newest_complete();
    watchdog_cycles = 250000;
    data_errors_by_pass = 1;
    load_case("newest_complete", 5);
    write_config(0);
    kernel_load();
    other_outcome(0, 2, "compensated with the older field, of tap frame 0");
    other_outcome(1, 3, "compensated with the older field, of tap frame 0");
    newest_complete_round(0, 3, 1);
    newest_reset();
    newest_complete_round(1, 100, 2);
    check_passes(2);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Tap frames 0 and 4, both of index 0, back to back, so that frame 4 ends
  // before the solve of frame 0. A pixel sof of index 0 is offered a few cycles
  // after the sof of frame 4. It must be compensated with the field of frame 4
  // and skip frame 0, or pass at unity when frame 4 is cut short.
  task automatic run_newest_twice();
    watchdog_cycles = 150000;
    data_errors_by_pass = 1;
    load_case("newest_twice", 6);
    write_config(0);
    kernel_load();
    other_outcome(0, 2, "compensated with the field of tap frame 0");
    other_outcome(1, 3, "compensated with the field of tap frame 0");

    // both complete
    queue_tap(0);
    queue_tap(4);
    wait_tap_sof(4);
    queue_pass_offered(0, 1, 4, 0, 4, tap_sof_cycle[4] + 3);
    wait_taken(0, 0, "offered 3 cycles after the sof of tap frame 4");
    wait_all();
    check_offer(0, 4, 3);
    if (laser_first_cycle[0] <= tap_last_cycle[4])
      fail("link set of tap frame 0 started before tap frame 4 ended, its solve had ended");
    if (!laser_done[0] || !laser_done[4])
      fail("link sets are not those of frames 0 and 4");
    report_restart(0, "sof of index 0 offered 3 cycles after the sof of tap frame 4, right behind tap frame 0");
    check_events(0, 0, 1, 0);

    // tap frame 4 cut short by the sof of tap frame 5, which needs the slot of frame 0
    newest_reset();
    queue_tap(0);
    queue_tap(4, 300);
    queue_tap(5, 1);
    wait_tap_sof(4);
    queue_pass_offered(1, 2, NONE, 0, 0, tap_sof_cycle[4] + 50);
    wait_taken(1, 0, "offered 50 cycles after the sof of tap frame 4, which is cut short");
    wait_all();
    check_offer(1, 4, 50);
    if (laser_first_cycle[0] <= tap_last_cycle[4])
      fail("link set of tap frame 0 started before tap frame 4 was cut, its solve had ended");
    if (pass_sof_cycle[1] <= tap_sof_cycle[5])
      fail("the sof of pass 1 was taken before tap frame 4 ended");
    report_restart(1, "sof of index 0 offered 50 cycles after the sof of tap frame 4, cut after 300 beats");
    check_events(1, 1, 1, 0);
    check_passes(2);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Frames of 128 x 48 with the output stalled at random. Pass 0 of tap
  // frame 0 is cut by a restart of frame 0, which holds the field build of
  // tap frame 1, and tap frame 2 takes the slot of frame 0 behind the
  // restart's sof. The sof of frame 2 follows the restart's last beat and
  // skips frame 1 as the restart ends, and tap frame 3 is taken while that
  // sof waits for its field. Frames 2 and 3 must each be shown with their own
  // field.
  task automatic run_skip_build_start();
    watchdog_cycles = 300000;
    data_errors_by_pass = 1;
    load_case("skip_build_start", 4);
    write_config(0);
    kernel_load(0, 0, 1);
    queue_tap(0);
    wait_field(0, "after tap frame 0");
    out_ready_percent = 69;
    out_ready_mode = READY_RANDOM;
    queue_tap(1);
    queue_tap(2);
    queue_tap(3);
    queue_pass(0, 0, 0, 0, 0, 0, 2800);
    queue_pass(1, 1, 0, 0, 0);
    queue_pass(2, 2, 2, 2, 2);
    queue_pass(3, 3, 3, 3, 3);

    // The stall keeps the restart's last beat in the pixel input while the
    // sof behind it is offered. Its decision then falls in the first cycle
    // after the pass ends, together with the start of frame 1's build.
    wait_pass_beats(1, frame_beats(1) - 40);
    out_ready_mode = READY_HIGH;
    do begin
      @(posedge core_clk);
      #(DRIVE_DELAY / 2.0);
    end while (pass_in_beats[1] < frame_beats(1) - 3);
    out_ready_mode = READY_LOW;
    core_wait(6);
    out_ready_mode = READY_RANDOM;
    wait_taken(2, 2, "tap frame 2, which skips frame 1");
    wait_taken(3, 3, "tap frame 3, taken while the sof of frame 2 waits");
    wait_all();

    if (!laser_done[1] || laser_done_cycle[1] >= pass_last_in_cycle[1])
      fail("tap frame 1 was not solved before the restart ended, its build does not wait for it");
    if (tap_sof_cycle[2] < pass_offer_cycle[1] || tap_sof_cycle[2] >= pass_last_in_cycle[1])
      fail("tap frame 2 was not taken during the restart");
    if (pass_offer_cycle[2] != pass_last_in_cycle[1] + 1)
      fail("the sof of pass 2 was not offered right behind the last beat of pass 1");
    if (tap_sof_cycle[3] >= pass_sof_cycle[2])
      fail("tap frame 3 was not taken while the sof of pass 2 waited");
    if (laser_sets != 4)
      fail($sformatf("%0d link sets for four tap frames", laser_sets));
    $display("tap frame 2 taken %0d cycles after the restart's sof was offered, tap frame 3 %0d cycles after the sof of pass 2",
             tap_sof_cycle[2] - pass_offer_cycle[1], tap_sof_cycle[3] - pass_offer_cycle[2]);
    check_passes(4);
    report_restart(0, "compensated sof of tap frame 0, cut by a restart");
    report_restart(1, "restart of frame 0, holding the field build of tap frame 1");
    report_restart(2, "sof of tap frame 2 right behind the restart's last beat, skipping frame 1");
    report_restart(3, "sof of tap frame 3");
    check_events(0, 0, 1, 0);
  endtask


  // SKIP OF AN INCOMPLETE FRAME
  // Tap frame 0 is complete and built but never shown. Tap frame 1 is cut
  // short by the sof of tap frame 2, which needs the slot of frame 0 and
  // waits inside. The pixel sof of index 1 then ends the pass of frame 0 as
  // skipped, so frame 2 is taken and frame 3 follows it. The reader goes on
  // in order with the pixel frames of indices 2 and 3.
  localparam int SKIP_CUT_BEATS     = SUBFRAME_BEATS + 4 * LINE_BEATS;
  localparam int SKIP_PIXEL_OFFSET  = 203;                       // cycles from the sof of tap frame 2
  localparam int SKIP_RESUME_CYCLES = 4 * SUBFRAME_BEATS + 64;   // rest of tap frames 2 and 3

  task automatic skip_report();
    if (!laser_done[0] || laser_started[1] || !laser_done[2] || !laser_done[3])
      fail("link sets are not those of frames 0, 2 and 3");
    report_restart(0, "sof of index 1, whose tap frame ended incomplete, skipping tap frame 0");
    report_restart(1, "sof of tap frame 2, taken after the skip");
    report_restart(2, "sof of tap frame 3");
    check_events(1, 1, 1, 0);
  endtask

  task automatic run_skip_incomplete();
    longint limit;
    watchdog_cycles = 250000;
    data_errors_by_pass = 1;
    load_case("skip_incomplete", 4);
    write_config(0);
    kernel_load();
    queue_tap(0);
    queue_tap(1, SKIP_CUT_BEATS);
    wait_tap(1);
    wait_field(0, "after tap frame 0");

    // tap frame 2 cuts frame 1 and waits for the slot of frame 0
    queue_tap(2);
    queue_tap(3);
    while (!tap_started[2])
      @(posedge core_clk);
    queue_pass(0, 0, NONE, 1, 1, longint'(SKIP_PIXEL_OFFSET));
    queue_pass(1, 2, 2, 2, 2);
    queue_pass(2, 3, 3, 3, 3);
    wait_taken(0, 1, "offered after tap frame 1 ended incomplete");
    $display("pixel sof of index 1 taken %0d cycles after the sof of tap frame 2, which had %0d of %0d beats taken",
             pass_sof_cycle[0] - tap_sof_cycle[2], tap_beats_sent[2], frame_beats(2));
    if (tap_done[2])
      fail("tap frame 2 collected before the pixel sof of index 1, the run does not hold it for the slot of frame 0");

    // the tap goes on after the skip
    limit = core_cycle + HANG_CYCLES;
    while (!tap_done[3] && core_cycle < limit)
      @(posedge core_clk);
    if (!tap_done[3]) begin
      fail($sformatf("hang: the tap holds tap frame 2 at beat %0d of %0d for %0d cycles after the pixel sof of index 1, tap frame 3 not taken",
                     tap_beats_sent[2], frame_beats(2), HANG_CYCLES));
      skip_report();
      $display("BENCH FAIL");
      $finish;
    end
    $display("tap frame 2 collected %0d cycles after the pixel sof of index 1, tap frame 3 %0d cycles after it",
             tap_last_cycle[2] - pass_sof_cycle[0], tap_last_cycle[3] - pass_sof_cycle[0]);
    if (tap_last_cycle[3] - pass_sof_cycle[0] > longint'(SKIP_RESUME_CYCLES))
      fail($sformatf("tap frames 2 and 3 collected %0d cycles after the pixel sof of index 1, the slot of frame 0 is free from the skip",
                     tap_last_cycle[3] - pass_sof_cycle[0]));
    wait_taken(1, 2, "tap frame 2, taken after the skip");
    wait_taken(2, 3, "tap frame 3");
    wait_all();
    check_passes(3);
    skip_report();
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // IN-FLIGHT CUTS
  // Tap frame 0 (index 0) is cut after each of the lengths below by the sof
  // of tap frame 1 (index 1), taken at once with its slot free, and the pixel
  // sof of index 1 is first offered 0 to 20 cycles after that sof's transfer,
  // each trial after a core reset. From SOF_WAIT_FROM cycles on the pixel
  // frame must wait for the field of tap frame 1, and before that pass at
  // unity. The lengths end the cut frame in line 0, in line 1 and in lines 5
  // and 12 of subframe 1.
  int cut_lengths [4] = '{2, 52, 702, 900};
  localparam int CUT_OFFSETS = 21;

  task automatic clear_records();
    for (int n = 0; n < MAX_FRAMES; n++) begin
      tap_started[n] = 0;
      tap_done[n] = 0;
      tap_lost[n] = 0;
      tap_beats_sent[n] = 0;
      pass_started[n] = 0;
      laser_started[n] = 0;
      laser_done[n] = 0;
    end
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_sof_taken[p] = 0;
      pass_in_done[p] = 0;
      pass_unity[p] = 0;
      pass_disturbed[p] = 0;
      pass_in_beats[p] = 0;
      pass_beats[p] = 0;
      pass_out_beats[p] = 0;
      pass_data_errors[p] = 0;
      pass_source_beats[p] = 0;
      pass_has_other[p] = 0;
      pass_other_beats[p] = 0;
    end
  endtask

  task automatic cut_trial(input int beats, input int offset, output bit came_unity);
    int pass;
    bit unity;
    string seen;
    pulse_core_reset();
    fabric_wait(STATE_AGE + 4);
    clear_records();
    unity = offset < SOF_WAIT_FROM;
    pass = unity ? 1 : 0;
    if (unity)
      other_outcome(pass, 0, "compensated with the field of tap frame 1");
    core_wait(2);
    queue_tap(0, beats, 4);
    queue_tap(1, -1, 4);
    queue_pass(pass, 1, unity ? NONE : 1, 1, 1, 4 + longint'(beats) + longint'(offset));
    wait_taken(pass, 1, $sformatf("offered %0d cycles after the sof of tap frame 1, which cut tap frame 0 after %0d beats",
                                  offset, beats));
    wait_all();
    seen = outcome(pass);
    came_unity = seen == "unity";
    $display("cut after %0d beats, pixel sof offered %0d cycles after tap sof 1: taken %0d cycles after its offer, %s",
             beats, pass_offer_cycle[pass] - tap_sof_cycle[1], pass_sof_cycle[pass] - pass_offer_cycle[pass], seen);
    if (tap_sof_cycle[1] != tap_offer_cycle[1] || tap_sof_cycle[1] - tap_sof_cycle[0] != longint'(beats))
      fail($sformatf("sof of tap frame 1 taken %0d cycles after its offer and %0d cycles after the sof of tap frame 0, the run means 0 and %0d",
                     tap_sof_cycle[1] - tap_offer_cycle[1], tap_sof_cycle[1] - tap_sof_cycle[0], beats));
    if (pass_offer_cycle[pass] - tap_sof_cycle[1] != longint'(offset))
      fail($sformatf("pixel sof offered %0d cycles after tap sof 1, the run means %0d", pass_offer_cycle[pass] - tap_sof_cycle[1],
                     offset));
    if (seen != (unity ? "unity" : "compensated"))
      fail($sformatf("tap frame 0 cut after %0d beats: pixel sof 1 offered %0d cycles after tap sof 1 came out %s, the interface gives %s (%0d of %0d beats differ from the model)",
                     beats, offset, seen, unity ? "unity" : "a wait for that tap frame's field", pass_data_errors[pass],
                     pass_out_beats[pass]));
    if (!laser_done[1])
      fail($sformatf("tap frame 0 cut after %0d beats: no link set of tap frame 1", beats));
    check_events(1, unity ? 1 : 0, 0, 0);
  endtask

  task automatic run_cut_in_flight();
    bit came_unity;
    string offsets;
    watchdog_cycles = 4000000;
    data_errors_by_pass = 1;
    load_case("cut_in_flight", 2);
    write_config(0);
    kernel_load();
    for (int length = 0; length < $size(cut_lengths); length++) begin
      offsets = "";
      for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
        cut_trial(cut_lengths[length], offset, came_unity);
        if (came_unity)
          offsets = {offsets, $sformatf(" %0d", offset)};
      end
      $display("cut after %0d beats: unity at offsets%s", cut_lengths[length], offsets == "" ? " none" : offsets);
    end
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // CHAINS OF CUT TAP FRAMES
  // Tap frame 0 (index 0) is cut by the sof of tap frame 1 (index 1, one
  // beat), which is cut at once by the sof of tap frame 4 (index 0, complete).
  // Both sofs wait inside while the statistics of tap frame 0 are written.
  // Tap frame 4 is the newest tap frame of index 0, so a pixel sof of index 0
  // waits for its field and is compensated with it, also one offered before
  // SOF_WAIT_FROM or before the tap sof: that sof meets tap frame 0 still
  // being collected and is held, and tap frame 4 is in flight before the
  // statistics of tap frame 0 are written.
  localparam int CHAIN_CUT_BEATS   = 300;     // tap frame 0 ends in line 9
  localparam int CHAIN_WAIT_OFFSET = 200;     // cycles from the sof of tap frame 1
  int chain_offsets [14] = '{-20, 0, 1, 2, 3, 5, 10, 20, 30, 36, 40, 44, 48, 60};

  task automatic chain_trial(input int offset, output bit came_unity);
    string seen;
    string window;
    pulse_core_reset();
    fabric_wait(STATE_AGE + 4);
    clear_records();
    core_wait(2);
    queue_tap(0, CHAIN_CUT_BEATS, 4);
    queue_tap(1, 1, 4);
    queue_tap(4, -1, 4);
    queue_pass(0, 4, 4, 0, 4, 5 + longint'(CHAIN_CUT_BEATS) + longint'(offset));
    wait_taken(0, 0, $sformatf("offered %0d cycles after the sof of tap frame 4", offset));
    wait_all();
    seen = outcome(0);
    came_unity = seen == "unity";
    window = "";
    if (offset < SOF_WAIT_FROM)
      window = " (before SOF_WAIT_FROM)";
    $display("pixel sof of index 0 offered %0d cycles after tap sof 4%s: taken %0d cycles after its offer, %s",
             pass_offer_cycle[0] - tap_sof_cycle[4], window, pass_sof_cycle[0] - pass_offer_cycle[0], seen);

    // the chain as meant
    if (tap_sof_cycle[0] != tap_offer_cycle[0] || tap_sof_cycle[1] - tap_sof_cycle[0] != longint'(CHAIN_CUT_BEATS)
        || tap_sof_cycle[4] != tap_sof_cycle[1] + 1)
      fail($sformatf("tap sofs 1 and 4 taken %0d and %0d cycles after the sof of tap frame 0, the run means %0d and %0d",
                     tap_sof_cycle[1] - tap_sof_cycle[0], tap_sof_cycle[4] - tap_sof_cycle[0], CHAIN_CUT_BEATS,
                     CHAIN_CUT_BEATS + 1));
    if (pass_offer_cycle[0] - tap_sof_cycle[4] != longint'(offset))
      fail($sformatf("pixel sof offered %0d cycles after tap sof 4, the run means %0d", pass_offer_cycle[0] - tap_sof_cycle[4],
                     offset));

    if (seen != "compensated")
      fail($sformatf("tap frame 0 cut by tap frame 1, cut by tap frame 4 of index 0: pixel sof 0 offered %0d cycles after tap sof 4 came out %s, the interface gives a wait for the field of tap frame 4 (%0d of %0d beats differ from the model)",
                     offset, seen, pass_data_errors[0], pass_out_beats[0]));
    if (!laser_done[4] || laser_started[0] || laser_started[1])
      fail("link sets are not that of tap frame 4 alone");
    check_events(2, 0, 0, 0);
  endtask

  task automatic run_cut_chain();
    bit came_unity;
    string offsets;
    watchdog_cycles = 800000;
    data_errors_by_pass = 1;
    load_case("cut_chain", 5);
    write_config(0);
    kernel_load();
    offsets = "";
    foreach (chain_offsets[i]) begin
      chain_trial(chain_offsets[i], came_unity);
      if (came_unity)
        offsets = {offsets, $sformatf(" %0d", chain_offsets[i])};
    end
    $display("unity at offsets%s", offsets == "" ? " none" : offsets);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // Tap frame 3 (index 3) is built and never shown. Tap frame 0 is cut by
  // tap frame 1 (one beat), which is two tap frames behind frame 3 and waits
  // inside for its buffers, and tap frame 1 is cut by tap frame 2 (index 2).
  // Tap frame 2 is in flight although its sof waits behind that of frame 1.
  // The pixel sof of index 2 must end the pass of frame 3 as skipped, the tap
  // must then take frames 1 and 2, and pixel frame 2 must wait for its field.
  task automatic run_cut_chain_wait();
    int beats_at_offer;
    longint limit;
    watchdog_cycles = 250000;
    data_errors_by_pass = 1;
    load_case("cut_chain_wait", 4);
    write_config(0);
    kernel_load();
    queue_tap(3);
    wait_field(3, "after tap frame 3");
    queue_tap(0, CHAIN_CUT_BEATS);
    queue_tap(1, 1);
    queue_tap(2);
    wait_tap_sof(1);
    queue_pass_offered(0, 2, 2, 2, 2, tap_sof_cycle[1] + longint'(CHAIN_WAIT_OFFSET));
    while (core_cycle < pass_offer_cycle[0] || pass_offer_cycle[0] == 0)
      @(posedge core_clk);
    beats_at_offer = tap_beats_sent[2];
    $display("pixel sof of index 2 first offered %0d cycles after tap sof 1, with %0d of %0d beats of tap frame 2 taken",
             pass_offer_cycle[0] - tap_sof_cycle[1], beats_at_offer, frame_beats(2));
    if (!tap_started[2] || beats_at_offer >= frame_beats(2))
      fail("tap frame 2 not held at the pixel sof of index 2, the run does not hold its sof behind that of tap frame 1");

    // the tap goes on after the skip
    limit = core_cycle + HANG_CYCLES;
    while (!tap_done[2] && core_cycle < limit)
      @(posedge core_clk);
    if (!tap_done[2]) begin
      fail($sformatf("hang: the tap holds tap frame 2 at beat %0d of %0d for %0d cycles after the pixel sof of index 2 was offered",
                     tap_beats_sent[2], frame_beats(2), HANG_CYCLES));
      report_restart(0, "sof of index 2, newer than tap frame 3");
      check_events(2, 0, 1, 0);
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $display("tap frame 2 collected %0d cycles after the pixel sof of index 2 was offered", tap_last_cycle[2] - pass_offer_cycle[0]);
    wait_taken(0, 2, "tap frame 2, queued behind tap frame 1");
    wait_all();
    check_passes(1);
    if (!laser_done[3] || !laser_done[2] || laser_started[0] || laser_started[1])
      fail("link sets are not those of tap frames 3 and 2");
    report_restart(0, "sof of index 2, newer than tap frame 3, held for the field of tap frame 2");
    check_events(2, 0, 1, 0);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // SKIP BY A SOF THAT WAITS FOR ITS SLOT
  // Tap frame 0 (index 0) is complete and never shown. Tap frame 1 follows it
  // at once and is cut short by the sof of tap frame 2, which needs the slot
  // of frame 0: that sof is taken at the port and waits inside. The reader
  // skips frame 1, and the pixel sof of index 2, that of a tap frame newer
  // than frame 0, must end the pass of frame 0 as skipped. Its slot is then
  // freed, the tap takes the rest of frame 2, and pixel frame 2 waits for its
  // field. Each trial starts with a core reset.
  localparam int SKIP_WAIT_CUT_BEATS = 40;
  int skip_wait_offsets [2] = '{170, 20};    // cycles from the transfer of tap sof 2

  // A trial that hangs leaves tap frame 2 in the tap. The core reset drops
  // its last beats, so no link set of it is expected.
  task automatic skip_wait_abandon();
    pulse_core_reset();
    tap_lost[2] = 1;
    wait_tap_idle();
    wait_all();
  endtask

  task automatic skip_wait_trial(input int offset);
    int beats_at_offer;
    longint limit;
    pulse_core_reset();
    fabric_wait(STATE_AGE + 4);
    clear_records();
    other_outcome(0, 1, "compensated with the field of tap frame 0");
    pass_offer_cycle[0] = 0;
    core_wait(2);
    queue_tap(0, -1, 4);
    queue_tap(1, SKIP_WAIT_CUT_BEATS, 4);
    queue_tap(2, -1, 4);
    wait_tap_sof(2);
    queue_pass_offered(0, 2, 2, 2, 2, tap_sof_cycle[2] + longint'(offset));
    while (core_cycle < pass_offer_cycle[0] || pass_offer_cycle[0] == 0)
      @(posedge core_clk);
    beats_at_offer = tap_beats_sent[2];
    $display("pixel sof of index 2 first offered %0d cycles after tap sof 2, with %0d of %0d beats of tap frame 2 taken",
             pass_offer_cycle[0] - tap_sof_cycle[2], beats_at_offer, frame_beats(2));

    // the frames as meant
    if (tap_sof_cycle[1] - tap_last_cycle[0] > 4 || tap_sof_cycle[2] != tap_offer_cycle[2]
        || tap_sof_cycle[2] - tap_sof_cycle[1] != longint'(SKIP_WAIT_CUT_BEATS))
      fail($sformatf("tap sof 1 taken %0d cycles after the last beat of tap frame 0, tap sof 2 %0d cycles after its offer and %0d after tap sof 1, the run means at most 4, 0 and %0d",
                     tap_sof_cycle[1] - tap_last_cycle[0], tap_sof_cycle[2] - tap_offer_cycle[2],
                     tap_sof_cycle[2] - tap_sof_cycle[1], SKIP_WAIT_CUT_BEATS));
    if (beats_at_offer >= frame_beats(2))
      fail("tap frame 2 collected before the pixel sof of index 2, the run does not hold its sof for the slot of tap frame 0");

    // the tap goes on after the skip
    limit = pass_offer_cycle[0] + HANG_CYCLES;
    while (!tap_done[2] && core_cycle < limit)
      @(posedge core_clk);
    if (!tap_done[2]) begin
      fail($sformatf("hang: the tap holds tap frame 2 at beat %0d of %0d for %0d cycles after the pixel sof of index 2 was offered %0d cycles after tap sof 2, the slot of tap frame 0 is not freed",
                     tap_beats_sent[2], frame_beats(2), HANG_CYCLES, offset));
      if (pass_sof_taken[0] && pass_in_done[0])
        report_restart(0, "sof of index 2, whose tap sof waits for the slot of tap frame 0");
      else
        fail("pass 0 not sent");
      check_events(1, 0, 1, 0);
      skip_wait_abandon();
      return;
    end
    $display("tap frame 2 collected %0d cycles after the pixel sof of index 2 was offered and %0d cycles after the last beat of tap frame 0",
             tap_last_cycle[2] - pass_offer_cycle[0], tap_last_cycle[2] - tap_last_cycle[0]);
    wait_taken(0, 2, $sformatf("offered %0d cycles after tap sof 2, which waited for the slot of tap frame 0", offset));
    wait_all();
    check_offer(0, 2, offset);
    check_passes(1);
    if (pass_sof_cycle[0] <= tap_last_cycle[2])
      fail($sformatf("pixel sof of index 2 taken %0d cycles before the last beat of tap frame 2, before its field could be built",
                     tap_last_cycle[2] - pass_sof_cycle[0]));
    if (!laser_done[0] || laser_started[1] || !laser_done[2])
      fail("link sets are not those of tap frames 0 and 2");
    report_restart(0, "sof of index 2, whose tap sof waited for the slot of tap frame 0, held for the field of tap frame 2");
    check_events(1, 0, 1, 0);
  endtask

  task automatic run_skip_waiting_sof();
    watchdog_cycles = 400000;
    data_errors_by_pass = 1;
    load_case("skip_waiting_sof", 3);
    write_config(0);
    kernel_load();
    foreach (skip_wait_offsets[i])
      skip_wait_trial(skip_wait_offsets[i]);
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // LONG CHAINS OF CUTTING TAP SOFS
  // Tap frame 0 (index 0) is cut after each of the lengths below by the sof
  // of tap frame 1, tap frame 1 after its sof beat by that of tap frame 2,
  // and tap frame 2 after its sof beat by that of tap frame 3 (index 3,
  // complete). The three sofs come on consecutive core edges, and each waits
  // inside while the statistics before it are written. Tap sof 3 is in flight
  // from the third cycle after its transfer all the same, so a pixel sof of
  // index 3 first offered SOF_WAIT_FROM or more cycles after that transfer
  // waits for the field of tap frame 3, and one offered earlier passes at
  // unity. Each trial starts with a core reset.
  //
  // A held sof waits for a solve and a field build, so a sof that is still
  // held CHAIN_JUDGE_CYCLES after the last beat of tap frame 3 counts as
  // held, and the next trial's reset withdraws it. The trials at
  // CHAIN_FOLLOW_OFFSET and the unity trials run to the pass's end.
  int long_chain_lengths [4] = '{2, 300, 650, 1000};
  localparam int LONG_CHAIN_OFFSETS  = 41;
  localparam int CHAIN_FOLLOW_OFFSET = 11;
  localparam int CHAIN_JUDGE_CYCLES  = 200;
  localparam int ONE_BEAT_FRAMES     = 5;     // tap frames 0 to 4, then tap frame 5 complete
  localparam int ONE_BEAT_OFFSET     = 5;     // cycles from the transfer of tap sof 5

  // The pixel sof that a trial left held is withdrawn while no port takes a
  // transfer, so that the input is idle when the reset ends.
  task automatic withdraw_reset();
    fork
      pulse_core_reset();
      begin
        core_wait(5);
        #(DRIVE_DELAY);
        pixel_queue.delete();
        pixel_busy = 0;
        pix_in_valid = 1'b0;
        pix_in_sof = 1'b0;
      end
    join
    fabric_wait(STATE_AGE + 4);
    clear_records();
    core_wait(2);
  endtask

  task automatic long_chain_trial(input int beats, input int offset, output bit came_unity);
    bit unity;
    bit follow;
    int pass;
    longint limit;
    string seen;
    string expected;
    string verdict;
    string taken;
    string what;
    unity = offset < SOF_WAIT_FROM;
    follow = unity || offset == CHAIN_FOLLOW_OFFSET;
    pass = unity ? 2 : 0;
    what = $sformatf("tap frame 0 cut after %0d beats, then tap sofs 1, 2 and 3 on consecutive edges", beats);
    withdraw_reset();
    if (unity)
      other_outcome(pass, 0, "compensated with the field of tap frame 3");
    pass_offer_cycle[pass] = 0;
    queue_tap(0, beats, 4);
    queue_tap(1, 1, 4);
    queue_tap(2, 1, 4);
    queue_tap(3, -1, 4);
    queue_pass(pass, 3, unity ? NONE : 3, 3, 3, 4 + longint'(beats) + 2 + longint'(offset));

    // held or decided by the end of tap frame 3
    limit = core_cycle + HANG_CYCLES;
    while (!tap_done[3] && core_cycle < limit)
      @(posedge core_clk);
    if (!tap_done[3]) begin
      fail($sformatf("hang: %s: the tap holds tap frame 3 at beat %0d of %0d for %0d cycles", what, tap_beats_sent[3],
                     frame_beats(3), HANG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
    limit = tap_last_cycle[3] + longint'(CHAIN_JUDGE_CYCLES);
    while (!pass_sof_taken[pass] && core_cycle < limit)
      @(posedge core_clk);
    if (follow || pass_sof_taken[pass]) begin
      wait_taken(pass, 3, $sformatf("offered %0d cycles after tap sof 3, %s", offset, what));
      wait_all();
      seen = outcome(pass);
    end
    else begin
      seen = "held";
    end
    came_unity = seen == "unity";
    expected = unity ? "unity" : follow ? "compensated" : "held";
    taken = "";
    if (pass_sof_taken[pass])
      taken = $sformatf("taken %0d cycles after its offer, ", pass_sof_cycle[pass] - pass_offer_cycle[pass]);
    $display("cut after %0d beats, pixel sof offered %0d cycles after tap sof 3: %s%s", beats,
             pass_offer_cycle[pass] - tap_sof_cycle[3], taken, seen);

    // the chain as meant
    if (tap_sof_cycle[0] != tap_offer_cycle[0] || tap_sof_cycle[1] - tap_sof_cycle[0] != longint'(beats)
        || tap_sof_cycle[2] != tap_sof_cycle[1] + 1 || tap_sof_cycle[3] != tap_sof_cycle[2] + 1)
      fail($sformatf("tap sofs 1, 2 and 3 taken %0d, %0d and %0d cycles after tap sof 0, the run means %0d, %0d and %0d",
                     tap_sof_cycle[1] - tap_sof_cycle[0], tap_sof_cycle[2] - tap_sof_cycle[0],
                     tap_sof_cycle[3] - tap_sof_cycle[0], beats, beats + 1, beats + 2));
    if (pass_offer_cycle[pass] - tap_sof_cycle[3] != longint'(offset))
      fail($sformatf("pixel sof offered %0d cycles after tap sof 3, the run means %0d", pass_offer_cycle[pass] - tap_sof_cycle[3],
                     offset));

    if (seen != expected) begin
      verdict = seen == "held" ? "was still held after the last beat of tap frame 3" : {"came out ", seen};
      fail($sformatf("%s: pixel sof 3 offered %0d cycles after tap sof 3 %s, the interface gives %s (%0d of %0d beats differ from the model)",
                     what, offset, verdict, unity ? "unity" : "a wait for that tap frame's field", pass_data_errors[pass],
                     pass_out_beats[pass]));
    end
    if (follow && !laser_done[3])
      fail($sformatf("%s: no link set of tap frame 3", what));
    check_events(3, unity ? 1 : 0, 0, 0);
    if (seen == "held" && pass_sof_taken[pass])
      fail($sformatf("%s: pixel sof 3 offered %0d cycles after tap sof 3 taken %0d cycles after its offer, before the field of tap frame 3 could be built",
                     what, offset, pass_sof_cycle[pass] - pass_offer_cycle[pass]));
  endtask

  // Five one-beat tap frames on consecutive edges, each cut by the next sof,
  // and tap frame 5 (index 1) complete. The pixel sof of index 1, offered
  // ONE_BEAT_OFFSET cycles after tap sof 5, waits for its field.
  task automatic one_beat_chain();
    withdraw_reset();
    pass_offer_cycle[1] = 0;
    for (int n = 0; n < ONE_BEAT_FRAMES; n++)
      queue_tap(n, 1, 4);
    queue_tap(ONE_BEAT_FRAMES, -1, 4);
    queue_pass(1, ONE_BEAT_FRAMES, ONE_BEAT_FRAMES, ONE_BEAT_FRAMES % 4, ONE_BEAT_FRAMES,
               4 + longint'(ONE_BEAT_FRAMES) + longint'(ONE_BEAT_OFFSET));
    wait_taken(1, ONE_BEAT_FRAMES % 4, $sformatf("offered %0d cycles after tap sof %0d, behind %0d one-beat frames",
                                                ONE_BEAT_OFFSET, ONE_BEAT_FRAMES, ONE_BEAT_FRAMES));
    wait_all();
    for (int n = 1; n <= ONE_BEAT_FRAMES; n++)
      if (tap_sof_cycle[n] != tap_sof_cycle[0] + longint'(n))
        fail($sformatf("tap sof %0d taken %0d cycles after tap sof 0, the run means %0d", n, tap_sof_cycle[n] - tap_sof_cycle[0], n));
    check_offer(1, ONE_BEAT_FRAMES, ONE_BEAT_OFFSET);
    if (pass_out_beats[1] != pass_beats[1])
      fail($sformatf("pass 1: %0d beats out of %0d", pass_out_beats[1], pass_beats[1]));
    if (!laser_done[ONE_BEAT_FRAMES] || laser_sets != 1)
      fail($sformatf("%0d link sets, expected that of tap frame %0d alone", laser_sets, ONE_BEAT_FRAMES));
    report_restart(1, $sformatf("sof of index 1 offered %0d cycles after tap sof %0d, behind %0d one-beat frames", ONE_BEAT_OFFSET,
                                ONE_BEAT_FRAMES, ONE_BEAT_FRAMES));
    check_events(ONE_BEAT_FRAMES, 0, 0, 0);
  endtask

  task automatic run_cut_chain_long();
    bit came_unity;
    string offsets;
    watchdog_cycles = 1000000;
    data_errors_by_pass = 1;
    load_case("cut_chain_long", ONE_BEAT_FRAMES + 1);
    write_config(0);
    kernel_load();
    foreach (long_chain_lengths[length]) begin
      offsets = "";
      for (int offset = 0; offset < LONG_CHAIN_OFFSETS; offset++) begin
        long_chain_trial(long_chain_lengths[length], offset, came_unity);
        if (came_unity)
          offsets = {offsets, $sformatf(" %0d", offset)};
      end
      $display("cut after %0d beats: unity at offsets%s", long_chain_lengths[length], offsets == "" ? " none" : offsets);
    end
    laser_sets = 0;
    one_beat_chain();
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // IN-FLIGHT CUTS AFTER EARLIER TAP FRAMES
  // The trials of test=cut_in_flight after 0 to 7 earlier tap frames since
  // the core reset, each a sof of index 2 and one more beat, cut by the next
  // sof. The earlier sofs and tap sof 0 come HISTORY_GAP cycles apart, and
  // tap sof 1 HISTORY_GAP cycles later than right behind the last beat of
  // tap frame 0. By then the statistics of the frame before are written, so
  // each tap sof is taken at once. Tap sof 1 is the 2nd to 9th sof since the
  // reset, and the rule of the pixel sof must not depend on that. Tap frame 0
  // is cut after 2 beats, with the pixel sof of index 1 first offered from 1
  // cycle before to 3 cycles after the transfer of tap sof 1, and after 702
  // beats (line 5 of subframe 1), with the pixel sof offered on either side
  // of SOF_WAIT_FROM. Before SOF_WAIT_FROM the pixel frame must pass at
  // unity, and from then on wait for the field of tap frame 1 and come out
  // compensated with it. A unity trial ends with its pass, and the next
  // trial's reset ends the solve of tap frame 1.
  localparam int HISTORY_FRAMES = 8;       // earlier tap frames, 0 to 7
  localparam int HISTORY_GAP    = 64;      // a cutting sof waits at most 46 cycles inside
  localparam int HISTORY_INDEX  = 2;

  task automatic queue_history_frame(input longint delay);
    tap_job_t job;
    job.position = NONE;
    job.index = HISTORY_INDEX;
    job.width = cfg_words[0][0];
    job.height = cfg_words[0][1];
    job.beats = 2;
    job.pattern = 0;
    job.complete = 0;
    job.loose = 0;
    job.start_cycle = core_cycle + delay;
    tap_queue.push_back(job);
  endtask

  task automatic history_trial(input int history, input int beats, input int offset, output bit came_unity);
    int pass;
    bit unity;
    longint first;
    longint probe;
    string what;
    string seen;
    pulse_core_reset();
    fabric_wait(STATE_AGE + 4);
    clear_records();
    unity = offset < SOF_WAIT_FROM;
    pass = unity ? 1 : 0;
    if (unity)
      other_outcome(pass, 0, "compensated with the field of tap frame 1");
    what = $sformatf("%0d earlier tap frames, tap frame 0 cut after %0d beats", history, beats);
    core_wait(2);

    // earlier frames, then the cut
    for (int n = 0; n < history; n++)
      queue_history_frame(4 + longint'(n) * HISTORY_GAP);
    first = 4 + longint'(history) * HISTORY_GAP;
    probe = first + longint'(beats) + HISTORY_GAP;
    queue_tap(0, beats, first);
    queue_tap(1, -1, probe);
    queue_pass(pass, 1, unity ? NONE : 1, 1, 1, probe + longint'(offset));
    wait_taken(pass, 1, $sformatf("offered %0d cycles after the sof of tap frame 1, %s", offset, what));
    if (unity)
      wait_pass_out(pass);
    else
      wait_all();
    seen = outcome(pass);
    came_unity = seen == "unity";
    $display("%s, pixel sof offered %0d cycles after tap sof 1: taken %0d cycles after its offer, %s", what,
             pass_offer_cycle[pass] - tap_sof_cycle[1], pass_sof_cycle[pass] - pass_offer_cycle[pass], seen);

    // the trial as meant
    if (tap_sof_cycle[0] != tap_offer_cycle[0] || tap_sof_cycle[1] != tap_offer_cycle[1])
      fail($sformatf("%s: tap sofs 0 and 1 taken %0d and %0d cycles after their offers, the run means both at once", what,
                     tap_sof_cycle[0] - tap_offer_cycle[0], tap_sof_cycle[1] - tap_offer_cycle[1]));
    if (tap_offer_cycle[1] - tap_offer_cycle[0] != probe - first)
      fail($sformatf("%s: tap sof 1 offered %0d cycles after tap sof 0, the run means %0d", what,
                     tap_offer_cycle[1] - tap_offer_cycle[0], probe - first));
    if (pass_offer_cycle[pass] - tap_sof_cycle[1] != longint'(offset))
      fail($sformatf("%s: pixel sof offered %0d cycles after tap sof 1, the run means %0d", what,
                     pass_offer_cycle[pass] - tap_sof_cycle[1], offset));

    if (seen != (unity ? "unity" : "compensated"))
      fail($sformatf("%s: pixel sof 1 offered %0d cycles after tap sof 1 came out %s, the interface gives %s (%0d of %0d beats differ from the model)",
                     what, offset, seen, unity ? "unity" : "a wait for that tap frame's field", pass_data_errors[pass],
                     pass_out_beats[pass]));
    if (!unity && !laser_done[1])
      fail($sformatf("%s: no link set of tap frame 1", what));
    check_events(history + 1, unity ? 1 : 0, 0, 0);
  endtask

  task automatic history_sweep(input int history, input int beats, input int first_offset, input int last_offset);
    bit came_unity;
    string offsets;
    offsets = "";
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      history_trial(history, beats, offset, came_unity);
      if (came_unity)
        offsets = {offsets, $sformatf(" %0d", offset)};
    end
    $display("%0d earlier tap frames, cut after %0d beats: unity at offsets%s", history, beats,
             offsets == "" ? " none" : offsets);
  endtask

  task automatic run_cut_in_flight_history();
    watchdog_cycles = 2500000;
    data_errors_by_pass = 1;
    load_case("cut_in_flight", 2);
    write_config(0);
    kernel_load();
    for (int history = 0; history < HISTORY_FRAMES; history++) begin
      history_sweep(history, 2, -1, 3);
      history_sweep(history, 702, SOF_WAIT_FROM - 1, SOF_WAIT_FROM);
    end
    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
  endtask

  // REGISTERS AFTER A FABRIC RESET
  // A frame cut short, beats dropped after a frame's end, a unity frame and a
  // compensated one make EVENTS, EVENTS2 and STATE non-zero. Fabric resets
  // follow with the core running and idle, and the three registers are read
  // in turn from the first cycle after each reset ends. A fabric reset clears
  // neither the counts nor the core's state, so every read must give the
  // value read before the resets.
  localparam int STATUS_CUT_BEATS = 300;
  localparam int STATUS_LOOSE     = 3;      // beats dropped after tap frame 1
  localparam int STATUS_ROUNDS    = 3;      // reads of each register after a reset
  int          status_lengths [3] = '{8, 13, 20};
  logic [31:0] status_before [3];

  function automatic logic [15:0] status_address(input int which);
    return which == 0 ? ADDR_EVENTS : which == 1 ? ADDR_EVENTS2 : ADDR_STATE;
  endfunction

  function automatic string status_name(input int which);
    return which == 0 ? "EVENTS" : which == 1 ? "EVENTS2" : "STATE";
  endfunction

  task automatic status_trial(input int length, input real phase, input int first);
    realtime third_edge;
    logic [31:0] value;
    int status;
    int which;
    int edge_number;
    string what;
    what = $sformatf("fabric reset of %0d cycles falling %0.1f ns after a fabric edge, %s read first", length, phase,
                     status_name(first));
    @(posedge fabric_clk);
    #(phase);
    fabric_rst_n = 1'b0;
    #(length * fabric_period);
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    third_edge = $realtime;
    for (int n = 0; n < 3 * STATUS_ROUNDS; n++) begin
      which = (first + n) % 3;
      ahb_access(0, status_address(which), 32'h0, HSIZE_WORD, 1, value, status);
      edge_number = 3 + int'((ahb_address_time - third_edge) / fabric_period);
      if (n == 0 && ahb_address_time > third_edge + fabric_period + 0.001)
        fail($sformatf("%s: the first read after the fabric reset was held off", what));
      if (status != AHB_OKAY)
        fail($sformatf("%s: read %0d of %s answered %0d", what, n, status_name(which), status));
      else if (value !== status_before[which])
        fail($sformatf("%s: %s %h in read %0d, sampled on fabric edge %0d after fabric_rst_n rose, %h before the reset",
                       what, status_name(which), value, n, edge_number, status_before[which]));
    end
  endtask

  task automatic run_status_fabric_reset();
    real phases [3] = '{0.3, 1.2, 2.1};
    int trials;
    watchdog_cycles = 150000;
    data_errors_by_pass = 1;
    load_case("status_fabric_reset", 2);
    write_config(0);
    kernel_load();

    // tap frame 0 cut short, beats after the end of tap frame 1
    queue_tap(0, STATUS_CUT_BEATS);
    queue_tap(1);
    queue_loose(STATUS_LOOSE);
    wait_tap_idle();
    wait_field(1, "after tap frame 1");
    queue_pass(0, 0, NONE, 0, 0);
    queue_pass(1, 1, 1, 1, 1);
    wait_all();
    check_passes(2);
    report_restart(0, "sof of index 0, whose tap frame ended incomplete");
    report_restart(1, "sof of tap frame 1");
    check_events(1, 1, 0, 0, STATUS_LOOSE);
    check_field_state(1, 1, 1, "after the frames");
    for (int which = 0; which < 3; which++)
      reg_read(status_address(which), status_before[which]);
    $display("before the fabric resets: EVENTS %h, EVENTS2 %h, STATE %h", status_before[0], status_before[1], status_before[2]);

    // every length and phase, each register read first
    trials = 0;
    foreach (status_lengths[length])
      foreach (phases[phase])
        for (int first = 0; first < 3; first++) begin
          status_trial(status_lengths[length], phases[phase], first);
          trials++;
        end
    $display("%0d fabric resets, %0d reads", trials, 3 * STATUS_ROUNDS * trials);
    check_events(1, 1, 0, 0, STATUS_LOOSE);
    check_field_state(1, 1, 1, "after the fabric resets");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_print_limit));
    tap_random = tap_random ^ seed;
    pixel_random = pixel_random ^ (seed << 1);
    out_random = out_random ^ (seed << 2);
    laser_random = laser_random ^ (seed << 3);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_out_ready = 1'b1;
    laser_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    $display("capricorn_lds_ext_tb: test %s, core period %0.3f ns, fabric period %0.3f ns, seed %0d",
             test_name, core_period, fabric_period, seed);
    if (test_name != "random_start")
      start_resets();
    case (test_name)
      "workload":    run_workload();
      "solve":       run_solve();
      "config":      run_config();
      "backpressure": run_backpressure();
      "core_reset":  run_core_reset();
      "cdc_reset":   run_cdc_reset();
      "kernel":      run_kernel();
      "registers":   run_registers();
      "skip":        run_skip();
      "cut":         run_cut();
      "random_start": run_random_start();
      "full4k":      run_full4k();
      "latency_restart": run_latency_restart();
      "restart_pending": run_restart_pending();
      "restart_skip": run_restart_skip();
      "restart_superseded": run_restart_superseded();
      "restart_window": run_restart_window();
      "skip_incomplete": run_skip_incomplete();
      "cut_in_flight": run_cut_in_flight();
      "cut_chain": run_cut_chain();
      "cut_chain_wait": run_cut_chain_wait();
      "commit_reset_edge": run_commit_reset_edge();
      "state_fabric_reset": run_state_fabric_reset();
      "newest_cut": run_newest_cut();
      "newest_complete": run_newest_complete();
      "newest_twice": run_newest_twice();
      "skip_build_start": run_skip_build_start();
      "skip_waiting_sof": run_skip_waiting_sof();
      "cut_chain_long": run_cut_chain_long();
      "cut_in_flight_history": run_cut_in_flight_history();
      "status_fabric_reset": run_status_fabric_reset();
      default:       fail($sformatf("no test %s", test_name));
    endcase
    core_wait(200);
    if (expect_queue.size() != 0 || laser_queue.size() != 0 || laser_active)
      fail("outputs still expected at the end of the run");
    $display("output beats held to the latency bound: %0d", latency_beats);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
