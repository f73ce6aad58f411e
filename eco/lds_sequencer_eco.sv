// Logic that the sequencer patch adds to release 1.0's netlist, between that netlist's own register pins.
module lds_sequencer_eco (
  input  logic        clk,
  input  logic        rst,

  // REGISTER OUTPUTS (QN) OF THE RELEASED NETLIST
  input  logic        pass_sof_request_n,
  input  logic [1:0]  pass_sof_frame_n,
  input  logic        pass_active_n,
  input  logic        pass_sof_grant_n,
  input  logic        pass_done_n,
  input  logic        tap_sof_grant_n,
  input  logic        next_slot_n,
  input  logic        newest_slot_n,
  input  logic [1:0]  collect_state_n,    // statistics collector
  input  logic [3:0]  queue_count_n,
  input  logic [2:0]  queue_read_n,
  input  logic [7:0]  queue_sof_n,        // sof bit of each queue entry
  input  logic [7:0]  queue_frame0_n,     // frame index bits of each queue entry
  input  logic [7:0]  queue_frame1_n,
  input  logic [1:0]  slot_busy_n,
  input  logic [1:0]  slot_passed_n,
  input  logic [1:0]  slot_index0_n,
  input  logic [1:0]  slot_index1_n,
  input  logic        field_valid_n,
  input  logic [1:0]  field_index_n,
  input  logic [7:0]  unity_count_n,
  input  logic        build_done_n,
  input  logic        build_running_n,
  input  logic        compute_slot_n,
  input  logic [39:0] cfg_copy0_n,        // width, height and field_norm of slot 0
  input  logic [39:0] cfg_copy1_n,        // the same of slot 1

  // NEXT STATES OF THE RELEASED NETLIST
  input  logic        pass_sof_grant_d,
  input  logic        pass_unity_d,
  input  logic        build_start_d,
  input  logic        build_running_d,
  input  logic        field_valid_d,
  input  logic [7:0]  unity_count_d,
  input  logic [39:0] pass_cfg_d,         // width, height and field_norm

  // NEXT STATES AFTER THE PATCH
  output logic        pass_unity_next,
  output logic        build_start_next,
  output logic        build_running_next,
  output logic        field_valid_next,
  output logic [7:0]  unity_count_next,
  output logic [39:0] pass_cfg_next
);

  // TAP SOF
  // The collector's sof request and index, as its queue head gives them.
  logic       tap_sof_request;
  logic [1:0] tap_sof_frame;
  logic       next_slot_busy;
  logic       tap_window;

  assign tap_sof_request = (collect_state_n == 2'b11) & (queue_count_n != 4'hf) & ~queue_sof_n[~queue_read_n];
  assign tap_sof_frame = {~queue_frame1_n[~queue_read_n], ~queue_frame0_n[~queue_read_n]};
  assign next_slot_busy = next_slot_n ? ~slot_busy_n[0] : ~slot_busy_n[1];
  assign tap_window = tap_sof_request & ~next_slot_busy & (tap_sof_frame == ~pass_sof_frame_n);

  // DECISION
  // A sof that release 1.0 grants at unity is granted again with the banked field when that field has its index,
  // no tap frame of the index has replaced it or asks for a slot, and no skip is decided.
  logic       pass_decide;
  logic [1:0] match;
  logic       older_match;
  logic       newest_match;
  logic       older_busy;
  logic       older_passed;
  logic       pass_skip;
  logic       field_superseded;
  logic       field_again;
  logic       pass_grant_again;

  assign pass_decide = ~pass_sof_request_n & pass_active_n & pass_sof_grant_n;
  assign match[0] = ~slot_busy_n[0] & slot_passed_n[0] & (slot_index0_n == pass_sof_frame_n);
  assign match[1] = ~slot_busy_n[1] & slot_passed_n[1] & (slot_index1_n == pass_sof_frame_n);
  assign older_match = newest_slot_n ? match[1] : match[0];
  assign newest_match = newest_slot_n ? match[0] : match[1];
  assign older_busy = newest_slot_n ? ~slot_busy_n[1] : ~slot_busy_n[0];
  assign older_passed = newest_slot_n ? ~slot_passed_n[1] : ~slot_passed_n[0];
  assign pass_skip = pass_decide & ~older_match & newest_match & older_busy & ~older_passed;
  assign field_again = ~field_valid_n & ~field_superseded & (field_index_n == pass_sof_frame_n) & ~tap_window;
  assign pass_grant_again = pass_decide & ~match[0] & ~match[1] & field_again;

  // REPEATED PASS
  logic pass_again;
  logic pass_ending;
  logic build_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_again <= 1'b0;
    end else if (pass_sof_grant_d) begin
      pass_again <= pass_grant_again;
    end
  end

  assign build_released = build_start_next | (~build_done_n & ~build_running_n);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ending <= 1'b0;
      field_superseded <= 1'b0;
    end else begin
      pass_ending <= ~pass_done_n & ~pass_active_n;
      if (build_released) begin
        field_superseded <= 1'b0;
      end else if (~tap_sof_grant_n && ~field_valid_n && tap_sof_frame == ~field_index_n) begin
        field_superseded <= 1'b1;
      end
    end
  end

  // BANKED SET
  logic [11:0] field_width;
  logic [11:0] field_height;
  logic [15:0] field_norm;
  logic [39:0] building_set;

  assign building_set = compute_slot_n ? ~cfg_copy0_n : ~cfg_copy1_n;

  always_ff @(posedge clk) begin
    if (~build_done_n && ~build_running_n) begin
      {field_width, field_height, field_norm} <= building_set;
    end
  end

  // NEXT STATES
  // A build that would start is held while the repeated pass is granted or runs, in the cycle after a pass ends
  // and beside a skip: its start pulse, running flag and the clearing of field_valid are taken back.
  logic build_hold;
  logic build_held;

  assign build_hold = pass_grant_again | (~pass_active_n & pass_again) | pass_ending | pass_skip;
  assign build_held = build_start_d & build_hold;

  assign pass_unity_next = pass_unity_d & ~pass_grant_again;
  assign build_start_next = build_start_d & ~build_hold;
  assign build_running_next = build_running_d & ~build_held;
  assign field_valid_next = build_held ? ~field_valid_n : field_valid_d;
  assign unity_count_next = pass_grant_again ? (~unity_count_n & {8{~rst}}) : unity_count_d;
  assign pass_cfg_next = pass_grant_again ? {field_width, field_height, field_norm} : pass_cfg_d;

endmodule
