// The solver with its memory ports as the top routes them, where an address or write data counts only with its request.
module lds_solver_ports
  import lds_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic [3:0]                       iterations,
  input  logic [7:0]                       step_size,
  input  logic [11:0]                      zone_limit,
  input  logic [21:0]                      total_limit,
  output logic                             busy,
  output logic                             done,

  // STATISTICS BUFFERS
  output logic                             stats_req,
  output logic                             stats_we,
  output logic [7:0]                       stats_addr,
  output logic [1:0][63:0]                 stats_wdata,
  input  logic [1:0][63:0]                 stats_rdata,

  // POWER BUFFERS
  output logic                             power_req,
  output logic                             power_we,
  output logic [6:0]                       power_addr,
  output logic [1:0][63:0]                 power_wdata,
  input  logic [1:0][63:0]                 power_rdata,

  // KERNEL MEMORIES
  output logic                             kernel_req,
  output logic [4:0]                       kernel_row,
  input  logic [1:0][1:0][255:0]           kernel_rdata,

  // MAC SLICES
  output logic                             mac_first,
  output logic [1:0][MAC_LANES-1:0][15:0]  mac_data,
  output logic [1:0][15:0]                 mac_coefficient,
  input  logic [1:0][MAC_LANES-1:0][39:0]  mac_sum
);

  logic [7:0]       solver_stats_addr;
  logic [1:0][63:0] solver_stats_wdata;
  logic             solver_stats_we;
  logic [6:0]       solver_power_addr;
  logic [1:0][63:0] solver_power_wdata;
  logic             solver_power_we;
  logic [4:0]       solver_kernel_row;

  lds_solver u_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start),
    .iterations      (iterations),
    .step_size       (step_size),
    .zone_limit      (zone_limit),
    .total_limit     (total_limit),
    .busy            (busy),
    .done            (done),
    .stats_req       (stats_req),
    .stats_we        (solver_stats_we),
    .stats_addr      (solver_stats_addr),
    .stats_wdata     (solver_stats_wdata),
    .stats_rdata     (stats_rdata),
    .power_req       (power_req),
    .power_we        (solver_power_we),
    .power_addr      (solver_power_addr),
    .power_wdata     (solver_power_wdata),
    .power_rdata     (power_rdata),
    .kernel_req      (kernel_req),
    .kernel_row      (solver_kernel_row),
    .kernel_rdata    (kernel_rdata),
    .mac_first       (mac_first),
    .mac_data        (mac_data),
    .mac_coefficient (mac_coefficient),
    .mac_sum         (mac_sum)
  );

  // REQUESTS
  // A memory acts on an address only in the cycle after a request, and on write data only after a write,
  // when the wrapper's input registers hold that request's fields. Nothing else of them reaches a memory.
  assign stats_we = stats_req & solver_stats_we;
  assign stats_addr = {8{stats_req}} & solver_stats_addr;
  assign stats_wdata = {128{stats_we}} & solver_stats_wdata;
  assign power_we = power_req & solver_power_we;
  assign power_addr = {7{power_req}} & solver_power_addr;
  assign power_wdata = {128{power_we}} & solver_power_wdata;
  assign kernel_row = {5{kernel_req}} & solver_kernel_row;

endmodule
