// Compensation lane: field interpolation, reciprocal gain and RGB scaling of one pixel per cycle.
module lds_lane #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                advance,

  // FIELD POINTS AND WEIGHTS
  input  logic [15:0]         point_00,       // f[fy][fx]
  input  logic [15:0]         point_01,       // f[fy][fx1]
  input  logic [15:0]         point_10,       // f[fy1][fx]
  input  logic [15:0]         point_11,       // f[fy1][fx1]
  input  logic [5:0]          weight_x,
  input  logic [5:0]          weight_y,

  // PIXEL
  input  logic [35:0]         pixel_in,
  input  logic                context_select,
  input  logic [1:0][15:0]    context_norm,
  input  logic [1:0]          context_unity,
  input  logic [TAG_BITS-1:0] tag_in,         // bit 0 is the pixel's valid
  output logic [35:0]         pixel_out,
  output logic [TAG_BITS-1:0] tag_out
);

  localparam int STAGES = 17;
  localparam int COLOUR_STAGE = 14;   // stage of the colour products, the last to read the pixel
  localparam int CONTEXT_STAGE = 10;  // stage that resolves the frame context

  // RECIPROCAL TABLE
  function automatic logic [14:0] reciprocal_seed(input int index);
    longint divisor;
    divisor = 64'd32768 + 64'd512 * longint'(index) + 64'd256;
    return 15'(((64'd1 << 31) / divisor + 64'd1) >> 1);
  endfunction

  logic [14:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : gen_seed
    assign seed_table[i] = reciprocal_seed(i);
  end

  // CLOCK GATE
  // The lane clock runs while the pipeline advances and a pixel is in flight.
  logic [STAGES-1:0] valid_pipe;
  logic              lane_busy;
  logic              lane_clk;

  assign lane_busy = tag_in[0] | (|valid_pipe);

  lds_clock_gate u_gate (
    .clk         (clk),
    .enable      ((advance & lane_busy) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // TAG PIPELINE
  logic [TAG_BITS-1:0] tag_pipe [STAGES];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      tag_pipe[0] <= tag_in;
      for (int s = 1; s < STAGES; s++) begin
        tag_pipe[s] <= tag_pipe[s-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      valid_pipe[s] = tag_pipe[s][0];
    end
  end

  assign tag_out = tag_pipe[STAGES-1];

  // PIXEL AND CONTEXT PIPELINES
  logic [35:0] pixel_pipe [COLOUR_STAGE];
  logic        context_pipe [CONTEXT_STAGE];

  always_ff @(posedge lane_clk) begin
    pixel_pipe[0] <= pixel_in;
    for (int s = 1; s < COLOUR_STAGE; s++) begin
      pixel_pipe[s] <= pixel_pipe[s-1];
    end
    context_pipe[0] <= context_select;
    for (int s = 1; s < CONTEXT_STAGE; s++) begin
      context_pipe[s] <= context_pipe[s-1];
    end
  end

  // STAGE 0: INPUT REGISTERS
  // Horizontally h = 64 f0 + wx (f1 - f0), which equals f0 (64 - wx) + f1 wx.
  logic [15:0] in_base_upper;          // f[fy][fx]
  logic [15:0] in_base_lower;          // f[fy1][fx]
  logic [16:0] in_slope_upper;         // f[fy][fx1] - f[fy][fx], two's complement
  logic [16:0] in_slope_lower;
  logic [5:0]  in_weight_x;
  logic [5:0]  in_weight_y;
  logic [6:0]  in_rest_y;              // 64 - wy

  always_ff @(posedge lane_clk) begin
    in_base_upper <= point_00;
    in_base_lower <= point_10;
    in_slope_upper <= {1'b0, point_01} - {1'b0, point_00};
    in_slope_lower <= {1'b0, point_11} - {1'b0, point_10};
    in_weight_x <= weight_x;
    in_weight_y <= weight_y;
    in_rest_y <= 7'd64 - {1'b0, weight_y};
  end

  // STAGE 1: HORIZONTAL PRODUCTS
  // Products of the sign-extended slope wrap at 20 bits; the sums below are exact.
  logic signed [16:0] slope_upper;
  logic signed [16:0] slope_lower;
  logic signed [19:0] upper_low;
  logic signed [19:0] upper_high;
  logic signed [19:0] lower_low;
  logic signed [19:0] lower_high;
  logic [15:0]        h_base_upper;
  logic [15:0]        h_base_lower;
  logic [5:0]         h_weight_y;
  logic [6:0]         h_rest_y;

  assign slope_upper = in_slope_upper;
  assign slope_lower = in_slope_lower;

  always_ff @(posedge lane_clk) begin
    upper_low <= 20'(slope_upper) * 20'(in_weight_x[2:0]);
    upper_high <= 20'(slope_upper) * 20'(in_weight_x[5:3]);
    lower_low <= 20'(slope_lower) * 20'(in_weight_x[2:0]);
    lower_high <= 20'(slope_lower) * 20'(in_weight_x[5:3]);
    h_base_upper <= in_base_upper;
    h_base_lower <= in_base_lower;
    h_weight_y <= in_weight_y;
    h_rest_y <= in_rest_y;
  end

  // STAGE 2: HORIZONTAL SUMS
  logic [21:0] row_upper;      // h0
  logic [21:0] row_lower;      // h1
  logic [5:0]  v_weight_y;
  logic [6:0]  v_rest_y;

  always_ff @(posedge lane_clk) begin
    row_upper <= {h_base_upper, 6'd0} + 22'(upper_low) + 22'({upper_high, 3'd0});
    row_lower <= {h_base_lower, 6'd0} + 22'(lower_low) + 22'({lower_high, 3'd0});
    v_weight_y <= h_weight_y;
    v_rest_y <= h_rest_y;
  end

  // STAGE 3: VERTICAL PRODUCTS
  logic [24:0] vertical_upper_low;
  logic [24:0] vertical_upper_high;
  logic [24:0] vertical_lower_low;
  logic [24:0] vertical_lower_high;

  always_ff @(posedge lane_clk) begin
    vertical_upper_low <= 25'(row_upper) * 25'(v_rest_y[2:0]);
    vertical_upper_high <= 25'(row_upper) * 25'(v_rest_y[6:3]);
    vertical_lower_low <= 25'(row_lower) * 25'(v_weight_y[2:0]);
    vertical_lower_high <= 25'(row_lower) * 25'(v_weight_y[5:3]);
  end

  // STAGE 4: FIELD LEVEL
  logic [15:0] level;

  always_ff @(posedge lane_clk) begin
    level <= 16'((28'(vertical_upper_low) + {vertical_upper_high, 3'd0} + 28'(vertical_lower_low)
                  + {vertical_lower_high, 3'd0} + 28'd2048) >> 12);
  end

  // STAGE 5: NORMALIZE
  logic [3:0]  level_exponent;
  logic [15:0] level_mantissa;

  always_comb begin
    level_exponent = '0;
    for (int b = 1; b < 16; b++) begin
      if (level[b]) begin
        level_exponent = 4'(b);
      end
    end
  end

  logic [15:0] norm_mantissa;
  logic [3:0]  norm_exponent;
  logic        norm_zero;

  assign level_mantissa = level << (4'd15 - level_exponent);

  always_ff @(posedge lane_clk) begin
    norm_mantissa <= level_mantissa;
    norm_exponent <= level_exponent;
    norm_zero <= level == '0;
  end

  // STAGE 6: TABLE
  logic [14:0] seed;
  logic [15:0] seed_mantissa;
  logic [3:0]  seed_exponent;
  logic        seed_zero;

  always_ff @(posedge lane_clk) begin
    seed <= seed_table[norm_mantissa[14:9]];
    seed_mantissa <= norm_mantissa;
    seed_exponent <= norm_exponent;
    seed_zero <= norm_zero;
  end

  // STAGE 7: NEWTON PRODUCT PARTS
  logic [20:0] newton_part [3];  // m y0[5k+4:5k]
  logic [14:0] newton_seed;
  logic [3:0]  newton_exponent;
  logic        newton_zero;

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 3; k++) begin
      newton_part[k] <= 21'(seed_mantissa) * 21'(seed[5*k +: 5]);
    end
    newton_seed <= seed;
    newton_exponent <= seed_exponent;
    newton_zero <= seed_zero;
  end

  // STAGE 8: NEWTON ERROR
  // d = 2^31 - m y0 lies between 2^30 and 2^31 for every nonzero level.
  logic [15:0] error;          // d >> 15
  logic [14:0] error_seed;
  logic [3:0]  error_exponent;
  logic        error_zero;

  always_ff @(posedge lane_clk) begin
    error <= 16'((32'h8000_0000 - (32'(newton_part[0]) + {6'd0, newton_part[1], 5'd0} + {1'b0, newton_part[2], 10'd0})) >> 15);
    error_seed <= newton_seed;
    error_exponent <= newton_exponent;
    error_zero <= newton_zero;
  end

  // STAGE 9: CORRECTION PARTS
  logic [20:0] correction_part [3];  // d y0[5k+4:5k] >> 15 before the shift
  logic [3:0]  correction_exponent;
  logic        correction_zero;

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 3; k++) begin
      correction_part[k] <= 21'(error) * 21'(error_seed[5*k +: 5]);
    end
    correction_exponent <= error_exponent;
    correction_zero <= error_zero;
  end

  // STAGE 10: RECIPROCAL AND FRAME CONTEXT
  logic [14:0] reciprocal;     // y1
  logic [15:0] frame_norm;
  logic        frame_unity;
  logic [3:0]  reciprocal_exponent;
  logic        reciprocal_zero;

  always_ff @(posedge lane_clk) begin
    reciprocal <= 15'((31'(correction_part[0]) + {5'd0, correction_part[1], 5'd0} + {correction_part[2], 10'd0}) >> 15);
    frame_norm <= context_norm[context_pipe[CONTEXT_STAGE-1]];
    frame_unity <= context_unity[context_pipe[CONTEXT_STAGE-1]];
    reciprocal_exponent <= correction_exponent;
    reciprocal_zero <= correction_zero;
  end

  // STAGE 11: GAIN PARTS
  logic [20:0] gain_part [3];  // FIELD_NORM y1[5k+4:5k]
  logic [3:0]  gain_exponent;
  logic        gain_zero;
  logic        gain_unity;

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 3; k++) begin
      gain_part[k] <= 21'(frame_norm) * 21'(reciprocal[5*k +: 5]);
    end
    gain_exponent <= reciprocal_exponent;
    gain_zero <= reciprocal_zero;
    gain_unity <= frame_unity;
  end

  // STAGE 12: GAIN PRODUCT
  logic [30:0] gain_product;
  logic [3:0]  product_exponent;
  logic        product_zero;
  logic        product_unity;

  always_ff @(posedge lane_clk) begin
    gain_product <= 31'(gain_part[0]) + {5'd0, gain_part[1], 5'd0} + {gain_part[2], 10'd0};
    product_exponent <= gain_exponent;
    product_zero <= gain_zero;
    product_unity <= gain_unity;
  end

  // STAGE 13: GAIN
  // One copy per colour keeps the fan-out of the next stage's operands low.
  logic [30:0] gain_shifted;
  logic [15:0] gain_limited;
  logic [15:0] gain [3];

  assign gain_shifted = gain_product >> (5'd3 + 5'(product_exponent));
  assign gain_limited = (|gain_shifted[30:16]) ? 16'hffff : gain_shifted[15:0];

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (product_unity) begin
        gain[c] <= 16'd4096;
      end else if (product_zero) begin
        gain[c] <= 16'hffff;
      end else begin
        gain[c] <= gain_limited;
      end
    end
  end

  // STAGE 14: COLOUR PRODUCT PARTS
  logic [21:0] colour_low [3];     // G C[5:0]
  logic [21:0] colour_high [3];    // G C[11:6]

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < 3; c++) begin
      colour_low[c] <= 22'(gain[c]) * 22'(pixel_pipe[COLOUR_STAGE-1][12*c +: 6]);
      colour_high[c] <= 22'(gain[c]) * 22'(pixel_pipe[COLOUR_STAGE-1][12*c+6 +: 6]);
    end
  end

  // STAGE 15: ROUNDED COLOURS
  logic [15:0] colour_scaled [3];

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < 3; c++) begin
      colour_scaled[c] <= 16'((28'(colour_low[c]) + {colour_high[c], 6'd0} + 28'd2048) >> 12);
    end
  end

  // STAGE 16: CLAMP
  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < 3; c++) begin
      pixel_out[12*c +: 12] <= (|colour_scaled[c][15:12]) ? 12'hfff : colour_scaled[c][11:0];
    end
  end

endmodule
