// Register bank, tap shadow registers and status of the demodulator on axi_clk.
// Writes and reads come from axi_slave; settings drive the core directly as timed
// axi_clk to core_clk paths, and commands and capture-window reads cross as toggles
// through core_link. A core reset request first stops new transfers and lets any
// transfer into the core finish, then raises core_hold to put the core into reset.
module axi_regs
  import soqpsk_pkg::*;
#(
  parameter int EQ_TAPS = 6
) (
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_core_n,
  input  logic                   scan_en,

  // AXI4-Lite
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // settings
  output logic                   eq_mode,
  output logic                   eq_freeze,
  output logic [23:0]            timing_step,
  output logic [15:0]            timing_step_inv,
  output logic [4:0]             timing_kp_shift,
  output logic [4:0]             timing_ki_shift,
  output logic [4:0]             carrier_kp_shift,
  output logic [4:0]             carrier_ki_shift,
  output logic [4:0]             mu_shift,
  output logic [11:0]            cma_modulus,
  output logic [15:0]            timing_threshold,
  output logic [15:0]            carrier_threshold,
  output logic [31:0]            capture_start,
  output logic [EQ_TAPS*24-1:0]  shadow_taps,

  // core commands and capture readback
  output logic                   tap_load,
  output logic                   capture_arm,
  output logic                   read_request,
  output logic [8:0]             read_address,
  input  logic [31:0]            read_data,
  input  logic                   read_done,

  // status
  input  logic                   timing_lock,
  input  logic                   carrier_lock,
  input  logic                   capture_busy,
  input  logic                   fifo_overflow_event,
  input  logic                   output_overflow_event,
  input  logic                   capture_done_event,
  input  logic [31:0]            sample_count,
  input  logic [31:0]            bit_count,
  input  logic [23:0]            carrier_freq,

  // core reset handshake
  input  logic                   core_reset_request,
  output logic                   core_hold
);

  localparam logic [31:0] DESIGN_ID = 32'h44454D01;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_TIMING_STEP = 10'h004;
  localparam logic [9:0] ADDR_TIMING_STEP_INV = 10'h005;
  localparam logic [9:0] ADDR_TIMING_GAIN = 10'h006;
  localparam logic [9:0] ADDR_CARRIER_GAIN = 10'h007;
  localparam logic [9:0] ADDR_EQ_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_LOCK_CONFIG = 10'h009;
  localparam logic [9:0] ADDR_CAPTURE_START = 10'h00A;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_BIT_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_CARRIER_FREQ = 10'h00D;
  localparam logic [9:0] ADDR_TAP_BASE = 10'h040;

  logic        write_enable;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_pending;
  logic [11:2] slave_read_address;
  logic        read_ready;
  logic [31:0] read_value;
  logic        slave_idle;
  logic        allow;

  logic        tap_toggle;
  logic        arm_toggle;
  logic        read_toggle;
  logic        capture_wait;
  logic        tap_done;
  logic        arm_done;
  logic        read_response;
  logic        tap_pending;
  logic        arm_pending;
  logic        reset_pending;
  logic        drained;
  logic        release_core;

  logic        fifo_overflow_flag;
  logic        output_overflow_flag;
  logic        capture_done_flag;
  logic [31:0] status_value;

  logic        config_hit;
  logic        config_clk_enable;
  logic        config_clk;
  logic        command_write;
  logic        status_write;
  logic        read_is_capture;
  logic        capture_launch;

  logic [EQ_TAPS-1:0][31:0] tap_word;

  // AXI channels
  axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .scan_en       (scan_en),
    .allow         (allow),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_pending  (read_pending),
    .read_address  (slave_read_address),
    .read_ready    (read_ready),
    .read_value    (read_value),
    .idle          (slave_idle)
  );

  // settings bank, clocked only when written or in reset
  assign config_hit = (write_address >= ADDR_CONTROL) && (write_address <= ADDR_CAPTURE_START);
  assign config_clk_enable = (write_enable & config_hit) | ~axi_rst_n;

  clock_gate u_config_gate (
    .clk     (axi_clk),
    .enable  (config_clk_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      eq_mode <= 1'b0;
      eq_freeze <= 1'b0;
      timing_step <= TIMING_STEP_RESET;
      timing_step_inv <= TIMING_STEP_INV_RESET;
      timing_kp_shift <= TIMING_KP_RESET;
      timing_ki_shift <= TIMING_KI_RESET;
      carrier_kp_shift <= CARRIER_KP_RESET;
      carrier_ki_shift <= CARRIER_KI_RESET;
      mu_shift <= EQ_MU_RESET;
      cma_modulus <= CMA_MODULUS_RESET;
      timing_threshold <= TIMING_LOCK_THRESHOLD_RESET;
      carrier_threshold <= CARRIER_LOCK_THRESHOLD_RESET;
      capture_start <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDR_CONTROL: begin
          if (write_strobe[0]) begin
            eq_mode <= write_data[0];
            eq_freeze <= write_data[1];
          end
        end
        ADDR_TIMING_STEP: begin
          if (write_strobe[0])
            timing_step[7:0] <= write_data[7:0];
          if (write_strobe[1])
            timing_step[15:8] <= write_data[15:8];
          if (write_strobe[2])
            timing_step[23:16] <= write_data[23:16];
        end
        ADDR_TIMING_STEP_INV: begin
          if (write_strobe[0])
            timing_step_inv[7:0] <= write_data[7:0];
          if (write_strobe[1])
            timing_step_inv[15:8] <= write_data[15:8];
        end
        ADDR_TIMING_GAIN: begin
          if (write_strobe[0])
            timing_kp_shift <= write_data[4:0];
          if (write_strobe[1])
            timing_ki_shift <= write_data[12:8];
        end
        ADDR_CARRIER_GAIN: begin
          if (write_strobe[0])
            carrier_kp_shift <= write_data[4:0];
          if (write_strobe[1])
            carrier_ki_shift <= write_data[12:8];
        end
        ADDR_EQ_CONFIG: begin
          if (write_strobe[0])
            mu_shift <= write_data[4:0];
          if (write_strobe[2])
            cma_modulus[7:0] <= write_data[23:16];
          if (write_strobe[3])
            cma_modulus[11:8] <= write_data[27:24];
        end
        ADDR_LOCK_CONFIG: begin
          if (write_strobe[0])
            timing_threshold[7:0] <= write_data[7:0];
          if (write_strobe[1])
            timing_threshold[15:8] <= write_data[15:8];
          if (write_strobe[2])
            carrier_threshold[7:0] <= write_data[23:16];
          if (write_strobe[3])
            carrier_threshold[15:8] <= write_data[31:24];
        end
        ADDR_CAPTURE_START: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strobe[b])
              capture_start[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // tap shadow registers, one clock gate per tap
  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    logic tap_hit;
    logic tap_clk;

    assign tap_hit = write_address == ADDR_TAP_BASE + 10'(k);

    clock_gate u_tap_gate (
      .clk     (axi_clk),
      .enable  ((write_enable & tap_hit) | ~axi_rst_n),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    logic [31:0] word;

    always_ff @(posedge tap_clk) begin
      if (!axi_rst_n) begin
        word <= '0;
      end else if (write_enable) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b])
            word[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end

    assign tap_word[k] = word;
    assign shadow_taps[24*k +: 24] = {tap_word[k][27:16], tap_word[k][11:0]};
  end

  // sticky flags, where an event wins over a clear in the same cycle
  assign status_write = write_enable && (write_address == ADDR_STATUS) && write_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      fifo_overflow_flag <= 1'b0;
      output_overflow_flag <= 1'b0;
      capture_done_flag <= 1'b0;
    end else begin
      fifo_overflow_flag <= (fifo_overflow_flag & ~(status_write & write_data[2])) | fifo_overflow_event;
      output_overflow_flag <= (output_overflow_flag & ~(status_write & write_data[3])) | output_overflow_event;
      capture_done_flag <= (capture_done_flag & ~(status_write & write_data[5])) | capture_done_event;
    end
  end

  // commands and capture-window reads toward the core
  assign command_write = write_enable && (write_address == ADDR_COMMAND) && write_strobe[0];
  assign read_is_capture = slave_read_address[11];
  assign capture_launch = read_pending & read_is_capture & ~capture_wait;
  assign tap_pending = tap_toggle ^ tap_done;
  assign arm_pending = arm_toggle ^ arm_done;

  // The toggles are cleared while the core is held in reset, so that no command
  // from before a core reset can act after it.
  assign release_core = core_hold & ~core_reset_request;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || release_core) begin
      tap_toggle <= 1'b0;
      arm_toggle <= 1'b0;
      read_toggle <= 1'b0;
      capture_wait <= 1'b0;
    end else begin
      if (command_write && write_data[0])
        tap_toggle <= ~tap_toggle;
      if (command_write && write_data[1])
        arm_toggle <= ~arm_toggle;
      if (capture_launch) begin
        read_toggle <= ~read_toggle;
        capture_wait <= 1'b1;
      end else if (read_pending && read_ready) begin
        capture_wait <= 1'b0;
      end
    end
  end

  // capture-window address, clocked on a launch, the core release or in reset
  logic read_address_load;
  logic read_address_clk;

  assign read_address_load = capture_launch | release_core | ~axi_rst_n;

  clock_gate u_read_address_gate (
    .clk     (axi_clk),
    .enable  (read_address_load),
    .scan_en (scan_en),
    .gclk    (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (!axi_rst_n || release_core) begin
      read_address <= '0;
    end else if (capture_launch) begin
      read_address <= slave_read_address[10:2];
    end
  end

  core_link u_core_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_core_n (axi_rst_core_n),
    .tap_toggle     (tap_toggle),
    .arm_toggle     (arm_toggle),
    .read_toggle    (read_toggle),
    .read_done      (read_done),
    .tap_load       (tap_load),
    .capture_arm    (capture_arm),
    .read_request   (read_request),
    .tap_done       (tap_done),
    .arm_done       (arm_done),
    .read_response  (read_response)
  );

  // core reset handshake
  assign drained = slave_idle & ~s_axi_awready & ~s_axi_wready & ~s_axi_arready & ~tap_pending & ~arm_pending;
  assign allow = ~core_reset_request & ~reset_pending & ~core_hold & rst_n & axi_rst_core_n;

  // While the AXI domain is in reset the core follows its own pin, so core_hold
  // tracks the request to take over without a step when the reset ends.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_hold <= core_reset_request;
      reset_pending <= 1'b0;
    end else if (core_hold) begin
      if (!core_reset_request)
        core_hold <= 1'b0;
    end else if (core_reset_request || reset_pending) begin
      reset_pending <= 1'b1;
      if (drained) begin
        core_hold <= 1'b1;
        reset_pending <= 1'b0;
      end
    end
  end

  // read data. CAPTURE_BUSY holds through the done event, which sets
  // CAPTURE_DONE only at the next axi_clk edge, so that a read never falls
  // between the two.
  assign status_value = {25'd0,
                         tap_pending,
                         capture_done_flag,
                         capture_busy | capture_done_event | arm_pending,
                         output_overflow_flag,
                         fifo_overflow_flag,
                         carrier_lock,
                         timing_lock};

  assign read_ready = ~read_is_capture | (capture_wait & (read_toggle == read_response));

  always_comb begin
    read_value = '0;
    if (read_is_capture) begin
      read_value = read_data;
    end else if (slave_read_address[11:8] == 4'h1) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        if (slave_read_address[7:2] == 6'(k))
          read_value = tap_word[k];
      end
    end else begin
      case (slave_read_address)
        ADDR_ID:
          read_value = DESIGN_ID;
        ADDR_CONTROL:
          read_value = {30'd0, eq_freeze, eq_mode};
        ADDR_STATUS:
          read_value = status_value;
        ADDR_TIMING_STEP:
          read_value = {8'd0, timing_step};
        ADDR_TIMING_STEP_INV:
          read_value = {16'd0, timing_step_inv};
        ADDR_TIMING_GAIN:
          read_value = {19'd0, timing_ki_shift, 3'd0, timing_kp_shift};
        ADDR_CARRIER_GAIN:
          read_value = {19'd0, carrier_ki_shift, 3'd0, carrier_kp_shift};
        ADDR_EQ_CONFIG:
          read_value = {4'd0, cma_modulus, 11'd0, mu_shift};
        ADDR_LOCK_CONFIG:
          read_value = {carrier_threshold, timing_threshold};
        ADDR_CAPTURE_START:
          read_value = capture_start;
        ADDR_SAMPLE_COUNT:
          read_value = sample_count;
        ADDR_BIT_COUNT:
          read_value = bit_count;
        ADDR_CARRIER_FREQ:
          read_value = {{8{carrier_freq[23]}}, carrier_freq};
        default:
          read_value = '0;
      endcase
    end
  end

endmodule
