module capricorn_lds_240_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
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

  // LIMITS OF THE SPECIFICATION
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT       = 32;      // every beat, sof beats included
  localparam int INPUT_STALL_CYCLES  = 2;       // edges seeing pix_out_ready low that may take a beat, lanes full
  localparam int WINDOW_WAIT_FIRST   = 0;       // first offset of pixel sof k from tap sof k that waits for its field
  localparam int ANSWER_LIMIT        = 16;      // fabric cycles for a kernel write or a COMMIT
  localparam int STATE_AGE           = 16;      // fabric cycles

  // BENCH SIZES
  localparam int MAX_BEATS  = 8192;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PASSES = 16;
  localparam int NONE       = 255;
  localparam int FULL_LANES = 32;               // output beats in a row that fill every stage
  localparam int DATA_ERRORS_SHOWN = 3;         // per pass; check_passes counts the rest

  // Inputs change this long after the rising edge, and the outputs are
  // sampled at the falling edge, so that no process reads a signal on the
  // edge that changes it. pix_in_ready settles from the pins driven here.
  localparam real DRIVE_DELAY = 0.1;

  // AHB
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;

  typedef struct packed {
    int     position;
    int     index;
    int     beats;
    longint start_edge;        // first edge at which the sof may be offered
  } tap_job_t;

  typedef struct packed {
    int     pass;              // record of this bench
    int     expect_file;       // pass position in the case
    int     image;             // frame position whose picture is read back
    int     field;             // frame position whose field applies, NONE for unity
    int     index;
    int     width;
    int     height;
    int     beats;
    int     first_beat;        // position in the frame of the first beat offered
    int     dropped;           // beats offered between frames, taken and dropped
    longint start_edge;
  } pixel_job_t;

  typedef struct packed {
    logic [143:0] data;
    logic [143:0] source;
    logic [4:0]   flags;       // sof, eol, sub, frame
    int           pass;
    int           beat;
    longint       edge_taken;
  } expect_t;

  // CLOCKS AND RESETS
  logic    core_clk;
  logic    fabric_clk;
  logic    core_rst_n;
  logic    fabric_rst_n;
  real     core_period;
  real     fabric_period = 2.5;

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
  int     errors_printed = 0;
  int     error_print_limit = 40;
  bit     checks_armed = 0;
  longint watchdog_edges = 200000;
  bit     full_rate_expected = 0;  // pix_out_ready high throughout: a frame's beats go in one a cycle
  bit     stall_rule_armed = 0;
  bit     stall_edges_armed = 0;
  bit     all_kernel_rows = 0;
  int     dropped_expected = 0;    // EVENTS2.DROPPED at the end of the run
  int     dropped_taken = 0;

  // CASE DATA
  logic [31:0] kernel_words [0:1023];
  logic [31:0] cfg_words [0:MAX_FRAMES-1][0:6];
  logic [31:0] cfg_file [0:6];

  // FRAME AND PASS RECORDS
  bit      tap_started [MAX_FRAMES];
  longint  tap_sof_edge [MAX_FRAMES];
  longint  tap_last_edge [MAX_FRAMES];
  int      pass_beats [MAX_PASSES];
  int      pass_width [MAX_PASSES];
  bit      pass_unity [MAX_PASSES];
  bit      pass_sof_taken [MAX_PASSES];
  bit      pass_in_done [MAX_PASSES];
  int      pass_in_beats [MAX_PASSES];
  int      pass_out_beats [MAX_PASSES];
  longint  pass_offer_edge [MAX_PASSES];
  longint  pass_sof_edge [MAX_PASSES];
  longint  pass_first_out_edge [MAX_PASSES];
  longint  pass_last_out_edge [MAX_PASSES];
  int      pass_sof_latency [MAX_PASSES];
  int      pass_line0_latency [MAX_PASSES];
  int      pass_max_latency [MAX_PASSES];
  int      pass_held_beats [MAX_PASSES];     // beats held to the latency bound
  int      pass_model_beats [MAX_PASSES];    // beats equal to the model's
  int      pass_source_beats [MAX_PASSES];   // beats equal to their input
  int      max_latency = 0;
  int      latency_beats = 0;
  int      out_beats_total = 0;

  // CORE CYCLE
  // Every core-side signal of the bench is written by one process: at the
  // rising edge from the samples of the falling edge before it, and at the
  // drive point from that registered state alone.
  longint edge_number = 0;
  bit     drive_window = 0;          // between the drive point and the next edge
  event   cycle_done;

  bit           sample_stat_take;
  bit           sample_stat_ready;
  bit           sample_pixel_ready;
  bit           sample_pixel_take;
  bit           sample_out_valid;
  bit           sample_out_ready;
  logic [148:0] sample_out_beat;
  bit           sample_laser_valid;
  bit           sample_laser_ready;
  logic [64:0]  sample_laser_word;

  // STREAM STATE
  tap_job_t     tap_queue [$];
  tap_job_t     tap_job;
  bit           tap_busy = 0;
  bit           tap_offer = 0;
  int           tap_beat = 0;
  logic [143:0] tap_memory [0:MAX_BEATS-1];
  pixel_job_t   pixel_queue [$];
  pixel_job_t   pixel_job;
  bit           pixel_busy = 0;
  bit           pixel_offer = 0;
  int           pixel_beat = 0;
  logic [143:0] pixel_memory [0:MAX_BEATS-1];
  logic [143:0] pixel_expect [0:MAX_BEATS-1];
  realtime      pixel_drive_time = -1.0;
  int           ready_changes = 0;     // pix_in_ready changes inside a cycle
  expect_t      expect_queue [$];
  int           laser_queue [$];
  bit           laser_active = 0;
  int           laser_position = 0;
  int           laser_word = 0;
  logic [63:0]  laser_memory [0:255];

  // OUTPUT READY STATE
  int           out_ready_mode = READY_HIGH;
  int           out_ready_percent = 60;
  logic [31:0]  out_random = 32'hBB67_AE85;
  longint       stall_start = -1;
  int           stall_length = 0;
  int           stall_taken = 0;       // input beats taken during the stall
  int           stall_last_take = 0;   // stall cycle of the last of them
  bit           stall_steady = 0;      // every stage was full when the stall began
  int           out_low_run = 0;       // edges in a row with pix_out_ready low
  int           out_high_run = 0;      // edges in a row with a beat out
  longint       out_low_edge = -1;     // last edge with pix_out_ready low
  bit           out_waiting = 0;
  logic [148:0] out_held;

  // CORE RESET STATE
  // The pin falls at the drive point after edge reset_fall_edge and rises at
  // the drive point after edge reset_rise_edge.
  longint       reset_fall_edge = -1;
  longint       reset_rise_edge = -1;

  // AHB STATE
  int           ahb_waits = 0;

  // ERRORS
  function automatic void fail(input string message);
    error_count++;
    errors_printed++;
    if (errors_printed <= error_print_limit)
      $display("ERROR %0.3f ns, core edge %0d, %s: %s", $realtime, edge_number, test_name, message);
    if (errors_printed == error_print_limit)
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

  // BEAT POSITION
  function automatic logic [2:0] beat_flags(input int width, input int height, input int beat);
    int line_beats;
    line_beats = width / 4;
    return {beat == 0, beat % line_beats == line_beats - 1, beat >= line_beats * height};
  endfunction

  // PIXEL SOURCE
  // The source's pins are a function of its registered state only. The
  // checks below evaluate it again whenever pix_in_ready moves within a
  // cycle and at the sample point, and the pins must still equal it.
  function automatic logic [149:0] pixel_source_value();
    logic [2:0] flags;
    if (!(pixel_busy && pixel_offer))
      return '0;
    flags = beat_flags(pixel_job.width, pixel_job.height, pixel_job.first_beat + pixel_beat);
    return {1'b1, flags, 2'(pixel_job.index), pixel_memory[pixel_job.first_beat + pixel_beat]};
  endfunction

  function automatic logic [149:0] pixel_pins();
    return {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_sub, pix_in_frame, pix_in_data};
  endfunction

  function automatic void source_check(input string when);
    if (pixel_pins() !== pixel_source_value())
      fail($sformatf("pixel source pins valid %b sof %b frame %0d differ %s from the value of its registered state, valid %b sof %b frame %0d",
                     pix_in_valid, pix_in_sof, pix_in_frame, when, pixel_source_value()[149], pixel_source_value()[148],
                     pixel_source_value()[145:144]));
  endfunction

  always @(pix_in_ready) begin
    if (checks_armed) begin
      if ($isunknown(pix_in_ready))
        fail("pix_in_ready unknown");
      if (drive_window) begin
        ready_changes++;
        source_check("after pix_in_ready changed");
      end
    end
  end

  always @(pix_in_valid or pix_in_sof or pix_in_eol or pix_in_sub or pix_in_frame or pix_in_data) begin
    if (checks_armed && $realtime != pixel_drive_time)
      fail("pixel source pins changed outside the drive point");
  end

  // SAMPLE POINT
  always @(negedge core_clk) begin
    sample_stat_take = stat_valid === 1'b1 && stat_ready === 1'b1;
    sample_stat_ready = stat_ready !== 1'b0;
    sample_pixel_ready = pix_in_ready !== 1'b0;
    sample_pixel_take = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
    sample_out_valid = pix_out_valid === 1'b1;
    sample_out_ready = pix_out_ready === 1'b1;
    sample_out_beat = {pix_out_data, pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame};
    sample_laser_valid = laser_valid === 1'b1;
    sample_laser_ready = laser_ready === 1'b1;
    sample_laser_word = {laser_data, laser_last};
    if (checks_armed) begin
      if ($isunknown({stat_ready, pix_in_ready, pix_out_valid, laser_valid}))
        fail("unknown value on a ready or valid output");
      source_check("at the sample point");
    end
  end

  // TAP SOURCE
  task automatic tap_edge();
    if (sample_stat_take && tap_busy && tap_offer) begin
      if (tap_beat == 0) begin
        tap_started[tap_job.position] = 1;
        tap_sof_edge[tap_job.position] = edge_number;
      end
      tap_beat++;
      tap_offer = 0;
      if (tap_beat == tap_job.beats) begin
        tap_busy = 0;
        tap_last_edge[tap_job.position] = edge_number;
        laser_queue.push_back(tap_job.position);
      end
    end
    if (!tap_busy && tap_queue.size() > 0) begin
      tap_job = tap_queue.pop_front();
      tap_beat = 0;
      tap_busy = 1;
      $readmemh(frame_file("frame", tap_job.position), tap_memory, 0, tap_job.beats - 1);
    end
    if (tap_busy && !tap_offer)
      tap_offer = tap_beat > 0 || edge_number + 1 >= tap_job.start_edge;
  endtask

  task automatic tap_drive();
    logic [2:0] flags;
    if (tap_busy && tap_offer) begin
      flags = beat_flags(cfg_words[tap_job.position][0], cfg_words[tap_job.position][1], tap_beat);
      {stat_valid, stat_sof, stat_eol, stat_sub, stat_frame, stat_data} = {1'b1, flags, 2'(tap_job.index), tap_memory[tap_beat]};
    end
    else begin
      {stat_valid, stat_sof, stat_eol, stat_sub, stat_frame, stat_data} = '0;
    end
  endtask

  // PIXEL SOURCE STATE
  task automatic pixel_edge();
    int pass;
    if (sample_pixel_take) begin
      pixel_accept();
    end
    else if (pixel_busy && pixel_offer && pixel_job.dropped && pixel_beat > 0) begin
      fail($sformatf("beat %0d offered between frames not taken in its first cycle, behind the beat before it",
                     pixel_job.first_beat + pixel_beat));
    end
    else if (pixel_busy && pixel_offer && pixel_beat > 0 && full_rate_expected) begin
      fail($sformatf("pass %0d beat %0d not taken within its frame with pix_out_ready high", pixel_job.pass, pixel_beat));
    end
    if (!pixel_busy && pixel_queue.size() > 0 && pixel_queue[0].dropped) begin
      pixel_job = pixel_queue.pop_front();
      pixel_beat = 0;
      pixel_busy = 1;
      $readmemh(frame_file("frame", pixel_job.image), pixel_memory, 0, frame_beats(pixel_job.image) - 1);
    end
    if (!pixel_busy && pixel_queue.size() > 0) begin
      pixel_job = pixel_queue.pop_front();
      pixel_beat = 0;
      pixel_busy = 1;
      pass = pixel_job.pass;
      pass_beats[pass] = pixel_job.beats;
      pass_width[pass] = pixel_job.width;
      pass_unity[pass] = pixel_job.field == NONE;
      $readmemh(frame_file("frame", pixel_job.image), pixel_memory, 0, frame_beats(pixel_job.image) - 1);
      if (pixel_job.field != NONE)
        $readmemh(frame_file("expect", pixel_job.expect_file), pixel_expect, 0, frame_beats(pixel_job.image) - 1);
    end
    if (pixel_busy && !pixel_offer) begin
      pixel_offer = pixel_beat > 0 || edge_number + 1 >= pixel_job.start_edge;
      if (pixel_offer && pixel_beat == 0 && !pixel_job.dropped)
        pass_offer_edge[pixel_job.pass] = edge_number + 1;
    end
  endtask

  task automatic pixel_accept();
    expect_t entry;
    int pass;

    // beats between frames
    if (pixel_job.dropped) begin
      dropped_taken++;
      pixel_beat++;
      pixel_offer = 0;
      if (pixel_beat == pixel_job.beats)
        pixel_busy = 0;
      return;
    end

    pass = pixel_job.pass;
    if (pixel_beat == 0) begin
      pass_sof_taken[pass] = 1;
      pass_sof_edge[pass] = edge_number;

      // The sof term is low until the frame is decided, so no sof is taken
      // in the cycle in which it is first offered.
      if (edge_number == pass_offer_edge[pass])
        fail($sformatf("pass %0d sof taken in the cycle it was first offered, before its frame was decided", pass));
    end
    if (stall_rule_armed && stall_steady && out_low_run > INPUT_STALL_CYCLES && pixel_beat > 0)
      fail($sformatf("pass %0d beat %0d taken in cycle %0d of an output stall", pass, pixel_beat, out_low_run));
    if (stall_edges_armed && stall_steady && out_low_run > INPUT_STALL_CYCLES)
      fail($sformatf("pass %0d beat %0d taken on edge %0d of an output stall that began with the lanes full",
                     pass, pixel_beat, out_low_run));
    if (out_low_run > 0) begin
      stall_taken++;
      stall_last_take = out_low_run;
    end
    entry.source = pixel_memory[pixel_beat];
    entry.data = pixel_job.field == NONE ? pixel_memory[pixel_beat] : pixel_expect[pixel_beat];
    entry.flags = {beat_flags(pixel_job.width, pixel_job.height, pixel_beat), 2'(pixel_job.index)};
    entry.pass = pass;
    entry.beat = pixel_beat;
    entry.edge_taken = edge_number;
    expect_queue.push_back(entry);
    pass_in_beats[pass] = pixel_beat + 1;
    pixel_beat++;
    pixel_offer = 0;
    if (pixel_beat == pixel_job.beats) begin
      pixel_busy = 0;
      pass_in_done[pass] = 1;
    end
  endtask

  task automatic pixel_drive();
    pixel_drive_time = $realtime;
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_sub, pix_in_frame, pix_in_data} = pixel_source_value();
  endtask

  // PIXEL OUTPUT SCOREBOARD
  // Beats must leave in input order, each exactly once, with the model's
  // data and the flags of their input beat.
  task automatic output_edge();
    expect_t entry;
    int latency;
    if (checks_armed && out_waiting && (!sample_out_valid || sample_out_beat !== out_held))
      fail("pixel output changed while waiting for pix_out_ready");
    out_waiting = sample_out_valid && !sample_out_ready;
    out_held = sample_out_beat;

    // stall bookkeeping
    if (!sample_out_ready) begin
      out_low_run++;
      if (out_low_run == 1) begin
        stall_steady = out_high_run >= FULL_LANES;
        stall_taken = 0;
        stall_last_take = 0;
      end
    end
    else if (out_low_run > 0) begin
      if (out_low_run > FULL_LANES || stall_edges_armed)
        $display("output stall of %0d cycles ending at edge %0d: %0d input beats taken, the last in stall cycle %0d, stages %s at its start",
                 out_low_run, edge_number, stall_taken, stall_last_take, stages_word(stall_steady));
      out_low_run = 0;
    end
    out_high_run = sample_out_valid && sample_out_ready ? out_high_run + 1 : 0;

    if (sample_out_valid && sample_out_ready) begin
      if (expect_queue.size() == 0) begin
        fail("pixel output beat with no input beat waiting");
      end
      else begin
        entry = expect_queue.pop_front();
        out_beats_total++;
        if (sample_out_beat[148:5] === entry.data)
          pass_model_beats[entry.pass]++;
        else if (pass_out_beats[entry.pass] - pass_model_beats[entry.pass] < DATA_ERRORS_SHOWN)
          fail($sformatf("pass %0d beat %0d: data %h, expected %h", entry.pass, entry.beat, sample_out_beat[148:5], entry.data));
        else
          error_count++;
        if (sample_out_beat[148:5] === entry.source)
          pass_source_beats[entry.pass]++;
        if (sample_out_beat[4:0] !== entry.flags)
          fail($sformatf("pass %0d beat %0d: sof, eol, sub, frame %b %b %b %0d, expected %b %b %b %0d", entry.pass, entry.beat,
                         sample_out_beat[4], sample_out_beat[3], sample_out_beat[2], sample_out_beat[1:0],
                         entry.flags[4], entry.flags[3], entry.flags[2], entry.flags[1:0]));
        latency = int'(edge_number - entry.edge_taken);

        // latency bound, with pix_out_ready high from the input handshake on
        if (out_low_edge < entry.edge_taken) begin
          latency_beats++;
          pass_held_beats[entry.pass]++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > pass_max_latency[entry.pass])
            pass_max_latency[entry.pass] = latency;
          if (entry.beat == 0)
            pass_sof_latency[entry.pass] = latency;
          if (entry.beat < pass_width[entry.pass] / 4 && latency > pass_line0_latency[entry.pass])
            pass_line0_latency[entry.pass] = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("pass %0d beat %0d: %0d cycles from input to output", entry.pass, entry.beat, latency));
        end

        if (pass_out_beats[entry.pass] == 0)
          pass_first_out_edge[entry.pass] = edge_number;
        pass_out_beats[entry.pass]++;
        pass_last_out_edge[entry.pass] = edge_number;
      end
    end
    if (!sample_out_ready)
      out_low_edge = edge_number;
  endtask

  task automatic out_ready_drive();
    longint next_edge;
    next_edge = edge_number + 1;
    if (stall_start >= 0 && next_edge >= stall_start && next_edge < stall_start + stall_length) begin
      pix_out_ready = 1'b0;
    end
    else if (out_ready_mode == READY_RANDOM) begin
      out_random = xorshift(out_random);
      pix_out_ready = out_random % 100 < out_ready_percent;
    end
    else begin
      pix_out_ready = 1'b1;
    end
  endtask

  // LASER LINK CHECKER
  task automatic laser_edge();
    if (!(sample_laser_valid && sample_laser_ready))
      return;
    if (!laser_active) begin
      if (laser_queue.size() == 0) begin
        fail("link word with no set expected");
        return;
      end
      laser_position = laser_queue.pop_front();
      laser_active = 1;
      laser_word = 0;
      $readmemh(frame_file("laser", laser_position), laser_memory);
    end
    if (sample_laser_word[64:1] !== laser_memory[laser_word])
      fail($sformatf("frame %0d link word %0d: %h, expected %h", laser_position, laser_word, sample_laser_word[64:1],
                     laser_memory[laser_word]));
    if (sample_laser_word[0] !== (laser_word == 255))
      fail($sformatf("frame %0d link word %0d: laser_last %b", laser_position, laser_word, sample_laser_word[0]));
    laser_word++;
    if (laser_word == 256)
      laser_active = 0;
  endtask

  // CORE ENGINE
  initial begin : core_engine
    {stat_valid, stat_sof, stat_eol, stat_sub, stat_frame, stat_data} = '0;
    pixel_drive_time = $realtime;
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_sub, pix_in_frame, pix_in_data} = '0;
    pix_out_ready = 1'b1;
    laser_ready = 1'b1;
    forever begin
      @(posedge core_clk);
      drive_window = 0;
      edge_number++;
      if (edge_number >= watchdog_edges) begin
        fail($sformatf("watchdog after %0d core edges: tap busy %0b queued %0d, pixel busy %0b beat %0d queued %0d, beats waiting %0d, link sets waiting %0d",
                       edge_number, tap_busy, tap_queue.size(), pixel_busy, pixel_beat, pixel_queue.size(),
                       expect_queue.size(), laser_queue.size()));
        $display("BENCH FAIL");
        $finish;
      end
      reset_edge();
      output_edge();
      laser_edge();
      tap_edge();
      pixel_edge();
      #(DRIVE_DELAY);
      drive_window = 1;
      reset_drive();
      tap_drive();
      pixel_drive();
      out_ready_drive();
      -> cycle_done;
    end
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  // CORE RESET
  // No port takes a transfer from the fourth edge after the pin falls to
  // the third after it rises, and the valid outputs are low once the
  // internal reset has acted.
  task automatic reset_edge();
    if (reset_fall_edge < 0 || !checks_armed)
      return;
    if (edge_number >= reset_fall_edge + 4 && edge_number <= reset_rise_edge + 3
        && (sample_stat_ready || sample_pixel_ready))
      fail($sformatf("stat_ready %b, pix_in_ready %b on edge %0d of a core reset from edge %0d to %0d",
                     sample_stat_ready, sample_pixel_ready, edge_number, reset_fall_edge, reset_rise_edge));
    if (edge_number >= reset_fall_edge + 6 && edge_number <= reset_rise_edge + 3
        && (sample_out_valid || sample_laser_valid))
      fail($sformatf("pix_out_valid %b, laser_valid %b on edge %0d of a core reset", sample_out_valid,
                     sample_laser_valid, edge_number));
  endtask

  task automatic reset_drive();
    if (reset_fall_edge >= 0)
      core_rst_n = !(edge_number >= reset_fall_edge && edge_number < reset_rise_edge);
  endtask

  // A core reset of the minimum length from the next drive point, with the
  // pixel path empty. Link sets not yet sent are lost with it.
  task automatic core_reset();
    if (pixel_busy || pixel_queue.size() > 0 || expect_queue.size() > 0 || tap_busy)
      fail("core reset with traffic in flight");
    reset_fall_edge = edge_number + 1;
    reset_rise_edge = reset_fall_edge + CORE_RESET_CYCLES;
    $display("core reset from edge %0d to %0d, %0d link words of a set sent", reset_fall_edge, reset_rise_edge,
             laser_active ? laser_word : 0);
    while (edge_number <= reset_fall_edge + 5) next_cycle();
    laser_active = 0;
    laser_queue.delete();
    while (edge_number <= reset_rise_edge) next_cycle();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // AHB-LITE MANAGER
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_address(input bit write, input logic [15:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    bit first_error_cycle;
    @(posedge fabric_clk);
    rdata = '0;
    #(DRIVE_DELAY);
    ahb_address(write, address);
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    ahb_waits = 0;
    first_error_cycle = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout unknown in the data phase of address %h", address));
      first_error_cycle = ahb_hresp === 1'b1;
      ahb_waits++;
    end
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

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int status;
    ahb_access(1, address, value, unused, status);
    if (status != AHB_OKAY)
      fail($sformatf("write of %h to %h answered %0d", value, address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int status;
    ahb_access(0, address, 32'h0, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("read of %h answered %0d", address, status));
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // CONFIGURATION
  task automatic write_config(input int position);
    reg_write(ADDR_FRAME_SIZE, {4'h0, cfg_words[position][1][11:0], 4'h0, cfg_words[position][0][11:0]});
    reg_write(ADDR_SOLVE, {16'h0, cfg_words[position][3][7:0], 4'h0, cfg_words[position][2][3:0]});
    reg_write(ADDR_ZONE_LIMIT, cfg_words[position][4]);
    reg_write(ADDR_TOTAL_LIMIT, cfg_words[position][5]);
    reg_write(ADDR_FIELD_NORM, cfg_words[position][6]);
    reg_write(ADDR_COMMIT, 32'h1);
    if (ahb_waits > ANSWER_LIMIT)
      fail($sformatf("COMMIT waited %0d fabric cycles", ahb_waits));
    fabric_wait(5);
  endtask

  // KERNEL LOAD
  // Frames of 16 lines read only sample rows 15 to 19 of the kernel through
  // the field and rows 2, 9, 16, 23 and 30 through the solver's taps, so
  // only those rows are loaded. Each address phase overlaps the data phase
  // of the write before it.
  function automatic bit row_needed(input int word);
    int row;
    row = (word % 512) / 16;
    if (all_kernel_rows)
      return 1;
    return row == 2 || row == 9 || (row >= 15 && row <= 19) || row == 23 || row == 30;
  endfunction

  task automatic kernel_load();
    logic [31:0] value;
    int polls;
    int waits;
    int words [$];
    for (int word = 0; word < 1024; word++)
      if (row_needed(word))
        words.push_back(word);
    reg_write(ADDR_KERNEL_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_KERNEL_CTRL, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 4000);
    if (value[1] !== 1'b1)
      fail("kernel load not granted");
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_address(1, ADDR_KERNEL + 16'(4 * words[0]));
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    for (int n = 0; n < words.size(); n++) begin
      #(DRIVE_DELAY);
      ahb_hwdata = kernel_words[words[n]];
      if (n < words.size() - 1)
        ahb_address(1, ADDR_KERNEL + 16'(4 * words[n + 1]));
      else
        ahb_idle();
      waits = 0;
      do begin
        @(posedge fabric_clk);
        waits++;
      end while (ahb_hreadyout !== 1'b1);
      if (ahb_hresp !== 1'b0)
        fail($sformatf("kernel write %0d not answered OKAY in a granted load", words[n]));
      if (waits - 1 > ANSWER_LIMIT)
        fail($sformatf("kernel write %0d waited %0d fabric cycles", words[n], waits - 1));
    end
    reg_write(ADDR_KERNEL_CTRL, 32'h2);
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

  task automatic queue_tap(input int position, input longint start_edge = 0, input int index = -1);
    tap_job_t job;
    job.position = position;
    job.index = index < 0 ? position % 4 : index;
    job.beats = frame_beats(position);
    job.start_edge = start_edge;
    tap_queue.push_back(job);
  endtask

  // Pass P reads back the picture of frame image with the field of frame
  // field (NONE for unity gain) at the size of frame image, as the case's
  // pass expect_file gives it. A pass of fewer beats is cut short by the
  // next sof.
  task automatic queue_pass(input int pass, input int expect_file, input int image, input int field, input int index,
                            input int beats = -1, input longint start_edge = 0);
    pixel_job_t job;
    job.pass = pass;
    job.expect_file = expect_file;
    job.image = image;
    job.field = field;
    job.index = index;
    job.width = cfg_words[image][0];
    job.height = cfg_words[image][1];
    job.beats = beats < 0 ? frame_beats(image) : beats;
    job.first_beat = 0;
    job.dropped = 0;
    job.start_edge = start_edge;
    pixel_queue.push_back(job);
  endtask

  // Beats of frame image from position first on, offered between frames.
  // The block takes and drops them, and counts them in EVENTS2.DROPPED
  // unless they come before the first sof after a reset.
  task automatic queue_drops(input int image, input int index, input int first, input int beats, input bit counted);
    pixel_job_t job;
    job = '0;
    job.pass = NONE;
    job.image = image;
    job.field = NONE;
    job.index = index;
    job.width = cfg_words[image][0];
    job.height = cfg_words[image][1];
    job.beats = beats;
    job.first_beat = first;
    job.dropped = 1;
    pixel_queue.push_back(job);
    if (counted)
      dropped_expected += beats;
  endtask

  task automatic wait_pass_sof(input int pass);
    while (!pass_sof_taken[pass]) next_cycle();
  endtask

  task automatic wait_pass_beats(input int pass, input int beats);
    while (pass_in_beats[pass] < beats) next_cycle();
  endtask

  task automatic wait_pass_out(input int pass, input int beats);
    while (pass_out_beats[pass] < beats) next_cycle();
  endtask

  task automatic wait_all();
    while (tap_busy || tap_queue.size() > 0 || pixel_busy || pixel_queue.size() > 0 || expect_queue.size() > 0
           || laser_active || laser_queue.size() > 0)
      next_cycle();
  endtask

  task automatic wait_field(input int index);
    logic [31:0] state;
    longint limit;
    limit = edge_number + 60000;           // a solve and field build take about 40,000
    do begin
      fabric_wait(8);
      reg_read(ADDR_STATE, state);
    end while (!(state[8] === 1'b1 && state[7:6] === 2'(index)) && edge_number < limit);
    if (!(state[8] === 1'b1 && state[7:6] === 2'(index)))
      fail($sformatf("no field of index %0d built", index));
  endtask

  // A stall starts at the next drive point, so its first edge is the one
  // after next.
  task automatic stall_output(input int cycles);
    stall_start = edge_number + 2;
    stall_length = cycles;
    $display("output stall of %0d cycles from edge %0d: pass %0d at beat %0d in, %0d beats inside", cycles,
             stall_start, pixel_job.pass, pixel_beat, expect_queue.size());
    core_wait(cycles + 1);
  endtask

  task automatic check_events(input int incomplete, input int unity, input int skipped, input int rejected);
    logic [31:0] events;
    logic [31:0] events2;
    logic [31:0] state;
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_EVENTS2, events2);
    reg_read(ADDR_STATE, state);
    $display("EVENTS %h, EVENTS2 %h, STATE %h", events, events2, state);
    if (events !== {rejected[7:0], skipped[7:0], unity[7:0], incomplete[7:0]})
      fail($sformatf("EVENTS %h: incomplete %0d, unity %0d, skipped %0d, rejected %0d expected", events,
                     incomplete, unity, skipped, rejected));
    if (events2[15:0] !== {8'h0, 8'(dropped_expected)})
      fail($sformatf("EVENTS2 %h: %0d dropped beats and no format error expected", events2, dropped_expected));
  endtask

  // Every pass came out whole, each beat once, compensated or at unity as
  // its sof's state gives.
  task automatic check_passes(input int passes);
    for (int p = 0; p < passes; p++) begin
      if (!pass_in_done[p])
        fail($sformatf("pass %0d not sent", p));
      else if (pass_out_beats[p] != pass_beats[p])
        fail($sformatf("pass %0d: %0d beats out of %0d", p, pass_out_beats[p], pass_beats[p]));
      else if (pass_model_beats[p] != pass_out_beats[p])
        fail($sformatf("pass %0d: %0d of %0d beats differ from the model, the pass came out %s", p,
                       pass_out_beats[p] - pass_model_beats[p], pass_out_beats[p], outcome(p)));
      if (pass_in_done[p] && outcome(p) != outcome_expected(pass_unity[p]))
        fail($sformatf("pass %0d passed %s, expected %s", p, outcome(p), outcome_expected(pass_unity[p])));
    end
  endtask

  function automatic string outcome_expected(input bit unity);
    if (unity)
      return "unity";
    return "compensated";
  endfunction

  function automatic string stages_word(input bit full);
    if (full)
      return "full";
    return "not full";
  endfunction

  // The outcome seen at the outputs: compensated when every beat is the
  // model's, unity when every beat is its own input.
  function automatic string outcome(input int pass);
    if (pass_out_beats[pass] == 0)
      return "not seen";
    if (pass_model_beats[pass] == pass_out_beats[pass] && !pass_unity[pass])
      return "compensated";
    if (pass_source_beats[pass] == pass_out_beats[pass])
      return "unity";
    return "neither compensated nor unity";
  endfunction

  // FIGURES
  task automatic report_pass(input int pass, input string what);
    $display("pass %0d (%s): sof offered at edge %0d and taken at %0d (%0d cycles at the port), latency of the sof %0d, largest in line 0 %0d, in the pass %0d, %0d of %0d beats out, %0d held to the bound, %s",
             pass, what, pass_offer_edge[pass], pass_sof_edge[pass], pass_sof_edge[pass] - pass_offer_edge[pass],
             pass_sof_latency[pass], pass_line0_latency[pass], pass_max_latency[pass], pass_out_beats[pass],
             pass_beats[pass], pass_held_beats[pass], outcome(pass));
  endtask

  task automatic report_rate(input int pass);
    longint cycles;
    cycles = pass_last_out_edge[pass] - pass_first_out_edge[pass] + 1;
    $display("FIGURE pixels_per_kcycle %0d", 4 * 1000 * longint'(pass_out_beats[pass]) / cycles);
  endtask

  task automatic report_latency();
    $display("FIGURE pixel_latency %0d", max_latency);
    if (latency_beats != out_beats_total)
      fail($sformatf("%0d of %0d output beats held to the latency bound, with pix_out_ready high throughout",
                     latency_beats, out_beats_total));
  endtask

  // RUNS
  // A unity frame, then a compensated sof right behind it whose field is
  // built, then a compensated sof right behind that frame whose field is
  // built only after it.
  task automatic run_latency_complete();
    watchdog_edges = 120000;
    full_rate_expected = 1;
    load_case("latency_complete", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    queue_pass(0, 0, 2, NONE, 3);
    queue_pass(1, 1, 0, 0, 0);
    wait_pass_sof(1);
    queue_tap(1);
    queue_pass(2, 2, 1, 1, 1);
    wait_all();
    check_passes(3);
    check_events(0, 1, 0, 0);
    report_pass(0, "unity sof after reset");
    report_pass(1, "compensated sof after a complete unity frame, field built");
    report_pass(2, "compensated sof after a complete compensated frame, field built behind it");
    report_rate(2);
    report_latency();
  endtask

  // Unity sofs that cut a compensated frame mid-line, a unity frame at a
  // line end and a unity frame in its line 0.
  task automatic run_latency_unity_cut();
    watchdog_edges = 80000;
    full_rate_expected = 1;
    load_case("latency_unity_cut", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    queue_pass(0, 0, 0, 0, 0, 176);
    queue_pass(1, 1, 1, NONE, 3, 96);
    queue_pass(2, 2, 2, NONE, 2, 10);
    queue_pass(3, 3, 1, NONE, 3);
    wait_all();
    check_passes(4);
    check_events(0, 3, 0, 0);
    report_pass(0, "compensated sof after reset");
    report_pass(1, "unity sof cutting a compensated frame in line 5");
    report_pass(2, "unity sof cutting a unity frame at the end of line 2");
    report_pass(3, "unity sof cutting a unity frame in line 0");
    report_latency();
  endtask

  // Sofs of the index whose frame is running: compensated frames cut in
  // subframe 1 and in line 0, and a unity frame cut mid-frame.
  task automatic run_latency_restart();
    watchdog_edges = 80000;
    full_rate_expected = 1;
    load_case("latency_restart", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    queue_pass(0, 0, 0, 0, 0, 700);
    queue_pass(1, 1, 1, 0, 0, 8);
    queue_pass(2, 2, 2, 0, 0);
    queue_pass(3, 3, 1, NONE, 3, 300);
    queue_pass(4, 4, 2, NONE, 3);
    wait_all();
    check_passes(5);
    check_events(0, 2, 0, 0);
    report_pass(0, "compensated sof after reset");
    report_pass(1, "same-index sof cutting a compensated frame in line 5 of subframe 1");
    report_pass(2, "same-index sof cutting a compensated frame in line 0");
    report_pass(3, "unity sof after a complete compensated frame");
    report_pass(4, "same-index sof cutting a unity frame in line 9");
    report_latency();
  endtask

  // Stalls longer than the lanes with the first sof inside them, mid-line,
  // over a cutting unity sof at the port, and over a compensated sof that
  // follows a complete frame. Then frame 1 is shown again and stalled while
  // the next tap frame is solved and sent, and that frame's field build must
  // wait for the end of the pass.
  task automatic run_stall_long();
    logic [31:0] state;
    watchdog_edges = 200000;
    stall_rule_armed = 1;
    load_case("stall_long", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    queue_pass(0, 0, 0, 0, 0, 800);
    queue_pass(1, 1, 2, NONE, 3);
    queue_pass(2, 2, 1, 1, 1);
    wait_pass_sof(0);
    queue_tap(1);
    core_wait(5);
    stall_output(40);
    wait_pass_beats(0, 3 * 32 + 10);
    stall_output(40);
    wait_pass_beats(0, 512 + 5 * 32 + 7);
    stall_output(100);
    wait_pass_beats(0, 800 - 2);
    stall_output(40);
    wait_pass_sof(2);
    core_wait(5);
    stall_output(100);
    wait_all();

    // field build behind a pass shown again
    queue_tap(2, 0, 3);
    queue_pass(3, 2, 1, 1, 1);
    wait_pass_beats(3, 300);
    if (!tap_busy)
      fail("tap frame 2 already collected when pass 3 stalls, so its build may not meet the pass");
    stall_start = edge_number + 2;
    stall_length = int'(watchdog_edges);
    $display("output stall from edge %0d: pass 3 at beat %0d in, until the link set of tap frame 2 has left",
             stall_start, pixel_beat);
    while (tap_busy || tap_queue.size() > 0 || laser_active || laser_queue.size() > 0) next_cycle();
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_STATE, state);
    if (!(state[8] === 1'b1 && state[7:6] === 2'd1))
      fail($sformatf("STATE %h while pass 3 of index 1 waits: the field of index 1 must stay in the banks, the build of tap frame 2 waits for the pass to end",
                     state));
    stall_length = int'(edge_number + 1 - stall_start);
    wait_all();
    wait_field(3);

    check_passes(4);
    check_events(0, 1, 0, 0);
    for (int p = 0; p < 4; p++)
      report_pass(p, "stalled");
  endtask

  // Random output stalls at full input rate, with a stall of 100 cycles
  // in the first pass and one of 40 in the last.
  task automatic run_stall_random();
    watchdog_edges = 120000;
    stall_rule_armed = 1;
    load_case("stall_random", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    out_ready_mode = READY_RANDOM;
    queue_pass(0, 0, 0, 0, 0);
    queue_pass(1, 1, 2, NONE, 3, 600);
    queue_pass(2, 2, 1, 1, 1);
    wait_pass_sof(0);
    queue_tap(1);
    wait_pass_beats(0, 400);
    stall_output(100);
    wait_pass_beats(2, 200);
    stall_output(40);
    wait_all();
    check_passes(3);
    check_events(0, 1, 0, 0);
    for (int p = 0; p < 3; p++)
      report_pass(p, $sformatf("pix_out_ready high %0d %% of cycles", out_ready_percent));
  endtask

  // A pixel sof of index k first offered d cycles after the transfer of
  // tap sof k, between frames and with no field of index k in the banks. It
  // waits for that tap frame's field from d = 0 on, and passes at unity
  // before. The tap frame of a unity pass is shown by a second pass, so that
  // its slot is freed.
  int window_offsets [7] = '{-2, -1, 0, 1, 2, 3, 4};

  task automatic run_sof_window();
    int pass;
    int offset;
    int index;
    longint tap_start;
    longint pixel_start;
    bit unity;
    string seen;
    string given;
    watchdog_edges = 400000;
    full_rate_expected = 1;
    load_case("sof_window", 7);
    write_config(0);
    kernel_load();
    pass = 0;
    for (int frame = 0; frame < 7; frame++) begin
      offset = window_offsets[frame];
      index = frame % 4;
      unity = offset < 0;
      wait_all();
      core_wait(8);
      tap_start = edge_number + 4 + (unity ? -offset : 0);
      pixel_start = tap_start + offset;
      queue_tap(frame, tap_start);
      queue_pass(pass, unity ? 2 * frame : frame + 2, frame, unity ? NONE : frame, index, -1, pixel_start);
      while (!tap_started[frame] || !pass_sof_taken[pass] || pass_out_beats[pass] == 0) next_cycle();
      if (tap_sof_edge[frame] != tap_start || pass_offer_edge[pass] != pixel_start)
        fail($sformatf("tap sof %0d taken at edge %0d and pixel sof offered at %0d, planned %0d and %0d", frame,
                       tap_sof_edge[frame], pass_offer_edge[pass], tap_start, pixel_start));
      wait_pass_out(pass, pass_beats[pass]);
      seen = outcome(pass);
      $display("pixel sof %0d first offered %0d cycles after tap sof %0d: taken %0d cycles after its offer, tap frame ended at edge %0d, sof taken at %0d, %s",
               index, pass_offer_edge[pass] - tap_sof_edge[frame], index, pass_sof_edge[pass] - pass_offer_edge[pass],
               tap_last_edge[frame], pass_sof_edge[pass], seen);
      given = unity ? "unity" : "a wait for that tap frame's field";
      if (seen != outcome_expected(unity))
        fail($sformatf("pixel sof %0d offered %0d cycles after tap sof %0d passed %s, the interface gives %s", index, offset,
                       index, seen, given));
      if (!unity && pass_sof_edge[pass] <= tap_last_edge[frame])
        fail($sformatf("pixel sof %0d taken before its tap frame ended, not held for the field", index));

      // a second pass shows the tap frame whose field the first one missed
      if (seen == "unity") begin
        pass++;
        queue_pass(pass, 2 * frame + 1 < 4 ? 2 * frame + 1 : frame + 2, frame, frame, index);
        wait_all();
        $display("pass %0d shows tap frame %0d: %s", pass, frame, outcome(pass));
      end
      pass++;
    end
    wait_all();
    check_passes(pass);
    check_events(0, 2, 0, 0);
    report_latency();
  endtask

  // Output stalls that begin with every stage full, at several points of a
  // frame: 3, 4, 40 and 2 cycles mid-line, 5 cycles from an eol beat, 40
  // cycles from the first beat of subframe 1, 40 cycles from the edge on
  // which a compensated sof is first offered behind a complete frame, and 40
  // cycles over a unity sof that cuts the frame short.
  //
  // Then a frame of 1024 x 16, two windows a line, is cut twice by a sof of
  // its own index behind the first beat of line 2, which opens a window. That
  // beat is taken on the first or the second edge of a stall, so it enters
  // the lanes only when the stall ends, by which time the sof behind it waits
  // outside, and the frame ends in the cycle after its window is taken. Each
  // cutting sof is compensated again with the field still in the banks, and
  // the last pass is whole, with the last cell of the first window in every
  // line.
  localparam int CUT_BEATS = 2 * 256 + 1;
  int cut_waits [2] = '{CUT_BEATS - 2, CUT_BEATS - 3};

  task automatic run_stall_edges();
    watchdog_edges = 160000;
    stall_edges_armed = 1;
    load_case("stall_edges", 3);
    write_config(0);
    kernel_load();
    queue_tap(0);
    wait_field(0);
    queue_pass(0, 0, 1, NONE, 3);
    queue_pass(1, 1, 0, 0, 0, 900);
    queue_pass(2, 2, 1, NONE, 3);

    // After a wait for n beats the first stalled edge offers beat n + 1.
    wait_pass_beats(0, 1023);
    stall_output(40);
    wait_pass_beats(1, 100);
    stall_output(3);
    wait_pass_beats(1, 180);
    stall_output(4);
    wait_pass_beats(1, 260);
    stall_output(40);
    wait_pass_beats(1, 382);
    stall_output(5);
    wait_pass_beats(1, 511);
    stall_output(40);
    wait_pass_beats(1, 640);
    stall_output(2);
    wait_pass_beats(1, 898);
    stall_output(40);
    wait_pass_beats(2, 500);
    stall_output(40);
    wait_all();

    // two windows a line, cut behind the first beat of line 2
    write_config(2);
    queue_tap(2);
    wait_field(2);
    for (int cut = 0; cut < $size(cut_waits); cut++)
      queue_pass(3 + cut, 3, 2, 2, 2, CUT_BEATS);
    queue_pass(3 + $size(cut_waits), 3, 2, 2, 2);
    for (int cut = 0; cut < $size(cut_waits); cut++) begin
      wait_pass_beats(3 + cut, cut_waits[cut]);
      stall_output(40);
    end
    wait_all();

    check_passes(4 + $size(cut_waits));
    check_events(0, 2, 0, 0);
    report_pass(0, "unity sof after reset");
    report_pass(1, "compensated sof behind a complete unity frame, stalled at its port");
    report_pass(2, "unity sof cutting a compensated frame, stalled at its port");
    for (int cut = 0; cut < $size(cut_waits); cut++)
      report_pass(3 + cut, $sformatf("1024 x 16 cut behind the first beat of line 2, taken on edge %0d of a stall",
                                     CUT_BEATS - 1 - cut_waits[cut]));
    report_pass(3 + $size(cut_waits), "1024 x 16 shown again whole");
  endtask

  // The window of G6 as the interface gives it: a pixel sof k first offered
  // a cycle or more before the transfer of tap sof k passes at unity and
  // counts in EVENTS.UNITY; one offered in the same cycle or later waits for
  // that tap frame's field. A second pass shows each tap frame whose first
  // pass came out at unity, so that its slot is freed. Pass 0 of the case is
  // frame 0 at unity and pass f + 1 is frame f with its own field.
  int edge_offsets [5] = '{-1, 0, 1, 2, 3};

  task automatic run_sof_window_edges();
    int pass;
    int offset;
    int index;
    int unity_count;
    longint tap_start;
    longint pixel_start;
    bit unity;
    string seen;
    string given;
    logic [31:0] events;
    watchdog_edges = 260000;
    full_rate_expected = 1;
    load_case("sof_window_edges", 5);
    write_config(0);
    kernel_load();
    pass = 0;
    unity_count = 0;
    for (int frame = 0; frame < 5; frame++) begin
      offset = edge_offsets[frame];
      index = frame % 4;
      unity = offset < WINDOW_WAIT_FIRST;
      wait_all();
      core_wait(8);
      tap_start = edge_number + 4 + (offset < 0 ? -offset : 0);
      pixel_start = tap_start + offset;
      queue_tap(frame, tap_start);
      queue_pass(pass, unity ? 0 : frame + 1, frame, unity ? NONE : frame, index, -1, pixel_start);
      while (!tap_started[frame] || !pass_sof_taken[pass] || pass_out_beats[pass] == 0) next_cycle();
      if (tap_sof_edge[frame] != tap_start || pass_offer_edge[pass] != pixel_start)
        fail($sformatf("tap sof %0d taken at edge %0d and pixel sof offered at %0d, planned %0d and %0d", frame,
                       tap_sof_edge[frame], pass_offer_edge[pass], tap_start, pixel_start));
      wait_pass_out(pass, pass_beats[pass]);
      seen = outcome(pass);
      $display("pixel sof %0d first offered %0d cycles after tap sof %0d: taken %0d cycles after its offer, tap frame ended at edge %0d, %s",
               index, pass_offer_edge[pass] - tap_sof_edge[frame], index, pass_sof_edge[pass] - pass_offer_edge[pass],
               tap_last_edge[frame], seen);
      given = unity ? "unity" : "a wait for that tap frame's field";
      if (seen != outcome_expected(unity))
        fail($sformatf("pixel sof %0d offered %0d cycles after tap sof %0d passed %s, the interface gives %s", index,
                       offset, index, seen, given));
      if (!unity && pass_sof_edge[pass] <= tap_last_edge[frame])
        fail($sformatf("pixel sof %0d taken before its tap frame ended, not held for the field", index));

      // EVENTS.UNITY after each sof
      unity_count += unity;
      fabric_wait(STATE_AGE + 4);
      reg_read(ADDR_EVENTS, events);
      if (events[15:8] !== 8'(unity_count))
        fail($sformatf("EVENTS.UNITY %0d after the pixel sof offered %0d cycles after its tap sof, %0d expected",
                       events[15:8], offset, unity_count));

      if (seen == "unity") begin
        pass++;
        queue_pass(pass, frame + 1, frame, frame, index);
        wait_all();
        $display("pass %0d shows tap frame %0d: %s", pass, frame, outcome(pass));
      end
      pass++;
    end
    wait_all();
    check_passes(pass);
    check_events(0, unity_count, 0, 0);
    report_latency();
  endtask

  // Core resets alone in mid-traffic: one in the first iteration of a solve,
  // one in the field build of the next frame after its link set has left.
  // The tap sof after each reset is offered from the edge after the pin
  // rises and must be taken in the first cycle after the reset ends. The
  // field banks are then empty, so a pixel frame of the built index passes
  // at unity, and the frame after it is compensated as the model gives.
  task automatic run_reset_solve();
    logic [31:0] state;
    watchdog_edges = 150000;
    full_rate_expected = 1;
    load_case("reset_solve", 3);
    write_config(0);
    kernel_load();

    queue_tap(0);
    while (tap_busy || tap_queue.size() > 0) next_cycle();
    core_wait(1500);
    core_reset();
    queue_tap(1, reset_rise_edge + 1);
    while (!tap_started[1]) next_cycle();
    if (tap_sof_edge[1] != reset_rise_edge + 4)
      fail($sformatf("tap sof taken at edge %0d after a core reset whose pin rose after edge %0d", tap_sof_edge[1],
                     reset_rise_edge));

    while (tap_busy || laser_active || laser_queue.size() > 0) next_cycle();
    core_wait(8000);
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_STATE, state);
    if (state[8] !== 1'b0)
      fail($sformatf("STATE %h: a field shown as built in the middle of the first build", state));
    core_reset();
    queue_tap(2, reset_rise_edge + 1);
    while (!tap_started[2]) next_cycle();
    if (tap_sof_edge[2] != reset_rise_edge + 4)
      fail($sformatf("tap sof taken at edge %0d after a core reset whose pin rose after edge %0d", tap_sof_edge[2],
                     reset_rise_edge));
    fabric_wait(STATE_AGE + 4);
    reg_read(ADDR_STATE, state);
    if (state[8] !== 1'b0 || state[0] !== 1'b0)
      fail($sformatf("STATE %h after a core reset: field banks empty and core out of reset expected", state));

    queue_pass(0, 0, 1, NONE, 1);
    queue_pass(1, 1, 2, 2, 2);
    wait_all();
    check_passes(2);
    check_events(0, 1, 0, 0);
    report_pass(0, "sof of the index whose build a core reset ended");
    report_pass(1, "compensated sof after two core resets");
    report_latency();
  endtask

  // Unity frames of one beat, each cut by the next sof in the cycle after
  // its sof is taken: first by a sof of another index, then by one of its
  // own index. Every sof must wait for its own decision.
  task automatic run_sof_cut();
    watchdog_edges = 20000;
    full_rate_expected = 1;
    load_case("latency_complete", 3);
    write_config(0);
    queue_pass(0, 0, 2, NONE, 3);
    queue_pass(1, 0, 2, NONE, 2, 1);
    queue_pass(2, 0, 2, NONE, 3, 1);
    queue_pass(3, 0, 2, NONE, 3);
    wait_all();
    check_passes(4);
    check_events(0, 4, 0, 0);
    report_pass(1, "unity frame of one beat behind a complete frame");
    report_pass(2, "unity sof of another index cutting it");
    report_pass(3, "unity sof of the same index cutting that");
    report_latency();
  endtask

  // Frames of other sizes than the committed set: a compensated frame of
  // 128 x 96 pixels whose dark field takes the gain through most of its
  // range, cut short in line 90 of subframe 1 by a unity sof of 256 x 16,
  // a unity frame of 128 x 96 and a compensated frame of 256 x 16. A COMMIT
  // of the other size lands in the middle of each unity frame, which keeps
  // the size of the set committed at its sof. Beats that are not a sof are
  // offered between frames: before the first sof after the reset, right
  // behind the last beat of the unity frame and of the last compensated
  // frame, and with the pixel path idle. After the first beat of a group
  // each is taken in the cycle it is offered, and all but the first group
  // count in EVENTS2.DROPPED.
  task automatic run_frame_sizes();
    watchdog_edges = 160000;
    full_rate_expected = 1;
    all_kernel_rows = 1;
    load_case("frame_sizes", 2);
    write_config(0);
    kernel_load();
    queue_drops(1, 1, 40, 12, 0);
    queue_tap(0);
    wait_field(0);
    write_config(1);
    queue_pass(0, 0, 0, 0, 0, 3072 + 90 * 32 + 5);
    queue_pass(1, 1, 1, NONE, 3);
    wait_pass_beats(1, 600);
    write_config(0);
    wait_all();
    queue_pass(2, 2, 0, NONE, 2);
    queue_drops(0, 2, 5, 6, 1);
    wait_pass_beats(2, 1500);
    write_config(1);
    wait_all();
    queue_tap(1);
    while (!tap_started[1]) next_cycle();
    core_wait(4);
    queue_pass(3, 3, 1, 1, 1);
    queue_drops(1, 1, 2000, 7, 1);
    wait_all();
    core_wait(300);
    queue_drops(1, 1, 517, 4, 1);
    wait_all();
    check_passes(4);
    check_events(0, 2, 0, 0);
    report_pass(0, "compensated sof of 128 x 96 with 256 x 16 committed, cut short in line 90 of subframe 1");
    report_pass(1, "unity sof of 256 x 16 cutting it, 128 x 96 committed during the frame");
    report_pass(2, "unity sof of 128 x 96, 256 x 16 committed during the frame");
    report_pass(3, "compensated sof of 256 x 16");
    $display("%0d beats taken between frames, %0d of them counted as dropped", dropped_taken, dropped_expected);
    report_latency();
  endtask

  // RESETS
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

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency_complete";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", out_ready_percent));
    void'($value$plusargs("errors=%d", error_print_limit));
    out_random = out_random ^ (seed << 2);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    $display("capricorn_lds_240_tb: test %s, core period %0.3f ns, fabric period %0.3f ns, seed %0d",
             test_name, core_period, fabric_period, seed);
    start_resets();
    case (test_name)
      "latency_complete":  run_latency_complete();
      "latency_unity_cut": run_latency_unity_cut();
      "latency_restart":   run_latency_restart();
      "stall_long":        run_stall_long();
      "stall_random":      run_stall_random();
      "sof_window":        run_sof_window();
      "stall_edges":       run_stall_edges();
      "sof_window_edges":  run_sof_window_edges();
      "reset_solve":       run_reset_solve();
      "sof_cut":           run_sof_cut();
      "frame_sizes":       run_frame_sizes();
      default:             fail($sformatf("no test %s", test_name));
    endcase
    core_wait(200);
    if (expect_queue.size() != 0 || laser_queue.size() != 0 || laser_active)
      fail("outputs still expected at the end of the run");
    $display("pix_in_ready changed %0d times within a cycle, with the source's pins unchanged", ready_changes);
    $display("output beats held to the latency bound: %0d of %0d", latency_beats, out_beats_total);
    $display("FIGURE cycles %0d", edge_number);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
