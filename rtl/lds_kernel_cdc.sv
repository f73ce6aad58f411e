// Kernel writes from the register window into the core's kernel memories, with the core's answer.
module lds_kernel_cdc (
  // FABRIC SIDE
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         kernel_open,        // KERNEL_CTRL open level
  input  logic         core_in_reset,
  input  logic         kernel_write,       // one cycle per window write
  input  logic [9:0]   kernel_index,       // word k of the window
  input  logic [31:0]  kernel_data,
  output logic         kernel_done,        // one cycle, the answer is in kernel_accepted
  output logic         kernel_accepted,
  output logic         kernel_granted,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         kload_open_request,
  input  logic         kload_granted,
  output logic         kload_busy,
  output logic         kload_rejected,     // one cycle per rejected write
  output logic         kw_req,
  output logic         kw_we,
  output logic         kw_sub,
  output logic [5:0]   kw_addr,
  output logic [255:0] kw_wdata,
  input  logic [255:0] kw_rdata            // copy 0 of subframe kw_sub
);

  // FABRIC SIDE
  logic [9:0]  kernel_hold_index;     // stable while kernel_request is high
  logic [31:0] kernel_hold_data;
  logic        kernel_request;
  logic        kernel_pending;        // waits for the previous handshake to close
  logic        kernel_ack;
  logic        kernel_ack_seen;
  logic        kernel_accept;

  lds_sync u_kernel_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (kernel_ack),
    .q   (kernel_ack_seen)
  );

  always_ff @(posedge fabric_clk) begin
    if (kernel_write) begin
      kernel_hold_index <= kernel_index;
      kernel_hold_data <= kernel_data;
    end
  end

  // A write in flight when the core enters reset is answered at once as
  // rejected, so the bus never waits for the end of the core's reset.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      kernel_request <= 1'b0;
      kernel_pending <= 1'b0;
      kernel_done <= 1'b0;
      kernel_accepted <= 1'b0;
    end else begin
      kernel_done <= 1'b0;
      if (core_in_reset && (kernel_write || kernel_pending || kernel_request)) begin
        kernel_request <= 1'b0;
        kernel_pending <= 1'b0;
        kernel_done <= 1'b1;
        kernel_accepted <= 1'b0;
      end else if (kernel_request) begin
        if (kernel_ack_seen) begin
          kernel_request <= 1'b0;
          kernel_done <= 1'b1;
          kernel_accepted <= kernel_accept;
        end
      end else if (kernel_write || kernel_pending) begin
        if (kernel_ack_seen) begin
          kernel_pending <= 1'b1;
        end else begin
          kernel_request <= 1'b1;
          kernel_pending <= 1'b0;
        end
      end
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE,
    ANSWER
  } state_t;

  state_t      state;
  logic        kernel_request_seen;
  logic [1:0]  read_wait;
  logic [2:0]  lane;                 // 32-bit lane of the 256-bit word
  logic [31:0] lane_data;
  logic        granted_level;

  lds_sync u_kernel_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (kernel_request),
    .q   (kernel_request_seen)
  );

  // The open level is not cleared by the core's reset, so after the reset
  // the sequencer sees at once the level as the fabric left it.
  lds_sync u_kernel_open_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (kernel_open),
    .q   (kload_open_request)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      read_wait <= '0;
      kernel_ack <= 1'b0;
      kernel_accept <= 1'b0;
      kload_rejected <= 1'b0;
      kw_req <= 1'b0;
      kw_we <= 1'b0;
    end else begin
      kload_rejected <= 1'b0;
      kw_req <= 1'b0;
      kw_we <= 1'b0;
      case (state)
        IDLE: begin
          if (kernel_request_seen && kload_granted) begin
            kw_req <= 1'b1;
            read_wait <= '0;
            state <= READ;
          end else if (kernel_request_seen) begin
            kernel_ack <= 1'b1;
            kernel_accept <= 1'b0;
            kload_rejected <= 1'b1;
            state <= ANSWER;
          end
        end
        READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd3) begin
            kw_req <= 1'b1;
            kw_we <= 1'b1;
            state <= WRITE;
          end
        end
        WRITE: begin
          kernel_ack <= 1'b1;
          kernel_accept <= 1'b1;
          state <= ANSWER;
        end
        ANSWER: begin
          if (!kernel_request_seen) begin
            kernel_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign kload_busy = (state != IDLE);

  // READ-MODIFY-WRITE
  // Word address k[8:3] holds sample row k[8:4]; k[2:0] picks the two
  // samples within the word.
  always_ff @(posedge core_clk) begin
    if (state == IDLE && kernel_request_seen) begin
      kw_sub <= kernel_hold_index[9];
      kw_addr <= kernel_hold_index[8:3];
      lane <= kernel_hold_index[2:0];
      lane_data <= kernel_hold_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == READ && read_wait == 2'd3) begin
      for (int word_lane = 0; word_lane < 8; word_lane++) begin
        if (lane == 3'(word_lane)) begin
          kw_wdata[32*word_lane +: 32] <= lane_data;
        end else begin
          kw_wdata[32*word_lane +: 32] <= kw_rdata[32*word_lane +: 32];
        end
      end
    end
  end

  // GRANT LEVEL TO THE FABRIC
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      granted_level <= 1'b0;
    end else begin
      granted_level <= kload_granted;
    end
  end

  lds_sync u_granted_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (granted_level),
    .q   (kernel_granted)
  );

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
  assert property (@(posedge fabric_clk) disable iff (!checks_on || fabric_rst !== 1'b0) kernel_write |-> !(kernel_request || kernel_pending))
    else $error("lds_kernel_cdc: kernel write while the previous one is in flight");

endmodule
