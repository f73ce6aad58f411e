// Zone statistics memory: one fakeram_256x64 with its pin registers and clock gates.
module lds_sram_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // REQUEST PIPELINE
  logic req_q;
  logic write_q;
  logic read_q;     // macro output holds read data

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q <= req;
      write_q <= req & we;
      read_q <= req_q & ~write_q;
    end
  end

  // CLOCK GATES
  logic input_clk;
  logic macro_clk;
  logic output_clk;

  lds_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  lds_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (req_q | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  lds_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // INPUT REGISTERS
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge input_clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (write_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (req_q)
  );

  // OUTPUT REGISTER
  // Loaded only after a read, so rdata holds the last word read.
  always_ff @(posedge output_clk) begin
    rdata <= macro_rdata;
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
  // The kit's models corrupt the whole array on an unknown control pin.
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !$isunknown(req) && (!req || !$isunknown({we, addr})))
    else $error("lds_sram_stats: unknown request, write enable or address");

endmodule
