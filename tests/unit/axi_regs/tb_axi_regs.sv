// Self-checking testbench of the register bank with the real clock and reset root
module tb_axi_regs;
  import soqpsk_pkg::*;

  localparam int EQ_TAPS = 8;
  localparam int CORE_HALF = 4;

  // clocks, rising edges of axi_clk aligned with every other core_clk edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #CORE_HALF;
      core_clk = ~core_clk;
      if (core_clk)
        axi_clk = ~axi_clk;
    end
  end

  // pins
  logic core_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  // internal nets
  logic clk;
  logic clk_axi;
  logic rst_n;
  logic axi_rst_n;
  logic axi_rst_core_n;
  logic core_reset_request;
  logic core_hold;

  logic                  eq_mode;
  logic                  eq_freeze;
  logic [23:0]           timing_step;
  logic [15:0]           timing_step_inv;
  logic [4:0]            timing_kp_shift;
  logic [4:0]            timing_ki_shift;
  logic [4:0]            carrier_kp_shift;
  logic [4:0]            carrier_ki_shift;
  logic [4:0]            mu_shift;
  logic [11:0]           cma_modulus;
  logic [15:0]           timing_threshold;
  logic [15:0]           carrier_threshold;
  logic [31:0]           capture_start;
  logic [EQ_TAPS*24-1:0] shadow_taps;
  logic                  tap_load;
  logic                  capture_arm;
  logic                  read_request;
  logic [8:0]            read_address;
  logic [31:0]           read_data;
  logic                  read_done;

  logic        timing_lock = 1'b0;
  logic        carrier_lock = 1'b0;
  logic        capture_busy;
  logic        fifo_overflow_event = 1'b0;
  logic        output_overflow_event = 1'b0;
  logic        capture_done_event = 1'b0;
  logic [31:0] sample_count;
  logic [31:0] bit_count = 32'h0BAD_F00D;
  logic [23:0] carrier_freq = 24'hF12345;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .adc_dclk           (1'b0),
    .scan_clk           (1'b0),
    .scan_mode          (1'b0),
    .core_rst_n         (core_rst_n),
    .axi_aresetn        (axi_aresetn),
    .adc_rst_n          (1'b1),
    .core_hold          (core_hold),
    .clk_core           (clk),
    .clk_axi            (clk_axi),
    .clk_adc            (),
    .core_rst_sync_n    (rst_n),
    .axi_rst_sync_n     (axi_rst_n),
    .adc_rst_sync_n     (),
    .fifo_wr_rst_n      (),
    .axi_rst_core_n     (axi_rst_core_n),
    .core_reset_request (core_reset_request)
  );

  axi_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .axi_clk               (clk_axi),
    .axi_rst_n             (axi_rst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .axi_rst_core_n        (axi_rst_core_n),
    .scan_en               (1'b0),
    .s_axi_awaddr          (awaddr),
    .s_axi_awvalid         (awvalid),
    .s_axi_awready         (awready),
    .s_axi_wdata           (wdata),
    .s_axi_wstrb           (wstrb),
    .s_axi_wvalid          (wvalid),
    .s_axi_wready          (wready),
    .s_axi_bresp           (bresp),
    .s_axi_bvalid          (bvalid),
    .s_axi_bready          (bready),
    .s_axi_araddr          (araddr),
    .s_axi_arvalid         (arvalid),
    .s_axi_arready         (arready),
    .s_axi_rdata           (rdata),
    .s_axi_rresp           (rresp),
    .s_axi_rvalid          (rvalid),
    .s_axi_rready          (rready),
    .eq_mode               (eq_mode),
    .eq_freeze             (eq_freeze),
    .timing_step           (timing_step),
    .timing_step_inv       (timing_step_inv),
    .timing_kp_shift       (timing_kp_shift),
    .timing_ki_shift       (timing_ki_shift),
    .carrier_kp_shift      (carrier_kp_shift),
    .carrier_ki_shift      (carrier_ki_shift),
    .mu_shift              (mu_shift),
    .cma_modulus           (cma_modulus),
    .timing_threshold      (timing_threshold),
    .carrier_threshold     (carrier_threshold),
    .capture_start         (capture_start),
    .shadow_taps           (shadow_taps),
    .tap_load              (tap_load),
    .capture_arm           (capture_arm),
    .read_request          (read_request),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_done             (read_done),
    .timing_lock           (timing_lock),
    .carrier_lock          (carrier_lock),
    .capture_busy          (capture_busy),
    .fifo_overflow_event   (fifo_overflow_event),
    .output_overflow_event (output_overflow_event),
    .capture_done_event    (capture_done_event),
    .sample_count          (sample_count),
    .bit_count             (bit_count),
    .carrier_freq          (carrier_freq),
    .core_reset_request    (core_reset_request),
    .core_hold             (core_hold)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // core model: command counters, capture readback and a sample counter
  int tap_loads = 0;
  int capture_arms = 0;
  int read_requests = 0;
  int read_latency = 4;
  int read_countdown = 0;
  logic [8:0] served_address;
  logic read_outstanding = 1'b0;
  logic arm_seen_busy = 1'b0;

  function automatic logic [31:0] capture_word(input logic [8:0] address);
    return {7'h5A, address, 7'h33, address};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      read_done <= 1'b0;
      read_outstanding <= 1'b0;
      read_countdown <= 0;
      arm_seen_busy <= 1'b0;
    end else begin
      sample_count <= sample_count + 32'd1;
      read_done <= 1'b0;
      if (tap_load)
        tap_loads++;
      if (capture_arm) begin
        capture_arms++;
        arm_seen_busy <= 1'b1;
      end
      if (read_request) begin
        read_requests++;
        check(!read_outstanding, "read request while one is outstanding");
        read_outstanding <= 1'b1;
        served_address <= read_address;
        read_countdown <= read_latency;
      end else if (read_outstanding) begin
        if (read_countdown <= 1) begin
          read_done <= 1'b1;
          read_data <= capture_word(served_address);
          read_outstanding <= 1'b0;
        end
        read_countdown <= read_countdown - 1;
      end
    end
  end

  assign capture_busy = arm_seen_busy;

  // no transfer is accepted while the logic behind it is in reset
  always @(posedge clk_axi) begin
    if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
      check(rst_n && axi_rst_core_n && axi_rst_n, "transfer accepted during a reset");
      check(!core_hold, "transfer accepted while the core is held");
    end
  end

  // the core never enters reset with a capture read outstanding
  always @(negedge rst_n) begin
    check(!read_outstanding, "core entered reset with a capture read outstanding");
  end

  // one-cycle core pulses never appear while the core or the link is in reset
  always @(posedge clk) begin
    if (tap_load || capture_arm || read_request)
      check(rst_n && axi_rst_core_n, "core pulse during a reset");
  end

  // AXI master
  task automatic axi_cycles(input int count);
    repeat (count) @(posedge clk_axi);
    #1;
  endtask

  // order 0 sends address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    int cycle;
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    cycle = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;
    while (!aw_done || !w_done) begin
      @(negedge clk_axi);
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      @(posedge clk_axi);
      #1;
      if (aw_take) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_take) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      cycle++;
      if (cycle == 3 && order == 2)
        awvalid = 1'b1;
      if (cycle == 3 && order == 1)
        wvalid = 1'b1;
    end
    bready = 1'b1;
    cycle = 0;
    @(negedge clk_axi);
    while (!bvalid && cycle < 200) begin
      @(negedge clk_axi);
      cycle++;
    end
    check(bvalid, $sformatf("write 0x%03x never completed", address));
    check(bresp == 2'b00, $sformatf("write 0x%03x response %0d", address, bresp));
    @(posedge clk_axi);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int wait_count;
    araddr = address;
    arvalid = 1'b1;
    do @(negedge clk_axi); while (!arready);
    @(posedge clk_axi);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    wait_count = 0;
    @(negedge clk_axi);
    while (!rvalid && wait_count < 200) begin
      @(negedge clk_axi);
      wait_count++;
    end
    check(rvalid, $sformatf("read 0x%03x never completed", address));
    data = rdata;
    check(rresp == 2'b00, $sformatf("read 0x%03x response %0d", address, rresp));
    @(posedge clk_axi);
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    check(value == expected, $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // event of two core cycles, launched from a core edge aligned with axi_clk (phase 0) or not (phase 1)
  task automatic set_event(input int which, input logic level);
    case (which)
      0: fifo_overflow_event = level;
      1: output_overflow_event = level;
      default: capture_done_event = level;
    endcase
  endtask

  task automatic fire_event(input int which, input int phase);
    do @(posedge clk); while (clk_axi != (phase == 0));
    #1;
    set_event(which, 1'b1);
    @(posedge clk);
    @(posedge clk);
    #1;
    set_event(which, 1'b0);
  endtask

  // reset values and register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_TIMING_STEP = 12'h010;
  localparam logic [11:0] A_TIMING_STEP_INV = 12'h014;
  localparam logic [11:0] A_TIMING_GAIN = 12'h018;
  localparam logic [11:0] A_CARRIER_GAIN = 12'h01C;
  localparam logic [11:0] A_EQ_CONFIG = 12'h020;
  localparam logic [11:0] A_LOCK_CONFIG = 12'h024;
  localparam logic [11:0] A_CAPTURE_START = 12'h028;
  localparam logic [11:0] A_SAMPLE_COUNT = 12'h02C;
  localparam logic [11:0] A_BIT_COUNT = 12'h030;
  localparam logic [11:0] A_CARRIER_FREQ = 12'h034;
  localparam logic [11:0] A_TAP = 12'h100;
  localparam logic [11:0] A_CAPTURE = 12'h800;

  task automatic check_reset_values();
    expect_read(A_ID, 32'h44454D01);
    expect_read(A_CONTROL, 32'h0);
    expect_read(A_COMMAND, 32'h0);
    expect_read(A_STATUS, 32'h0);
    expect_read(A_TIMING_STEP, {8'd0, TIMING_STEP_RESET});
    expect_read(A_TIMING_STEP_INV, {16'd0, TIMING_STEP_INV_RESET});
    expect_read(A_TIMING_GAIN, {19'd0, TIMING_KI_RESET, 3'd0, TIMING_KP_RESET});
    expect_read(A_CARRIER_GAIN, {19'd0, CARRIER_KI_RESET, 3'd0, CARRIER_KP_RESET});
    expect_read(A_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 11'd0, EQ_MU_RESET});
    expect_read(A_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET});
    expect_read(A_CAPTURE_START, 32'h0);
    for (int k = 0; k < 16; k++)
      expect_read(A_TAP + 12'(4 * k), 32'h0);
    check(timing_step == TIMING_STEP_RESET && cma_modulus == CMA_MODULUS_RESET && shadow_taps == '0,
          "settings outputs not at reset values");
  endtask

  // state at the moment the pins are sampled for the reset tests
  int loads_before;
  int arms_before;
  int requests_before;
  logic [31:0] value;
  logic [31:0] first_read;
  logic [31:0] second_read;
  bit collided;
  bit readies_dropped;
  bit request_drop_ok = 1'b1;

  // readies fall at the edge after the slave sees a core reset request
  logic request_seen = 1'b0;
  always @(posedge clk_axi) begin
    if (request_seen && axi_rst_n && (awready || wready || arready))
      request_drop_ok = 1'b0;
    request_seen <= core_reset_request;
  end

  initial begin
    // power-up with both resets low: the core follows its own pin
    axi_cycles(6);
    check(!rst_n, "core out of reset while both pins are low");
    axi_aresetn = 1'b1;
    axi_cycles(8);
    check(!rst_n && core_hold, "core released by the AXI reset ending while its pin is low");
    check(!awready && !wready && !arready, "slave ready while the core is in reset");
    core_rst_n = 1'b1;

    // access in the first cycle after both resets end
    expect_read(A_ID, 32'h44454D01);
    check(rst_n, "core still in reset after its pin rose");

    // every register at reset, then written and read back
    check_reset_values();

    axi_write(A_CONTROL, 32'hFFFF_FFFF);
    expect_read(A_CONTROL, 32'h3);
    check(eq_mode && eq_freeze, "CONTROL outputs");
    axi_write(A_CONTROL, 32'h1, 4'hF, 1);
    expect_read(A_CONTROL, 32'h1);
    axi_write(A_TIMING_STEP, 32'hFFAB_CDEF, 4'hF, 2);
    expect_read(A_TIMING_STEP, 32'h00AB_CDEF);
    check(timing_step == 24'hABCDEF, "TIMING_STEP output");
    axi_write(A_TIMING_STEP_INV, 32'hFFFF_1234);
    expect_read(A_TIMING_STEP_INV, 32'h0000_1234);
    check(timing_step_inv == 16'h1234, "TIMING_STEP_INV output");
    axi_write(A_TIMING_GAIN, 32'hFFFF_FFFF);
    expect_read(A_TIMING_GAIN, 32'h0000_1F1F);
    axi_write(A_TIMING_GAIN, 32'h0000_0305);
    check(timing_kp_shift == 5'd5 && timing_ki_shift == 5'd3, "TIMING_GAIN outputs");
    axi_write(A_CARRIER_GAIN, 32'h0000_0907);
    expect_read(A_CARRIER_GAIN, 32'h0000_0907);
    check(carrier_kp_shift == 5'd7 && carrier_ki_shift == 5'd9, "CARRIER_GAIN outputs");
    axi_write(A_EQ_CONFIG, 32'hFFFF_FFFF);
    expect_read(A_EQ_CONFIG, 32'h0FFF_001F);
    axi_write(A_EQ_CONFIG, 32'h0ABC_000C);
    check(mu_shift == 5'd12 && cma_modulus == 12'hABC, "EQ_CONFIG outputs");
    axi_write(A_LOCK_CONFIG, 32'h1357_2468);
    expect_read(A_LOCK_CONFIG, 32'h1357_2468);
    check(timing_threshold == 16'h2468 && carrier_threshold == 16'h1357, "LOCK_CONFIG outputs");
    axi_write(A_CAPTURE_START, 32'hDEAD_BEEF);
    expect_read(A_CAPTURE_START, 32'hDEAD_BEEF);
    check(capture_start == 32'hDEAD_BEEF, "CAPTURE_START output");

    // byte strobes
    axi_write(A_CAPTURE_START, 32'h1122_3344, 4'b0101);
    expect_read(A_CAPTURE_START, 32'hDE22_BE44);
    axi_write(A_LOCK_CONFIG, 32'hFFFF_FFFF, 4'b1000);
    expect_read(A_LOCK_CONFIG, 32'hFF57_2468);
    axi_write(A_TIMING_STEP, 32'h0077_0000, 4'b0100);
    expect_read(A_TIMING_STEP, 32'h0077_CDEF);

    // read-only and unmapped addresses ignore writes and read zero where empty
    axi_write(A_ID, 32'h0);
    expect_read(A_ID, 32'h44454D01);
    axi_write(A_SAMPLE_COUNT, 32'h0);
    axi_write(12'h03C, 32'hFFFF_FFFF);
    expect_read(12'h03C, 32'h0);
    expect_read(12'h7FC, 32'h0);
    expect_read(A_BIT_COUNT, 32'h0BAD_F00D);
    expect_read(A_CARRIER_FREQ, 32'hFFF1_2345);
    axi_read(A_SAMPLE_COUNT, first_read);
    axi_read(A_SAMPLE_COUNT, second_read);
    check(second_read > first_read, "SAMPLE_COUNT does not follow the core counter");

    // taps, including addresses beyond EQ_TAPS
    for (int k = 0; k < 16; k++)
      axi_write(A_TAP + 12'(4 * k), {4'(k), 12'(k * 3 + 1), 4'hF - 4'(k), 12'(k * 5 + 2)});
    for (int k = 0; k < 16; k++) begin
      if (k < EQ_TAPS) begin
        expect_read(A_TAP + 12'(4 * k), {4'(k), 12'(k * 3 + 1), 4'hF - 4'(k), 12'(k * 5 + 2)});
        check(shadow_taps[24 * k +: 24] == {12'(k * 3 + 1), 12'(k * 5 + 2)},
              $sformatf("shadow tap %0d output", k));
      end else begin
        expect_read(A_TAP + 12'(4 * k), 32'h0);
      end
    end
    axi_write(A_TAP + 12'd4, 32'hAAAA_5555, 4'b0010);
    expect_read(A_TAP + 12'd4, 32'h1004_5507);

    // commands act once, both in one write, busy flags follow
    loads_before = tap_loads;
    arms_before = capture_arms;
    for (int n = 0; n < 5; n++)
      axi_write(A_COMMAND, 32'h1);
    axi_write(A_COMMAND, 32'h3);
    axi_cycles(4);
    check(tap_loads == loads_before + 6, $sformatf("TAP_LOAD sent %0d times for 6 commands", tap_loads - loads_before));
    check(capture_arms == arms_before + 1, "CAPTURE_ARM in a double command");
    axi_write(A_COMMAND, 32'h0);
    axi_write(A_COMMAND, 32'h1, 4'b0010);
    axi_cycles(4);
    check(tap_loads == loads_before + 6, "COMMAND acted without its byte strobe or bit");
    expect_read(A_STATUS, 32'h10);

    // TAP_LOAD_BUSY seen right after the write response
    fork
      axi_write(A_COMMAND, 32'h1);
      begin
        @(posedge bvalid);
        #1;
        check(dut.status_value[6], "TAP_LOAD_BUSY low at the write response");
      end
    join
    axi_cycles(3);
    check(!dut.status_value[6], "TAP_LOAD_BUSY still high after the load");

    // events from both core phases set the sticky flags, W1C clears them
    fire_event(0, 0);
    fire_event(1, 1);
    fire_event(2, 0);
    axi_cycles(2);
    timing_lock = 1'b1;
    carrier_lock = 1'b1;
    expect_read(A_STATUS, 32'h3F);
    axi_write(A_STATUS, 32'h0000_0028);
    expect_read(A_STATUS, 32'h17);
    axi_write(A_STATUS, 32'h0000_0004, 4'b0010);
    expect_read(A_STATUS, 32'h17);
    axi_write(A_STATUS, 32'hFFFF_FFFF);
    expect_read(A_STATUS, 32'h13);
    timing_lock = 1'b0;
    carrier_lock = 1'b0;

    // W1C and a set in the same cycle: the set wins
    fork
      axi_write(A_STATUS, 32'h0000_0004);
      begin
        do @(negedge clk_axi); while (!dut.write_enable);
        #1;
        fifo_overflow_event = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1;
        fifo_overflow_event = 1'b0;
      end
    join
    expect_read(A_STATUS, 32'h14);
    axi_write(A_STATUS, 32'h0000_0004);
    expect_read(A_STATUS, 32'h10);

    // a read in the cycle of a set returns the flags from before it
    fork
      axi_read(A_STATUS, value);
      begin
        do @(negedge clk_axi); while (!dut.read_pending);
        #1;
        output_overflow_event = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1;
        output_overflow_event = 1'b0;
      end
    join
    check(value == 32'h10, $sformatf("STATUS read in the cycle of a set gave 0x%08x", value));
    expect_read(A_STATUS, 32'h18);
    axi_write(A_STATUS, 32'h0000_0008);

    // read and write of one register in one cycle: the read returns the old value
    axi_write(A_CAPTURE_START, 32'h0000_1111);
    collided = 1'b0;
    fork
      axi_write(A_CAPTURE_START, 32'h0000_2222);
      axi_read(A_CAPTURE_START, value);
      begin
        do @(negedge clk_axi); while (!dut.write_enable && !dut.read_pending);
        collided = dut.write_enable && dut.read_pending;
      end
    join
    check(collided, "read and write did not meet in one cycle");
    check(value == 32'h0000_1111, $sformatf("colliding read gave 0x%08x", value));
    expect_read(A_CAPTURE_START, 32'h0000_2222);
    fork
      axi_write(A_TAP, 32'h0000_0777);
      axi_read(A_TAP, value);
    join
    check(value == {4'd0, 12'd1, 4'hF, 12'd2}, $sformatf("colliding tap read gave 0x%08x", value));
    expect_read(A_TAP, 32'h0000_0777);

    // capture-window reads with responses on both core phases
    for (int latency = 2; latency <= 7; latency++) begin
      read_latency = latency;
      requests_before = read_requests;
      expect_read(A_CAPTURE + 12'(4 * (latency * 37)), capture_word(9'(latency * 37)));
      expect_read(12'hFFC, capture_word(9'd511));
      check(read_requests == requests_before + 2, "capture read sent other than once");
    end
    axi_write(A_CAPTURE, 32'h1234_5678);
    check(read_requests == requests_before + 2, "write to the capture window reached the core");

    // core reset in the middle of a capture-window read
    read_latency = 24;
    requests_before = read_requests;
    readies_dropped = 1'b0;
    fork
      expect_read(A_CAPTURE + 12'h100, capture_word(9'h40));
      begin
        @(posedge read_request);
        #1;
        core_rst_n = 1'b0;
        axi_cycles(3);
        readies_dropped = !awready && !wready && !arready;
        check(rst_n, "core entered reset before the accepted read finished");
      end
    join
    check(readies_dropped, "readies still high three axi_clk edges after the core reset pin fell");
    check(request_drop_ok, "readies high after the edge that saw the core reset request");
    axi_cycles(2);
    check(!rst_n && core_hold, "core not held in reset after the read finished");
    check(sample_count == 0, "core counter not cleared by the core reset");

    // a command just before a core reset is not repeated after it
    core_rst_n = 1'b1;
    read_latency = 3;
    expect_read(A_STATUS, 32'h0);
    check(capture_arms > 0, "no capture arm seen so far");
    loads_before = tap_loads;
    fork
      axi_write(A_COMMAND, 32'h1);
      begin
        @(posedge dut.tap_toggle or negedge dut.tap_toggle);
        core_rst_n = 1'b0;
      end
    join
    axi_cycles(6);
    check(!rst_n, "core not in reset");
    core_rst_n = 1'b1;
    expect_read(A_CAPTURE + 12'h004, capture_word(9'd1));
    axi_cycles(8);
    check(tap_loads <= loads_before + 1, "TAP_LOAD repeated after a core reset");
    check(dut.tap_toggle == dut.tap_done, "TAP_LOAD_BUSY left high after a core reset");
    check(eq_mode && capture_start == 32'h0000_2222, "register bank changed by a core reset");

    // short core reset pulse while a read is outstanding still resets the core
    read_latency = 10;
    fork
      expect_read(A_CAPTURE + 12'h008, capture_word(9'd2));
      begin
        @(posedge read_request);
        #1;
        core_rst_n = 1'b0;
        axi_cycles(3);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge rst_n);
      end
    join

    // access in the first cycle after a core reset
    core_rst_n = 1'b0;
    axi_cycles(5);
    core_rst_n = 1'b1;
    read_latency = 5;
    expect_read(A_CAPTURE + 12'h00C, capture_word(9'd3));
    expect_read(A_CAPTURE_START, 32'h0000_2222);

    // AXI reset in the middle of a capture-window read
    read_latency = 20;
    requests_before = read_requests;
    loads_before = tap_loads;
    arms_before = capture_arms;
    fork
      begin
        araddr = A_CAPTURE + 12'h010;
        arvalid = 1'b1;
        do @(negedge clk_axi); while (!arready);
        @(posedge clk_axi);
        #1;
        arvalid = 1'b0;
      end
      begin
        @(posedge read_request);
        axi_cycles(2);
        axi_aresetn = 1'b0;
      end
    join
    axi_cycles(3);
    check(!rvalid && !arready && !awready && !wready, "AXI handshakes not cleared by the AXI reset");
    check(timing_step == TIMING_STEP_RESET && !eq_mode && capture_start == 0 && shadow_taps == '0,
          "settings not at reset values during the AXI reset");
    check(rst_n, "core reset by the AXI reset");
    axi_cycles(30);
    axi_aresetn = 1'b1;
    read_latency = 4;

    // access in the first cycle after the AXI reset
    expect_read(A_CAPTURE + 12'h014, capture_word(9'd5));
    check(read_requests == requests_before + 2, "AXI reset sent or repeated a capture read");
    check(tap_loads == loads_before && capture_arms == arms_before, "AXI reset appeared as a command");
    check_reset_values();

    // core reset while the AXI domain is in reset follows the pin
    axi_aresetn = 1'b0;
    axi_cycles(3);
    core_rst_n = 1'b0;
    #1;
    check(!rst_n, "core reset does not follow its pin during the AXI reset");
    axi_cycles(3);
    core_rst_n = 1'b1;
    axi_cycles(3);
    check(rst_n, "core not released by its pin during the AXI reset");
    axi_aresetn = 1'b1;
    expect_read(A_ID, 32'h44454D01);
    check(rst_n, "core reset when the AXI reset ended");

    if (errors == 0) begin
      $display("PASS tb_axi_regs");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_axi_regs: %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_axi_regs: time-out");
  end

endmodule
