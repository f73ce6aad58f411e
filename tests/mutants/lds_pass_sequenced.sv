// The hardened pixel pass with the sequencer that grants its frames, joined as in the top.
module lds_pass_sequenced
  import lds_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  cfg_t         cfg_live,

  // SEQUENCER INPUTS
  input  logic         tap_sof_request,
  input  logic [1:0]   tap_sof_frame,
  input  cfg_t         tap_cfg,
  input  logic         tap_frame_done,
  input  logic         tap_frame_complete,
  input  logic         tap_done_slot,
  input  logic         tap_dropped,
  input  logic         tap_format_error,
  input  logic         solve_done,
  input  logic         build_done,
  input  logic         link_done,
  input  logic         kload_open_request,
  input  logic         kernel_busy,
  input  logic         kernel_rejected,

  // SEQUENCER OUTPUTS
  output logic         tap_sof_grant,
  output logic         tap_slot,
  output logic         tap_slot_free,
  output logic         solve_start,
  output logic         build_start,
  output logic         compute_slot,
  output cfg_t         compute_cfg,
  output logic         link_start,
  output logic         link_slot,
  output logic [1:0]   link_frame,
  output logic         kload_granted,
  output logic [8:0]   state,
  output logic [31:0]  events,
  output logic [15:0]  events2,
  output logic         pass_unity,
  output cfg_t         pass_cfg,

  // PIXEL INPUT PORT
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [143:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_sub,
  input  logic [1:0]   pix_in_frame,

  // PIXEL OUTPUT PORT
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [143:0] pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_sub,
  output logic [1:0]   pix_out_frame,

  // FIELD BANKS
  output logic [11:0]  field_req,
  output logic [95:0]  field_addr,
  input  logic [767:0] field_rdata
);

  logic       pass_sof_request;
  logic [1:0] pass_sof_frame;
  logic       pass_sof_grant;
  logic [1:0] pass_frame;
  logic       pass_done;
  logic       pass_dropped;
  logic       pass_format_error;

  lds_sequencer #(
    .LANES (4)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .cfg_live           (cfg_live),
    .tap_sof_request    (tap_sof_request),
    .tap_sof_frame      (tap_sof_frame),
    .tap_cfg            (tap_cfg),
    .tap_sof_grant      (tap_sof_grant),
    .tap_slot           (tap_slot),
    .tap_slot_free      (tap_slot_free),
    .tap_frame_done     (tap_frame_done),
    .tap_frame_complete (tap_frame_complete),
    .tap_done_slot      (tap_done_slot),
    .tap_dropped        (tap_dropped),
    .tap_format_error   (tap_format_error),
    .solve_start        (solve_start),
    .build_start        (build_start),
    .compute_slot       (compute_slot),
    .compute_cfg        (compute_cfg),
    .solve_done         (solve_done),
    .build_done         (build_done),
    .link_start         (link_start),
    .link_slot          (link_slot),
    .link_frame         (link_frame),
    .link_done          (link_done),
    .pass_sof_request   (pass_sof_request),
    .pass_sof_frame     (pass_sof_frame),
    .pass_sof_grant     (pass_sof_grant),
    .pass_unity         (pass_unity),
    .pass_cfg           (pass_cfg),
    .pass_frame         (pass_frame),
    .pass_done          (pass_done),
    .pass_dropped       (pass_dropped),
    .pass_format_error  (pass_format_error),
    .kload_open_request (kload_open_request),
    .kload_granted      (kload_granted),
    .kernel_busy        (kernel_busy),
    .kernel_rejected    (kernel_rejected),
    .state              (state),
    .events             (events),
    .events2            (events2)
  );

  // The early reset leads the reset by a cycle in the top. Here both are one input, which the proof holds high
  // for its first cycle. The scan chains are stitched in the pass's layout, so their ports stay open here.
  logic [PASS_SCAN_CHAINS-1:0] scan_out_unused;

  lds_pass #(
    .LANES (4)
  ) u_pass (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst),
    .scan_en           (scan_en),
    .scan_in           ('0),
    .scan_out          (scan_out_unused),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_in_data       (pix_in_data),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_sub        (pix_in_sub),
    .pix_in_frame      (pix_in_frame),
    .pix_out_valid     (pix_out_valid),
    .pix_out_ready     (pix_out_ready),
    .pix_out_data      (pix_out_data),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_sub       (pix_out_sub),
    .pix_out_frame     (pix_out_frame),
    .pass_sof_request  (pass_sof_request),
    .pass_sof_frame    (pass_sof_frame),
    .pass_sof_grant    (pass_sof_grant),
    .pass_unity        (pass_unity),
    .pass_cfg          (pass_cfg),
    .pass_frame        (pass_frame),
    .pass_done         (pass_done),
    .pass_dropped      (pass_dropped),
    .pass_format_error (pass_format_error),
    .field_req         (field_req),
    .field_addr        (field_addr),
    .field_rdata       (field_rdata)
  );

endmodule
