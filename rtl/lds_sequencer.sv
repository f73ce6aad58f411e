// Frame sequencer: slot ownership, phase starts, kernel load grant and event counts.
module lds_sequencer
  import lds_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  cfg_t        cfg_live,

  // TAP
  input  logic        tap_sof_request,
  input  logic [1:0]  tap_sof_frame,
  input  logic        tap_sof_queued,     // a sof waits in the collector
  input  logic [1:0]  tap_queued_frame,   // index of the oldest such sof
  input  logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_seen,
  input  logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_flight,
  input  logic [2*TAP_QUEUE_DEPTH-1:0] tap_queued_frames,
  input  cfg_t        tap_cfg,
  output logic        tap_sof_grant,
  output logic        tap_slot,
  output logic        tap_slot_free,
  input  logic        tap_frame_done,
  input  logic        tap_frame_complete,
  input  logic        tap_done_slot,
  input  logic        tap_dropped,
  input  logic        tap_format_error,

  // COMPUTE
  output logic        solve_start,
  output logic        build_start,
  output logic        compute_slot,
  output cfg_t        compute_cfg,
  input  logic        solve_done,
  input  logic        build_done,

  // LINK
  output logic        link_start,
  output logic        link_slot,
  output logic [1:0]  link_frame,
  input  logic        link_done,

  // PASS
  input  logic        pass_sof_request,
  input  logic [1:0]  pass_sof_frame,
  output logic        pass_sof_grant,
  output logic        pass_unity,
  output cfg_t        pass_cfg,
  output logic [1:0]  pass_frame,
  input  logic        pass_done,
  input  logic        pass_dropped,
  input  logic        pass_format_error,

  // KERNEL LOAD
  input  logic        kload_open_request,
  output logic        kload_granted,
  input  logic        kernel_busy,
  input  logic        kernel_rejected,

  // STATUS
  output logic [8:0]  state,
  output logic [31:0] events,
  output logic [15:0] events2
);

  function automatic logic [7:0] saturate_add(input logic [7:0] count, input logic [1:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'd0, increment};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // SLOTS
  logic       slot_busy [2];
  logic [1:0] slot_index [2];
  logic       slot_complete [2];
  logic       slot_solved [2];
  logic       slot_built [2];
  logic       slot_linked [2];
  logic       slot_passed [2];
  cfg_t       cfg_copy [2];
  logic       next_slot;       // slot of the next tap frame
  logic       newest_slot;     // slot of the latest tap frame
  logic       older_slot;

  assign older_slot = ~newest_slot;

  // PHASES
  logic       solve_running;
  logic       build_running;
  logic       link_running;
  logic       pass_active;
  logic       pass_compensated;
  logic       pass_slot;
  logic       field_valid;
  logic       field_slot;
  logic [1:0] field_index;
  logic [1:0] last_complete_index;
  logic [1:0] last_solved_index;
  cfg_t       field_cfg;       // set of the field in the banks

  // TAP GRANT
  logic tap_take;

  assign tap_slot = next_slot;
  assign tap_slot_free = ~slot_busy[next_slot];
  assign tap_take = tap_sof_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_sof_grant <= 1'b0;
    end else begin
      tap_sof_grant <= tap_sof_request & ~tap_sof_grant & ~slot_busy[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (tap_take) begin
      cfg_copy[next_slot] <= tap_cfg;
    end
  end

  // SOLVE CHOICE
  logic waiting [2];
  logic unbuilt [2];
  logic unlinked [2];
  logic older_clear;
  logic solve_ready;
  logic solve_slot;
  logic build_ready;
  logic build_slot;
  logic link_ready;
  logic next_link_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      waiting[b] = slot_busy[b] & slot_complete[b] & ~slot_solved[b];
      unbuilt[b] = slot_busy[b] & slot_solved[b] & ~slot_built[b];
      unlinked[b] = slot_busy[b] & slot_solved[b] & ~slot_linked[b];
    end
  end

  // The older slot always goes first. The newest frame is solved only once
  // the older one is free or built, and built only once the older pass ended.
  assign older_clear = ~slot_busy[older_slot] | (slot_solved[older_slot] & slot_built[older_slot]);
  assign solve_slot = waiting[older_slot] ? older_slot : newest_slot;
  assign solve_ready = ~solve_running & ~build_running & ~kload_granted & ~kernel_busy & (waiting[older_slot] | (waiting[newest_slot] & older_clear));

  assign build_slot = unbuilt[older_slot] ? older_slot : newest_slot;
  assign build_ready = ~solve_running & ~build_running & ~kernel_busy & (unbuilt[older_slot] | (unbuilt[newest_slot] & (~slot_busy[older_slot] | slot_passed[older_slot])));

  assign next_link_slot = unlinked[older_slot] ? older_slot : newest_slot;
  assign link_ready = ~link_running & (unlinked[older_slot] | unlinked[newest_slot]);

  // PASS DECISION
  logic newest_match;       // the latest tap frame has the sof's index
  logic older_match;
  logic newest_open;        // not yet shown
  logic older_open;
  logic pass_target;
  logic pass_pending;
  logic pass_decide;
  logic pass_skip;
  logic [TAP_QUEUE_DEPTH-1:0] queued_match;
  logic tap_seen;
  logic tap_in_flight;
  logic tap_window;         // seen, not yet in flight
  logic field_superseded;   // a newer tap frame of the field's index was taken
  logic build_superseded;
  logic field_again;
  logic pass_grant_field;
  logic pass_grant_unity;
  logic pass_grant_again;   // compensated with the field still in the banks
  logic pass_again;
  logic pass_ending;
  logic skip_build_pending;
  logic build_hold;
  logic start_build;

  // The newest tap frame of an index decides for a pixel sof of that index:
  // a queued tap sof once it is in flight, else the latest tap frame taken,
  // also after it ended incomplete and freed its slot, else the frame in the
  // older slot. Of the frames taken only the latest can be newer than the
  // older slot's, since a third one needs that slot. A tap frame still in
  // collection counts as in flight, because its last statistics writes trail
  // its last beat.
  assign newest_match = slot_index[newest_slot] == pass_sof_frame;
  assign older_match = slot_busy[older_slot] & (slot_index[older_slot] == pass_sof_frame) & ~newest_match;
  assign newest_open = newest_match & slot_busy[newest_slot] & ~slot_passed[newest_slot];
  assign older_open = older_match & ~slot_passed[older_slot];
  assign pass_target = older_open ? older_slot : newest_slot;
  assign pass_pending = newest_open | older_open;

  // QUEUED SOFS
  // Every sof in the collector's queue is newer than the frames in the
  // slots, whatever it waits for. It keeps the field of its index from being
  // used again from its entry, and is in flight from its third cycle at two
  // lanes, at once at four.
  always_comb begin
    for (int entry = 0; entry < TAP_QUEUE_DEPTH; entry++) begin
      queued_match[entry] = tap_queued_frames[2*entry +: 2] == pass_sof_frame;
    end
  end

  assign tap_seen = |(tap_queued_seen & queued_match);
  assign tap_in_flight = |(tap_queued_flight & queued_match);
  assign tap_window = tap_seen & ~tap_in_flight;

  // GRANTS
  assign field_again = field_valid & ~field_superseded & (field_index == pass_sof_frame);
  assign pass_decide = pass_sof_request & ~pass_active & ~pass_sof_grant;
  // A queued sof in flight ends the older slot's pass too, since the oldest
  // queued sof may wait for that very slot.
  assign pass_skip = pass_decide & (newest_match | tap_in_flight) & slot_busy[older_slot] & ~slot_passed[older_slot];
  assign pass_grant_field = pass_decide & ~tap_in_flight & pass_pending & slot_built[pass_target] & field_valid & (field_slot == pass_target);
  assign pass_grant_again = pass_decide & ~tap_seen & ~pass_pending & field_again;
  assign pass_grant_unity = pass_decide & ~tap_in_flight & ~pass_pending & (tap_window | ~field_again);
  assign skip_build_pending = ~slot_built[older_slot] & ~(build_running & (compute_slot == older_slot));

  // The pixel input asks for a sof a cycle after the pass ends, so a waiting
  // build is held for that cycle, and for a skip, whose dropped build must
  // not start beside it.
  assign build_hold = pass_grant_again | (pass_active & pass_again) | pass_ending | pass_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_again <= 1'b0;
      pass_ending <= 1'b0;
    end else begin
      pass_ending <= pass_done & pass_active;
      if (pass_grant_field || pass_grant_unity || pass_grant_again) begin
        pass_again <= pass_grant_again;
      end
    end
  end

  // FIELD SUPERSEDED
  // A field is built after a newer tap frame of its index was taken when its
  // slot is the older one, or when that frame is taken as the build ends.
  assign build_superseded = ((compute_slot == older_slot) & (slot_index[newest_slot] == slot_index[compute_slot]))
                          | (tap_take & (tap_sof_frame == slot_index[compute_slot]));

  always_ff @(posedge clk) begin
    if (rst) begin
      field_superseded <= 1'b0;
    end else if (build_done && build_running) begin
      field_superseded <= build_superseded;
    end else if (tap_take && tap_sof_frame == field_index) begin
      field_superseded <= 1'b1;
    end
  end

  // STARTS
  logic start_solve;
  logic start_link;

  assign start_build = build_ready & ~build_hold;
  assign start_solve = solve_ready & ~build_ready;
  assign start_link = link_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_start <= 1'b0;
      build_start <= 1'b0;
      link_start <= 1'b0;
      pass_sof_grant <= 1'b0;
      solve_running <= 1'b0;
      build_running <= 1'b0;
      link_running <= 1'b0;
      pass_active <= 1'b0;
      pass_compensated <= 1'b0;
      compute_slot <= 1'b0;
      link_slot <= 1'b0;
      link_frame <= '0;
      pass_unity <= 1'b0;
      pass_slot <= 1'b0;
      pass_frame <= '0;
    end else begin
      solve_start <= start_solve;
      build_start <= start_build;
      link_start <= start_link;
      pass_sof_grant <= pass_grant_field | pass_grant_unity | pass_grant_again;

      if (start_solve) begin
        solve_running <= 1'b1;
        compute_slot <= solve_slot;
      end else if (solve_done) begin
        solve_running <= 1'b0;
      end

      if (start_build) begin
        build_running <= 1'b1;
      end else if (build_done) begin
        build_running <= 1'b0;
      end

      // A held build takes its slot and set already, since nothing reads them
      // before a solve or build runs. The pass decision then stays off their
      // enables.
      if (build_ready) begin
        compute_slot <= build_slot;
      end

      if (start_link) begin
        link_running <= 1'b1;
        link_slot <= next_link_slot;
        link_frame <= slot_index[next_link_slot];
      end else if (link_done) begin
        link_running <= 1'b0;
      end

      if (pass_grant_field || pass_grant_unity || pass_grant_again) begin
        pass_active <= 1'b1;
        pass_compensated <= pass_grant_field;
        pass_unity <= pass_grant_unity;
        pass_slot <= pass_target;
        pass_frame <= pass_sof_frame;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_solve) begin
      compute_cfg <= cfg_copy[solve_slot];
    end else if (build_ready) begin
      compute_cfg <= cfg_copy[build_slot];
    end
  end

  // A frame passed at unity takes the committed set of its sof beat.
  always_ff @(posedge clk) begin
    if (pass_grant_unity) begin
      pass_cfg <= cfg_live;
    end else if (pass_grant_field) begin
      pass_cfg <= cfg_copy[pass_target];
    end else if (pass_grant_again) begin
      pass_cfg <= field_cfg;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      newest_slot <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        slot_busy[b] <= 1'b0;
        slot_index[b] <= '0;
        slot_complete[b] <= 1'b0;
        slot_solved[b] <= 1'b0;
        slot_built[b] <= 1'b0;
        slot_linked[b] <= 1'b0;
        slot_passed[b] <= 1'b0;
      end
    end else begin
      if (tap_take) begin
        next_slot <= ~next_slot;
        newest_slot <= next_slot;
      end

      for (int b = 0; b < 2; b++) begin
        if (tap_take && next_slot == b[0]) begin
          slot_busy[b] <= 1'b1;
          slot_index[b] <= tap_sof_frame;
          slot_complete[b] <= 1'b0;
          slot_solved[b] <= 1'b0;
          slot_built[b] <= 1'b0;
          slot_linked[b] <= 1'b0;
          slot_passed[b] <= 1'b0;
        end else begin
          if (tap_frame_done && tap_done_slot == b[0]) begin
            if (tap_frame_complete) begin
              slot_complete[b] <= 1'b1;
            end else begin
              slot_busy[b] <= 1'b0;
            end
          end

          if (solve_done && solve_running && compute_slot == b[0]) begin
            slot_solved[b] <= 1'b1;
          end

          if (build_done && build_running && compute_slot == b[0]) begin
            slot_built[b] <= 1'b1;
          end

          if (link_done && link_running && link_slot == b[0]) begin
            slot_linked[b] <= 1'b1;
          end

          if (pass_done && pass_active && pass_compensated && pass_slot == b[0]) begin
            slot_passed[b] <= 1'b1;
          end

          // A skipped pass also drops the build of its frame if that has not started.
          if (pass_skip && older_slot == b[0]) begin
            slot_passed[b] <= 1'b1;
            if (skip_build_pending) begin
              slot_built[b] <= 1'b1;
            end
          end

          if (slot_busy[b] && slot_complete[b] && slot_solved[b] && slot_built[b] && slot_linked[b] && slot_passed[b]) begin
            slot_busy[b] <= 1'b0;
          end
        end
      end
    end
  end

  // FIELD BANKS
  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
      field_slot <= 1'b0;
      field_index <= '0;
    end else if (start_build) begin
      field_valid <= 1'b0;
    end else if (build_done && build_running) begin
      field_valid <= 1'b1;
      field_slot <= compute_slot;
      field_index <= slot_index[compute_slot];
    end
  end

  // The slot of the field in the banks may already hold a newer tap frame's
  // set, so the field keeps the size and normalization that it was built
  // with. The pass reads no other part of the set. They are taken from the
  // building slot's own copy, which stays as loaded while its build runs, so
  // that compute_cfg keeps only the bits that the compute reads.
  logic [11:0] field_width;
  logic [11:0] field_height;
  logic [15:0] field_norm;

  always_ff @(posedge clk) begin
    if (build_done && build_running) begin
      field_width <= cfg_copy[compute_slot].width;
      field_height <= cfg_copy[compute_slot].height;
      field_norm <= cfg_copy[compute_slot].field_norm;
    end
  end

  always_comb begin
    field_cfg = '0;
    field_cfg.width = field_width;
    field_cfg.height = field_height;
    field_cfg.field_norm = field_norm;
  end

  // STATUS INDICES
  always_ff @(posedge clk) begin
    if (rst) begin
      last_complete_index <= '0;
      last_solved_index <= '0;
    end else begin
      if (tap_frame_done && tap_frame_complete) begin
        last_complete_index <= slot_index[tap_done_slot];
      end
      if (solve_done && solve_running) begin
        last_solved_index <= slot_index[compute_slot];
      end
    end
  end

  // KERNEL LOAD GRANT
  logic kload_clear;

  assign kload_clear = ~solve_running & ~build_running & ~waiting[0] & ~waiting[1] & ~unbuilt[0] & ~unbuilt[1] & ~(tap_frame_done & tap_frame_complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      kload_granted <= 1'b0;
    end else begin
      kload_granted <= kload_open_request & (kload_granted | kload_clear);
    end
  end

  // EVENT COUNTS
  logic [7:0] incomplete_count;
  logic [7:0] unity_count;
  logic [7:0] skipped_count;
  logic [7:0] rejected_count;
  logic [7:0] dropped_count;
  logic [7:0] format_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      incomplete_count <= '0;
      unity_count <= '0;
      skipped_count <= '0;
      rejected_count <= '0;
      dropped_count <= '0;
      format_count <= '0;
    end else begin
      incomplete_count <= saturate_add(incomplete_count, {1'b0, tap_frame_done & ~tap_frame_complete});
      unity_count <= saturate_add(unity_count, {1'b0, pass_grant_unity});
      skipped_count <= saturate_add(skipped_count, {1'b0, pass_skip});
      rejected_count <= saturate_add(rejected_count, {1'b0, kernel_rejected});
      dropped_count <= saturate_add(dropped_count, {1'b0, tap_dropped} + {1'b0, pass_dropped});
      format_count <= saturate_add(format_count, {1'b0, tap_format_error} + {1'b0, pass_format_error});
    end
  end

  assign events = {rejected_count, skipped_count, unity_count, incomplete_count};
  assign events2 = {format_count, dropped_count};
  assign state = {field_valid, field_index, last_solved_index, last_complete_index, kload_granted, rst};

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
  tap_grant_free: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) tap_take |-> !slot_busy[next_slot]);
  compute_exclusive: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(solve_running && build_running));
  no_solve_in_load: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) start_solve |-> !kload_granted);
  solve_done_expected: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) solve_done |-> solve_running);
  build_done_expected: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) build_done |-> build_running);
  link_done_expected: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) link_done |-> link_running);
  pass_done_expected: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pass_done |-> pass_active);
  build_banks_free: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) start_build |-> !pass_active || pass_unity);
  tap_done_owned: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) tap_frame_done |-> slot_busy[tap_done_slot] && !slot_complete[tap_done_slot]);
  tap_queued_head: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) tap_sof_request |-> tap_sof_queued && tap_queued_frame == tap_sof_frame);
  pass_grant_single: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) $onehot0({pass_grant_field, pass_grant_unity, pass_grant_again}));
  skip_no_build: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pass_skip |-> !start_build && !pass_grant_field);
  skip_queued_holds: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pass_skip && !newest_match |-> tap_in_flight && !pass_grant_unity && !pass_grant_again);
  queued_flight_seen: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (tap_queued_flight & ~tap_queued_seen) == '0);
  field_newest: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pass_grant_field |-> !(pass_target == older_slot && newest_match));
  again_newest: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pass_grant_again |-> !(slot_busy[newest_slot] && newest_match && field_slot != newest_slot) && !(older_match && field_slot != older_slot));

endmodule
