// Field builder: clears the field banks, then adds every zone's power times its kernel.
module lds_field_builder
  import lds_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             start,
  input  logic [6:0]                       zone_width,   // W / 32, held while busy
  input  logic [7:0]                       zone_height,  // H / 16
  output logic                             busy,
  output logic                             done,

  // POWER BUFFERS
  output logic [1:0]                       power_req,
  output logic [6:0]                       power_addr,
  input  logic [1:0][63:0]                 power_rdata,

  // KERNEL MEMORIES, ONE SAMPLE ROW FROM BOTH COPIES OF A SUBFRAME
  output logic [1:0]                       kernel_req,
  output logic [4:0]                       kernel_row,
  input  logic [1:0][1:0][255:0]           kernel_rdata, // [subframe][copy]

  // FIELD BANKS, INDEX 6 g + k
  output logic [11:0]                      field_req,
  output logic                             field_we,
  output logic [FIELD_BANKS-1:0][7:0]      field_addr,   // bank k of the group in use
  output logic [FIELD_BANKS-1:0][63:0]     field_wdata,
  input  logic [11:0][63:0]                field_rdata,

  // MAC SLICES
  output logic [1:0]                       mac_active,
  output logic [15:0]                      mac_data,
  output logic [1:0][MAC_LANES-1:0][15:0]  mac_kernel,
  input  logic [1:0][MAC_LANES-1:0][39:0]  mac_sum
);

  // A zone takes a slot of 32 cycles, two for each of its 16 rows. The first
  // slots clear the banks and prepare zone 0, so zone z runs in slot z + 7.
  localparam int CLEAR_SLOTS = 7;
  localparam int CLEAR_WORDS = 216;
  localparam int LAST_SLOT = CLEAR_SLOTS + 2 * ZONES;
  localparam int LAST_CYCLE = 7;
  localparam int FIRST_LOAD_SLOT = CLEAR_SLOTS - 1;
  localparam int LAST_LOAD_SLOT = LAST_SLOT - 2;
  localparam int SUBFRAME_ROWS = 27;               // field row pairs of a subframe

  // SLOT TIMING
  logic [10:0] slot;
  logic [4:0]  cycle;
  logic        slot_end;
  logic        zone_load;

  assign slot_end = cycle == 5'd31;
  assign zone_load = slot >= 11'(FIRST_LOAD_SLOT) && slot <= 11'(LAST_LOAD_SLOT);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      slot <= '0;
      cycle <= '0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        slot <= '0;
        cycle <= '0;
        busy <= start;
      end else if (slot == 11'(LAST_SLOT) && cycle == 5'(LAST_CYCLE)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        cycle <= cycle + 5'd1;
        if (slot_end) begin
          slot <= slot + 11'd1;
        end
      end
    end
  end

  // ZONE GEOMETRY
  // Division of the zone centre by 20 and 40 is kept as quotient and
  // remainder, stepped by the zone pitch and settled by one subtraction a
  // cycle; it settles within 7 cycles of a step.
  logic [7:0]  x_start;
  logic [8:0]  y_start;
  logic [9:0]  geo_zone;              // subframe [9], zone row [8:5], zone column [4:0]
  logic [7:0]  geo_qx;
  logic [7:0]  geo_rx;
  logic [6:0]  geo_qy;
  logic [8:0]  geo_ry;
  logic        geo_advance;

  assign x_start = 8'(zone_width[6:1]) + 8'd10;
  assign y_start = 9'(zone_height) + 9'd20;
  assign geo_advance = busy && slot_end && zone_load;

  always_ff @(posedge clk) begin
    if (!busy) begin
      geo_zone <= '0;
      geo_qx <= '0;
      geo_rx <= x_start;
      geo_qy <= '0;
      geo_ry <= y_start;
    end else if (geo_advance) begin
      geo_zone <= geo_zone + 10'd1;
      if (geo_zone[4:0] == 5'd31) begin
        geo_qx <= '0;
        geo_rx <= x_start;
        if (geo_zone[8:5] == 4'd15) begin
          geo_qy <= '0;
          geo_ry <= y_start;
        end else begin
          geo_ry <= geo_ry + {zone_height, 1'b0};
        end
      end else begin
        geo_rx <= geo_rx + 8'(zone_width);
      end
    end else begin
      if (geo_rx >= 8'd20) begin
        geo_rx <= geo_rx - 8'd20;
        geo_qx <= geo_qx + 8'd1;
      end
      if (geo_ry >= 9'd40) begin
        geo_ry <= geo_ry - 9'd40;
        geo_qy <= geo_qy + 7'd1;
      end
    end
  end

  // First field point and kernel sample, fx0 = (qx - 16) >> 1
  logic signed [7:0] anchor_fx0;
  logic signed [6:0] anchor_fy0;
  logic              anchor_sc0;
  logic              anchor_sr0;
  logic              anchor_subframe;

  always_ff @(posedge clk) begin
    anchor_fx0 <= $signed({1'b0, geo_qx[7:1]}) - 8'sd8;
    anchor_fy0 <= $signed({1'b0, geo_qy[6:1]}) - 7'sd8;
    anchor_sc0 <= ~geo_qx[0];
    anchor_sr0 <= ~geo_qy[0];
    anchor_subframe <= geo_zone[9];
  end

  // Point group q0 = fx0 >> 2 split into q0 / 6 and q0 mod 6
  logic [4:0]        group_biased;      // q0 + 6
  logic [2:0]        group_sixth;       // (q0 + 6) / 6
  logic signed [3:0] split_base;        // q0 / 6, rounded down
  logic [2:0]        split_phase;       // q0 mod 6
  logic [1:0]        split_a4;          // fx0 mod 4
  logic signed [6:0] split_fy0;
  logic              split_sc0;
  logic              split_sr0;
  logic              split_subframe;

  assign group_biased = 5'(anchor_fx0[7:2]) + 5'd6;

  always_comb begin
    if (group_biased >= 5'd24) begin
      group_sixth = 3'd4;
    end else if (group_biased >= 5'd18) begin
      group_sixth = 3'd3;
    end else if (group_biased >= 5'd12) begin
      group_sixth = 3'd2;
    end else if (group_biased >= 5'd6) begin
      group_sixth = 3'd1;
    end else begin
      group_sixth = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    split_base <= $signed({1'b0, group_sixth}) - 4'sd1;
    split_phase <= 3'(group_biased - 5'd6 * 5'(group_sixth));
    split_a4 <= anchor_fx0[1:0];
    split_fy0 <= anchor_fy0;
    split_sc0 <= anchor_sc0;
    split_sr0 <= anchor_sr0;
    split_subframe <= anchor_subframe;
  end

  // Bank k holds point group q0 + m with m = (k - q0) mod 6, at word offset
  // q0 / 6 + (k < q0 mod 6). It is written when that group holds one of the
  // zone's 16 points and lies inside the 24 groups of a field row.
  logic [FIELD_BANKS-1:0]       bank_enable;
  logic [FIELD_BANKS-1:0][1:0]  bank_offset;
  logic [FIELD_BANKS-1:0][2:0]  bank_lane_group;  // m
  logic [1:0]                   bank_a4;
  logic signed [6:0]            bank_fy0;
  logic                         bank_sc0;
  logic                         bank_sr0;
  logic                         bank_subframe;

  for (genvar k = 0; k < FIELD_BANKS; k++) begin : gen_bank_map
    logic signed [3:0] offset;
    logic [2:0]        group_index;
    logic              holds_points;

    assign offset = split_base + (3'(k) < split_phase ? 4'sd1 : 4'sd0);
    assign group_index = 3'(k) >= split_phase ? 3'(k) - split_phase : 3'(k) + 3'd6 - split_phase;
    assign holds_points = group_index <= 3'd3 || (group_index == 3'd4 && split_a4 != 2'd0);

    always_ff @(posedge clk) begin
      bank_enable[k] <= offset >= 4'sd0 && offset <= 4'sd3 && holds_points;
      bank_offset[k] <= offset[1:0];
      bank_lane_group[k] <= group_index;
    end
  end

  always_ff @(posedge clk) begin
    bank_a4 <= split_a4;
    bank_fy0 <= split_fy0;
    bank_sc0 <= split_sc0;
    bank_sr0 <= split_sr0;
    bank_subframe <= split_subframe;
  end

  // Zone power, read in the slot before the zone runs
  logic [11:0] next_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_req <= '0;
    end else begin
      power_req <= '0;
      if (busy && zone_load && cycle == 5'd15) begin
        power_req[geo_zone[9]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    power_addr <= geo_zone[8:2];
    if (cycle == 5'd19) begin
      next_power <= power_rdata[geo_zone[9]][16 * geo_zone[1:0] +: 12];
    end
  end

  // ZONE REGISTERS
  // Stage d of row j runs in cycle 2 j + d of the zone's slot. Each stage
  // takes its own copy of the zone, loaded when the zone's row 0 reaches it.
  typedef struct packed {
    logic                         valid;
    logic                         subframe;
    logic [11:0]                  power;
    logic                         sc0;
    logic                         sr0;
    logic signed [6:0]            fy0;
    logic [1:0]                   a4;
    logic [FIELD_BANKS-1:0]       enable;
    logic [FIELD_BANKS-1:0][1:0]  offset;
    logic [FIELD_BANKS-1:0][2:0]  lane_group;
  } zone_t;

  zone_t                        zone;            // stage 0, kernel row request
  logic                         read_valid;      // stages 3 and 4, field read and MAC operands
  logic                         read_subframe;
  logic [11:0]                  read_power;
  logic                         read_sc0;
  logic signed [6:0]            read_fy0;
  logic [FIELD_BANKS-1:0]       read_enable;
  logic [FIELD_BANKS-1:0][1:0]  read_offset;
  logic                         write_valid;     // stages 7 and 8, contribution and field write
  logic                         write_subframe;
  logic signed [6:0]            write_fy0;
  logic [1:0]                   write_a4;
  logic [FIELD_BANKS-1:0]       write_enable;
  logic [FIELD_BANKS-1:0][1:0]  write_offset;
  logic [FIELD_BANKS-1:0][2:0]  write_lane_group;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      zone.valid <= 1'b0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (slot_end) begin
        zone.valid <= zone_load;
        zone.subframe <= bank_subframe;
        zone.power <= next_power;
        zone.sc0 <= bank_sc0;
        zone.sr0 <= bank_sr0;
        zone.fy0 <= bank_fy0;
        zone.a4 <= bank_a4;
        zone.enable <= bank_enable;
        zone.offset <= bank_offset;
        zone.lane_group <= bank_lane_group;
      end
      if (cycle == 5'd2) begin
        read_valid <= zone.valid;
      end
      if (cycle == 5'd6) begin
        write_valid <= zone.valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 5'd2) begin
      read_subframe <= zone.subframe;
      read_power <= zone.power;
      read_sc0 <= zone.sc0;
      read_fy0 <= zone.fy0;
      read_enable <= zone.enable;
      read_offset <= zone.offset;
    end
    if (cycle == 5'd6) begin
      write_subframe <= zone.subframe;
      write_fy0 <= zone.fy0;
      write_a4 <= zone.a4;
      write_enable <= zone.enable;
      write_offset <= zone.offset;
      write_lane_group <= zone.lane_group;
    end
  end

  // STAGE 0, KERNEL ROW
  logic [3:0] row_kernel;

  assign row_kernel = cycle[4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_req <= '0;
    end else begin
      kernel_req <= '0;
      if (busy && zone.valid && !cycle[0]) begin
        kernel_req[zone.subframe] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    kernel_row <= {row_kernel, zone.sr0};
  end

  // STAGES 3 AND 4, FIELD READ AND MAC OPERANDS
  logic [3:0]        row_read;
  logic signed [7:0] read_fy;
  logic              read_inside;
  logic [5:0]        read_pair;       // 27 s + fy / 2
  logic              read_group;

  assign row_read = 4'((cycle - 5'd3) >> 1);
  assign read_fy = 8'(read_fy0) + $signed({4'd0, row_read});
  assign read_inside = read_fy >= 8'sd0 && read_fy < 8'(FIELD_Y);
  assign read_pair = 6'(read_fy[6:1]) + (read_subframe ? 6'(SUBFRAME_ROWS) : 6'd0);
  assign read_group = read_fy[0];

  for (genvar s = 0; s < 2; s++) begin : gen_operand
    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
      localparam int COPY = lane / 8;
      localparam int COLUMN = 2 * (lane % 8);

      assign mac_kernel[s][lane] = read_sc0 ? kernel_rdata[s][COPY][16 * (COLUMN + 1) +: 16] : kernel_rdata[s][COPY][16 * COLUMN +: 16];
    end
  end

  assign mac_data = {4'd0, read_power};
  assign mac_active[0] = busy && slot <= 11'(CLEAR_SLOTS + ZONES + 1);
  assign mac_active[1] = busy && slot >= 11'(CLEAR_SLOTS + ZONES - 1);

  // STAGE 7, OLD POINTS AND CONTRIBUTIONS
  // Lane i holds point fx0 + i. Shifted by fx0 mod 4 the lanes line up with
  // the point groups, and bank k takes group m of them.
  logic                                     capture_group;
  logic [FIELD_BANKS-1:0][63:0]             old_points;
  logic [MAC_LANES+3:0][11:0]               aligned;
  logic [FIELD_BANKS-1:0][3:0][11:0]        contribution;

  // Row j reaches stage 7 in cycle 2 j + 7, so the parity of j is the inverse of cycle bit 1.
  assign capture_group = write_fy0[0] ^ ~cycle[1];

  always_comb begin
    for (int position = 0; position < MAC_LANES + 4; position++) begin
      aligned[position] = '0;
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        if (position == lane + int'(write_a4)) begin
          aligned[position] = mac_sum[write_subframe][lane][27:16];
        end
      end
    end
  end

  // Both load in every cycle; stage 8 takes them in the even cycle after stage 7.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FIELD_BANKS; k++) begin
      old_points[k] <= capture_group ? field_rdata[FIELD_BANKS + k] : field_rdata[k];
      for (int n = 0; n < 4; n++) begin
        contribution[k][n] <= write_lane_group[k] <= 3'd4 ? aligned[4 * write_lane_group[k] + n] : 12'd0;
      end
    end
  end

  // STAGE 8, SATURATING ADD AND FIELD WRITE
  logic [3:0]                               row_write;
  logic signed [7:0]                        write_fy;
  logic                                     write_inside;
  logic [5:0]                               write_pair;
  logic                                     write_group;
  logic [FIELD_BANKS-1:0][63:0]             new_points;

  assign row_write = 4'((cycle - 5'd8) >> 1);
  assign write_fy = 8'(write_fy0) + $signed({4'd0, row_write});
  assign write_inside = write_fy >= 8'sd0 && write_fy < 8'(FIELD_Y);
  assign write_pair = 6'(write_fy[6:1]) + (write_subframe ? 6'(SUBFRAME_ROWS) : 6'd0);
  assign write_group = write_fy[0];

  for (genvar k = 0; k < FIELD_BANKS; k++) begin : gen_add
    for (genvar n = 0; n < 4; n++) begin : gen_point
      logic [16:0] point_sum;

      assign point_sum = 17'(old_points[k][16 * n +: 16]) + 17'(contribution[k][n]);
      assign new_points[k][16 * n +: 16] = point_sum[16] ? 16'hffff : point_sum[15:0];
    end
  end

  // FIELD REQUESTS
  // Reads leave in odd cycles of a slot and writes in even ones, so a bank
  // never sees both at once. A row is written 5 cycles after its read, and
  // the next zone reads the same row 32 cycles after this one did.
  logic       clearing;
  logic [7:0] clear_word;
  logic       read_request;
  logic       write_request;

  assign clear_word = {slot[2:0], cycle};
  assign clearing = busy && slot < 11'(CLEAR_SLOTS) && clear_word < 8'(CLEAR_WORDS);
  assign read_request = busy && read_valid && read_inside && cycle[0];
  assign write_request = busy && write_valid && write_inside && !cycle[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      field_req <= '0;
      field_we <= 1'b0;
    end else begin
      field_req <= '0;
      field_we <= 1'b0;
      if (clearing) begin
        field_req <= '1;
        field_we <= 1'b1;
      end else if (read_request) begin
        for (int k = 0; k < FIELD_BANKS; k++) begin
          field_req[FIELD_BANKS * int'(read_group) + k] <= read_enable[k];
        end
      end else if (write_request) begin
        field_we <= 1'b1;
        for (int k = 0; k < FIELD_BANKS; k++) begin
          field_req[FIELD_BANKS * int'(write_group) + k] <= write_enable[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIELD_BANKS; k++) begin
      field_wdata[k] <= clearing ? '0 : new_points[k];
      if (clearing) begin
        field_addr[k] <= clear_word;
      end else if (cycle[0]) begin
        field_addr[k] <= {read_pair, read_offset[k]};
      end else begin
        field_addr[k] <= {write_pair, write_offset[k]};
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
    else $error("lds_field_builder: start while busy");

endmodule
