// Laser-driver link: sends the zone powers of a solved frame.
module lds_laser_link (
  input  logic        clk,
  input  logic        rst,

  // SEQUENCER
  input  logic        link_start,
  input  logic        link_slot,
  input  logic [1:0]  link_frame,
  output logic        link_done,

  // POWER BUFFER READS
  output logic        power_req,
  output logic        power_slot,
  output logic        power_sub,
  output logic [6:0]  power_addr,
  input  logic        power_grant,
  input  logic [63:0] power_rdata_sub0,
  input  logic [63:0] power_rdata_sub1,

  // LASER PORT
  output logic        laser_valid,
  input  logic        laser_ready,
  output logic [63:0] laser_data,
  output logic        laser_last
);

  localparam int QUEUE_DEPTH = 4;

  // READ ISSUE
  logic       running;
  logic [1:0] frame;
  logic [8:0] read_word;          // next word to read, subframe in bit 7
  logic       read_issue;
  logic [2:0] read_pending;       // issued, data not yet queued
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_push;
  logic       queue_pop;
  logic [3:0] reserved;

  assign reserved = {1'b0, queue_count} + {1'b0, read_pending};
  assign power_req = running & ~read_word[8] & (reserved < 4'(QUEUE_DEPTH));
  assign power_sub = read_word[7];
  assign power_addr = read_word[6:0];
  assign read_issue = power_req & power_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      power_slot <= 1'b0;
      frame <= '0;
      read_word <= '0;
    end else if (link_start) begin
      running <= 1'b1;
      power_slot <= link_slot;
      frame <= link_frame;
      read_word <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 9'd1;
      end
      if (link_done) begin
        running <= 1'b0;
      end
    end
  end

  // READ RETURN
  // Read data arrives three cycles after the request cycle.
  logic [2:0] return_valid;
  logic [2:0] return_sub;
  logic [2:0] return_last;
  logic [63:0] return_word;
  logic [63:0] return_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_sub <= {return_sub[1:0], read_word[7]};
    return_last <= {return_last[1:0], read_word[7:0] == 8'hff};
  end

  assign return_rdata = return_sub[2] ? power_rdata_sub1 : power_rdata_sub0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      return_word[16*i +: 16] = {1'b0, return_sub[2], frame, return_rdata[16*i +: 12]};
    end
  end

  assign queue_push = return_valid[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_pending + {2'd0, read_issue} - {2'd0, queue_push};
    end
  end

  // WORD QUEUE
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;

  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= return_word;
      queue_last[queue_write] <= return_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, queue_push};
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count_next;
    end
  end

  // OUTPUT REGISTER
  // laser_ready enables the output register, so a word stays on the port
  // until it is taken and the link sends one word per cycle.
  logic output_take;
  logic load_word;

  assign output_take = ~laser_valid | laser_ready;
  assign load_word = output_take & (queue_count != 3'd0);
  assign queue_pop = load_word;

  always_ff @(posedge clk) begin
    if (load_word) begin
      laser_data <= queue_data[queue_read];
    end
  end

  // laser_last is a control output, so it is reset with laser_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      laser_valid <= 1'b0;
      laser_last <= 1'b0;
      link_done <= 1'b0;
    end else begin
      if (output_take) begin
        laser_valid <= (queue_count != 3'd0);
      end
      if (load_word) begin
        laser_last <= queue_last[queue_read];
      end
      link_done <= laser_valid & laser_ready & laser_last;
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

  // CHECKS
  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));
  start_when_idle: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) link_start |-> !running);

endmodule
