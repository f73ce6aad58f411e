// Pixel input port, frame decision and beat positions feeding the compensation lanes.
module lds_pixel_in
  import lds_pkg::*;
#(
  parameter int LANES  = 4,
  parameter int SETTLE = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,

  // PIXEL INPUT PORT
  input  logic                 pix_in_valid,
  output logic                 pix_in_ready,
  input  logic [143:0]         pix_in_data,
  input  logic                 pix_in_sof,
  input  logic                 pix_in_eol,
  input  logic                 pix_in_sub,
  input  logic [1:0]           pix_in_frame,

  // SEQUENCER
  output logic                 pass_sof_request,
  output logic [1:0]           pass_sof_frame,
  input  logic                 pass_sof_grant,
  input  logic                 pass_unity,
  input  logic [9:0]           grant_beats,    // W / 4
  input  logic [11:0]          grant_height,
  input  logic [15:0]          grant_norm,
  input  logic [1:0]           pass_frame,
  output logic                 pass_done,
  output logic                 pass_dropped,
  output logic                 pass_format_error,

  // FIELD FETCH
  output logic                 frame_start,
  output logic                 frame_stop,
  input  logic                 fetch_idle,
  output logic                 window_take,
  input  logic                 window_ready,

  // LANE FEED
  input  logic                 advance,
  input  logic                 output_stalled, // the output beat was held at the last edge
  output logic [LANES-1:0]     feed_valid,     // per lane
  output logic [LANES*36-1:0]  feed_pixel,
  output logic [LANES*6-1:0]   feed_weight_x,
  output logic [4:0]           feed_column,
  output logic                 feed_clamp,
  output logic [5:0]           feed_weight_y,
  output logic                 feed_context,
  output logic                 feed_phase,     // second half of a beat, fewer than four lanes
  output logic                 feed_sof,
  output logic                 feed_eol,
  output logic                 feed_sub,
  output logic [1:0]           feed_frame,
  output logic [1:0][15:0]     context_norm,
  output logic [1:0]           context_unity
);

  localparam int BEAT_BITS = 149;     // {frame, sub, eol, sof, data}

  // WEIGHT TABLE
  // Offsets run from 0 to 39; the table is padded to 64 so that every index reads a value.
  function automatic logic [5:0] cell_weight(input int offset);
    return (offset < 40) ? 6'((64 * offset + 20) / 40) : 6'd0;
  endfunction

  logic [5:0] weight_table [64];

  for (genvar i = 0; i < 64; i++) begin : gen_weight
    assign weight_table[i] = cell_weight(i);
  end

  // PORT REGISTERS
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 ready_sent;     // pix_in_ready of the previous cycle
  logic                 arrived;

  always_ff @(posedge clk) begin
    in_valid <= pix_in_valid;
    in_beat <= {pix_in_frame, pix_in_sub, pix_in_eol, pix_in_sof, pix_in_data};
  end

  logic       in_sof;
  logic [1:0] in_frame;

  assign arrived = in_valid & ready_sent;
  assign in_sof = in_beat[144];
  assign in_frame = in_beat[148:147];

  // SKID BUFFER
  logic [BEAT_BITS-1:0] skid_beat [2];
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_count_next;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_take;

  assign head_valid = (skid_count != 2'd0) | arrived;
  assign head_beat = (skid_count != 2'd0) ? skid_beat[skid_read] : in_beat;
  assign skid_push = arrived & ((skid_count != 2'd0) | ~head_take);
  assign skid_pop = head_take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_beat[skid_write] <= in_beat;
    end
  end

  logic [143:0] head_data;
  logic         head_sof;
  logic         head_eol;
  logic         head_sub;
  logic [1:0]   head_frame;

  assign {head_frame, head_sub, head_eol, head_sof, head_data} = head_beat;

  // PORT MODE
  // The port flops capture the pins every cycle, so a beat that was offered and
  // not taken can be looked at before ready rises. Between frames each offered
  // beat is looked at first: a sof then waits outside with ready low until the
  // sequencer grants it, and any other beat is taken alone and dropped. Within
  // a granted frame the port counts the beats and lowers ready after the last.
  // With fewer than four lanes ready is high at most every other cycle, so
  // ready rises only for a beat already on the pins that is not a sof. A sof
  // that cuts a frame short then also waits outside until its grant, and its
  // wait does not count in the latency of its beat. The granted sof is taken
  // on the first ready after its grant: port_first clears only when it
  // arrives, a cycle later, so ready_sent marks it as taken meanwhile.
  typedef enum logic [1:0] {
    PORT_SEEK,      // between frames, one beat at a time
    PORT_WAIT,      // sof offered, ready low until its grant
    PORT_FRAME,     // beats of the granted frame
    PORT_HOLD       // sof taken inside (early or unforeseen), ready low until its grant
  } port_mode_t;

  port_mode_t  port_mode;
  logic        port_loading;     // count loads in this cycle
  logic        port_first;       // the granted sof is still outside
  logic [22:0] port_left;        // beats of the frame not yet taken
  logic [1:0]  port_taken;       // beats taken since the last sof, saturating
  logic [12:0] frame_units;      // (W / 128) (H / 16), units of 1,024 beats
  logic [1:0]  wait_frame;
  logic        settled;
  logic        look;
  logic        unplanned_sof;
  logic        more_left;
  logic        seek_take;
  logic        frame_open;
  logic        room;
  logic        ready_next;
  logic        offer_plain;      // a beat other than a sof on the pins
  logic        offer_sof;
  logic        offer_taken;      // frame beats may be taken now
  logic        cut_seen;         // a sof of another frame waits outside

  // The beat in the port flops was offered, not taken, and is not being taken now.
  assign look = in_valid & ~ready_sent & ~pix_in_ready;
  assign seek_take = (port_mode == PORT_SEEK) & look & ~in_sof;
  assign offer_plain = pix_in_valid & ~pix_in_sof;
  assign offer_sof = pix_in_valid & pix_in_sof;
  assign cut_seen = (port_mode == PORT_FRAME) & ~port_first & look & in_sof;

  // Ready is registered: one beat may still arrive on the present ready.
  always_comb begin
    case ({arrived, pix_in_ready})
      2'b00:   more_left = port_left != '0;
      2'b11:   more_left = port_left > 23'd2;
      default: more_left = port_left > 23'd1;
    endcase
  end

  // A frame's beats are taken only once the context of the frame before has
  // settled, so that a sof which cuts this frame short can be granted at once.
  assign frame_open = (port_mode == PORT_FRAME) & settled & (port_loading | more_left);

  // With fewer than four lanes a beat takes two cycles, so ready is high at most
  // every other cycle and beats do not queue up in front of the lanes. Ready
  // also allows for the beat in the port flops and the one that the present
  // ready may still bring.
  // At four lanes the registered part of ready only keeps room for two more
  // beats. A sof is held off in the same cycle instead, by the open flag of its
  // frame index, which is set only once its frame is granted and, when it is
  // compensated, its first window is loaded.
  // The registered part also falls on the first held output beat, so that a
  // stall takes beats on its first two edges at most.
  if (LANES == 4) begin : gen_room_full
    assign room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~pix_in_ready);
    assign unplanned_sof = 1'b0;
    assign offer_taken = 1'b1;
    assign ready_next = room & ~output_stalled & (frame_open | (port_mode == PORT_SEEK));
  end else begin : gen_room_half
    logic stall_unused;

    assign stall_unused = output_stalled;
    assign room = (skid_count_next == 2'd0) & ~pix_in_ready;
    assign unplanned_sof = 1'b0;
    assign offer_taken = offer_plain | (offer_sof & port_first & ~ready_sent);
    assign ready_next = room & ~unplanned_sof & ((frame_open & offer_taken) | seek_take);
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      ready_sent <= 1'b0;
    end else begin
      ready_sent <= pix_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_mode <= PORT_SEEK;
      port_loading <= 1'b0;
      port_first <= 1'b0;
      port_left <= '0;
      port_taken <= '0;
    end else begin
      port_loading <= pass_sof_grant;

      if (port_mode == PORT_WAIT) begin
        port_taken <= '0;
      end else if (arrived && in_sof) begin
        port_taken <= 2'd1;
      end else if (arrived && port_taken != 2'd3) begin
        port_taken <= port_taken + 2'd1;
      end

      if (port_loading) begin
        port_left <= {frame_units, 10'd0} - {21'd0, port_taken};
      end else if (port_mode == PORT_FRAME && arrived && port_left != '0) begin
        port_left <= port_left - 23'd1;
      end

      if (arrived) begin
        port_first <= 1'b0;
      end

      if (pass_sof_grant) begin
        port_mode <= PORT_FRAME;
        port_first <= port_mode == PORT_WAIT;
      end else if (unplanned_sof) begin
        port_mode <= PORT_HOLD;
      end else begin
        case (port_mode)
          PORT_SEEK: begin
            if (look && in_sof) begin
              port_mode <= PORT_WAIT;
            end
          end
          PORT_FRAME: begin
            if (cut_seen) begin
              port_mode <= PORT_WAIT;
            end else if (arrived && !port_loading && port_left == 23'd1) begin
              port_mode <= PORT_SEEK;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((port_mode == PORT_SEEK && look && in_sof) || cut_seen) begin
      wait_frame <= in_frame;
    end
    if (pass_sof_grant) begin
      frame_units <= {8'd0, grant_beats[9:5]} * {5'd0, grant_height[11:4]};
    end
  end

  // FRAME STATE
  typedef enum logic [1:0] {
    IDLE,       // dropping beats until a sof
    REQUEST,    // sof outside or inside until the sequencer decides
    ACTIVE,
    FLUSH       // frame ended, waiting for the field reads to finish
  } state_t;

  state_t      state;
  logic        started;         // the sof beat has been issued
  logic        count_drops;     // drops after a frame end are events
  logic        frame_unity;
  logic [9:0]  last_beat;       // W / 4 - 1
  logic [11:0] last_line;       // H - 1
  logic [4:0]  settle_count [2]; // advances since the last frame of each context ended
  logic        context_select;

  assign settled = settle_count[~context_select] == 5'(SETTLE);

  // BEAT POSITION
  logic        position_sub;
  logic [11:0] position_line;
  logic [9:0]  position_beat;
  logic [3:0]  column_phase;    // ((x - 20) mod 40) / 4
  logic        column_before;   // x < 20
  logic [6:0]  column_cell;     // fx
  logic [4:0]  column_index;    // fx mod 24
  logic        column_start;    // first beat of a window
  logic [5:0]  row_phase;       // (y - 20) mod 40
  logic        row_before;      // y < 20
  logic [5:0]  row_cell;        // fy, held at 53
  logic        line_end;
  logic        frame_end;

  assign line_end = position_beat == last_beat;
  assign frame_end = line_end & (position_line == last_line) & position_sub;

  // BEAT DECISIONS
  logic rest_valid;     // second half of a beat waiting for the lanes
  logic drop_beat;
  logic early_end;
  logic issue_beat;
  logic request_inside;
  logic request_outside;

  assign drop_beat = (state == IDLE) & head_valid & ~head_sof;
  assign request_inside = (state == IDLE) & head_valid & head_sof & settled;
  assign request_outside = (state == IDLE) & ~head_valid & (port_mode == PORT_WAIT) & settled;
  // A frame ends early on a sof taken inside, or, once its taken beats have
  // all been issued, on a sof waiting outside.
  assign early_end = (state == ACTIVE) & started
                   & ((head_valid & head_sof) | (~head_valid & ~rest_valid & (port_mode == PORT_WAIT)));
  assign issue_beat = (state == ACTIVE) & head_valid & ~(head_sof & started) & advance & ~rest_valid
                    & (~column_start | frame_unity | window_ready);
  assign head_take = drop_beat | issue_beat;

  logic frame_leave;

  assign frame_leave = (state == ACTIVE) & (early_end | (issue_beat & frame_end));

  assign frame_start = (state == REQUEST) & pass_sof_grant & ~pass_unity;
  assign frame_stop = (state == FLUSH) | frame_leave;
  assign window_take = issue_beat & column_start & ~frame_unity;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      started <= 1'b0;
      count_drops <= 1'b0;
      pass_sof_request <= 1'b0;
      pass_done <= 1'b0;
      pass_dropped <= 1'b0;
      pass_format_error <= 1'b0;
      settle_count[0] <= 5'(SETTLE);
      settle_count[1] <= 5'(SETTLE);
      context_select <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      pass_dropped <= drop_beat & count_drops;
      pass_format_error <= issue_beat & ((head_eol != line_end) | (head_sub != position_sub));

      for (int c = 0; c < 2; c++) begin
        if (frame_leave && context_select == 1'(c)) begin
          settle_count[c] <= '0;
        end else if (advance && settle_count[c] != 5'(SETTLE)) begin
          settle_count[c] <= settle_count[c] + 5'd1;
        end
      end

      case (state)
        IDLE: begin
          if (request_inside || request_outside) begin
            state <= REQUEST;
            pass_sof_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (pass_sof_grant) begin
            state <= ACTIVE;
            pass_sof_request <= 1'b0;
            started <= 1'b0;
            context_select <= ~context_select;
          end
        end
        ACTIVE: begin
          if (issue_beat) begin
            started <= 1'b1;
          end
          if (frame_leave && fetch_idle) begin
            state <= IDLE;
            count_drops <= 1'b1;
            pass_done <= 1'b1;
          end else if (frame_leave) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (fetch_idle) begin
            state <= IDLE;
            count_drops <= 1'b1;
            pass_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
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

  // READY
  if (LANES == 4) begin : gen_ready_gated
    logic       ready_space;
    logic       open_ready;      // ready_space with the sof of open_frame open
    logic [1:0] open_frame;
    logic       sof_take;
    logic       open_next;

    // Both terms are registered, so the sof term is a 2-bit compare and two
    // gates from the pins to pix_in_ready: the one path from input to output
    // ports. At most one frame index is open at a time, the granted one.
    assign pix_in_ready = (open_ready & (pix_in_frame == open_frame)) | (ready_space & ~(pix_in_valid & pix_in_sof));
    assign sof_take = pix_in_valid & pix_in_sof & pix_in_ready;
    // The taken sof arrives in the port flops a cycle later, and port_first clears only then; the flag must
    // not open again in between, or a sof of the same index right behind it would pass undecided.
    assign open_next = (port_mode == PORT_FRAME) & port_first & ~(arrived & in_sof) & (state == ACTIVE) & ~started
                     & ~sof_take & (frame_unity | window_ready);

    always_ff @(posedge clk) begin
      if (rst_early) begin
        ready_space <= 1'b0;
      end else begin
        ready_space <= ready_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_early || rst) begin
        open_ready <= 1'b0;
      end else begin
        open_ready <= ready_next & open_next;
      end
    end

    always_ff @(posedge clk) begin
      open_frame <= wait_frame;
    end

    assert property (@(posedge clk) disable iff (!checks_on || rst) sof_take |-> port_first && state == ACTIVE && !started)
      else $error("lds_pixel_in: sof taken before its frame was decided");
    assert property (@(posedge clk) disable iff (!checks_on || rst) $past(output_stalled) |-> !pix_in_ready)
      else $error("lds_pixel_in: ready high two cycles after an output stall began");
  end else begin : gen_ready_held
    always_ff @(posedge clk) begin
      if (rst_early) begin
        pix_in_ready <= 1'b0;
      end else begin
        pix_in_ready <= ready_next;
      end
    end
  end

  // FRAME SETTINGS
  // Each grant writes the context that the frame before last used. Its request
  // waits until SETTLE advances after that frame's end, when its last beat has
  // left the lane stage that reads the context. The port takes no beat of a
  // frame before the same point for the frame before it, so this wait falls
  // in front of the port and not on a sof already taken.
  always_ff @(posedge clk) begin
    if (request_inside) begin
      pass_sof_frame <= head_frame;
    end else if (request_outside) begin
      pass_sof_frame <= wait_frame;
    end
    if (state == REQUEST && pass_sof_grant) begin
      frame_unity <= pass_unity;
      last_beat <= grant_beats - 10'd1;
      last_line <= grant_height - 12'd1;
      context_norm[~context_select] <= grant_norm;
      context_unity[~context_select] <= pass_unity;
    end
  end

  // POSITION COUNTERS
  logic start_position;

  assign start_position = state == REQUEST && pass_sof_grant;

  always_ff @(posedge clk) begin
    if (start_position || (issue_beat && line_end)) begin
      position_beat <= '0;
      column_phase <= 4'd5;
      column_before <= 1'b1;
      column_cell <= '0;
      column_index <= '0;
      column_start <= 1'b1;
    end else if (issue_beat) begin
      position_beat <= position_beat + 10'd1;
      column_start <= 1'b0;
      if (column_phase == 4'd9) begin
        column_phase <= '0;
        column_before <= 1'b0;
        if (!column_before) begin
          column_cell <= column_cell + 7'd1;
          if (column_index == 5'd23) begin
            column_index <= '0;
            column_start <= 1'b1;
          end else begin
            column_index <= column_index + 5'd1;
          end
        end
      end else begin
        column_phase <= column_phase + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_position || (issue_beat && line_end && position_line == last_line)) begin
      position_sub <= start_position ? 1'b0 : 1'b1;
      position_line <= '0;
      row_phase <= 6'd20;
      row_before <= 1'b1;
      row_cell <= '0;
    end else if (issue_beat && line_end) begin
      position_line <= position_line + 12'd1;
      if (row_phase == 6'd39) begin
        row_phase <= '0;
        row_before <= 1'b0;
        if (!row_before && row_cell != 6'd53) begin
          row_cell <= row_cell + 6'd1;
        end
      end else begin
        row_phase <= row_phase + 6'd1;
      end
    end
  end

  // PIXEL WEIGHTS
  logic       column_clamp;
  logic [5:0] beat_weight_x [4];
  logic [5:0] beat_weight_y;

  assign column_clamp = ~column_before & (column_cell == 7'd95);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      beat_weight_x[p] = (column_before | column_clamp) ? 6'd0 : weight_table[6'({column_phase, 2'b00}) + 6'(p)];
    end
    beat_weight_y = (row_before | (row_cell == 6'd53)) ? 6'd0 : weight_table[row_phase];
  end

  // LANE FEED
  // Lane k takes pixel k, and with fewer than four lanes pixel LANES + k one
  // advance later (the rest of the beat).
  logic feed_clk;

  lds_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  logic                issue_any;       // a beat or the rest of one goes to the lanes
  logic [LANES-1:0]    issue_valid;
  logic [LANES*36-1:0] issue_pixel;
  logic [LANES*6-1:0]  issue_weight_x;
  logic [LANES*6-1:0]  beat_lane_weight_x;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_lane_weight_x[6*k +: 6] = beat_weight_x[k];
    end
  end

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= issue_any ? issue_valid : '0;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (issue_any) begin
      feed_pixel <= issue_pixel;
      feed_weight_x <= issue_weight_x;
    end
    if (issue_beat) begin
      feed_column <= column_index;
      feed_clamp <= column_clamp;
      feed_weight_y <= beat_weight_y;
      feed_context <= context_select;
      feed_sof <= head_sof;
      feed_eol <= head_eol;
      feed_sub <= head_sub;
      feed_frame <= head_frame;
    end
  end

  if (LANES < 4) begin : gen_rest
    logic [LANES-1:0]    rest_lane_valid;
    logic [LANES*36-1:0] rest_pixel;
    logic [LANES*6-1:0]  rest_weight_x;
    logic                issue_rest;

    assign issue_rest = rest_valid & advance;

    always_ff @(posedge clk) begin
      if (rst) begin
        rest_valid <= 1'b0;
      end else if (issue_beat) begin
        rest_valid <= 1'b1;
      end else if (issue_rest) begin
        rest_valid <= 1'b0;
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : gen_lane
      if (LANES + k < 4) begin : gen_pixel
        assign rest_lane_valid[k] = 1'b1;
        always_ff @(posedge clk) begin
          if (issue_beat) begin
            rest_pixel[36*k +: 36] <= head_data[36*(LANES+k) +: 36];
            rest_weight_x[6*k +: 6] <= beat_weight_x[LANES+k];
          end
        end
      end else begin : gen_empty
        assign rest_lane_valid[k] = 1'b0;
        assign rest_pixel[36*k +: 36] = '0;
        assign rest_weight_x[6*k +: 6] = '0;
      end
    end

    assign issue_any = issue_beat | issue_rest;
    assign issue_valid = issue_rest ? rest_lane_valid : '1;
    assign issue_pixel = issue_rest ? rest_pixel : head_data[LANES*36-1:0];
    assign issue_weight_x = issue_rest ? rest_weight_x : beat_lane_weight_x;

    always_ff @(posedge feed_clk) begin
      if (issue_any) begin
        feed_phase <= issue_rest;
      end
    end
  end else begin : gen_whole
    assign rest_valid = 1'b0;
    assign issue_any = issue_beat;
    assign issue_valid = '1;
    assign issue_pixel = head_data;
    assign issue_weight_x = beat_lane_weight_x;
    assign feed_phase = 1'b0;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!checks_on || rst) (state == REQUEST && pass_sof_grant) |-> pass_frame == pass_sof_frame)
    else $error("lds_pixel_in: grant for another frame index");
  assert property (@(posedge clk) disable iff (!checks_on || rst) pass_sof_grant |-> state == REQUEST)
    else $error("lds_pixel_in: grant without a request");
  assert property (@(posedge clk) disable iff (!checks_on || rst) arrived |-> skid_count != 2'd2 || head_take)
    else $error("lds_pixel_in: skid buffer overflow");
  assert property (@(posedge clk) disable iff (!checks_on || rst) (port_mode == PORT_FRAME && arrived && !port_loading) |-> port_left != '0)
    else $error("lds_pixel_in: beat taken past the frame count");
  assert property (@(posedge clk) disable iff (!checks_on || rst) (port_mode == PORT_WAIT || port_mode == PORT_HOLD) |-> !ready_next)
    else $error("lds_pixel_in: ready raised for a sof without its grant");

endmodule
