// Statistics collector on the tap, zone peak and mean of both subframes.
module lds_stats
  import lds_pkg::*;
#(
  parameter int LANES = GRADE_LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // TAP PORT
  input  logic         stat_valid,
  output logic         stat_ready,
  input  logic [143:0] stat_data,
  input  logic         stat_sof,
  input  logic         stat_eol,
  input  logic         stat_sub,
  input  logic [1:0]   stat_frame,

  // COMMITTED SET
  input  cfg_t         cfg_live,

  // SEQUENCER
  output logic         tap_sof_request,
  output logic [1:0]   tap_sof_frame,
  output logic         tap_sof_queued,
  output logic [1:0]   tap_queued_frame,
  output logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_seen,      // an entry holds a sof
  output logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_flight,    // and that sof is in flight
  output logic [2*TAP_QUEUE_DEPTH-1:0] tap_queued_frames,
  output cfg_t         tap_cfg,
  input  logic         tap_sof_grant,
  input  logic         tap_slot,
  input  logic         tap_slot_free,
  output logic         tap_frame_done,
  output logic         tap_frame_complete,
  output logic         tap_done_slot,
  output logic         tap_dropped,
  output logic         tap_format_error,

  // STATISTICS BUFFER WRITES
  output logic         stats_req,
  output logic         stats_slot,
  output logic         stats_sub,
  output logic [7:0]   stats_addr,
  output logic [63:0]  stats_wdata
);

  localparam int FIFO_DEPTH = TAP_QUEUE_DEPTH;
  localparam int FIFO_READY_LIMIT = FIFO_DEPTH - 3;   // room for the beats in flight behind a registered ready

  typedef struct packed {
    logic [13:0] sum;
    logic [11:0] peak;
    logic        sof;
    logic [1:0]  frame;
    logic        segment_first;
    logic        segment_last;
    logic        first_line;
    logic        row_end;
    logic        frame_last;
    logic [3:0]  zone_y;
    logic        sub;
  } beat_t;

  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_RUN,
    COLLECT_ABORT
  } collect_state_t;

  // PORT REGISTERS
  logic         port_valid;
  logic         port_taken;
  logic [143:0] port_data;
  logic         port_sof;
  logic         port_eol;
  logic         port_sub;
  logic [1:0]   port_frame;
  logic         port_beat;

  always_ff @(posedge clk) begin
    port_valid <= stat_valid;
    port_data <= stat_data;
    port_sof <= stat_sof;
    port_eol <= stat_eol;
    port_sub <= stat_sub;
    port_frame <= stat_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= stat_ready;
    end
  end

  assign port_beat = port_valid & port_taken;

  // FRAME POSITION
  logic        frame_active;
  logic        sof_seen;           // beats before the first sof after reset are not counted
  logic [4:0]  zone_beat;
  logic [4:0]  zone_x;
  logic [7:0]  zone_line;
  logic [3:0]  zone_y;
  logic        position_sub;
  logic [4:0]  zone_beats_last;    // W / 128 - 1
  logic [7:0]  zone_lines_last;    // H / 16 - 1
  logic [3:0]  pending_sofs;       // sof beats queued and not yet granted
  logic [3:0]  pending_after_pop;
  logic        take_live;
  cfg_t        sof_cfg;
  logic [4:0]  live_beats_last;
  logic [7:0]  live_lines_last;
  logic [4:0]  held_beats_last;
  logic [7:0]  held_lines_last;
  logic [4:0]  start_beats_last;
  logic [7:0]  start_lines_last;
  logic        start_segment_last;
  logic        at_segment_last;
  logic        at_line_last;
  logic        at_row_last;
  logic        at_frame_line;
  logic        at_frame_last;
  logic        at_frame_second_last;
  logic        beat_start;
  logic        beat_frame;
  logic        beat_drop;
  logic        expected_eol;
  logic        expected_sub;
  logic        pop_sof;

  // A sof queued behind another waiting sof reuses the first one's set, so
  // every frame is positioned and solved with the set seen at its port.
  // Both candidate start values are formed ahead of the choice, because the
  // choice waits for the collector's pop in the same cycle.
  assign pending_after_pop = pending_sofs - {3'd0, pop_sof};
  assign take_live = (pending_sofs == {3'd0, pop_sof});
  assign live_beats_last = cfg_live.width[11:7] - 5'd1;
  assign live_lines_last = cfg_live.height[11:4] - 8'd1;
  assign held_beats_last = sof_cfg.width[11:7] - 5'd1;
  assign held_lines_last = sof_cfg.height[11:4] - 8'd1;
  assign start_beats_last = take_live ? live_beats_last : held_beats_last;
  assign start_lines_last = take_live ? live_lines_last : held_lines_last;
  assign start_segment_last = take_live ? (live_beats_last == 5'd0) : (held_beats_last == 5'd0);

  assign at_segment_last = (zone_beat == zone_beats_last);
  assign at_line_last = at_segment_last & (zone_x == 5'd31);
  assign at_row_last = at_line_last & (zone_line == zone_lines_last);
  assign at_frame_line = position_sub & (zone_y == 4'd15) & (zone_line == zone_lines_last);
  assign at_frame_last = at_frame_line & at_line_last;
  assign at_frame_second_last = at_frame_line & ((zone_beats_last == 5'd0) ? (zone_x == 5'd30) : ((zone_x == 5'd31) & (zone_beat == zone_beats_last - 5'd1)));

  assign beat_start = port_beat & port_sof;
  assign beat_frame = port_beat & ~port_sof & frame_active;
  assign beat_drop = port_beat & ~port_sof & ~frame_active;
  assign expected_eol = beat_start ? 1'b0 : at_line_last;
  assign expected_sub = beat_start ? 1'b0 : position_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_seen <= 1'b0;
    end else if (beat_start) begin
      sof_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      zone_beat <= '0;
      zone_x <= '0;
      zone_line <= '0;
      zone_y <= '0;
      position_sub <= 1'b0;
      zone_beats_last <= '0;
      zone_lines_last <= '0;
    end else if (beat_start) begin
      frame_active <= 1'b1;
      zone_beats_last <= start_beats_last;
      zone_lines_last <= start_lines_last;
      zone_beat <= start_segment_last ? 5'd0 : 5'd1;
      zone_x <= start_segment_last ? 5'd1 : 5'd0;
      zone_line <= '0;
      zone_y <= '0;
      position_sub <= 1'b0;
    end else if (beat_frame) begin
      if (at_frame_last) begin
        frame_active <= 1'b0;
      end
      if (!at_segment_last) begin
        zone_beat <= zone_beat + 5'd1;
      end else begin
        zone_beat <= '0;
        zone_x <= zone_x + 5'd1;
        if (at_line_last) begin
          if (!at_row_last) begin
            zone_line <= zone_line + 8'd1;
          end else begin
            zone_line <= '0;
            zone_y <= zone_y + 4'd1;
            if (zone_y == 4'd15) begin
              position_sub <= ~position_sub;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start && take_live) begin
      sof_cfg <= cfg_live;
    end
  end

  assign tap_cfg = sof_cfg;

  // PIXEL VALUES
  logic [11:0] pixel_value [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] red;
      logic [11:0] green;
      logic [11:0] blue;
      logic [11:0] red_green;
      red = port_data[36*i+24 +: 12];
      green = port_data[36*i+12 +: 12];
      blue = port_data[36*i +: 12];
      red_green = (red > green) ? red : green;
      pixel_value[i] = (red_green > blue) ? red_green : blue;
    end
  end

  // CLASSIFIED BEAT
  logic        class_valid;
  logic [11:0] class_value [4];
  logic        class_sof;
  logic [1:0]  class_frame;
  logic        class_segment_first;
  logic        class_segment_last;
  logic        class_first_line;
  logic        class_row_end;
  logic        class_frame_last;
  logic [3:0]  class_zone_y;
  logic        class_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      tap_dropped <= 1'b0;
      tap_format_error <= 1'b0;
    end else begin
      class_valid <= beat_start | beat_frame;
      tap_dropped <= beat_drop & sof_seen;
      tap_format_error <= (beat_start | beat_frame) & ((port_eol != expected_eol) | (port_sub != expected_sub));
    end
  end

  always_ff @(posedge clk) begin
    class_value <= pixel_value;
    class_sof <= port_sof;
    class_frame <= port_frame;
    class_segment_first <= beat_start | (zone_beat == 5'd0);
    class_segment_last <= beat_start ? start_segment_last : at_segment_last;
    class_first_line <= beat_start | (zone_line == 8'd0);
    class_row_end <= ~beat_start & at_row_last;
    class_frame_last <= ~beat_start & at_frame_last;
    class_zone_y <= beat_start ? 4'd0 : zone_y;
    class_sub <= expected_sub;
  end

  // BEAT SUM AND PEAK
  logic [13:0] beat_sum;
  logic [11:0] peak_low;
  logic [11:0] peak_high;
  beat_t       class_beat;

  assign beat_sum = {2'b00, class_value[0]} + {2'b00, class_value[1]} + {2'b00, class_value[2]} + {2'b00, class_value[3]};
  assign peak_low = (class_value[0] > class_value[1]) ? class_value[0] : class_value[1];
  assign peak_high = (class_value[2] > class_value[3]) ? class_value[2] : class_value[3];

  always_comb begin
    class_beat.sum = beat_sum;
    class_beat.peak = (peak_low > peak_high) ? peak_low : peak_high;
    class_beat.sof = class_sof;
    class_beat.frame = class_frame;
    class_beat.segment_first = class_segment_first;
    class_beat.segment_last = class_segment_last;
    class_beat.first_line = class_first_line;
    class_beat.row_end = class_row_end;
    class_beat.frame_last = class_frame_last;
    class_beat.zone_y = class_zone_y;
    class_beat.sub = class_sub;
  end

  // BEAT QUEUE
  beat_t       queue [FIFO_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  beat_t       head;
  logic        head_valid;

  assign queue_push = class_valid;
  assign head = queue[queue_read];
  assign head_valid = (queue_count != 4'd0);
  assign queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= class_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      pending_sofs <= '0;
    end else begin
      queue_write <= queue_write + {2'd0, queue_push};
      queue_read <= queue_read + {2'd0, queue_pop};
      queue_count <= queue_count_next;
      pending_sofs <= pending_after_pop + {3'd0, beat_start};
    end
  end

  // QUEUED SOFS
  // A sof waits in the queue while a cut frame's statistics drain or its
  // slot is owned, and the sequencer must count every queued sof as in
  // flight from its entry, so the indices of the queued sofs are kept beside
  // the queue. At two lanes an entry is in flight from its third cycle.
  logic [1:0] sof_frames [FIFO_DEPTH];
  logic       sof_valid [FIFO_DEPTH];
  logic [1:0] sof_age [FIFO_DEPTH];
  logic [2:0] sof_write;
  logic [2:0] sof_read;
  logic [3:0] sof_count;
  logic [3:0] sof_count_next;
  logic       sof_push;

  assign sof_push = queue_push & class_sof;
  assign sof_count_next = sof_count + {3'd0, sof_push} - {3'd0, pop_sof};

  always_ff @(posedge clk) begin
    if (sof_push) begin
      sof_frames[sof_write] <= class_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_write <= '0;
      sof_read <= '0;
      sof_count <= '0;
      tap_sof_queued <= 1'b0;
    end else begin
      sof_write <= sof_write + {2'd0, sof_push};
      sof_read <= sof_read + {2'd0, pop_sof};
      sof_count <= sof_count_next;
      tap_sof_queued <= (sof_count_next != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (rst) begin
        sof_valid[entry] <= 1'b0;
        sof_age[entry] <= '0;
      end else if (sof_push && sof_write == 3'(entry)) begin
        sof_valid[entry] <= 1'b1;
        sof_age[entry] <= '0;
      end else begin
        if (pop_sof && sof_read == 3'(entry)) begin
          sof_valid[entry] <= 1'b0;
        end
        if (!sof_age[entry][1]) begin
          sof_age[entry] <= sof_age[entry] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      tap_queued_seen[entry] = sof_valid[entry];
      tap_queued_flight[entry] = sof_valid[entry] & ((LANES == 4) | sof_age[entry][1]);
      tap_queued_frames[2*entry +: 2] = sof_frames[entry];
    end
  end

  assign tap_queued_frame = sof_frames[sof_read];

  // TAP READY
  // The next beat after a frame's last one should be a sof. When the slot it
  // needs is still owned, ready falls ahead of it so the sof stays outside.
  logic remaining_none;
  logic remaining_one;
  logic sof_hold;
  logic queue_room;

  assign remaining_none = port_beat ? (~port_sof & (~frame_active | at_frame_last)) : ~frame_active;
  assign remaining_one = port_beat ? (~port_sof & frame_active & at_frame_second_last) : (frame_active & at_frame_last);
  assign sof_hold = ~tap_slot_free & (remaining_none | (remaining_one & stat_ready));
  assign queue_room = (queue_count_next <= 4'(FIFO_READY_LIMIT));

  always_ff @(posedge clk) begin
    if (rst_early) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= queue_room & ~sof_hold;
    end
  end

  // COLLECTION CONTROL
  collect_state_t collect_state;
  logic           frame_slot;
  logic           shadow_free;
  logic           ratio_ready;
  logic           drain_idle;
  logic           row_stall;
  logic           accumulate;
  logic           frame_start;
  logic           shadow_load;

  assign tap_sof_request = (collect_state == COLLECT_IDLE) & head_valid & head.sof;
  assign tap_sof_frame = head.frame;
  assign frame_start = tap_sof_request & tap_sof_grant;
  assign row_stall = head.row_end & (~shadow_free | ~ratio_ready);
  assign accumulate = frame_start | ((collect_state == COLLECT_RUN) & head_valid & ~head.sof & ~row_stall);
  assign queue_pop = accumulate;
  assign pop_sof = frame_start;
  assign shadow_load = accumulate & head.row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_state <= COLLECT_IDLE;
      frame_slot <= 1'b0;
    end else begin
      case (collect_state)
        COLLECT_IDLE: begin
          if (frame_start) begin
            collect_state <= COLLECT_RUN;
            frame_slot <= tap_slot;
          end
        end
        COLLECT_RUN: begin
          if (head_valid && head.sof) begin
            collect_state <= COLLECT_ABORT;
          end else if (accumulate && head.frame_last) begin
            collect_state <= COLLECT_IDLE;
          end
        end
        default: begin
          if (drain_idle) begin
            collect_state <= COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  // ZONE AREA RECIPROCAL
  logic [14:0] zone_area;
  logic [4:0]  divide_count;
  logic [14:0] remainder;
  logic [15:0] remainder_trial;
  logic        remainder_fits;
  logic [14:0] remainder_diff;
  logic [24:0] frame_ratio;

  assign remainder_trial = {remainder, (divide_count == 5'd27)};
  assign remainder_fits = (remainder_trial >= {1'b0, zone_area});
  assign remainder_diff = remainder_trial[14:0] - zone_area;
  assign ratio_ready = (divide_count == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count <= '0;
    end else if (frame_start) begin
      divide_count <= 5'd27;
    end else if (!ratio_ready) begin
      divide_count <= divide_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      zone_area <= {8'd0, tap_cfg.width[11:5]} * {7'd0, tap_cfg.height[11:4]};
      remainder <= '0;
      frame_ratio <= '0;
    end else if (!ratio_ready) begin
      remainder <= remainder_fits ? remainder_diff : remainder_trial[14:0];
      frame_ratio <= {frame_ratio[23:0], remainder_fits};
    end
  end

  // ZONE ROW ACCUMULATION
  logic [25:0] ring_sum [32];
  logic [11:0] ring_peak [32];
  logic [25:0] zone_sum;
  logic [11:0] zone_peak;
  logic [25:0] base_sum;
  logic [11:0] base_peak;
  logic [25:0] next_sum;
  logic [11:0] next_peak;

  always_comb begin
    if (!head.segment_first) begin
      base_sum = zone_sum;
      base_peak = zone_peak;
    end else if (head.first_line) begin
      base_sum = '0;
      base_peak = '0;
    end else begin
      base_sum = ring_sum[0];
      base_peak = ring_peak[0];
    end
  end

  assign next_sum = base_sum + {12'd0, head.sum};
  assign next_peak = (head.peak > base_peak) ? head.peak : base_peak;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      zone_sum <= next_sum;
      zone_peak <= next_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate && head.segment_last) begin
      for (int i = 0; i < 31; i++) begin
        ring_sum[i] <= ring_sum[i+1];
        ring_peak[i] <= ring_peak[i+1];
      end
      ring_sum[31] <= next_sum;
      ring_peak[31] <= next_peak;
    end
  end

  // SHADOW ROW
  logic [25:0] shadow_sum [32];
  logic [11:0] shadow_peak [32];
  logic [24:0] shadow_ratio;
  logic        shadow_slot;
  logic        shadow_sub;
  logic [3:0]  shadow_row;
  logic        shadow_last;
  logic [5:0]  read_remaining;
  logic        draining;

  // The last read and the next load may share an edge, the read taking the old row.
  assign draining = (read_remaining != 6'd0);
  assign shadow_free = (read_remaining <= 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_remaining <= '0;
    end else if (shadow_load) begin
      read_remaining <= 6'd32;
    end else if (draining) begin
      read_remaining <= read_remaining - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      for (int i = 0; i < 31; i++) begin
        shadow_sum[i] <= ring_sum[i+1];
        shadow_peak[i] <= ring_peak[i+1];
      end
      shadow_sum[31] <= next_sum;
      shadow_peak[31] <= next_peak;
      shadow_ratio <= frame_ratio;
      shadow_slot <= frame_slot;
      shadow_sub <= head.sub;
      shadow_row <= head.zone_y;
      shadow_last <= head.frame_last;
    end else if (draining) begin
      for (int i = 0; i < 31; i++) begin
        shadow_sum[i] <= shadow_sum[i+1];
        shadow_peak[i] <= shadow_peak[i+1];
      end
    end
  end

  // MEAN PRODUCT
  // The sum splits at bit 13 and the ratio at bits 9 and 17, so that no
  // partial product is wider than 13 x 9 within one cycle.
  logic        mean1_valid;
  logic [21:0] mean1_low0;
  logic [20:0] mean1_low1;
  logic [20:0] mean1_low2;
  logic [21:0] mean1_high0;
  logic [15:0] mean1_high1;          // bits above 15 fall past bit 37 of the product
  logic [7:0]  mean1_high2;          // bits above 7 fall past bit 37 of the product
  logic [11:0] mean1_peak;
  logic [4:0]  mean1_zone;
  logic        mean1_slot;
  logic        mean1_sub;
  logic [3:0]  mean1_row;
  logic        mean1_last;
  logic [4:0]  read_zone;

  assign read_zone = 5'd0 - read_remaining[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mean1_valid <= 1'b0;
    end else begin
      mean1_valid <= draining;
    end
  end

  always_ff @(posedge clk) begin
    mean1_low0 <= {9'd0, shadow_sum[0][12:0]} * {13'd0, shadow_ratio[8:0]};
    mean1_low1 <= {8'd0, shadow_sum[0][12:0]} * {13'd0, shadow_ratio[16:9]};
    mean1_low2 <= {8'd0, shadow_sum[0][12:0]} * {13'd0, shadow_ratio[24:17]};
    mean1_high0 <= {9'd0, shadow_sum[0][25:13]} * {13'd0, shadow_ratio[8:0]};
    mean1_high1 <= {3'd0, shadow_sum[0][25:13]} * {8'd0, shadow_ratio[16:9]};
    mean1_high2 <= shadow_sum[0][20:13] * shadow_ratio[24:17];
    mean1_peak <= shadow_peak[0];
    mean1_zone <= read_zone;
    mean1_slot <= shadow_slot;
    mean1_sub <= shadow_sub;
    mean1_row <= shadow_row;
    mean1_last <= shadow_last;
  end

  logic        mean2_valid;
  logic [37:0] mean2_low;
  logic [24:0] mean2_high;
  logic [11:0] mean2_peak;
  logic [4:0]  mean2_zone;
  logic        mean2_slot;
  logic        mean2_sub;
  logic [3:0]  mean2_row;
  logic        mean2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean2_valid <= 1'b0;
    end else begin
      mean2_valid <= mean1_valid;
    end
  end

  always_ff @(posedge clk) begin
    mean2_low <= {16'd0, mean1_low0} + {8'd0, mean1_low1, 9'd0} + {mean1_low2, 17'd0};
    mean2_high <= {3'd0, mean1_high0} + {mean1_high1, 9'd0} + {mean1_high2, 17'd0};
    mean2_peak <= mean1_peak;
    mean2_zone <= mean1_zone;
    mean2_slot <= mean1_slot;
    mean2_sub <= mean1_sub;
    mean2_row <= mean1_row;
    mean2_last <= mean1_last;
  end

  logic        mean3_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] mean_total;            // only the mean bits are kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] mean3_mean;
  logic [11:0] mean3_peak;
  logic [4:0]  mean3_zone;
  logic        mean3_slot;
  logic        mean3_sub;
  logic [3:0]  mean3_row;
  logic        mean3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean3_valid <= 1'b0;
    end else begin
      mean3_valid <= mean2_valid;
    end
  end

  // Bits above 37 of sum x R are zero because the mean never exceeds 4095.
  assign mean_total = mean2_low + {mean2_high, 13'd0};

  always_ff @(posedge clk) begin
    mean3_mean <= mean_total[37:26];
    mean3_peak <= mean2_peak;
    mean3_zone <= mean2_zone;
    mean3_slot <= mean2_slot;
    mean3_sub <= mean2_sub;
    mean3_row <= mean2_row;
    mean3_last <= mean2_last;
  end

  // STATISTICS WRITE
  logic [31:0] even_zone;
  logic [31:0] odd_zone;
  logic        write_last;

  assign odd_zone = {8'd0, mean3_mean, mean3_peak};

  always_ff @(posedge clk) begin
    if (mean3_valid && !mean3_zone[0]) begin
      even_zone <= {8'd0, mean3_mean, mean3_peak};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stats_req <= 1'b0;
      write_last <= 1'b0;
    end else begin
      stats_req <= mean3_valid & mean3_zone[0];
      write_last <= mean3_valid & (mean3_zone == 5'd31) & mean3_last;
    end
  end

  always_ff @(posedge clk) begin
    stats_wdata <= {odd_zone, even_zone};
    stats_addr <= {mean3_row, mean3_zone[4:1]};
    stats_slot <= mean3_slot;
    stats_sub <= mean3_sub;
  end

  // FRAME DONE
  logic done_slot;

  assign drain_idle = ~draining & ~mean1_valid & ~mean2_valid & ~mean3_valid & ~stats_req & ~tap_frame_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_frame_done <= 1'b0;
      tap_frame_complete <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      tap_frame_done <= write_last | ((collect_state == COLLECT_ABORT) & drain_idle);
      tap_frame_complete <= write_last;
      done_slot <= write_last ? stats_slot : frame_slot;
    end
  end

  assign tap_done_slot = done_slot;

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

  // CHECKS
  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(queue_push && !queue_pop && queue_count == 4'(FIFO_DEPTH)));
  idle_head_is_sof: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((collect_state == COLLECT_IDLE) && head_valid && !head.sof));
  sof_queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(sof_push && !pop_sof && sof_count == 4'(FIFO_DEPTH)));
  sof_popped_queued: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pop_sof |-> tap_sof_queued && tap_queued_frame == head.frame);
  sof_flags_count: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) tap_sof_queued == (sof_count != 4'd0) && $countones(tap_queued_seen) == 32'(sof_count));
  shadow_not_overrun: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(shadow_load && read_remaining > 6'd1));

endmodule
