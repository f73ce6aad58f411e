// Local-dimming solver of a laser pixel-shift projector controller.
module capricorn_lds
  import lds_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // STATISTICS TAP
  input  logic         stat_valid,
  output logic         stat_ready,
  input  logic [143:0] stat_data,
  input  logic         stat_sof,
  input  logic         stat_eol,
  input  logic         stat_sub,
  input  logic [1:0]   stat_frame,

  // PIXEL INPUT
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [143:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_sub,
  input  logic [1:0]   pix_in_frame,

  // PIXEL OUTPUT
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [143:0] pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_sub,
  output logic [1:0]   pix_out_frame,

  // LASER LINK
  output logic         laser_valid,
  input  logic         laser_ready,
  output logic [63:0]  laser_data,
  output logic         laser_last,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int LANES = GRADE_LANES;

  // SCAN
  // The chains are stitched in the flow, which replaces these ties. Chains 0 to 7 begin with the pass's
  // own chains, so scan_in[7:0] reach its scan inputs here already; its scan outputs are joined in the flow.
  logic                        scan_in_unused;
  logic [PASS_SCAN_CHAINS-1:0] pass_scan_out_unused;

  assign scan_in_unused = ^{scan_in, pass_scan_out_unused};
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic core_rst_early;
  logic fabric_rst;
  logic fabric_rst_early_unused;

  lds_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  lds_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .test_mode (test_mode),
    .rst_n_pin (fabric_rst_n),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early_unused)
  );

  // REGISTERS
  cfg_t        cfg_staged;
  logic        cfg_commit;
  logic        cfg_busy;
  logic        kernel_open;
  logic        kernel_granted;
  logic        kernel_write;
  logic [9:0]  kernel_index;
  logic [31:0] kernel_data;
  logic        kernel_done;
  logic        kernel_accepted;
  logic        core_in_reset;
  logic [8:0]  status_state;
  logic [31:0] status_events;
  logic [15:0] status_events2;

  lds_regs u_regs (
    .fabric_clk      (fabric_clk),
    .rst             (fabric_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .cfg_staged      (cfg_staged),
    .cfg_commit      (cfg_commit),
    .cfg_busy        (cfg_busy),
    .kernel_open     (kernel_open),
    .kernel_granted  (kernel_granted),
    .kernel_write    (kernel_write),
    .kernel_index    (kernel_index),
    .kernel_data     (kernel_data),
    .kernel_done     (kernel_done),
    .kernel_accepted (kernel_accepted),
    .core_in_reset   (core_in_reset),
    .status_state    (status_state),
    .status_events   (status_events),
    .status_events2  (status_events2)
  );

  // CROSSINGS
  cfg_t         cfg_live;
  logic [8:0]   core_state;
  logic [31:0]  core_events;
  logic [15:0]  core_events2;
  logic         kload_open_request;
  logic         kload_granted;
  logic         kload_busy;
  logic         kload_rejected;
  logic         kw_req;
  logic         kw_we;
  logic         kw_sub;
  logic [5:0]   kw_addr;
  logic [255:0] kw_wdata;
  logic [255:0] kw_rdata;

  lds_cfg_cdc u_cfg_cdc (
    .fabric_clk     (fabric_clk),
    .fabric_rst     (fabric_rst),
    .cfg_staged     (cfg_staged),
    .cfg_commit     (cfg_commit),
    .cfg_busy       (cfg_busy),
    .core_in_reset  (core_in_reset),
    .status_state   (status_state),
    .status_events  (status_events),
    .status_events2 (status_events2),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_live       (cfg_live),
    .state          (core_state),
    .events         (core_events),
    .events2        (core_events2)
  );

  lds_kernel_cdc u_kernel_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst         (fabric_rst),
    .kernel_open        (kernel_open),
    .core_in_reset      (core_in_reset),
    .kernel_write       (kernel_write),
    .kernel_index       (kernel_index),
    .kernel_data        (kernel_data),
    .kernel_done        (kernel_done),
    .kernel_accepted    (kernel_accepted),
    .kernel_granted     (kernel_granted),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .kload_open_request (kload_open_request),
    .kload_granted      (kload_granted),
    .kload_busy         (kload_busy),
    .kload_rejected     (kload_rejected),
    .kw_req             (kw_req),
    .kw_we              (kw_we),
    .kw_sub             (kw_sub),
    .kw_addr            (kw_addr),
    .kw_wdata           (kw_wdata),
    .kw_rdata           (kw_rdata)
  );

  // SEQUENCER
  logic       tap_sof_request;
  logic [1:0] tap_sof_frame;
  logic       tap_sof_queued;
  logic [1:0] tap_queued_frame;
  logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_seen;
  logic [TAP_QUEUE_DEPTH-1:0]   tap_queued_flight;
  logic [2*TAP_QUEUE_DEPTH-1:0] tap_queued_frames;
  cfg_t       tap_cfg;
  logic       tap_sof_grant;
  logic       tap_slot;
  logic       tap_slot_free;
  logic       tap_frame_done;
  logic       tap_frame_complete;
  logic       tap_done_slot;
  logic       tap_dropped;
  logic       tap_format_error;
  logic       solve_start;
  logic       build_start;
  logic       compute_slot;
  cfg_t       compute_cfg;
  logic       solve_busy;
  logic       solve_done;
  logic       build_busy;
  logic       build_done;
  logic       link_start;
  logic       link_slot;
  logic [1:0] link_frame;
  logic       link_done;
  logic       pass_sof_request;
  logic [1:0] pass_sof_frame;
  logic       pass_sof_grant;
  logic       pass_unity;
  cfg_t       pass_cfg;
  logic [1:0] pass_frame;
  logic       pass_done;
  logic       pass_dropped;
  logic       pass_format_error;

  lds_sequencer u_sequencer (
    .clk                (core_clk),
    .rst                (core_rst),
    .cfg_live           (cfg_live),
    .tap_sof_request    (tap_sof_request),
    .tap_sof_frame      (tap_sof_frame),
    .tap_sof_queued     (tap_sof_queued),
    .tap_queued_frame   (tap_queued_frame),
    .tap_queued_seen    (tap_queued_seen),
    .tap_queued_flight  (tap_queued_flight),
    .tap_queued_frames  (tap_queued_frames),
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
    .kernel_busy        (kload_busy),
    .kernel_rejected    (kload_rejected),
    .state              (core_state),
    .events             (core_events),
    .events2            (core_events2)
  );

  // STATISTICS COLLECTOR
  logic        tap_stats_req;
  logic        tap_stats_slot;
  logic        tap_stats_sub;
  logic [7:0]  tap_stats_addr;
  logic [63:0] tap_stats_wdata;

  lds_stats u_stats (
    .clk                (core_clk),
    .rst                (core_rst),
    .rst_early          (core_rst_early),
    .stat_valid         (stat_valid),
    .stat_ready         (stat_ready),
    .stat_data          (stat_data),
    .stat_sof           (stat_sof),
    .stat_eol           (stat_eol),
    .stat_sub           (stat_sub),
    .stat_frame         (stat_frame),
    .cfg_live           (cfg_live),
    .tap_sof_request    (tap_sof_request),
    .tap_sof_frame      (tap_sof_frame),
    .tap_sof_queued     (tap_sof_queued),
    .tap_queued_frame   (tap_queued_frame),
    .tap_queued_seen    (tap_queued_seen),
    .tap_queued_flight  (tap_queued_flight),
    .tap_queued_frames  (tap_queued_frames),
    .tap_cfg            (tap_cfg),
    .tap_sof_grant      (tap_sof_grant),
    .tap_slot           (tap_slot),
    .tap_slot_free      (tap_slot_free),
    .tap_frame_done     (tap_frame_done),
    .tap_frame_complete (tap_frame_complete),
    .tap_done_slot      (tap_done_slot),
    .tap_dropped        (tap_dropped),
    .tap_format_error   (tap_format_error),
    .stats_req          (tap_stats_req),
    .stats_slot         (tap_stats_slot),
    .stats_sub          (tap_stats_sub),
    .stats_addr         (tap_stats_addr),
    .stats_wdata        (tap_stats_wdata)
  );

  // COMPUTE
  logic [1:0]        compute_stats_req;
  logic [1:0]        compute_stats_we;
  logic [1:0][7:0]   compute_stats_addr;
  logic [1:0][63:0]  compute_stats_wdata;
  logic [1:0][63:0]  compute_stats_rdata;
  logic [1:0]        compute_power_req;
  logic [1:0]        compute_power_we;
  logic [1:0][6:0]   compute_power_addr;
  logic [1:0][63:0]  compute_power_wdata;
  logic [1:0][63:0]  compute_power_rdata;
  logic [1:0][1:0]   compute_kernel_req;     // [subframe][copy]
  logic [1:0][1:0][5:0] compute_kernel_addr;
  logic [11:0]       compute_field_req;
  logic [11:0]       compute_field_we;
  logic [95:0]       compute_field_addr;
  logic [767:0]      compute_field_wdata;
  logic [1:0][1:0][255:0] kernel_rdata;
  logic [767:0]      field_rdata;

  lds_compute u_compute (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .solve_start    (solve_start),
    .build_start    (build_start),
    .cfg            (compute_cfg),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .build_busy     (build_busy),
    .build_done     (build_done),
    .stats0_req     (compute_stats_req[0]),
    .stats0_we      (compute_stats_we[0]),
    .stats0_addr    (compute_stats_addr[0]),
    .stats0_wdata   (compute_stats_wdata[0]),
    .stats0_rdata   (compute_stats_rdata[0]),
    .stats1_req     (compute_stats_req[1]),
    .stats1_we      (compute_stats_we[1]),
    .stats1_addr    (compute_stats_addr[1]),
    .stats1_wdata   (compute_stats_wdata[1]),
    .stats1_rdata   (compute_stats_rdata[1]),
    .power0_req     (compute_power_req[0]),
    .power0_we      (compute_power_we[0]),
    .power0_addr    (compute_power_addr[0]),
    .power0_wdata   (compute_power_wdata[0]),
    .power0_rdata   (compute_power_rdata[0]),
    .power1_req     (compute_power_req[1]),
    .power1_we      (compute_power_we[1]),
    .power1_addr    (compute_power_addr[1]),
    .power1_wdata   (compute_power_wdata[1]),
    .power1_rdata   (compute_power_rdata[1]),
    .kernel00_req   (compute_kernel_req[0][0]),
    .kernel00_addr  (compute_kernel_addr[0][0]),
    .kernel00_rdata (kernel_rdata[0][0]),
    .kernel01_req   (compute_kernel_req[0][1]),
    .kernel01_addr  (compute_kernel_addr[0][1]),
    .kernel01_rdata (kernel_rdata[0][1]),
    .kernel10_req   (compute_kernel_req[1][0]),
    .kernel10_addr  (compute_kernel_addr[1][0]),
    .kernel10_rdata (kernel_rdata[1][0]),
    .kernel11_req   (compute_kernel_req[1][1]),
    .kernel11_addr  (compute_kernel_addr[1][1]),
    .kernel11_rdata (kernel_rdata[1][1]),
    .field_req      (compute_field_req),
    .field_we       (compute_field_we),
    .field_addr     (compute_field_addr),
    .field_wdata    (compute_field_wdata),
    .field_rdata    (field_rdata)
  );

  // PIXEL PASS
  logic [11:0] pass_field_req;
  logic [95:0] pass_field_addr;

  lds_pass u_pass (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .scan_en           (scan_en),
    .scan_in           (scan_in[PASS_SCAN_CHAINS-1:0]),
    .scan_out          (pass_scan_out_unused),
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
    .field_req         (pass_field_req),
    .field_addr        (pass_field_addr),
    .field_rdata       (field_rdata)
  );

  // LASER LINK
  logic        link_power_req;
  logic        link_power_slot;
  logic        link_power_sub;
  logic [6:0]  link_power_addr;
  logic        link_power_grant;
  logic [1:0][1:0][63:0] power_rdata;     // [slot][subframe]

  lds_laser_link u_laser (
    .clk              (core_clk),
    .rst              (core_rst),
    .link_start       (link_start),
    .link_slot        (link_slot),
    .link_frame       (link_frame),
    .link_done        (link_done),
    .power_req        (link_power_req),
    .power_slot       (link_power_slot),
    .power_sub        (link_power_sub),
    .power_addr       (link_power_addr),
    .power_grant      (link_power_grant),
    .power_rdata_sub0 (power_rdata[link_power_slot][0]),
    .power_rdata_sub1 (power_rdata[link_power_slot][1]),
    .laser_valid      (laser_valid),
    .laser_ready      (laser_ready),
    .laser_data       (laser_data),
    .laser_last       (laser_last)
  );

  // KERNEL MEMORY ROUTING
  // The kernel crossing reads copy 0 and writes both copies of its subframe.
  // A load is granted only while the compute unit leaves the kernels alone.
  logic [1:0][1:0]        kernel_load_hit;
  logic [1:0][1:0]        kernel_req;
  logic [1:0][1:0]        kernel_we;
  logic [1:0][1:0][5:0]   kernel_addr;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        kernel_load_hit[s][c] = kw_req & (kw_sub == 1'(s)) & (kw_we | (c == 0));
        kernel_req[s][c] = compute_kernel_req[s][c] | kernel_load_hit[s][c];
        kernel_we[s][c] = kernel_load_hit[s][c] & kw_we;
        kernel_addr[s][c] = ({6{compute_kernel_req[s][c]}} & compute_kernel_addr[s][c]) | ({6{kernel_load_hit[s][c]}} & kw_addr);
      end
    end
  end

  assign kw_rdata = kernel_rdata[kw_sub][0];

  // POWER MEMORY ROUTING
  // The compute unit owns the power buffers of its slot. The link reads the
  // buffers of its own slot in the cycles that the compute unit leaves free.
  logic [1:0][1:0]        power_compute_hit;   // [slot][subframe]
  logic [1:0][1:0]        power_link_hit;
  logic [1:0][1:0]        power_req;
  logic [1:0][1:0]        power_we;
  logic [1:0][1:0][6:0]   power_addr;
  logic [1:0][1:0][63:0]  power_wdata;

  assign link_power_grant = ~(compute_power_req[link_power_sub] & (compute_slot == link_power_slot));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        power_compute_hit[b][s] = compute_power_req[s] & (compute_slot == 1'(b));
        power_link_hit[b][s] = link_power_req & link_power_grant & (link_power_slot == 1'(b)) & (link_power_sub == 1'(s));
        power_req[b][s] = power_compute_hit[b][s] | power_link_hit[b][s];
        power_we[b][s] = power_compute_hit[b][s] & compute_power_we[s];
        power_addr[b][s] = ({7{power_compute_hit[b][s]}} & compute_power_addr[s]) | ({7{power_link_hit[b][s]}} & link_power_addr);
        power_wdata[b][s] = compute_power_wdata[s];
      end
    end
  end

  assign compute_power_rdata[0] = power_rdata[compute_slot][0];
  assign compute_power_rdata[1] = power_rdata[compute_slot][1];

  // STATISTICS MEMORY ROUTING
  // The collector writes the slot of the frame it collects, the solver the
  // slot of the frame it solves. A solve starts after the last collector write.
  logic [1:0][1:0]        stats_compute_hit;   // [slot][subframe]
  logic [1:0][1:0]        stats_tap_hit;
  logic [1:0][1:0]        stats_req;
  logic [1:0][1:0]        stats_we;
  logic [1:0][1:0][7:0]   stats_addr;
  logic [1:0][1:0][63:0]  stats_wdata;
  logic [1:0][1:0][63:0]  stats_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        stats_compute_hit[b][s] = compute_stats_req[s] & (compute_slot == 1'(b));
        stats_tap_hit[b][s] = tap_stats_req & (tap_stats_slot == 1'(b)) & (tap_stats_sub == 1'(s));
        stats_req[b][s] = stats_compute_hit[b][s] | stats_tap_hit[b][s];
        stats_we[b][s] = (stats_compute_hit[b][s] & compute_stats_we[s]) | stats_tap_hit[b][s];
        stats_addr[b][s] = ({8{stats_compute_hit[b][s]}} & compute_stats_addr[s]) | ({8{stats_tap_hit[b][s]}} & tap_stats_addr);
        stats_wdata[b][s] = ({64{stats_compute_hit[b][s]}} & compute_stats_wdata[s]) | ({64{stats_tap_hit[b][s]}} & tap_stats_wdata);
      end
    end
  end

  assign compute_stats_rdata[0] = stats_rdata[compute_slot][0];
  assign compute_stats_rdata[1] = stats_rdata[compute_slot][1];

  // FIELD BANK ROUTING
  // The field builder and the pass never run on the banks together.
  logic [11:0]  field_req;
  logic [11:0]  field_we;
  logic [95:0]  field_addr;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      field_req[i] = compute_field_req[i] | pass_field_req[i];
      field_we[i] = compute_field_req[i] & compute_field_we[i];
      field_addr[8*i +: 8] = ({8{compute_field_req[i]}} & compute_field_addr[8*i +: 8]) | ({8{pass_field_req[i]}} & pass_field_addr[8*i +: 8]);
    end
  end

  // KERNEL MEMORIES
  lds_sram_kernel u_kernel_s0_c0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (kernel_req[0][0]),
    .we      (kernel_we[0][0]),
    .addr    (kernel_addr[0][0]),
    .wdata   (kw_wdata),
    .rdata   (kernel_rdata[0][0])
  );

  lds_sram_kernel u_kernel_s0_c1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (kernel_req[0][1]),
    .we      (kernel_we[0][1]),
    .addr    (kernel_addr[0][1]),
    .wdata   (kw_wdata),
    .rdata   (kernel_rdata[0][1])
  );

  lds_sram_kernel u_kernel_s1_c0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (kernel_req[1][0]),
    .we      (kernel_we[1][0]),
    .addr    (kernel_addr[1][0]),
    .wdata   (kw_wdata),
    .rdata   (kernel_rdata[1][0])
  );

  lds_sram_kernel u_kernel_s1_c1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (kernel_req[1][1]),
    .we      (kernel_we[1][1]),
    .addr    (kernel_addr[1][1]),
    .wdata   (kw_wdata),
    .rdata   (kernel_rdata[1][1])
  );

  // POWER MEMORIES
  lds_sram_power u_power_b0_s0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (power_req[0][0]),
    .we      (power_we[0][0]),
    .addr    (power_addr[0][0]),
    .wdata   (power_wdata[0][0]),
    .rdata   (power_rdata[0][0])
  );

  lds_sram_power u_power_b0_s1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (power_req[0][1]),
    .we      (power_we[0][1]),
    .addr    (power_addr[0][1]),
    .wdata   (power_wdata[0][1]),
    .rdata   (power_rdata[0][1])
  );

  lds_sram_power u_power_b1_s0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (power_req[1][0]),
    .we      (power_we[1][0]),
    .addr    (power_addr[1][0]),
    .wdata   (power_wdata[1][0]),
    .rdata   (power_rdata[1][0])
  );

  lds_sram_power u_power_b1_s1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (power_req[1][1]),
    .we      (power_we[1][1]),
    .addr    (power_addr[1][1]),
    .wdata   (power_wdata[1][1]),
    .rdata   (power_rdata[1][1])
  );

  // STATISTICS MEMORIES
  lds_sram_stats u_stats_b0_s0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (stats_req[0][0]),
    .we      (stats_we[0][0]),
    .addr    (stats_addr[0][0]),
    .wdata   (stats_wdata[0][0]),
    .rdata   (stats_rdata[0][0])
  );

  lds_sram_stats u_stats_b0_s1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (stats_req[0][1]),
    .we      (stats_we[0][1]),
    .addr    (stats_addr[0][1]),
    .wdata   (stats_wdata[0][1]),
    .rdata   (stats_rdata[0][1])
  );

  lds_sram_stats u_stats_b1_s0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (stats_req[1][0]),
    .we      (stats_we[1][0]),
    .addr    (stats_addr[1][0]),
    .wdata   (stats_wdata[1][0]),
    .rdata   (stats_rdata[1][0])
  );

  lds_sram_stats u_stats_b1_s1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (stats_req[1][1]),
    .we      (stats_we[1][1]),
    .addr    (stats_addr[1][1]),
    .wdata   (stats_wdata[1][1]),
    .rdata   (stats_rdata[1][1])
  );

  // FIELD BANKS, ROW GROUP 0
  lds_sram_field u_field_g0_k0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[0]),
    .we      (field_we[0]),
    .addr    (field_addr[7:0]),
    .wdata   (compute_field_wdata[63:0]),
    .rdata   (field_rdata[63:0])
  );

  lds_sram_field u_field_g0_k1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[1]),
    .we      (field_we[1]),
    .addr    (field_addr[15:8]),
    .wdata   (compute_field_wdata[127:64]),
    .rdata   (field_rdata[127:64])
  );

  lds_sram_field u_field_g0_k2 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[2]),
    .we      (field_we[2]),
    .addr    (field_addr[23:16]),
    .wdata   (compute_field_wdata[191:128]),
    .rdata   (field_rdata[191:128])
  );

  lds_sram_field u_field_g0_k3 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[3]),
    .we      (field_we[3]),
    .addr    (field_addr[31:24]),
    .wdata   (compute_field_wdata[255:192]),
    .rdata   (field_rdata[255:192])
  );

  lds_sram_field u_field_g0_k4 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[4]),
    .we      (field_we[4]),
    .addr    (field_addr[39:32]),
    .wdata   (compute_field_wdata[319:256]),
    .rdata   (field_rdata[319:256])
  );

  lds_sram_field u_field_g0_k5 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[5]),
    .we      (field_we[5]),
    .addr    (field_addr[47:40]),
    .wdata   (compute_field_wdata[383:320]),
    .rdata   (field_rdata[383:320])
  );

  // FIELD BANKS, ROW GROUP 1
  lds_sram_field u_field_g1_k0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[6]),
    .we      (field_we[6]),
    .addr    (field_addr[55:48]),
    .wdata   (compute_field_wdata[447:384]),
    .rdata   (field_rdata[447:384])
  );

  lds_sram_field u_field_g1_k1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[7]),
    .we      (field_we[7]),
    .addr    (field_addr[63:56]),
    .wdata   (compute_field_wdata[511:448]),
    .rdata   (field_rdata[511:448])
  );

  lds_sram_field u_field_g1_k2 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[8]),
    .we      (field_we[8]),
    .addr    (field_addr[71:64]),
    .wdata   (compute_field_wdata[575:512]),
    .rdata   (field_rdata[575:512])
  );

  lds_sram_field u_field_g1_k3 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[9]),
    .we      (field_we[9]),
    .addr    (field_addr[79:72]),
    .wdata   (compute_field_wdata[639:576]),
    .rdata   (field_rdata[639:576])
  );

  lds_sram_field u_field_g1_k4 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[10]),
    .we      (field_we[10]),
    .addr    (field_addr[87:80]),
    .wdata   (compute_field_wdata[703:640]),
    .rdata   (field_rdata[703:640])
  );

  lds_sram_field u_field_g1_k5 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .req     (field_req[11]),
    .we      (field_we[11]),
    .addr    (field_addr[95:88]),
    .wdata   (compute_field_wdata[767:704]),
    .rdata   (field_rdata[767:704])
  );

  // CHECKS START
  // From a random start the reset synchronizer may hold anything for its first edges, so the assertions
  // judge only after four edges of core_clk with core_rst on. Only the assertions read this counter, so synthesis
  // drops it; its start value holds in simulation.
  logic [2:0] checks_reset_edges = '0;
  logic       checks_on;

  always_ff @(posedge core_clk) begin
    if (core_rst && !checks_on) begin
      checks_reset_edges <= checks_reset_edges + 3'd1;
    end
  end

  assign checks_on = checks_reset_edges == 3'd4;

  // OWNERSHIP CHECKS
  // At most one unit drives a memory in a cycle, and no buffer is written
  // while another phase still reads it.
  for (genvar s = 0; s < 2; s++) begin : gen_kernel_check
    for (genvar c = 0; c < 2; c++) begin : gen_copy
      kernel_single: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(compute_kernel_req[s][c] && kernel_load_hit[s][c]));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_slot_check
    for (genvar s = 0; s < 2; s++) begin : gen_subframe
      stats_single: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(stats_compute_hit[b][s] && stats_tap_hit[b][s]));
      power_write_unread: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(power_compute_hit[b][s] && compute_power_we[s] && link_power_req && link_power_slot == 1'(b)));
    end
  end

  for (genvar i = 0; i < 12; i++) begin : gen_field_check
    field_single: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(compute_field_req[i] && pass_field_req[i]));
  end

  stats_not_solved: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(tap_stats_req && solve_busy && tap_stats_slot == compute_slot));
  compute_one_phase: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(solve_busy && build_busy));
  kernel_quiet_in_load: assert property (@(posedge core_clk) disable iff (!checks_on || core_rst !== 1'b0) !(kload_granted && (solve_busy || build_busy)));

endmodule
