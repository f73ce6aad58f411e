// Field windows of the current row pair and the point select of each beat.
module lds_field_fetch #(
  parameter int PAYLOAD_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // FRAME
  input  logic                    frame_start,
  input  logic [11:0]             frame_width,
  input  logic [11:0]             frame_height,
  input  logic                    frame_stop,
  output logic                    fetch_idle,

  // WINDOWS
  input  logic                    window_take,
  output logic                    window_ready,

  // FIELD BANKS, INDEX 6 G + K
  output logic [11:0]             field_req,
  output logic [95:0]             field_addr,
  input  logic [767:0]            field_rdata,

  // BEATS
  input  logic                    advance,
  input  logic [4:0]              select_column,   // fx within the window
  input  logic                    select_clamp,    // fx = 95, so fx1 = fx
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic [15:0]             point_00,
  output logic [15:0]             point_01,
  output logic [15:0]             point_10,
  output logic [15:0]             point_11,
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  // LOAD POSITION
  // The loads run one window ahead of the beats: subframe, line, row fy and window.
  logic        active;
  logic        load_done;
  logic [1:0]  last_window;
  logic [11:0] last_line;
  logic        load_sub;
  logic [11:0] load_line;
  logic [5:0]  load_row;
  logic [5:0]  load_row_phase;   // (y - 20) mod 40
  logic        load_row_before;  // y < 20
  logic [1:0]  load_window;
  logic        loading;
  logic        load_start;

  // The first load starts on the grant. Between frames the load position
  // rests at the frame origin, so the first window needs no setup cycle, and
  // the first load moves on to window 1 or, with one window a line, to line 1
  // (a frame has 16 lines or more). No load starts once the frame stops, so the
  // banks are free when no load runs.
  logic [1:0]  width_windows;

  assign load_start = (active & ~frame_stop & ~load_done & ~loading & ~window_ready) | frame_start;
  assign fetch_idle = ~loading & (~active | load_done | frame_stop);

  // Windows 1 to 3 open at x = 980, 1940 and 2900.
  always_comb begin
    if (frame_width <= 12'd980) begin
      width_windows = 2'd0;
    end else if (frame_width <= 12'd1940) begin
      width_windows = 2'd1;
    end else if (frame_width <= 12'd2900) begin
      width_windows = 2'd2;
    end else begin
      width_windows = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      load_done <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
      load_done <= 1'b0;
    end else begin
      if (frame_stop) begin
        active <= 1'b0;
      end
      if (load_start && load_window == last_window && load_line == last_line && load_sub) begin
        load_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_window <= width_windows;
      last_line <= frame_height - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_stop) begin
      load_sub <= 1'b0;
      load_line <= '0;
      load_row <= '0;
      load_row_phase <= 6'd20;
      load_row_before <= 1'b1;
      load_window <= '0;
    end else if (frame_start) begin
      if (width_windows != 2'd0) begin
        load_window <= 2'd1;
      end else begin
        load_line <= 12'd1;
        load_row_phase <= 6'd21;
      end
    end else if (load_start) begin
      if (load_window != last_window) begin
        load_window <= load_window + 2'd1;
      end else begin
        load_window <= '0;
        if (load_line == last_line) begin
          load_sub <= 1'b1;
          load_line <= '0;
          load_row <= '0;
          load_row_phase <= 6'd20;
          load_row_before <= 1'b1;
        end else begin
          load_line <= load_line + 12'd1;
          if (load_row_phase == 6'd39) begin
            load_row_phase <= '0;
            load_row_before <= 1'b0;
            if (!load_row_before && load_row != 6'd53) begin
              load_row <= load_row + 6'd1;
            end
          end else begin
            load_row_phase <= load_row_phase + 6'd1;
          end
        end
      end
    end
  end

  // BANK REQUESTS
  // Word (27 s + fy / 2) x 4 + w holds the window in both groups. An odd fy below
  // 53 takes its lower row from the next even row. Row 53 pairs with row 52,
  // which its zero weight never uses.
  logic [7:0] base_addr;
  logic [7:0] even_addr;
  logic       lower_from_next;

  assign base_addr = (load_sub ? 8'd108 : 8'd0) + {1'b0, load_row[5:1], 2'b00} + {6'd0, load_window};
  assign lower_from_next = load_row[0] & (load_row != 6'd53);
  assign even_addr = base_addr + (lower_from_next ? 8'd4 : 8'd0);

  logic [4:0] load_pipe;       // cycles since the load started
  logic       load_extra;      // the window has a 25th point to read
  logic       load_target;     // buffer being loaded
  logic       load_top;        // fy odd: upper row in group 1
  logic       current;         // buffer of the beats' window

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pipe <= '0;
      loading <= 1'b0;
      field_req <= '0;
    end else begin
      load_pipe <= {load_pipe[3:0], load_start};
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_pipe[4]) begin
        loading <= 1'b0;
      end
      if (load_start) begin
        field_req <= '1;
      end else if (load_pipe[0] && load_extra) begin
        field_req <= 12'b000001_000001;
      end else begin
        field_req <= '0;
      end
    end
  end

  // The second request reads bank 0 of the following window in both groups.
  always_ff @(posedge clk) begin
    if (load_start) begin
      load_extra <= load_window != 2'd3;
      load_target <= ~current;
      load_top <= load_row[0];
      for (int k = 0; k < 6; k++) begin
        field_addr[8*k +: 8] <= even_addr;
        field_addr[8*(6+k) +: 8] <= base_addr;
      end
    end else if (load_pipe[0]) begin
      field_addr[7:0] <= field_addr[7:0] + 8'd1;
      field_addr[55:48] <= field_addr[55:48] + 8'd1;
    end
  end

  // WINDOW BUFFERS
  // Data requested in cycle t is loaded at the end of cycle t + 3, so a beat that
  // takes the window from cycle t + 3 on selects from the loaded buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (window_take) begin
        current <= ~current;
      end
      if (frame_start || window_take) begin
        window_ready <= 1'b0;
      end else if (load_pipe[2]) begin
        window_ready <= 1'b1;
      end
    end
  end

  logic [63:0] window_word [2][2][6];   // buffer, group, bank
  logic [15:0] window_next [2][2];      // first point of the following window
  logic        window_top [2];

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic        word_clk;
    logic        next_clk;
    logic [63:0] word [2][6];
    logic [15:0] next [2];
    logic        top;

    lds_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((load_pipe[3] & (load_target == 1'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    lds_clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((load_pipe[4] & load_extra & (load_target == 1'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 6; k++) begin
          word[g][k] <= field_rdata[64*(6*g+k) +: 64];
        end
      end
      top <= load_top;
    end

    always_ff @(posedge next_clk) begin
      for (int g = 0; g < 2; g++) begin
        next[g] <= field_rdata[64*(6*g) +: 16];
      end
    end

    assign window_word[b] = word;
    assign window_next[b] = next;
    assign window_top[b] = top;
  end

  // POINT SELECT
  logic select_clk;

  lds_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // First stage: the word of fx and the point after that word, per group.
  logic [2:0]  column_word;
  logic [63:0] word_pick [2];
  logic [15:0] next_pick [2];

  assign column_word = select_column[4:2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      word_pick[g] = '0;
      next_pick[g] = window_next[current][g];
      for (int k = 0; k < 6; k++) begin
        if (column_word == 3'(k)) begin
          word_pick[g] = window_word[current][g][k];
        end
        if (column_word == 3'(k) && k < 5) begin
          next_pick[g] = window_word[current][g][(k+1) % 6][15:0];
        end
      end
    end
  end

  logic [63:0]             pick_word [2];
  logic [15:0]             pick_next [2];
  logic [1:0]              pick_point;
  logic                    pick_clamp;
  logic                    pick_top;
  logic [PAYLOAD_BITS-1:0] pick_payload;

  always_ff @(posedge select_clk) begin
    pick_word <= word_pick;
    pick_next <= next_pick;
    pick_point <= select_column[1:0];
    pick_clamp <= select_clamp;
    pick_top <= window_top[current];
    pick_payload <= payload_in;
  end

  // Second stage: points fx and fx1 of each group, then the rows in fy order.
  logic [1:0]  pick_following;
  logic [15:0] point_at [2];
  logic [15:0] point_after [2];

  assign pick_following = pick_point + 2'd1;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      point_at[g] = pick_word[g][16*pick_point +: 16];
      if (pick_clamp) begin
        point_after[g] = point_at[g];
      end else if (pick_point == 2'd3) begin
        point_after[g] = pick_next[g];
      end else begin
        point_after[g] = pick_word[g][16*pick_following +: 16];
      end
    end
  end

  always_ff @(posedge select_clk) begin
    point_00 <= pick_top ? point_at[1] : point_at[0];
    point_01 <= pick_top ? point_after[1] : point_after[0];
    point_10 <= pick_top ? point_at[0] : point_at[1];
    point_11 <= pick_top ? point_after[0] : point_after[1];
    payload_out <= pick_payload;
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
  assert property (@(posedge clk) disable iff (!checks_on || rst) window_take |-> window_ready)
    else $error("lds_field_fetch: window taken before it was loaded");
  assert property (@(posedge clk) disable iff (!checks_on || rst) frame_start |-> fetch_idle)
    else $error("lds_field_fetch: frame started while a load is in flight");

endmodule
