// Unit bench of the pixel pass against the reference model's compensated beats.
`timescale 1ns/1ps
module pass_tb
  import lds_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int MAX_BEATS = 1 << 21;
  localparam int MAX_PASSES = 16;
  localparam int PLAN_FIELDS = 8;     // width height norm unity frame sent extra format
  localparam int LATENCY_LIMIT = 32;

  logic clk;
  logic rst = 1'b1;
  logic rst_early = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SETTINGS
  string suite;
  int    gap_percent;
  int    stall_percent;
  int    grant_delay;
  int    seed;
  int    reset_at;     // input beat at which a core reset starts, or -1

  // VECTORS
  logic [149:0] input_beat [MAX_BEATS];
  logic [148:0] expect_beat [MAX_BEATS];
  int           plan [MAX_PASSES * PLAN_FIELDS];
  logic [63:0]  field_words [12 * 256];
  int           pass_count;
  int           input_count;
  int           expect_count;

  initial begin
    int sizes;
    if (!$value$plusargs("suite=%s", suite)) suite = "build/unit/pass/shapes";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("grant_delay=%d", grant_delay)) grant_delay = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    void'($urandom(seed));
    sizes = $fopen({suite, "/sizes.txt"}, "r");
    if (sizes == 0) begin
      $display("UNIT FAIL: no vectors in %s", suite);
      $finish;
    end
    void'($fscanf(sizes, "%d %d %d", pass_count, input_count, expect_count));
    $fclose(sizes);
    $readmemh({suite, "/input.hex"}, input_beat, 0, input_count - 1);
    $readmemh({suite, "/expect.hex"}, expect_beat, 0, expect_count - 1);
    $readmemh({suite, "/plan.hex"}, plan, 0, pass_count * PLAN_FIELDS - 1);
    $display("suite %s: %0d passes, %0d input beats, %0d output beats, LANES %0d, gaps %0d%%, stalls %0d%%",
             suite, pass_count, input_count, expect_count, LANES, gap_percent, stall_percent);
  end

  // DUT
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [143:0] pix_in_data = '0;
  logic         pix_in_sof = 1'b0;
  logic         pix_in_eol = 1'b0;
  logic         pix_in_sub = 1'b0;
  logic [1:0]   pix_in_frame = '0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [143:0] pix_out_data;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         pix_out_sub;
  logic [1:0]   pix_out_frame;
  logic         pass_sof_request;
  logic [1:0]   pass_sof_frame;
  logic         pass_sof_grant = 1'b0;
  logic         pass_unity = 1'b0;
  cfg_t         pass_cfg = '0;
  logic [1:0]   pass_frame = '0;
  logic         pass_done;
  logic         pass_dropped;
  logic         pass_format_error;
  logic [11:0]  field_req;
  logic [95:0]  field_addr;
  logic [767:0] field_rdata;

  lds_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_in_data       (pix_in_data),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_sub        (pix_in_sub),
    .pix_in_frame      (pix_in_frame),
    .pix_out_valid     (pix_out_valid),
    .pix_out_ready     (pix_out_ready),
    .pix_out_data      (pix_out_data),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_sub       (pix_out_sub),
    .pix_out_frame     (pix_out_frame),
    .pass_sof_request  (pass_sof_request),
    .pass_sof_frame    (pass_sof_frame),
    .pass_sof_grant    (pass_sof_grant),
    .pass_unity        (pass_unity),
    .pass_cfg          (pass_cfg),
    .pass_frame        (pass_frame),
    .pass_done         (pass_done),
    .pass_dropped      (pass_dropped),
    .pass_format_error (pass_format_error),
    .field_req         (field_req),
    .field_addr        (field_addr),
    .field_rdata       (field_rdata)
  );

  // FIELD BANKS
  logic load_field = 1'b0;

  for (genvar b = 0; b < 12; b++) begin : gen_bank
    lds_sram_field u_bank (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (field_req[b]),
      .we      (1'b0),
      .addr    (field_addr[8*b +: 8]),
      .wdata   (64'd0),
      .rdata   (field_rdata[64*b +: 64])
    );

    always @(posedge clk) begin
      if (load_field) begin
        for (int w = 0; w < 256; w++) begin
          u_bank.u_macro.mem[w] <= field_words[256*b + w];
        end
      end
    end
  end

  // RESET IN TRAFFIC
  int skip_until = 0;   // beats before this one emit nothing after the reset
  int reset_pass = -1;  // pass cut by the reset

  // SEQUENCER
  // Grants each request in plan order after the set delay. The field of the
  // pass lands in the banks at the next edge, before the first read.
  int  granted = 0;
  int  passes_done = 0;
  int  wait_count = 0;
  bit  pass_open = 1'b0;
  int  dropped_count = 0;
  int  format_count = 0;
  int  grant_count = 0;     // grants since the last reset

  function automatic int plan_value(input int number, input int field);
    return plan[number * PLAN_FIELDS + field];
  endfunction

  function automatic int pass_input_start(input int number);
    int start = 0;
    for (int p = 0; p < number; p++) start += plan_value(p, 5) + plan_value(p, 6);
    return start;
  endfunction

  function automatic bit pass_cut(input int number);
    return plan_value(number, 5) < plan_value(number, 0) * plan_value(number, 1) / 2;
  endfunction

  function automatic int pass_output_start(input int number);
    int start = 0;
    for (int p = 0; p < number; p++) start += plan_value(p, 5);
    return start;
  endfunction

  always @(posedge clk) begin
    pass_sof_grant <= 1'b0;
    load_field <= 1'b0;
    if (rst) begin
      wait_count <= 0;
      pass_open <= 1'b0;
      grant_count <= 0;
      if (reset_pass >= 0) begin
        granted <= reset_pass + 1;
      end
    end else begin
      if (pass_dropped) dropped_count <= dropped_count + 1;
      if (pass_format_error) format_count <= format_count + 1;
      if (pass_done) begin
        if (!pass_open) begin
          $display("FAIL cycle %0d: pass_done without an open pass", cycle);
          errors++;
        end
        pass_open <= 1'b0;
        passes_done <= passes_done + 1;
      end
      if (pass_sof_request && !pass_open && !pass_sof_grant) begin
        if (granted >= pass_count) begin
          $display("FAIL cycle %0d: request beyond the plan", cycle);
          errors++;
        end else if (wait_count < grant_delay) begin
          wait_count <= wait_count + 1;
        end else begin
          if (pass_sof_frame != 2'(plan_value(granted, 4))) begin
            $display("FAIL cycle %0d: request for frame %0d, plan has %0d", cycle, pass_sof_frame, plan_value(granted, 4));
            errors++;
          end
          if (plan_value(granted, 3) == 0) begin
            $readmemh($sformatf("%s/field%0d.hex", suite, granted), field_words);
            load_field <= 1'b1;
          end
          pass_sof_grant <= 1'b1;
          pass_unity <= plan_value(granted, 3) != 0;
          pass_frame <= pass_sof_frame;
          pass_cfg <= '0;
          pass_cfg.width <= 12'(plan_value(granted, 0));
          pass_cfg.height <= 12'(plan_value(granted, 1));
          pass_cfg.field_norm <= 16'(plan_value(granted, 2));
          pass_cfg.iterations <= 4'd8;
          granted <= granted + 1;
          grant_count <= grant_count + 1;
          pass_open <= 1'b1;
          wait_count <= 0;
        end
      end
    end
  end

  // PIXEL INPUT
  // Inputs change on the falling edge; a transfer is counted on the rising edge.
  // A sof that follows a complete frame, or the first after a reset, must wait
  // outside for its grant. A sof that cuts the frame before short is taken
  // before its grant, and the beats taken with it wait inside.
  int in_index = 0;
  int in_pass = 0;
  int sof_count = 0;        // sofs taken since the last reset
  int accept_cycle [$];
  bit accept_held [$];
  int pass_first_in [MAX_PASSES];
  int pass_last_in [MAX_PASSES];
  int early_sofs = 0;

  always @(posedge clk) begin
    if (rst) begin
      accept_cycle.delete();
      accept_held.delete();
      sof_count <= 0;
    end else if (pix_in_valid && pix_in_ready) begin
      automatic int number = in_pass;
      automatic bit emits = input_beat[in_index][149] && in_index >= skip_until;
      automatic bit early;
      while (number + 1 < pass_count && in_index >= pass_input_start(number + 1)) number++;
      in_pass <= number;
      if (emits && pix_in_sof) begin
        early = number > 0 && pass_cut(number - 1) && reset_pass != number - 1;
        if (early) begin
          early_sofs++;
          if (grant_count != sof_count) begin
            $display("FAIL cycle %0d: early sof of pass %0d taken after a grant", cycle, number);
            errors++;
          end
        end else if (grant_count != sof_count + 1) begin
          $display("FAIL cycle %0d: sof of pass %0d taken before its grant", cycle, number);
          errors++;
        end
        sof_count <= sof_count + 1;
      end
      if (emits) begin
        accept_cycle.push_back(cycle);
        accept_held.push_back(grant_count < sof_count + int'(pix_in_sof));
        if (pix_in_sof) pass_first_in[number] = cycle;
        pass_last_in[number] = cycle;
      end
      in_index <= in_index + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst && in_index < input_count && $urandom_range(99) >= gap_percent) begin
      pix_in_valid <= 1'b1;
      {pix_in_frame, pix_in_sub, pix_in_eol, pix_in_sof, pix_in_data} <= input_beat[in_index][148:0];
    end else begin
      pix_in_valid <= 1'b0;
    end
    pix_out_ready <= $urandom_range(99) >= stall_percent;
  end

  // PIXEL OUTPUT
  int out_index = 0;
  int latency_max = 0;
  int latency_first_max = 0;
  int latency_held_max = 0;
  int latency_sum = 0;
  int latency_count = 0;

  always @(posedge clk) begin
    if (rst && reset_pass >= 0) begin
      out_index <= pass_output_start(reset_pass + 1);
    end
    if (!rst && pix_out_valid && pix_out_ready) begin
      int latency;
      if (out_index >= expect_count) begin
        $display("FAIL cycle %0d: output beat beyond the expected %0d", cycle, expect_count);
        errors++;
      end else if ({pix_out_frame, pix_out_sub, pix_out_eol, pix_out_sof, pix_out_data} !== expect_beat[out_index]) begin
        if (errors < 10) begin
          $display("FAIL cycle %0d: beat %0d is %h, expected %h", cycle, out_index,
                   {pix_out_frame, pix_out_sub, pix_out_eol, pix_out_sof, pix_out_data}, expect_beat[out_index]);
        end
        errors++;
      end
      latency = cycle - accept_cycle.pop_front();
      if (accept_held.pop_front()) begin
        if (latency > latency_held_max) latency_held_max = latency;
      end else begin
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (pix_out_sof && latency > latency_first_max) latency_first_max = latency;
        if (stall_percent == 0 && latency > LATENCY_LIMIT) begin
          $display("FAIL cycle %0d: beat %0d took %0d cycles from input to output", cycle, out_index, latency);
          errors++;
        end
      end
      if (pix_out_sof) $display("first beat of frame %0d: latency %0d", pix_out_frame, latency);
      out_index <= out_index + 1;
    end
  end

  // PORT RULES
  // Both fall at the first edge that sees their reset.
  logic rst_seen = 1'b1;
  logic rst_early_seen = 1'b1;
  bit   reset_applied = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
    rst_early_seen <= rst_early;
    if (rst) reset_applied <= 1'b1;
    if (rst && rst_seen && pix_out_valid) begin
      $display("FAIL cycle %0d: pix_out_valid high in reset", cycle);
      errors++;
    end
    if (rst_early && rst_early_seen && pix_in_ready) begin
      $display("FAIL cycle %0d: pix_in_ready high in reset", cycle);
      errors++;
    end
    if (reset_applied && $isunknown({pix_in_ready, pix_out_valid, pix_out_sof, pix_out_eol, pix_out_sub, pix_out_frame,
                                pass_sof_request, pass_done, pass_dropped, pass_format_error, field_req})) begin
      $display("FAIL cycle %0d: unknown control output after reset", cycle);
      errors++;
    end
    if (pix_out_valid === 1'b1 && $isunknown(pix_out_data)) begin
      $display("FAIL cycle %0d: unknown output data", cycle);
      errors++;
    end
  end

  // SEQUENCE
  initial begin
    int expected_dropped;
    int expected_format;
    int last_progress;
    int last_out;
    int last_in;
    repeat (6) @(posedge clk);
    rst_early = 1'b0;
    @(posedge clk);
    rst = 1'b0;

    // One core reset in mid-traffic: the rest of that pass is still sent and
    // must be dropped, and every later pass must come out exact.
    if (reset_at >= 0) begin
      fork
        begin
          wait (in_index >= reset_at);
          @(negedge clk);
          for (int p = 0; p < pass_count; p++) begin
            if (pass_input_start(p) <= in_index) reset_pass = p;
          end
          skip_until = pass_input_start(reset_pass + 1);
          rst_early = 1'b1;
          @(negedge clk);
          rst = 1'b1;
          repeat (14) @(negedge clk);
          rst_early = 1'b0;
          @(negedge clk);
          rst = 1'b0;
          passes_done = passes_done + 1;
          $display("core reset in pass %0d at input beat %0d, cycle %0d", reset_pass, in_index, cycle);
        end
      join_none
    end

    last_progress = cycle;
    last_out = 0;
    last_in = 0;
    while (!(out_index == expect_count && passes_done == pass_count && in_index == input_count)) begin
      @(posedge clk);
      if (out_index != last_out || in_index != last_in) begin
        last_out = out_index;
        last_in = in_index;
        last_progress = cycle;
      end
      if (cycle - last_progress > 2000) begin
        $display("FAIL: stalled at cycle %0d with %0d of %0d input beats, %0d of %0d output beats, %0d of %0d passes",
                 cycle, in_index, input_count, out_index, expect_count, passes_done, pass_count);
        errors++;
        break;
      end
    end
    repeat (40) @(posedge clk);

    expected_dropped = 0;
    expected_format = 0;
    for (int p = 0; p < pass_count; p++) begin
      expected_dropped += plan_value(p, 6);
      expected_format += plan_value(p, 7);
    end
    if (dropped_count != expected_dropped) begin
      $display("FAIL: %0d dropped beats counted, expected %0d", dropped_count, expected_dropped);
      errors++;
    end
    if (format_count != expected_format) begin
      $display("FAIL: %0d format errors counted, expected %0d", format_count, expected_format);
      errors++;
    end
    if (out_index != expect_count) begin
      $display("FAIL: %0d output beats, expected %0d", out_index, expect_count);
      errors++;
    end

    // One beat per cycle with four lanes, one per two cycles with fewer.
    if (gap_percent == 0 && stall_percent == 0) begin
      automatic int cycles_per_beat = (LANES == 4) ? 1 : 2;
      automatic int widest = -1;
      for (int p = 0; p < pass_count; p++) begin
        automatic int span = pass_last_in[p] - pass_first_in[p] + 1;
        automatic int beats = plan_value(p, 5);
        if (pass_cut(p) || p == reset_pass || (p > 0 && pass_cut(p - 1)) || beats < 64) continue;
        if (widest < 0 || beats > plan_value(widest, 5)) widest = p;
        if (span > cycles_per_beat * beats + 4) begin
          $display("FAIL: pass %0d took %0d input beats in %0d cycles", p, beats, span);
          errors++;
        end
      end
      if (widest >= 0) begin
        $display("input rate: pass %0d, %0d beats in %0d cycles", widest, plan_value(widest, 5),
                 pass_last_in[widest] - pass_first_in[widest] + 1);
      end
    end

    $display("pixel latency: max %0d, first beat of a frame max %0d, mean %0.2f cycles (%0d beats, %0d cycles)",
             latency_max, latency_first_max, real'(latency_sum) / real'(latency_count > 0 ? latency_count : 1), latency_count, cycle);
    $display("beats held inside behind %0d early sofs: latency max %0d", early_sofs, latency_held_max);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
