// Compute unit: zone solver and field builder on two shared MAC slices.
module lds_compute
  import lds_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // SEQUENCER
  input  logic          solve_start,
  input  logic          build_start,
  input  cfg_t          cfg,              // held while busy
  output logic          solve_busy,
  output logic          solve_done,
  output logic          build_busy,
  output logic          build_done,

  // STATISTICS BUFFERS OF THE ACTIVE SLOT
  output logic          stats0_req,
  output logic          stats0_we,
  output logic [7:0]    stats0_addr,
  output logic [63:0]   stats0_wdata,
  input  logic [63:0]   stats0_rdata,
  output logic          stats1_req,
  output logic          stats1_we,
  output logic [7:0]    stats1_addr,
  output logic [63:0]   stats1_wdata,
  input  logic [63:0]   stats1_rdata,

  // POWER BUFFERS OF THE ACTIVE SLOT
  output logic          power0_req,
  output logic          power0_we,
  output logic [6:0]    power0_addr,
  output logic [63:0]   power0_wdata,
  input  logic [63:0]   power0_rdata,
  output logic          power1_req,
  output logic          power1_we,
  output logic [6:0]    power1_addr,
  output logic [63:0]   power1_wdata,
  input  logic [63:0]   power1_rdata,

  // KERNEL MEMORIES, SUBFRAME AND COPY
  output logic          kernel00_req,
  output logic [5:0]    kernel00_addr,
  input  logic [255:0]  kernel00_rdata,
  output logic          kernel01_req,
  output logic [5:0]    kernel01_addr,
  input  logic [255:0]  kernel01_rdata,
  output logic          kernel10_req,
  output logic [5:0]    kernel10_addr,
  input  logic [255:0]  kernel10_rdata,
  output logic          kernel11_req,
  output logic [5:0]    kernel11_addr,
  input  logic [255:0]  kernel11_rdata,

  // FIELD BANKS, INDEX 6 g + k
  output logic [11:0]   field_req,
  output logic [11:0]   field_we,
  output logic [95:0]   field_addr,
  output logic [767:0]  field_wdata,
  input  logic [767:0]  field_rdata
);

  // SOLVER
  logic                             solver_stats_req;
  logic                             solver_stats_we;
  logic [7:0]                       solver_stats_addr;
  logic [1:0][63:0]                 solver_stats_wdata;
  logic                             solver_power_req;
  logic                             solver_power_we;
  logic [6:0]                       solver_power_addr;
  logic [1:0][63:0]                 solver_power_wdata;
  logic                             solver_kernel_req;
  logic [4:0]                       solver_kernel_row;
  logic                             solver_mac_first;
  logic [1:0][MAC_LANES-1:0][15:0]  solver_mac_data;
  logic [1:0][15:0]                 solver_mac_coefficient;
  logic [1:0][63:0]                 power_rdata;
  logic [1:0][1:0][255:0]           kernel_rdata;
  logic [1:0][MAC_LANES-1:0][39:0]  mac_sum;

  assign power_rdata = {power1_rdata, power0_rdata};
  assign kernel_rdata = {kernel11_rdata, kernel10_rdata, kernel01_rdata, kernel00_rdata};

  lds_solver u_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (solve_start),
    .iterations      (cfg.iterations),
    .step_size       (cfg.step),
    .zone_limit      (cfg.zone_limit),
    .total_limit     (cfg.total_limit),
    .busy            (solve_busy),
    .done            (solve_done),
    .stats_req       (solver_stats_req),
    .stats_we        (solver_stats_we),
    .stats_addr      (solver_stats_addr),
    .stats_wdata     (solver_stats_wdata),
    .stats_rdata     ({stats1_rdata, stats0_rdata}),
    .power_req       (solver_power_req),
    .power_we        (solver_power_we),
    .power_addr      (solver_power_addr),
    .power_wdata     (solver_power_wdata),
    .power_rdata     (power_rdata),
    .kernel_req      (solver_kernel_req),
    .kernel_row      (solver_kernel_row),
    .kernel_rdata    (kernel_rdata),
    .mac_first       (solver_mac_first),
    .mac_data        (solver_mac_data),
    .mac_coefficient (solver_mac_coefficient),
    .mac_sum         (mac_sum)
  );

  // FIELD BUILDER
  logic [1:0]                       builder_power_req;
  logic [6:0]                       builder_power_addr;
  logic [1:0]                       builder_kernel_req;
  logic [4:0]                       builder_kernel_row;
  logic [FIELD_BANKS-1:0][7:0]      builder_field_addr;
  logic [FIELD_BANKS-1:0][63:0]     builder_field_wdata;
  logic                             builder_field_we;
  logic [1:0]                       builder_mac_active;
  logic [15:0]                      builder_mac_data;
  logic [1:0][MAC_LANES-1:0][15:0]  builder_mac_kernel;

  lds_field_builder u_field_builder (
    .clk          (clk),
    .rst          (rst),
    .start        (build_start),
    .zone_width   (cfg.width[11:5]),
    .zone_height  (cfg.height[11:4]),
    .busy         (build_busy),
    .done         (build_done),
    .power_req    (builder_power_req),
    .power_addr   (builder_power_addr),
    .power_rdata  (power_rdata),
    .kernel_req   (builder_kernel_req),
    .kernel_row   (builder_kernel_row),
    .kernel_rdata (kernel_rdata),
    .field_req    (field_req),
    .field_we     (builder_field_we),
    .field_addr   (builder_field_addr),
    .field_wdata  (builder_field_wdata),
    .field_rdata  (field_rdata),
    .mac_active   (builder_mac_active),
    .mac_data     (builder_mac_data),
    .mac_kernel   (builder_mac_kernel),
    .mac_sum      (mac_sum)
  );

  // STATISTICS BUFFERS
  assign stats0_req = solver_stats_req;
  assign stats0_we = solver_stats_we;
  assign stats0_addr = solver_stats_addr;
  assign stats0_wdata = solver_stats_wdata[0];
  assign stats1_req = solver_stats_req;
  assign stats1_we = solver_stats_we;
  assign stats1_addr = solver_stats_addr;
  assign stats1_wdata = solver_stats_wdata[1];

  // POWER BUFFERS
  // The field builder only reads them.
  assign power0_req = solver_power_req | builder_power_req[0];
  assign power0_we = solver_power_we;
  assign power0_addr = solve_busy ? solver_power_addr : builder_power_addr;
  assign power0_wdata = solver_power_wdata[0];
  assign power1_req = solver_power_req | builder_power_req[1];
  assign power1_we = solver_power_we;
  assign power1_addr = solve_busy ? solver_power_addr : builder_power_addr;
  assign power1_wdata = solver_power_wdata[1];

  // KERNEL MEMORIES
  // Copy 0 gives the even word of a sample row and copy 1 the odd word.
  logic [4:0] kernel_row;

  assign kernel_row = solve_busy ? solver_kernel_row : builder_kernel_row;
  assign kernel00_req = solver_kernel_req | builder_kernel_req[0];
  assign kernel00_addr = {kernel_row, 1'b0};
  assign kernel01_req = solver_kernel_req | builder_kernel_req[0];
  assign kernel01_addr = {kernel_row, 1'b1};
  assign kernel10_req = solver_kernel_req | builder_kernel_req[1];
  assign kernel10_addr = {kernel_row, 1'b0};
  assign kernel11_req = solver_kernel_req | builder_kernel_req[1];
  assign kernel11_addr = {kernel_row, 1'b1};

  // FIELD BANKS
  // Both row groups share the builder's address and data of bank k.
  for (genvar group = 0; group < 2; group++) begin : gen_field_group
    for (genvar k = 0; k < FIELD_BANKS; k++) begin : gen_field_bank
      localparam int BANK = FIELD_BANKS * group + k;

      assign field_we[BANK] = builder_field_we;
      assign field_addr[8 * BANK +: 8] = builder_field_addr[k];
      assign field_wdata[64 * BANK +: 64] = builder_field_wdata[k];
    end
  end

  // MAC SLICES
  // The sequencer never runs the solve and the field build together, so the
  // solver's busy flag selects the operands.
  logic [1:0]                       mac_active;
  logic                             mac_first;
  logic [1:0][MAC_LANES-1:0][15:0]  mac_data;
  logic [1:0][MAC_LANES-1:0][15:0]  mac_kernel;

  assign mac_first = solve_busy ? solver_mac_first : 1'b1;

  for (genvar s = 0; s < 2; s++) begin : gen_operand
    assign mac_active[s] = solve_busy | builder_mac_active[s];

    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
      assign mac_data[s][lane] = solve_busy ? solver_mac_data[s][lane] : builder_mac_data;
      assign mac_kernel[s][lane] = solve_busy ? solver_mac_coefficient[s] : builder_mac_kernel[s][lane];
    end
  end

  lds_mac_slice u_mac0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .active    (mac_active[0]),
    .in_first  (mac_first),
    .in_data   (mac_data[0]),
    .in_kernel (mac_kernel[0]),
    .sum       (mac_sum[0])
  );

  lds_mac_slice u_mac1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .active    (mac_active[1]),
    .in_first  (mac_first),
    .in_data   (mac_data[1]),
    .in_kernel (mac_kernel[1]),
    .sum       (mac_sum[1])
  );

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
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(solve_busy && build_busy))
    else $error("lds_compute: solve and field build at once");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((solve_start || solve_busy) && build_start))
    else $error("lds_compute: field build started during a solve");

endmodule
