// Lane pixels packed back into beats, the output buffer and the pipeline advance.
module lds_pixel_out #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // LANES
  input  logic [LANES*36-1:0] lane_pixel,
  input  logic [LANES-1:0]    lane_valid,
  input  logic                beat_phase,
  input  logic                beat_sof,
  input  logic                beat_eol,
  input  logic                beat_sub,
  input  logic [1:0]          beat_frame,
  output logic                advance,
  output logic                output_stalled,  // pix_out_valid high and pix_out_ready low at the last edge

  // PIXEL OUTPUT PORT
  output logic                pix_out_valid,
  input  logic                pix_out_ready,
  output logic [143:0]        pix_out_data,
  output logic                pix_out_sof,
  output logic                pix_out_eol,
  output logic                pix_out_sub,
  output logic [1:0]          pix_out_frame
);

  localparam int DEPTH = 3;
  localparam int BEAT_BITS = 149;     // {frame, sub, eol, sof, data}

  // BEAT ASSEMBLY
  // With fewer than four lanes the first pixels of a beat wait one advance for the rest.
  logic [143:0] beat_data;
  logic         beat_push;

  if (LANES == 4) begin : gen_whole
    assign beat_data = lane_pixel;
    assign beat_push = advance & lane_valid[0];
  end else begin : gen_halves
    logic [LANES*36-1:0] first_pixels;

    always_ff @(posedge clk) begin
      if (advance && lane_valid[0] && !beat_phase) begin
        first_pixels <= lane_pixel;
      end
    end

    assign beat_data = {lane_pixel[(4-LANES)*36-1:0], first_pixels};
    assign beat_push = advance & lane_valid[0] & beat_phase;
  end

  // OUTPUT BUFFER
  // Advance is set from the count and the push alone, so the port's ready
  // reaches no pipeline stage. Three entries keep one beat per cycle.
  logic [BEAT_BITS-1:0] buffer_beat [DEPTH];
  logic [1:0]           buffer_count;
  logic [1:0]           buffer_read;
  logic [1:0]           buffer_write;
  logic                 buffer_pop;
  logic                 out_take;
  logic [BEAT_BITS-1:0] buffer_head;

  always_comb begin
    case (buffer_read)
      2'd0: buffer_head = buffer_beat[0];
      2'd1: buffer_head = buffer_beat[1];
      default: buffer_head = buffer_beat[2];
    endcase
  end

  assign out_take = ~pix_out_valid | pix_out_ready;
  assign buffer_pop = out_take & (buffer_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      advance <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, beat_push} - {1'b0, buffer_pop};
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'(DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      if (beat_push) begin
        buffer_write <= (buffer_write == 2'(DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      advance <= {1'b0, buffer_count} + {2'b0, beat_push} < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (beat_push && buffer_write == 2'(e)) begin
        buffer_beat[e] <= {beat_frame, beat_sub, beat_eol, beat_sof, beat_data};
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_sub <= 1'b0;
      pix_out_frame <= '0;
    end else if (out_take) begin
      pix_out_valid <= buffer_count != 2'd0;
      if (buffer_count != 2'd0) begin
        {pix_out_frame, pix_out_sub, pix_out_eol, pix_out_sof} <= buffer_head[148:144];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      pix_out_data <= buffer_head[143:0];
    end
  end

  // STALL FLAG
  // At four lanes the input port lowers its ready on this flag, so that a stall takes beats on its first two
  // edges at most. Advance alone shows the stall a cycle later, once the output buffer is full. The flag is
  // built only at four lanes, since the released part must keep its netlist.
  if (LANES == 4) begin : gen_stall_flag
    always_ff @(posedge clk) begin
      if (rst) begin
        output_stalled <= 1'b0;
      end else begin
        output_stalled <= pix_out_valid & ~pix_out_ready;
      end
    end
  end else begin : gen_stall_none
    assign output_stalled = 1'b0;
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
  assert property (@(posedge clk) disable iff (!checks_on || rst) beat_push |-> buffer_count != 2'(DEPTH) || buffer_pop)
    else $error("lds_pixel_out: output buffer overflow");
  assert property (@(posedge clk) disable iff (!checks_on || rst) advance |-> lane_valid[LANES-1:1] == '0 || lane_valid[0])
    else $error("lds_pixel_out: lane pixel without its beat");
  assert property (@(posedge clk) disable iff (!checks_on || rst) (advance && lane_valid[0]) |-> LANES < 4 || !beat_phase)
    else $error("lds_pixel_out: second beat half with four lanes");

endmodule
