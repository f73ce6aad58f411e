// AHB-Lite register block on the fabric clock.
module lds_regs
  import lds_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        rst,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,         // NONSEQ and SEQ are treated alike
  input  logic [2:0]  ahb_hburst,         // every beat is handled alone
  input  logic [3:0]  ahb_hprot,          // no protection levels
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CONFIGURATION
  output cfg_t        cfg_staged,
  output logic        cfg_commit,
  input  logic        cfg_busy,

  // KERNEL LOAD
  output logic        kernel_open,
  input  logic        kernel_granted,
  output logic        kernel_write,
  output logic [9:0]  kernel_index,
  output logic [31:0] kernel_data,
  input  logic        kernel_done,
  input  logic        kernel_accepted,

  // CORE STATUS
  input  logic        core_in_reset,
  input  logic [8:0]  status_state,
  input  logic [31:0] status_events,
  input  logic [15:0] status_events2
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5301;

  // REGISTER MAP
  localparam logic [3:0] REG_ID          = 4'h0;
  localparam logic [3:0] REG_FRAME_SIZE  = 4'h1;
  localparam logic [3:0] REG_SOLVE       = 4'h2;
  localparam logic [3:0] REG_ZONE_LIMIT  = 4'h3;
  localparam logic [3:0] REG_TOTAL_LIMIT = 4'h4;
  localparam logic [3:0] REG_FIELD_NORM  = 4'h5;
  localparam logic [3:0] REG_COMMIT      = 4'h6;
  localparam logic [3:0] REG_KERNEL_CTRL = 4'h7;
  localparam logic [3:0] REG_STATE       = 4'h8;
  localparam logic [3:0] REG_EVENTS      = 4'h9;
  localparam logic [3:0] REG_EVENTS2     = 4'hA;

  // INPUT REGISTERS
  logic [15:0] haddr_q;
  logic        hwrite_q;
  logic [2:0]  hsize_q;
  logic [31:0] hwdata_q;

  always_ff @(posedge fabric_clk) begin
    haddr_q <= ahb_haddr;
    hwrite_q <= ahb_hwrite;
    hsize_q <= ahb_hsize;
    hwdata_q <= ahb_hwdata;
  end

  // The address phase is decoded from the pins into the state register,
  // because HREADYOUT must already be low in the first data-phase cycle.
  logic transfer_start;

  assign transfer_start = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // ADDRESS DECODE
  logic       in_register_space;
  logic       in_kernel_window;
  logic [3:0] register_index;
  logic       address_legal;
  logic       read_only;

  assign register_index = haddr_q[5:2];
  assign in_register_space = (haddr_q[15:6] == '0) && (register_index <= REG_EVENTS2);
  assign in_kernel_window = (haddr_q[15:12] == 4'h1);
  assign address_legal = (hsize_q == 3'b010) && (haddr_q[1:0] == 2'b00) && (in_register_space || in_kernel_window);
  assign read_only = in_register_space && (register_index == REG_ID || register_index == REG_STATE || register_index == REG_EVENTS || register_index == REG_EVENTS2);

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_register_space) begin
      case (register_index)
        REG_ID:          read_value = ID_VALUE;
        REG_FRAME_SIZE:  read_value = {4'h0, cfg_staged.height, 4'h0, cfg_staged.width};
        REG_SOLVE:       read_value = {16'h0, cfg_staged.step, 4'h0, cfg_staged.iterations};
        REG_ZONE_LIMIT:  read_value = {20'h0, cfg_staged.zone_limit};
        REG_TOTAL_LIMIT: read_value = {10'h0, cfg_staged.total_limit};
        REG_FIELD_NORM:  read_value = {16'h0, cfg_staged.field_norm};
        REG_KERNEL_CTRL: read_value = {30'h0, kernel_granted, kernel_open};
        REG_STATE:       read_value = {23'h0, status_state};
        REG_EVENTS:      read_value = status_events;
        REG_EVENTS2:     read_value = {16'h0, status_events2};
        default:         read_value = '0;
      endcase
    end
  end

  // WRITE RANGE CHECKS
  // Width 128 to 3840 in steps of 128, height 16 to 2160 in steps of 16,
  // iterations 1 to 15.
  logic [11:0] write_width;
  logic [11:0] write_height;
  logic        frame_size_legal;
  logic        solve_legal;

  assign write_width = hwdata_q[11:0];
  assign write_height = hwdata_q[27:16];
  assign frame_size_legal = (write_width[6:0] == '0) && (write_width[11:7] != '0) && (write_width[11:7] <= 5'd30)
                          && (write_height[3:0] == '0) && (write_height[11:4] != '0) && (write_height[11:4] <= 8'd135);
  assign solve_legal = (hwdata_q[3:0] != '0);

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WRITE,
    COMMIT_WAIT,
    KERNEL_WAIT,
    ERROR_FIRST
  } state_t;

  state_t     state;
  logic [3:0] write_index;
  logic       write_kernel;
  logic       core_in_reset_q;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      cfg_commit <= 1'b0;
      kernel_write <= 1'b0;
    end else begin
      cfg_commit <= 1'b0;
      kernel_write <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer_start) begin
            ahb_hreadyout <= 1'b0;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!address_legal || (hwrite_q && read_only)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!hwrite_q) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_kernel) begin
            kernel_write <= 1'b1;
            state <= KERNEL_WAIT;
          end else if (write_index == REG_COMMIT) begin
            state <= COMMIT_WAIT;
          end else if ((write_index == REG_FRAME_SIZE && !frame_size_legal) || (write_index == REG_SOLVE && !solve_legal)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        COMMIT_WAIT: begin
          if (!cfg_busy) begin
            cfg_commit <= 1'b1;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        KERNEL_WAIT: begin
          if (kernel_done && kernel_accepted) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else if (kernel_done) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA PHASE REGISTERS
  always_ff @(posedge fabric_clk) begin
    if (state == DECODE) begin
      ahb_hrdata <= hwrite_q ? 32'h0 : read_value;
      write_index <= register_index;
      write_kernel <= in_kernel_window;
      kernel_index <= haddr_q[11:2];
    end
  end

  // The master holds HWDATA through the wait states, so hwdata_q stays valid
  // until the kernel crossing has taken it.
  assign kernel_data = hwdata_q;

  // STAGED SET
  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      cfg_staged.width <= WIDTH_RESET;
      cfg_staged.height <= HEIGHT_RESET;
      cfg_staged.iterations <= ITERATIONS_RESET;
      cfg_staged.step <= STEP_RESET;
      cfg_staged.zone_limit <= ZONE_LIMIT_RESET;
      cfg_staged.total_limit <= TOTAL_LIMIT_RESET;
      cfg_staged.field_norm <= FIELD_NORM_RESET;
    end else if (state == WRITE && !write_kernel) begin
      case (write_index)
        REG_FRAME_SIZE: begin
          if (frame_size_legal) begin
            cfg_staged.width <= write_width;
            cfg_staged.height <= write_height;
          end
        end
        REG_SOLVE: begin
          if (solve_legal) begin
            cfg_staged.iterations <= hwdata_q[3:0];
            cfg_staged.step <= hwdata_q[15:8];
          end
        end
        REG_ZONE_LIMIT: begin
          cfg_staged.zone_limit <= hwdata_q[11:0];
        end
        REG_TOTAL_LIMIT: begin
          cfg_staged.total_limit <= hwdata_q[21:0];
        end
        REG_FIELD_NORM: begin
          cfg_staged.field_norm <= hwdata_q[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // KERNEL LOAD LEVEL
  // A core reset ends a granted load, so the open level drops when the core
  // is seen entering reset, and software must open a new load.
  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      core_in_reset_q <= 1'b0;
      kernel_open <= 1'b0;
    end else begin
      core_in_reset_q <= core_in_reset;
      if (core_in_reset && !core_in_reset_q) begin
        kernel_open <= 1'b0;
      end else if (state == WRITE && !write_kernel && write_index == REG_KERNEL_CTRL) begin
        if (hwdata_q[1]) begin
          kernel_open <= 1'b0;
        end else if (hwdata_q[0]) begin
          kernel_open <= 1'b1;
        end
      end
    end
  end

endmodule
