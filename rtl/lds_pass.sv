// Pixel pass: input port, field fetch, compensation lanes and output port.
module lds_pass
  import lds_pkg::*;
#(
  parameter int LANES = GRADE_LANES
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        scan_en,
  input  logic [PASS_SCAN_CHAINS-1:0] scan_in,
  output logic [PASS_SCAN_CHAINS-1:0] scan_out,

  // PIXEL INPUT
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [143:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_sub,
  input  logic [1:0]   pix_in_frame,

  // PIXEL OUTPUT
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [143:0] pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_sub,
  output logic [1:0]   pix_out_frame,

  // SEQUENCER
  output logic         pass_sof_request,
  output logic [1:0]   pass_sof_frame,
  input  logic         pass_sof_grant,
  input  logic         pass_unity,
  input  cfg_t         pass_cfg,
  input  logic [1:0]   pass_frame,
  output logic         pass_done,
  output logic         pass_dropped,
  output logic         pass_format_error,

  // FIELD BANKS, INDEX 6 G + K
  output logic [11:0]  field_req,
  output logic [95:0]  field_addr,
  input  logic [767:0] field_rdata
);

  // The lanes read the frame context 14 advances after the last beat of a frame
  // is issued. A context is written again only SETTLE advances after that.
  localparam int SETTLE = 16;
  localparam int HALVES = (LANES < 4) ? 1 : 0;  // beats go to the lanes in two halves
  localparam int LANE_BITS = 43;                // {valid, weight_x, pixel}
  localparam int BEAT_BITS = 12 + HALVES;       // {frame, sub, eol, sof, phase, context, weight_y}
  localparam int PAYLOAD_BITS = LANES * LANE_BITS + BEAT_BITS;
  localparam int TAG_BITS = 6 + HALVES;         // {frame, sub, eol, sof, phase, valid}

  logic cfg_unused;
  logic scan_in_unused;

  assign cfg_unused = ^{pass_cfg.iterations, pass_cfg.step, pass_cfg.zone_limit, pass_cfg.total_limit};

  // SCAN
  // The chains of a hardened pass are stitched in its flow, which replaces these ties.
  assign scan_in_unused = ^scan_in;
  assign scan_out = '0;

  // PIXEL INPUT
  logic                advance;
  logic                output_stalled;
  logic                frame_start;
  logic                frame_stop;
  logic                fetch_idle;
  logic                window_take;
  logic                window_ready;
  logic [LANES-1:0]    feed_valid;
  logic [LANES*36-1:0] feed_pixel;
  logic [LANES*6-1:0]  feed_weight_x;
  logic [4:0]          feed_column;
  logic                feed_clamp;
  logic [5:0]          feed_weight_y;
  logic                feed_context;
  logic                feed_phase;
  logic                feed_sof;
  logic                feed_eol;
  logic                feed_sub;
  logic [1:0]          feed_frame;
  logic [1:0][15:0]    context_norm;
  logic [1:0]          context_unity;

  lds_pixel_in #(
    .LANES  (LANES),
    .SETTLE (SETTLE)
  ) u_pixel_in (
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
    .pass_sof_request  (pass_sof_request),
    .pass_sof_frame    (pass_sof_frame),
    .pass_sof_grant    (pass_sof_grant),
    .pass_unity        (pass_unity),
    .grant_beats       (pass_cfg.width[11:2]),
    .grant_height      (pass_cfg.height),
    .grant_norm        (pass_cfg.field_norm),
    .pass_frame        (pass_frame),
    .pass_done         (pass_done),
    .pass_dropped      (pass_dropped),
    .pass_format_error (pass_format_error),
    .frame_start       (frame_start),
    .frame_stop        (frame_stop),
    .fetch_idle        (fetch_idle),
    .window_take       (window_take),
    .window_ready      (window_ready),
    .advance           (advance),
    .output_stalled    (output_stalled),
    .feed_valid        (feed_valid),
    .feed_pixel        (feed_pixel),
    .feed_weight_x     (feed_weight_x),
    .feed_column       (feed_column),
    .feed_clamp        (feed_clamp),
    .feed_weight_y     (feed_weight_y),
    .feed_context      (feed_context),
    .feed_phase        (feed_phase),
    .feed_sof          (feed_sof),
    .feed_eol          (feed_eol),
    .feed_sub          (feed_sub),
    .feed_frame        (feed_frame),
    .context_norm      (context_norm),
    .context_unity     (context_unity)
  );

  // FIELD FETCH
  logic [PAYLOAD_BITS-1:0] feed_payload;
  logic [PAYLOAD_BITS-1:0] lane_payload;
  logic [15:0]             point_00;
  logic [15:0]             point_01;
  logic [15:0]             point_10;
  logic [15:0]             point_11;

  logic [LANES*LANE_BITS-1:0] feed_lanes;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      feed_lanes[LANE_BITS*k +: LANE_BITS] = {feed_valid[k], feed_weight_x[6*k +: 6], feed_pixel[36*k +: 36]};
    end
  end

  if (HALVES != 0) begin : gen_feed_halves
    assign feed_payload = {feed_frame, feed_sub, feed_eol, feed_sof, feed_phase, feed_context, feed_weight_y, feed_lanes};
  end else begin : gen_feed_whole
    logic phase_unused;

    assign phase_unused = feed_phase;
    assign feed_payload = {feed_frame, feed_sub, feed_eol, feed_sof, feed_context, feed_weight_y, feed_lanes};
  end

  lds_field_fetch #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_field_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_width   (pass_cfg.width),
    .frame_height  (pass_cfg.height),
    .frame_stop    (frame_stop),
    .fetch_idle    (fetch_idle),
    .window_take   (window_take),
    .window_ready  (window_ready),
    .field_req     (field_req),
    .field_addr    (field_addr),
    .field_rdata   (field_rdata),
    .advance       (advance),
    .select_column (feed_column),
    .select_clamp  (feed_clamp),
    .payload_in    (feed_payload),
    .point_00      (point_00),
    .point_01      (point_01),
    .point_10      (point_10),
    .point_11      (point_11),
    .payload_out   (lane_payload)
  );

  // LANES
  logic [5:0]          lane_weight_y;
  logic                lane_context;
  logic [TAG_BITS-1:0] beat_tag_in;
  logic [TAG_BITS-1:0] beat_tag_out;
  logic [LANES*36-1:0] lane_pixel;
  logic [LANES-1:0]    lane_valid;
  logic                beat_phase;

  assign {beat_tag_in[TAG_BITS-1:1], lane_context, lane_weight_y} = lane_payload[PAYLOAD_BITS-1 -: BEAT_BITS];
  assign beat_phase = (HALVES != 0) ? beat_tag_out[1] : 1'b0;
  assign beat_tag_in[0] = lane_payload[LANE_BITS-1];
  assign lane_valid[0] = beat_tag_out[0];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int LANE_TAG_BITS = (k == 0) ? TAG_BITS : 1;

    logic [LANE_TAG_BITS-1:0] tag_in;
    logic [LANE_TAG_BITS-1:0] tag_out;

    if (k == 0) begin : gen_beat_tag
      assign tag_in = beat_tag_in;
      assign beat_tag_out = tag_out;
    end else begin : gen_valid_tag
      assign tag_in = lane_payload[LANE_BITS*k + LANE_BITS - 1];
      assign lane_valid[k] = tag_out[0];
    end

    lds_lane #(
      .TAG_BITS (LANE_TAG_BITS)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .point_00      (point_00),
      .point_01      (point_01),
      .point_10      (point_10),
      .point_11      (point_11),
      .weight_x      (lane_payload[LANE_BITS*k + 36 +: 6]),
      .weight_y      (lane_weight_y),
      .pixel_in      (lane_payload[LANE_BITS*k +: 36]),
      .context_select (lane_context),
      .context_norm  (context_norm),
      .context_unity (context_unity),
      .tag_in        (tag_in),
      .pixel_out     (lane_pixel[36*k +: 36]),
      .tag_out       (tag_out)
    );
  end

  // PIXEL OUTPUT
  lds_pixel_out #(
    .LANES (LANES)
  ) u_pixel_out (
    .clk           (clk),
    .rst           (rst),
    .lane_pixel    (lane_pixel),
    .lane_valid    (lane_valid),
    .beat_phase    (beat_phase),
    .beat_sof      (beat_tag_out[1+HALVES]),
    .beat_eol      (beat_tag_out[2+HALVES]),
    .beat_sub      (beat_tag_out[3+HALVES]),
    .beat_frame    (beat_tag_out[5+HALVES:4+HALVES]),
    .advance       (advance),
    .output_stalled (output_stalled),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_sub   (pix_out_sub),
    .pix_out_frame (pix_out_frame)
  );

endmodule
