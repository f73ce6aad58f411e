// Zone solver: targets, projected-gradient iterations and the total limit of both subframes.
module lds_solver
  import lds_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic [3:0]                       iterations,   // held while busy
  input  logic [7:0]                       step_size,
  input  logic [11:0]                      zone_limit,
  input  logic [21:0]                      total_limit,
  output logic                             busy,
  output logic                             done,

  // STATISTICS BUFFERS, BOTH SUBFRAMES
  output logic                             stats_req,
  output logic                             stats_we,
  output logic [7:0]                       stats_addr,
  output logic [1:0][63:0]                 stats_wdata,
  input  logic [1:0][63:0]                 stats_rdata,

  // POWER BUFFERS, BOTH SUBFRAMES
  output logic                             power_req,
  output logic                             power_we,
  output logic [6:0]                       power_addr,
  output logic [1:0][63:0]                 power_wdata,
  input  logic [1:0][63:0]                 power_rdata,

  // KERNEL MEMORIES, ONE SAMPLE ROW FROM BOTH COPIES
  output logic                             kernel_req,
  output logic [4:0]                       kernel_row,
  input  logic [1:0][1:0][255:0]           kernel_rdata, // [subframe][copy]

  // MAC SLICES, OPERANDS TAKEN BY THE SLICES' INPUT REGISTERS
  output logic                             mac_first,
  output logic [1:0][MAC_LANES-1:0][15:0]  mac_data,
  output logic [1:0][15:0]                 mac_coefficient,
  input  logic [1:0][MAC_LANES-1:0][39:0]  mac_sum
);

  localparam int WINDOW = MAC_LANES + 4;       // a strip of 16 zone columns and 2 on each side
  localparam int INIT_LAST = 261;
  localparam int GROUP_LAST = 24;
  localparam int DRAIN_GROUP = 32;
  localparam int DIVIDE_LAST = 17;
  localparam int SCALE_LAST = 264;
  localparam int LOAD_STEP = 8;                // first source read of a group
  localparam int POWER_WORDS = 5;              // words of a source row in a power buffer
  localparam int STATS_WORDS = 9;              // words of a source row in a statistics buffer

  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_INIT,
    SOLVE_FILL,
    SOLVE_PASS,
    SOLVE_DIVIDE,
    SOLVE_SCALE
  } solve_state_t;

  // SEQUENCE
  // A pass runs 32 groups of 25 steps, one group for each strip of 16 zones
  // of a zone row, and a 33rd group that writes back the last one. Both
  // subframes run the same schedule on their own MAC slice.
  solve_state_t state;
  logic [8:0]   step;
  logic         gradient;          // second pass of an iteration
  logic [3:0]   iteration;
  logic [5:0]   group;             // strip in [4], zone row in [3:0]
  logic [3:0]   output_row;        // zone row of the group being written back
  logic         output_strip;
  logic [2:0]   window_row;        // 0 for zone row - 2 up to 4 for zone row + 2
  logic [2:0]   window_column;     // 0 for zone column - 2 up to 4 for zone column + 2
  logic [2:0]   fill_row;
  logic [3:0]   fill_word;

  logic         group_strip;
  logic [3:0]   group_row;
  logic         group_drain;
  logic         step_last;
  logic [3:0]   row_words;
  logic [8:0]   fill_last;
  logic         last_iteration;
  logic         first_iteration;
  logic [4:0]   window_source;     // zone row + 2 of the window row in use
  logic         window_source_valid;

  assign group_strip = group[4];
  assign group_row = group[3:0];
  assign group_drain = group[5];
  assign row_words = gradient ? 4'(STATS_WORDS) : 4'(POWER_WORDS);
  assign fill_last = 9'(3 * row_words) + 9'd3;
  assign last_iteration = iteration == iterations - 4'd1;
  assign first_iteration = iteration == 4'd0;
  assign window_source = {1'b0, group_row} + {2'b00, window_row};
  assign window_source_valid = window_source >= 5'd2 && window_source <= 5'd17;

  always_comb begin
    case (state)
      SOLVE_INIT:   step_last = step == 9'(INIT_LAST);
      SOLVE_FILL:   step_last = step == fill_last;
      SOLVE_PASS:   step_last = step == 9'(GROUP_LAST);
      SOLVE_DIVIDE: step_last = step == 9'(DIVIDE_LAST);
      SOLVE_SCALE:  step_last = step == 9'(SCALE_LAST);
      default:      step_last = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SOLVE_IDLE;
      step <= '0;
      gradient <= 1'b0;
      iteration <= '0;
      group <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      step <= step_last ? '0 : step + 9'd1;
      case (state)
        SOLVE_IDLE: begin
          step <= '0;
          if (start) begin
            state <= SOLVE_INIT;
            iteration <= '0;
            gradient <= 1'b0;
          end
        end
        SOLVE_INIT: begin
          if (step_last) begin
            state <= SOLVE_FILL;
          end
        end
        SOLVE_FILL: begin
          if (step_last) begin
            state <= SOLVE_PASS;
            group <= '0;
          end
        end
        SOLVE_PASS: begin
          if (step_last) begin
            group <= group + 6'd1;
            if (group == 6'(DRAIN_GROUP)) begin
              gradient <= ~gradient;
              state <= gradient ? SOLVE_DIVIDE : SOLVE_FILL;
            end
          end
        end
        SOLVE_DIVIDE: begin
          if (step_last) begin
            state <= SOLVE_SCALE;
          end
        end
        SOLVE_SCALE: begin
          if (step_last) begin
            if (last_iteration) begin
              state <= SOLVE_IDLE;
              done <= 1'b1;
            end else begin
              state <= SOLVE_FILL;
              iteration <= iteration + 4'd1;
            end
          end
        end
        default: begin
          state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  assign busy = state != SOLVE_IDLE;

  // Window position within a group, and the group written back
  always_ff @(posedge clk) begin
    if (rst) begin
      window_row <= '0;
      window_column <= '0;
      output_row <= '0;
      output_strip <= 1'b0;
    end else if (state != SOLVE_PASS || step_last) begin
      window_row <= '0;
      window_column <= '0;
      if (step_last) begin
        output_row <= group_row;
        output_strip <= group_strip;
      end
    end else if (window_column == 3'd4) begin
      window_row <= window_row + 3'd1;
      window_column <= '0;
    end else begin
      window_column <= window_column + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_row <= '0;
      fill_word <= '0;
    end else if (state != SOLVE_FILL) begin
      fill_row <= '0;
      fill_word <= '0;
    end else if (fill_row == 3'd3) begin
      fill_word <= '0;
    end else if (fill_word == row_words - 4'd1) begin
      fill_row <= fill_row + 3'd1;
      fill_word <= '0;
    end else begin
      fill_word <= fill_word + 4'd1;
    end
  end

  // WINDOW MOVES
  // The window holds the five source rows of a group, oldest first, and the
  // lanes read its first row. After the oldest row's last use the rows move
  // up and the newest row enters the first four; after each later row the
  // first four rotate, so that they are back in order when the next group
  // begins. The newest row is then free and takes the row for the next
  // group, word by word. The fill loads source rows 0 to 2 the same way; a
  // row enters on the edge that writes the next row's first word.
  logic window_enter;
  logic window_rotate;
  logic window_move;

  assign window_enter = (state == SOLVE_PASS && !group_drain && step == 9'd4)
                     || (state == SOLVE_FILL && (step == 9'(row_words) + 9'd4 || step == 9'({row_words, 1'b0}) + 9'd4));
  assign window_rotate = state == SOLVE_PASS && !group_drain && window_column == 3'd4 && window_row != 3'd0;
  assign window_move = window_enter || window_rotate;

  // SOURCE ROW LOADS
  // A group loads source row zone row + 3 for the next group. The first
  // strip's last three groups load rows 0 to 2 of the second strip instead;
  // the rows they stand for lie outside the grid.
  logic       job_valid;
  logic       job_strip;
  logic [3:0] job_row;
  logic       load_issue;
  logic       load_strip;
  logic [3:0] load_row;
  logic [3:0] load_word;

  always_comb begin
    job_valid = 1'b1;
    job_strip = group_strip;
    job_row = group_row + 4'd3;
    if (group_row >= 4'd13) begin
      job_valid = ~group_strip;
      job_strip = 1'b1;
      job_row = group_row - 4'd13;
    end
  end

  always_comb begin
    load_issue = 1'b0;
    load_strip = 1'b0;
    load_row = '0;
    load_word = '0;
    if (state == SOLVE_FILL && fill_row != 3'd3) begin
      load_issue = 1'b1;
      load_row = {1'b0, fill_row};
      load_word = fill_word;
    end else if (state == SOLVE_PASS && !group_drain && job_valid && step >= 9'(LOAD_STEP) && step < 9'(LOAD_STEP) + 9'(row_words)) begin
      load_issue = 1'b1;
      load_strip = job_strip;
      load_row = job_row;
      load_word = 4'(step - 9'(LOAD_STEP));
    end
  end

  // Load tags, whose last stage meets the read data
  logic [3:0]      tag_valid;
  logic [3:0]      tag_strip;
  logic [3:0][3:0] tag_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_strip <= {tag_strip[2:0], load_strip};
    tag_word <= {tag_word[2:0], load_word};
  end

  // OUTPUT SCHEDULE
  // Steps of the group after the one being written back. The slices' sums
  // of a group are taken at step 2, and zone i of the group is at the head
  // of the hold register in step 5 + i.
  logic       output_active;
  logic [2:0] output_pair;
  logic [1:0] output_word;
  logic       capture;
  logic       hold_shift;
  logic       residual_read;
  logic       target_capture;
  logic       target_update;
  logic       residual_low_load;
  logic       residual_write;
  logic       power_old_read;
  logic       power_old_capture;
  logic       power_new_load;
  logic       power_total_load;
  logic       power_new_write;

  assign output_active = state == SOLVE_PASS && group != 6'd0;
  assign capture = state == SOLVE_PASS && step == 9'd2;
  assign hold_shift = state == SOLVE_PASS && step >= 9'd5 && step <= 9'd19;
  assign residual_read = output_active && !gradient && step <= 9'd14 && !step[0];
  assign target_capture = output_active && !gradient && step >= 9'd4 && step <= 9'd18 && !step[0];
  assign target_update = output_active && !gradient && step >= 9'd5 && step <= 9'd19 && step[0];
  assign residual_low_load = output_active && !gradient && step >= 9'd6 && step <= 9'd20 && !step[0];
  assign residual_write = output_active && !gradient && step >= 9'd7 && step <= 9'd21 && step[0];
  assign power_old_read = output_active && gradient && step >= 9'd2 && step <= 9'd14 && step[1:0] == 2'd2;
  assign power_old_capture = output_active && gradient && step >= 9'd6 && step <= 9'd18 && step[1:0] == 2'd2;
  assign power_new_load = output_active && gradient && step >= 9'd8 && step <= 9'd23;
  assign power_total_load = output_active && gradient && step >= 9'd9 && step <= 9'd24;
  assign power_new_write = output_active && gradient && step >= 9'd12 && step <= 9'd24 && step[1:0] == 2'd0;

  always_comb begin
    if (residual_read) begin
      output_pair = 3'(step >> 1);
    end else begin
      output_pair = 3'((step - 9'd7) >> 1);
    end
    if (power_old_read) begin
      output_word = 2'((step - 9'd2) >> 2);
    end else begin
      output_word = 2'((step - 9'd12) >> 2);
    end
  end

  // INITIALIZATION SCHEDULE
  logic init_tap_read;
  logic init_tap_capture;
  logic init_stats_read;
  logic init_raw_capture;
  logic init_power_low;
  logic init_power_write;

  assign init_tap_read = state == SOLVE_INIT && step <= 9'd4;
  assign init_tap_capture = state == SOLVE_INIT && step >= 9'd4 && step <= 9'd8;
  assign init_stats_read = state == SOLVE_INIT && step <= 9'd255;
  assign init_raw_capture = state == SOLVE_INIT && step >= 9'd4 && step <= 9'd259;
  assign init_power_low = state == SOLVE_INIT && step >= 9'd5 && step <= 9'd259 && step[0];
  assign init_power_write = state == SOLVE_INIT && step >= 9'd6 && step <= 9'd260 && !step[0];

  // SCALE SCHEDULE
  // Word w is read in step 2 w and multiplied in steps 2 w + 5 and 2 w + 6,
  // and its product is written from the sum of step 2 w + 9.
  logic scale_read;
  logic scale_arrival;
  logic scale_write;
  logic scale_enable;

  assign scale_read = state == SOLVE_SCALE && step <= 9'd254 && !step[0];
  assign scale_arrival = state == SOLVE_SCALE && step >= 9'd4 && step <= 9'd258 && !step[0];
  assign scale_write = state == SOLVE_SCALE && step >= 9'd9 && step <= 9'd263 && step[0];

  // MEMORY REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      stats_req <= 1'b0;
      stats_we <= 1'b0;
      power_req <= 1'b0;
      power_we <= 1'b0;
      kernel_req <= 1'b0;
    end else begin
      stats_req <= init_stats_read || residual_read || residual_write || (load_issue && gradient);
      stats_we <= residual_write;
      power_req <= init_power_write || power_old_read || power_new_write || (load_issue && !gradient) || scale_read || (scale_write && scale_enable);
      power_we <= init_power_write || power_new_write || scale_write;
      kernel_req <= init_tap_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SOLVE_INIT) begin
      stats_addr <= step[7:0];
    end else if (load_issue && gradient) begin
      stats_addr <= {load_row, 4'b0000} + (load_strip ? 8'd7 : 8'd0) + 8'(load_word);
    end else begin
      stats_addr <= {output_row, output_strip, output_pair};
    end

    if (state == SOLVE_INIT) begin
      power_addr <= 7'((step - 9'd6) >> 1);
    end else if (state == SOLVE_SCALE) begin
      power_addr <= scale_read ? step[7:1] : 7'((step - 9'd9) >> 1);
    end else if (load_issue && !gradient) begin
      power_addr <= {load_row, 3'b000} + (load_strip ? 7'd3 : 7'd0) + 7'(load_word);
    end else begin
      power_addr <= {output_row, output_strip, output_word};
    end

    if (init_tap_read) begin
      kernel_row <= 5'd2 + 5'(step[2:0]) * 5'd7;
    end
  end

  // TOTAL LIMIT
  // q = floor(TOTAL_LIMIT x 2^16 / T) by restoring division, one bit a step.
  logic [1:0][21:0] power_total;
  logic [21:0]      total;
  logic [21:0]      remainder;
  logic [22:0]      remainder_shifted;
  logic [15:0]      quotient;

  assign remainder_shifted = {remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_enable <= 1'b0;
    end else if (state == SOLVE_DIVIDE && step == 9'd1) begin
      scale_enable <= total > total_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SOLVE_DIVIDE) begin
      if (step == 9'd0) begin
        total <= power_total[0] + power_total[1];
      end else if (step == 9'd1) begin
        remainder <= total_limit;
      end else if (remainder_shifted >= {1'b0, total}) begin
        remainder <= 22'(remainder_shifted - {1'b0, total});
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[21:0];
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

  // MAC CONTROL
  assign mac_first = state != SOLVE_PASS || step == 9'd0;

  // SUBFRAME DATAPATHS
  for (genvar s = 0; s < 2; s++) begin : gen_subframe
    logic [3:0][WINDOW-1:0][15:0]  window;         // source rows, zone columns from the strip's first - 2
    logic [WINDOW-1:0][15:0]       window_newest;
    logic [4:0][4:0][15:0]         tap;            // c(dx, dy) at [dy + 2][dx + 2]
    logic [MAC_LANES-1:0][20:0]    hold;           // sums >> 16 of the last group
    logic [1:0][23:0]              raw;            // two statistics halves
    logic [1:0][11:0]              target_pair;
    logic [1:0][11:0]              start_power;
    logic [1:0][11:0]              start_low;
    logic [16:0]                   coupled;
    logic signed [15:0]            residual_value;
    logic signed [15:0]            residual_low;
    logic [7:0]                    step_copy;
    logic [14:0]                   step_low;       // STEP x g[6:0]
    logic [14:0]                   step_middle;    // STEP x g[13:7]
    logic signed [15:0]            step_high;      // STEP x g[20:14]
    logic signed [20:0]            delta;
    logic [63:0]                   power_old;
    logic signed [22:0]            power_difference;
    logic [11:0]                   power_new;
    logic [11:0]                   power_new_last;
    logic [3:0][11:0]              power_packed;

    // Window rows, on a clock that runs only when they move
    logic window_clk;

    lds_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_move | rst),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window[2:0] <= window[3:1];
      window[3] <= window_enter ? window_newest : window[0];
    end

    // Newest row, filled word by word. Entry e holds zone column e - 2 of
    // the strip; a power word holds four zone columns and a statistics word
    // two, and the entries outside the grid are never written.
    for (genvar entry = 0; entry < WINDOW; entry++) begin : gen_entry
      localparam logic [3:0] WORD_POWER_0 = entry >= 2 ? 4'((entry + 2) / 4 - 1) : 4'hf;
      localparam logic [3:0] WORD_POWER_1 = 4'((entry + 2) / 4);
      localparam logic [3:0] WORD_STATS_0 = entry >= 2 ? 4'(entry / 2 - 1) : 4'hf;
      localparam logic [3:0] WORD_STATS_1 = 4'(entry / 2);
      localparam int POWER_SLOT = (entry + 2) % 4;
      localparam int STATS_HALF = entry % 2;

      logic [3:0]  word;
      logic [15:0] value;

      assign word = gradient ? (tag_strip[3] ? WORD_STATS_1 : WORD_STATS_0) : (tag_strip[3] ? WORD_POWER_1 : WORD_POWER_0);
      assign value = gradient ? stats_rdata[s][32 * STATS_HALF + 16 +: 16] : {4'd0, power_rdata[s][16 * POWER_SLOT +: 12]};

      always_ff @(posedge clk) begin
        if ((tag_valid[3] && tag_word[3] == word) || (scale_arrival && entry < 4)) begin
          window_newest[entry] <= value;
        end
      end
    end

    // Lane operands: lane l takes zone column l + window column - 2 of the
    // window's first row. The scale pass multiplies the four zones of a
    // power word, which the newest row holds in entries 2, 3, 0 and 1.
    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
      logic [4:0] entry;
      logic       entry_valid;

      assign entry = 5'(lane) + {2'b00, window_column};
      assign entry_valid = group_strip ? entry < 5'(WINDOW - 2) : entry >= 5'd2;

      always_comb begin
        if (state == SOLVE_SCALE && lane < 4) begin
          mac_data[s][lane] = window_newest[(lane + 2) % 4];
        end else if (state == SOLVE_PASS && !group_drain && window_source_valid && entry_valid) begin
          mac_data[s][lane] = window[0][entry];
        end else begin
          mac_data[s][lane] = '0;
        end
      end
    end

    // Taps, one kernel row a step into a shift register
    logic tap_clk;

    lds_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (init_tap_capture | rst),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap[3:0] <= tap[4:1];
      tap[4][0] <= kernel_rdata[s][0][16 * 4 +: 16];
      tap[4][1] <= kernel_rdata[s][0][16 * 10 +: 16];
      tap[4][2] <= kernel_rdata[s][1][16 * 0 +: 16];
      tap[4][3] <= kernel_rdata[s][1][16 * 6 +: 16];
      tap[4][4] <= kernel_rdata[s][1][16 * 12 +: 16];
    end

    // The residual pass weighs source (dx, dy) with c(-dx, -dy), the gradient pass with c(dx, dy)
    always_comb begin
      if (state == SOLVE_SCALE) begin
        mac_coefficient[s] = quotient;
      end else if (state != SOLVE_PASS) begin
        mac_coefficient[s] = '0;
      end else if (gradient) begin
        mac_coefficient[s] = tap[window_row][window_column];
      end else begin
        mac_coefficient[s] = tap[3'd4 - window_row][3'd4 - window_column];
      end
    end

    // Group sums
    logic hold_clk;

    lds_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (capture | hold_shift | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (capture) begin
        for (int lane = 0; lane < MAC_LANES; lane++) begin
          hold[lane] <= mac_sum[s][lane][36:16];
        end
      end else begin
        hold <= {21'd0, hold[MAC_LANES-1:1]};
      end
    end

    // Statistics halves
    always_ff @(posedge clk) begin
      if (init_raw_capture || target_capture) begin
        raw[0] <= stats_rdata[s][23:0];
        raw[1] <= stats_rdata[s][55:32];
      end
    end

    // Targets and start powers
    for (genvar half = 0; half < 2; half++) begin : gen_start
      logic [11:0] target;

      assign target = 12'((13'(raw[half][11:0]) + 13'(raw[half][23:12]) + 13'd1) >> 1);
      assign start_power[half] = target < zone_limit ? target : zone_limit;

      always_ff @(posedge clk) begin
        if (target_update) begin
          target_pair[half] <= first_iteration ? target : raw[half][11:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (init_power_low) begin
        start_low <= start_power;
      end
    end

    // Residual, r = clamp((a >> 16) - t)
    logic signed [17:0] residual_difference;

    assign residual_difference = $signed({1'b0, coupled}) - $signed({6'd0, target_pair[step[0]]});

    always_comb begin
      if (residual_difference > 18'sd32767) begin
        residual_value = 16'sd32767;
      end else if (residual_difference < -18'sd32768) begin
        residual_value = -16'sd32768;
      end else begin
        residual_value = residual_difference[15:0];
      end
    end

    always_ff @(posedge clk) begin
      coupled <= hold[0][16:0];
      if (residual_low_load) begin
        residual_low <= residual_value;
      end
    end

    // Gradient step, p - ((STEP x g) >> 8) clamped to the zone limit
    logic signed [29:0] step_product;
    logic [1:0]         power_slot;

    assign step_product = (30'(step_high) <<< 14) + $signed({8'd0, step_middle, 7'd0}) + $signed({15'd0, step_low});
    assign power_slot = 2'(step + 9'd1);

    // A copy of STEP beside each subframe's multiplier
    always_ff @(posedge clk) begin
      if (state == SOLVE_INIT) begin
        step_copy <= step_size;
      end
    end

    always_ff @(posedge clk) begin
      step_low <= step_copy * hold[0][6:0];
      step_middle <= step_copy * hold[0][13:7];
      step_high <= $signed({1'b0, step_copy}) * $signed(hold[0][20:14]);
      delta <= 21'(step_product >>> 8);
      power_difference <= $signed({11'd0, power_old[16 * power_slot +: 12]}) - 23'(delta);
      power_new_last <= power_new;
      if (power_old_capture) begin
        power_old <= power_rdata[s];
      end
    end

    always_comb begin
      if (power_difference < 23'sd0) begin
        power_new = '0;
      end else if (power_difference > $signed({11'd0, zone_limit})) begin
        power_new = zone_limit;
      end else begin
        power_new = power_difference[11:0];
      end
    end

    always_ff @(posedge clk) begin
      if (power_new_load) begin
        power_packed[step[1:0]] <= power_new;
      end
    end

    always_ff @(posedge clk) begin
      if (state == SOLVE_FILL && gradient) begin
        power_total[s] <= '0;
      end else if (power_total_load) begin
        power_total[s] <= power_total[s] + 22'(power_new_last);
      end
    end

    // Write data
    always_ff @(posedge clk) begin
      if (residual_write) begin
        stats_wdata[s] <= {residual_value, 4'd0, target_pair[1], residual_low, 4'd0, target_pair[0]};
      end

      if (init_power_write) begin
        power_wdata[s] <= {4'd0, start_power[1], 4'd0, start_power[0], 4'd0, start_low[1], 4'd0, start_low[0]};
      end else if (power_new_write) begin
        power_wdata[s] <= {4'd0, power_packed[3], 4'd0, power_packed[2], 4'd0, power_packed[1], 4'd0, power_packed[0]};
      end else if (scale_write) begin
        power_wdata[s] <= {4'd0, mac_sum[s][3][27:16], 4'd0, mac_sum[s][2][27:16], 4'd0, mac_sum[s][1][27:16], 4'd0, mac_sum[s][0][27:16]};
      end
    end
  end

  // CHECKS START
  // From a random start the reset synchronizer may hold anything for its first edges, so the assertions
  // judge only after four edges of clk with rst on. Only the assertions read this counter, so synthesis
  // drops it; its start value holds in simulation.
  logic [2:0] checks_reset_edges = '0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (rst && !checks_on) begin
      checks_reset_edges <= checks_reset_edges + 3'd1;
    end
  end

  assign checks_on = checks_reset_edges == 3'd4;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!checks_on || rst) start |-> !busy)
    else $error("lds_solver: start while busy");

endmodule
