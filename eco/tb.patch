Adds runs to the released bench: test=latency_restart, where same-index pixel sofs after a frame's pass, cut short or complete, must come out compensated with the field in the banks and the set it was built with while a newer frame's field build waits, and test=restart_pending, test=restart_skip, test=restart_superseded and test=restart_window, which check the outcomes that the interface gives for a same-index sof right behind a complete pass, a skip that ends a repeated pass, a sof after an incomplete tap frame of the banked field's index, and a sof in the window after a tap sof.

--- a/tb/capricorn_lds_tb.sv
+++ b/tb/capricorn_lds_tb.sv
@@ -81,6 +81,8 @@
 
   typedef struct packed {
     logic [143:0] data;
+    logic [143:0] source;      // the input beat, which a unity pass returns
+    logic [143:0] other;       // the beat of the outcome that the run must tell apart
     logic         sof;
     logic         eol;
     logic         sub;
@@ -219,6 +221,7 @@
   int      tap_beats_sent [MAX_FRAMES];
   longint  tap_sof_cycle [MAX_FRAMES];
   longint  tap_last_cycle [MAX_FRAMES];
+  longint  tap_offer_cycle [MAX_FRAMES];     // first edge with the sof on the port
   realtime tap_sof_time [MAX_FRAMES];
   realtime tap_last_time [MAX_FRAMES];
   bit      pass_started [MAX_FRAMES];      // by frame position
@@ -240,6 +243,13 @@
   longint  pass_first_out_cycle [MAX_PASSES];
   longint  pass_last_out_cycle [MAX_PASSES];
   int      pass_min_latency [MAX_PASSES];
+  int      pass_data_errors [MAX_PASSES];
+  int      pass_source_beats [MAX_PASSES];   // output beats equal to their input beat
+  bit      data_errors_by_pass = 0;          // three data errors a pass, then the pass's outcome check fails
+  bit      pass_has_other [MAX_PASSES];
+  int      pass_other_case [MAX_PASSES];     // case pass whose expected beats give the other outcome
+  string   pass_other_name [MAX_PASSES];
+  int      pass_other_beats [MAX_PASSES];
   longint  pass_flow_cycle [MAX_PASSES];
   realtime pass_flow_time [MAX_PASSES];
   realtime pass_sof_time [MAX_PASSES];
@@ -499,6 +509,8 @@
       if (stat_valid === 1'b1 && !accepted)
         continue;
       present = tap_busy && tap_may_present();
+      if (present && tap_beat == 0 && tap_job.position != NONE)
+        tap_offer_cycle[tap_job.position] = core_cycle + 1;
       #(DRIVE_DELAY);
       if (present) begin
         flags = beat_flags(tap_job.width, tap_job.height, tap_beat);
@@ -547,6 +559,7 @@
   // PIXEL INPUT DRIVER
   logic [143:0] pixel_memory [0:MAX_BEATS-1];
   logic [143:0] pixel_expect [0:MAX_BEATS-1];
+  logic [143:0] pixel_other [0:MAX_BEATS-1];
 
   function automatic bit pixel_may_present();
     logic [31:0] draw;
@@ -593,6 +606,8 @@
           $readmemh(frame_file("frame", pixel_job.image), pixel_memory, 0, pixel_job.beats - 1);
           if (pixel_job.frame != NONE)
             $readmemh(frame_file("expect", pixel_job.pass), pixel_expect, 0, pixel_job.beats - 1);
+          if (pass_has_other[pixel_job.pass])
+            $readmemh(frame_file("expect", pass_other_case[pixel_job.pass]), pixel_other, 0, pixel_job.beats - 1);
         end
       end
       if (pix_in_valid === 1'b1 && !accepted)
@@ -646,6 +661,8 @@
     pass_in_beats[pass] = pixel_beat + 1;
     pass_last_in_cycle[pass] = core_cycle;
     entry.data = pixel_unity_now ? pix_in_data : pixel_job.pattern ? pix_in_data : pixel_expect[pixel_beat];
+    entry.source = pix_in_data;
+    entry.other = pass_has_other[pass] ? pixel_other[pixel_beat] : 'x;
     entry.sof = pix_in_sof;
     entry.eol = pix_in_eol;
     entry.sub = pix_in_sub;
@@ -698,8 +715,15 @@
       else begin
         entry = expect_queue.pop_front();
         ok = entry.pattern ? checker_output_ok(pix_out_data, entry.data) : pix_out_data === entry.data;
-        if (!ok)
-          fail($sformatf("pass %0d beat %0d: data %h, expected %h", entry.pass, entry.beat, pix_out_data, entry.data));
+        if (pix_out_data === entry.source)
+          pass_source_beats[entry.pass]++;
+        if (pass_has_other[entry.pass] && pix_out_data === entry.other)
+          pass_other_beats[entry.pass]++;
+        if (!ok) begin
+          pass_data_errors[entry.pass]++;
+          if (!data_errors_by_pass || pass_data_errors[entry.pass] <= 3)
+            fail($sformatf("pass %0d beat %0d: data %h, expected %h", entry.pass, entry.beat, pix_out_data, entry.data));
+        end
         if ({pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame} !== {entry.sof, entry.eol, entry.sub, entry.frame})
           fail($sformatf("pass %0d beat %0d: sof, eol, sub, frame %b %b %b %0d, expected %b %b %b %0d", entry.pass, entry.beat,
                          pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame, entry.sof, entry.eol, entry.sub, entry.frame));
@@ -2295,6 +2319,402 @@
     $display("full4k: %0d beats out of %0d", pass_out_beats[0], frame_beats(0));
   endtask
 
+  // Sofs with the index of the field in the banks after its frame has
+  // passed: compensated frames cut in subframe 1 and in line 0, one after a
+  // complete frame, and one after a unity frame while slot 0 holds tap frame
+  // 2 with another size and normalization. Each comes out compensated with
+  // that field and the set it was built with. The pass after the unity frame
+  // stalls until tap frame 2 is solved, and that frame's field build must
+  // wait for the end of the next same-index pass, which cuts it.
+  localparam longint BUILD_CYCLES = 32768; // 2 subframes x 512 zones x 16 rows x 2 cycles
+
+  function automatic string outcome(input int pass);
+    if (pass_out_beats[pass] == 0)
+      return "not seen";
+    if (pass_source_beats[pass] == pass_out_beats[pass])
+      return "unity";
+    if (pass_data_errors[pass] == 0)
+      return "compensated";
+    if (pass_has_other[pass] && pass_other_beats[pass] == pass_out_beats[pass])
+      return pass_other_name[pass];
+    return "neither compensated nor unity";
+  endfunction
+
+  task automatic report_restart(input int pass, input string what);
+    string expected;
+    expected = pass_unity[pass] ? "unity" : "compensated";
+    $display("pass %0d (%s): sof waited %0d cycles at the port and left %0d cycles after its input, %0d beats out, %s",
+             pass, what, pass_sof_cycle[pass] - pass_offer_cycle[pass], pass_first_out_cycle[pass] - pass_sof_cycle[pass],
+             pass_out_beats[pass], outcome(pass));
+    if (outcome(pass) != expected)
+      fail($sformatf("pass %0d came out %s, expected %s (%0d of %0d beats differ from the model)", pass, outcome(pass),
+                     expected, pass_data_errors[pass], pass_out_beats[pass]));
+  endtask
+
+  task automatic run_latency_restart();
+    logic [31:0] state;
+    longint limit;
+    longint build_wait;
+    watchdog_cycles = 200000;
+    data_errors_by_pass = 1;
+    load_case("latency_restart_eco", 5);
+    write_config(0);
+    kernel_load();
+    queue_tap(0);
+    wait_field(0, "after tap frame 0");
+
+    // cuts and a complete frame, all with set A
+    queue_pass(0, 0, 0, 0, 0, 0, 700);
+    queue_pass(1, 3, 0, 0, 0, 0, 8);
+    queue_pass(2, 4, 0, 0, 0);
+    queue_pass(3, 0, 0, 0, 0, 0, 300);
+    queue_pass(4, 4, NONE, 3, 0, 0, 96);
+    queue_pass(5, 3, NONE, 3, 0);
+    wait_all();
+
+    // Tap frame 1 ends incomplete, so tap frame 2 takes slot 0, the slot of frame 0, with set B.
+    write_config(1);
+    queue_tap(1, frame_beats(1) / 2 + frame_beats(1) / 8);
+    queue_tap(2);
+    wait_tap(2);
+    queue_pass(6, 3, 0, 0, 0, 0, 700);
+    queue_pass(7, 4, 0, 0, 0);
+    queue_pass(8, 2, 2, 2, 2);
+
+    // pass 6 stalls at beat 300 until tap frame 2 is solved
+    wait_pass_beats(6, 300);
+    out_ready_mode = READY_LOW;
+    limit = core_cycle + 20000;
+    do begin
+      fabric_wait(8);
+      reg_read(ADDR_STATE, state);
+    end while (state[5:4] !== 2'd2 && core_cycle < limit);
+    if (state[5:4] !== 2'd2)
+      fail("tap frame 2 not solved while pass 6 stalls");
+    fabric_wait(STATE_AGE + 4);
+    reg_read(ADDR_STATE, state);
+    $display("STATE %h while pass 6 of index 0 stalls at beat %0d, after the solve of tap frame 2", state, pass_in_beats[6]);
+    if (state[8] !== 1'b1 || state[7:6] !== 2'd0)
+      fail($sformatf("STATE %h while pass 6 of index 0 stalls: the field of index 0 must stay in the banks, the build of tap frame 2 waits for the pass to end",
+                     state));
+    if (pass_in_done[6])
+      fail("pass 6 ended before tap frame 2 was solved, the run does not overlap them");
+    out_ready_mode = READY_HIGH;
+    wait_all();
+
+    // the build of tap frame 2 starts only when pass 7 has ended
+    build_wait = field_built_cycle(8) - pass_last_in_cycle[7];
+    $display("field of index 2 built %0d cycles after the last beat of pass 7", build_wait);
+    if (build_wait < BUILD_CYCLES)
+      fail($sformatf("field of index 2 built %0d cycles after pass 7 ended, a field build alone takes %0d", build_wait,
+                     BUILD_CYCLES));
+    if (!laser_done[0] || laser_started[1] || !laser_done[2])
+      fail("link sets are not those of frames 0 and 2");
+    check_passes(9);
+    report_restart(0, "compensated sof after reset");
+    report_restart(1, "same-index sof cutting a compensated frame in line 5 of subframe 1");
+    report_restart(2, "same-index sof cutting a compensated frame in line 0");
+    report_restart(3, "same-index sof after a complete compensated frame");
+    report_restart(4, "unity sof cutting a compensated frame in line 9");
+    report_restart(5, "same-index sof cutting a unity frame at the end of line 2");
+    report_restart(6, "same-index sof after a unity frame, slot 0 holding set B");
+    report_restart(7, "same-index sof cutting a compensated frame while a field build waits");
+    report_restart(8, "sof of tap frame 2, held until its field is built");
+    check_events(1, 2, 0, 0);
+    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
+  endtask
+
+  // RESTART EDGES
+  localparam longint HANG_CYCLES = 100000; // a solve and a field build take about 36,000
+
+  task automatic other_outcome(input int pass, input int case_pass, input string name);
+    pass_has_other[pass] = 1;
+    pass_other_case[pass] = case_pass;
+    pass_other_name[pass] = name;
+  endtask
+
+  // A sof that is never taken ends the run at once, with the state that it
+  // waits in, instead of at the watchdog.
+  task automatic wait_taken(input int pass, input int index, input string what);
+    logic [31:0] state;
+    string banks;
+    longint limit;
+    limit = core_cycle + HANG_CYCLES;
+    while (!pass_sof_taken[pass] && core_cycle < limit)
+      @(posedge core_clk);
+    if (pass_sof_taken[pass])
+      return;
+    reg_read(ADDR_STATE, state);
+    banks = "banks empty";
+    if (state[8])
+      banks = $sformatf("banks hold the field of index %0d", state[7:6]);
+    fail($sformatf("hang: pass %0d of index %0d (%s) not taken in %0d cycles, no field of index %0d is built. STATE %h: %s, last solved %0d, last complete %0d",
+                   pass, index, what, HANG_CYCLES, index, state, banks, state[5:4], state[3:2]));
+    $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  task automatic check_field_state(input int index, input int solved, input int complete, input string when);
+    logic [31:0] state;
+    fabric_wait(STATE_AGE + 4);
+    reg_read(ADDR_STATE, state);
+    $display("STATE %h %s", state, when);
+    if (state[8] !== 1'b1 || state[7:6] !== 2'(index))
+      fail($sformatf("STATE %h %s: the banks must hold the field of index %0d", state, when, index));
+    if (solved >= 0 && state[5:4] !== 2'(solved))
+      fail($sformatf("STATE %h %s: last solved index %0d expected", state, when, solved));
+    if (complete >= 0 && state[3:2] !== 2'(complete))
+      fail($sformatf("STATE %h %s: last complete index %0d expected", state, when, complete));
+  endtask
+
+  task automatic wait_sent(input int first, input int second, input string when);
+    longint limit;
+    limit = core_cycle + HANG_CYCLES;
+    while (!(laser_done[first] && tap_done[second]) && core_cycle < limit)
+      @(posedge core_clk);
+    if (!(laser_done[first] && tap_done[second]))
+      fail($sformatf("link set of tap frame %0d not sent or tap frame %0d not collected %s", first, second, when));
+  endtask
+
+  // Same-index sofs right behind the last beat of a complete compensated
+  // frame, first pass and repeated pass alike, while the field build of tap
+  // frame 1 waits for them. The pixel input asks for such a sof a cycle
+  // after the pass ends.
+  task automatic run_restart_pending();
+    longint build_wait;
+    watchdog_cycles = 150000;
+    data_errors_by_pass = 1;
+    load_case("restart_pending", 4);
+    write_config(0);
+    kernel_load();
+    queue_tap(0);
+    wait_field(0, "after tap frame 0");
+    queue_pass(0, 0, 0, 0, 0);
+    queue_pass(1, 1, 0, 0, 0);
+    queue_pass(2, 2, 0, 0, 0, 0, 300);
+    queue_pass(3, 3, 0, 0, 0);
+    queue_pass(4, 1, 1, 1, 1);
+
+    // pass 0 stalls at beat 200 until tap frame 1 is solved and its set sent
+    wait_pass_beats(0, 200);
+    out_ready_mode = READY_LOW;
+    queue_tap(1);
+    wait_sent(1, 1, "while pass 0 stalls");
+    check_field_state(0, 1, 1, "while pass 0 stalls, tap frame 1 solved");
+    if (pass_in_done[0])
+      fail("pass 0 ended before tap frame 1 was solved, the run does not hold its build");
+    out_ready_mode = READY_HIGH;
+    wait_pass_sof(1);
+    check_field_state(0, 1, 1, "in pass 1, behind complete pass 0");
+    wait_pass_sof(2);
+    check_field_state(0, 1, 1, "in pass 2, behind complete repeated pass 1");
+    wait_all();
+
+    for (int p = 1; p <= 2; p++)
+      if (pass_offer_cycle[p] != pass_last_in_cycle[p - 1] + 1)
+        fail($sformatf("the sof of pass %0d was not offered right behind the last beat of pass %0d", p, p - 1));
+    build_wait = field_built_cycle(4) - pass_last_in_cycle[3];
+    $display("field of index 1 built %0d cycles after the last beat of pass 3", build_wait);
+    if (build_wait < BUILD_CYCLES)
+      fail($sformatf("field of index 1 built %0d cycles after pass 3 ended, a field build alone takes %0d", build_wait,
+                     BUILD_CYCLES));
+    if (!laser_done[0] || !laser_done[1])
+      fail("link sets are not those of frames 0 and 1");
+    check_passes(5);
+    report_restart(0, "compensated sof after reset, stalled until tap frame 1 is solved");
+    report_restart(1, "same-index sof right behind complete pass 0, field build of tap frame 1 waiting");
+    report_restart(2, "same-index sof right behind complete repeated pass 1, build still waiting");
+    report_restart(3, "same-index sof cutting pass 2 at beat 300");
+    report_restart(4, "sof of tap frame 1, held until its field is built");
+    check_events(0, 0, 0, 0);
+    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
+  endtask
+
+  // A repeated pass holds the field build of tap frame 1, and the sof of the
+  // newer tap frame 3 ends it and skips frame 1. The skipped frame's build
+  // must not start, and every tap frame behind the skip must get its own
+  // field. The repeated pass is cut at beat 500 in the first round. In the
+  // second, with frames 5 and 7, it is complete and the sof of frame 7
+  // follows its last beat at once.
+  task automatic run_restart_skip();
+    watchdog_cycles = 400000;
+    data_errors_by_pass = 1;
+    load_case("restart_skip", 8);
+    write_config(0);
+    kernel_load();
+    queue_tap(0);
+    wait_field(0, "after tap frame 0");
+
+    // first round
+    queue_pass(0, 0, 0, 0, 0);
+    queue_pass(1, 6, 0, 0, 0, 0, 500);
+    queue_pass(2, 3, 3, 3, 3);
+    wait_pass_beats(1, 300);
+    out_ready_mode = READY_LOW;
+    queue_tap(1);
+    queue_tap(3);
+    wait_sent(1, 3, "while pass 1 stalls");
+    check_field_state(0, 1, 3, "while repeated pass 1 stalls, tap frames 1 and 3 collected");
+    if (pass_in_done[1])
+      fail("pass 1 ended before tap frames 1 and 3 were collected, the run does not skip a waiting build");
+    out_ready_mode = READY_HIGH;
+    while (!pass_in_done[1])
+      @(posedge core_clk);
+    queue_tap(2);
+    queue_pass(3, 2, 2, 2, 2);
+    wait_taken(2, 3, "tap frame 3, which skips frame 1");
+    wait_taken(3, 2, "tap frame 2, taken after the skip");
+
+    // second round
+    queue_pass(4, 6, 2, 2, 2);
+    queue_pass(5, 7, 7, 3, 7);
+    wait_pass_beats(4, 300);
+    out_ready_mode = READY_LOW;
+    queue_tap(5);
+    queue_tap(7);
+    wait_sent(5, 7, "while pass 4 stalls");
+    check_field_state(2, 1, 3, "while repeated pass 4 stalls, tap frames 5 and 7 collected");
+    if (pass_in_done[4])
+      fail("pass 4 ended before tap frames 5 and 7 were collected, the run does not skip a waiting build");
+    out_ready_mode = READY_HIGH;
+    while (!pass_in_done[4])
+      @(posedge core_clk);
+    queue_tap(4);
+    queue_pass(6, 4, 4, 0, 4);
+    wait_taken(5, 3, "tap frame 7, which skips frame 5");
+    wait_taken(6, 0, "tap frame 4, taken after the skip");
+    wait_all();
+
+    if (pass_offer_cycle[5] != pass_last_in_cycle[4] + 1)
+      fail("the sof of pass 5 was not offered right behind the last beat of pass 4");
+    if (!laser_done[0] || !laser_done[1] || !laser_done[3] || !laser_done[2] || !laser_done[5] || !laser_done[7]
+        || !laser_done[4] || laser_started[6])
+      fail("link sets are not those of frames 0, 1, 3, 2, 5, 7 and 4");
+    check_passes(7);
+    report_restart(0, "compensated sof after reset");
+    report_restart(1, "same-index sof right behind pass 0, stalled while tap frames 1 and 3 are collected");
+    report_restart(2, "sof of tap frame 3 cutting pass 1 at beat 500, skipping frame 1");
+    report_restart(3, "sof of tap frame 2, taken after the skip");
+    report_restart(4, "same-index sof right behind pass 3, stalled while tap frames 5 and 7 are collected");
+    report_restart(5, "sof of tap frame 7 right behind complete pass 4, skipping frame 5");
+    report_restart(6, "sof of tap frame 4, taken after the skip");
+    check_events(0, 0, 2, 0);
+    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
+  endtask
+
+  // Tap frame 4 has the banked field's index and ends incomplete at the sof
+  // of tap frame 3. A pixel sof of index 0 offered while it is collected
+  // waits for it and then passes at unity, and so does one offered after it,
+  // while the banks still hold the field of tap frame 0.
+  task automatic run_restart_superseded();
+    watchdog_cycles = 150000;
+    data_errors_by_pass = 1;
+    load_case("restart_superseded", 5);
+    write_config(0);
+    kernel_load();
+    queue_tap(0);
+    wait_field(0, "after tap frame 0");
+    queue_pass(0, 0, 0, 0, 0);
+    queue_pass(1, 1, 0, 0, 0);
+    wait_all();
+
+    other_outcome(2, 5, "compensated with the field of tap frame 0");
+    other_outcome(3, 1, "compensated with the field of tap frame 0");
+    queue_tap(4, SUBFRAME_BEATS + 2 * LINE_BEATS);
+    while (!tap_started[4])
+      @(posedge core_clk);
+    core_wait(20);
+    queue_pass(2, 2, NONE, 0, 0);
+    core_wait(300);
+    if (pass_sof_taken[2])
+      fail("the sof of pass 2 was taken while tap frame 4 of its index was collected");
+    queue_tap(3);
+    wait_taken(2, 0, "offered while tap frame 4 is collected");
+    queue_pass(3, 1, NONE, 0, 0);
+    wait_taken(3, 0, "offered after tap frame 4 ended incomplete");
+    check_field_state(0, -1, 3, "in pass 3, after tap frame 4 ended incomplete");
+    queue_pass(4, 3, 3, 3, 3);
+    wait_all();
+
+    if (pass_sof_cycle[2] <= tap_sof_cycle[3])
+      fail("the sof of pass 2 was taken before tap frame 4 ended");
+    if (!laser_done[0] || laser_started[4] || !laser_done[3])
+      fail("link sets are not those of frames 0 and 3");
+    check_passes(5);
+    report_restart(0, "compensated sof after reset");
+    report_restart(1, "same-index sof right behind pass 0");
+    report_restart(2, "sof of index 0 offered while tap frame 4 of index 0 is collected, which ends incomplete");
+    report_restart(3, "sof of index 0 right behind pass 2, the field of tap frame 0 still in the banks");
+    report_restart(4, "sof of tap frame 3");
+    check_events(1, 2, 0, 0);
+    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
+  endtask
+
+  // Pixel sof of index 0 first offered a set number of cycles from the
+  // transfer of a tap sof of index 0, between frames, while the banks hold
+  // the field of the tap frame of index 0 before it. Tap frames 0 and 4 take
+  // turns, so that the older and the newer field differ.
+  task automatic window_trial(input int pass, input int position, input int offset, input int image, input int field);
+    longint tap_delay;
+    wait_all();
+    wait_field(0, $sformatf("before pass %0d", pass));
+    core_wait(8);
+    tap_delay = offset < 0 ? 4 - longint'(offset) : 4;
+    tap_started[position] = 0;
+    tap_done[position] = 0;
+    queue_tap(position, -1, tap_delay);
+    queue_pass(pass, image, field, 0, 0, tap_delay + longint'(offset));
+    while (!tap_started[position])
+      @(posedge core_clk);
+    wait_taken(pass, 0, $sformatf("offered at %0d cycles from the sof of tap frame %0d", offset, position));
+    $display("pass %0d: sof first offered at %0d cycles from the transfer of the sof of tap frame %0d, taken %0d cycles after its offer",
+             pass, pass_offer_cycle[pass] - tap_sof_cycle[position], position, pass_sof_cycle[pass] - pass_offer_cycle[pass]);
+    if (tap_sof_cycle[position] != tap_offer_cycle[position])
+      fail($sformatf("sof of tap frame %0d taken %0d cycles after its offer, the offset of pass %0d does not hold", position,
+                     tap_sof_cycle[position] - tap_offer_cycle[position], pass));
+    if (pass_offer_cycle[pass] - tap_sof_cycle[position] != longint'(offset))
+      fail($sformatf("sof of pass %0d offered %0d cycles after the tap sof, the run means %0d", pass,
+                     pass_offer_cycle[pass] - tap_sof_cycle[position], offset));
+  endtask
+
+  task automatic run_restart_window();
+    watchdog_cycles = 300000;
+    data_errors_by_pass = 1;
+    load_case("restart_window", 5);
+    write_config(0);
+    kernel_load();
+    queue_tap(0);
+    wait_field(0, "after tap frame 0");
+    queue_pass(0, 0, 0, 0, 0);
+
+    other_outcome(1, 8, "compensated with the older field, of tap frame 0");
+    window_trial(1, 4, 0, 1, NONE);
+    queue_pass(2, 4, 4, 0, 4);
+    other_outcome(3, 9, "compensated with the older field, of tap frame 4");
+    window_trial(3, 0, 1, 2, NONE);
+    queue_pass(4, 0, 0, 0, 0);
+    other_outcome(5, 10, "compensated with the older field, of tap frame 0");
+    window_trial(5, 4, 2, 3, 4);
+    other_outcome(6, 8, "compensated with the newer field, of tap frame 0");
+    window_trial(6, 0, -1, 1, 4);
+    queue_pass(7, 0, 0, 0, 0);
+    wait_all();
+
+    if (laser_sets != 5)
+      fail($sformatf("%0d link sets for five tap frames", laser_sets));
+    check_passes(8);
+    report_restart(0, "compensated sof after reset");
+    report_restart(1, "sof of index 0 offered 0 cycles after the sof of tap frame 4");
+    report_restart(2, "sof of tap frame 4");
+    report_restart(3, "sof of index 0 offered 1 cycle after the sof of tap frame 0");
+    report_restart(4, "sof of tap frame 0");
+    report_restart(5, "sof of index 0 offered 2 cycles after the sof of tap frame 4");
+    report_restart(6, "sof of index 0 offered 1 cycle before the sof of tap frame 0");
+    report_restart(7, "sof of tap frame 0");
+    check_events(0, 2, 0, 0);
+    $display("largest latency of a beat held to the bound: %0d cycles", max_latency);
+  endtask
+
 
 
   // MAIN
@@ -2339,6 +2759,11 @@
       "cut":         run_cut();
       "random_start": run_random_start();
       "full4k":      run_full4k();
+      "latency_restart": run_latency_restart();
+      "restart_pending": run_restart_pending();
+      "restart_skip": run_restart_skip();
+      "restart_superseded": run_restart_superseded();
+      "restart_window": run_restart_window();
       default:       fail($sformatf("no test %s", test_name));
     endcase
     core_wait(200);
