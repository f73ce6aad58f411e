// Shared types and sizes of the local-dimming solver.
package lds_pkg;

  // CONFIGURATION SET
  typedef struct packed {
    logic [11:0] width;         // W, pixels per subframe line
    logic [11:0] height;        // H, lines per subframe
    logic [3:0]  iterations;
    logic [7:0]  step;
    logic [11:0] zone_limit;
    logic [21:0] total_limit;
    logic [15:0] field_norm;
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // RESET VALUES
  localparam logic [11:0] WIDTH_RESET       = 12'd3840;
  localparam logic [11:0] HEIGHT_RESET      = 12'd2160;
  localparam logic [3:0]  ITERATIONS_RESET  = 4'd8;
  localparam logic [7:0]  STEP_RESET        = 8'd64;
  localparam logic [11:0] ZONE_LIMIT_RESET  = 12'hfff;
  localparam logic [21:0] TOTAL_LIMIT_RESET = 22'h3ffc00;
  localparam logic [15:0] FIELD_NORM_RESET  = 16'h1000;

  // GEOMETRY
  localparam int ZONES_X      = 32;
  localparam int ZONES_Y      = 16;
  localparam int ZONES        = ZONES_X * ZONES_Y;
  localparam int FIELD_X      = 96;
  localparam int FIELD_Y      = 54;
  localparam int FIELD_BANKS  = 6;        // banks per row group
  localparam int MAC_LANES    = 16;

  // GRADE
  // The define LDS_LANES sets the compensation lanes: two for the 120 Hz part, four for the 240 Hz grade.
`ifndef LDS_LANES
`define LDS_LANES 2
`endif
  localparam int GRADE_LANES      = `LDS_LANES;
  localparam int PASS_SCAN_CHAINS = 8;    // chains inside the hardened pixel pass

  // TAP QUEUE
  localparam int TAP_QUEUE_DEPTH  = 8;    // beats, and so sofs, waiting for the collector

endpackage
