// Committed configuration to the core domain, and the core's state snapshot back to the fabric.
module lds_cfg_cdc
  import lds_pkg::*;
(
  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  cfg_t        cfg_staged,
  input  logic        cfg_commit,         // staged set becomes the committed set
  output logic        cfg_busy,           // a transfer to the core starts or is in progress
  output logic        core_in_reset,
  output logic [8:0]  status_state,
  output logic [31:0] status_events,
  output logic [15:0] status_events2,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output cfg_t        cfg_live,
  input  logic [8:0]  state,
  input  logic [31:0] events,
  input  logic [15:0] events2
);

  localparam cfg_t CFG_RESET = '{
    width:       WIDTH_RESET,
    height:      HEIGHT_RESET,
    iterations:  ITERATIONS_RESET,
    step:        STEP_RESET,
    zone_limit:  ZONE_LIMIT_RESET,
    total_limit: TOTAL_LIMIT_RESET,
    field_norm:  FIELD_NORM_RESET
  };

  // RESET LEVELS
  logic core_reset_level;
  logic fabric_reset_level;
  logic fabric_reset_seen;

  always_ff @(posedge core_clk) begin
    core_reset_level <= core_rst;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_reset_level <= fabric_rst;
  end

  // This synchronizer ignores the fabric's reset, so core_in_reset follows the
  // core from the first cycle after a fabric reset. Both stages fill during it.
  lds_sync u_core_reset_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_reset_level),
    .q   (core_in_reset)
  );

  // This synchronizer ignores the core's reset, so a fabric reset that
  // overlaps a core reset still loads the reset values into cfg_live.
  lds_sync u_fabric_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fabric_reset_level),
    .q   (fabric_reset_seen)
  );

  // CONFIGURATION, FABRIC SIDE
  cfg_t cfg_hold;         // committed set, stable while cfg_request is high
  logic cfg_request;
  logic cfg_pending;      // committed set not yet sent
  logic cfg_ack;
  logic cfg_ack_seen;
  logic cfg_want;
  logic cfg_want_seen;

  lds_sync u_cfg_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  lds_sync u_cfg_want_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (cfg_want),
    .q   (cfg_want_seen)
  );

  // A transfer is dropped while the core is in reset, because the core asks
  // for the committed set again when it leaves reset.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      cfg_hold <= CFG_RESET;
      cfg_request <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      if (cfg_commit) begin
        cfg_hold <= cfg_staged;
      end

      if (core_in_reset) begin
        cfg_request <= 1'b0;
        cfg_pending <= cfg_pending | cfg_commit;
      end else if (cfg_request) begin
        if (cfg_ack_seen) begin
          cfg_request <= 1'b0;
        end
      end else if (cfg_ack_seen) begin
        cfg_pending <= cfg_pending | cfg_commit;
      end else if (cfg_pending || cfg_commit || cfg_want_seen) begin
        cfg_request <= 1'b1;
        cfg_pending <= 1'b0;
      end
    end
  end

  // With cfg_start high a transfer of the pending set or for the core's own
  // request starts at the next edge. A COMMIT waits in this cycle too, because
  // its set would otherwise be loaded after the request is up and never sent.
  logic cfg_start;

  assign cfg_start = !core_in_reset & (cfg_pending | cfg_want_seen);
  assign cfg_busy = cfg_request | cfg_ack_seen | cfg_start;

  // CONFIGURATION, CORE SIDE
  logic cfg_request_seen;

  lds_sync u_cfg_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (cfg_request),
    .q   (cfg_request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ack <= 1'b0;
      cfg_want <= 1'b1;
    end else if (cfg_request_seen && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_want <= 1'b0;
    end else if (!cfg_request_seen && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // The copy keeps its set through a core reset. It takes the reset values
  // whenever the fabric is in reset, which also covers power-up.
  always_ff @(posedge core_clk) begin
    if (fabric_reset_seen) begin
      cfg_live <= CFG_RESET;
    end else if (cfg_request_seen && !cfg_ack) begin
      cfg_live <= cfg_hold;
    end
  end

  // STATUS, CORE SIDE
  logic [8:0]  status_hold_state;     // stable while status_request is high
  logic [31:0] status_hold_events;
  logic [15:0] status_hold_events2;
  logic        status_request;
  logic        status_ack;
  logic        status_ack_seen;

  lds_sync u_status_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!status_request && !status_ack_seen) begin
      status_hold_state <= state;
      status_hold_events <= events;
      status_hold_events2 <= events2;
    end
  end

  // STATUS, FABRIC SIDE
  logic       status_request_seen;
  logic [8:0] status_copy_state;

  // The fabric side of this crossing ignores the fabric's reset, so the
  // handshake runs on through it and the first read after it finds a fresh
  // snapshot. It is cleared while the core is in reset, as the core's own
  // state and counts are then cleared too.
  lds_sync u_status_request_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (status_request),
    .q   (status_request_seen)
  );

  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      status_ack <= 1'b0;
      status_copy_state <= '0;
      status_events <= '0;
      status_events2 <= '0;
    end else if (status_request_seen && !status_ack) begin
      status_ack <= 1'b1;
      status_copy_state <= status_hold_state;
      status_events <= status_hold_events;
      status_events2 <= status_hold_events2;
    end else if (!status_request_seen && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  assign status_state = {status_copy_state[8:1], status_copy_state[0] | core_in_reset};

  // CHECKS START
  // From a random start the reset synchronizer may hold anything for its first edges, so the assertions
  // judge only after four edges of fabric_clk with fabric_rst on. Only the assertions read this counter, so synthesis
  // drops it; its start value holds in simulation.
  logic [2:0] checks_reset_edges = '0;
  logic       checks_on;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst && !checks_on) begin
      checks_reset_edges <= checks_reset_edges + 3'd1;
    end
  end

  assign checks_on = checks_reset_edges == 3'd4;

  // ASSERTIONS
  assert property (@(posedge fabric_clk) disable iff (!checks_on || fabric_rst !== 1'b0) cfg_commit |-> !(cfg_request || cfg_ack_seen))
    else $error("lds_cfg_cdc: commit while the committed set is being sent");
  assert property (@(posedge fabric_clk) disable iff (!checks_on || fabric_rst !== 1'b0) (cfg_request && $past(cfg_request)) |-> cfg_hold == $past(cfg_hold))
    else $error("lds_cfg_cdc: committed set changed while the core may take it");

endmodule
