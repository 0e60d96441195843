// Converter FIFO and STATUS regression tests at the ports, one test per +test= run
module tb_fixes;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int AXI_TIMEOUT = 200;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_TIMING_STEP = 12'h010;
  localparam logic [11:0] REG_TIMING_STEP_INV = 12'h014;
  localparam logic [11:0] REG_TIMING_GAIN = 12'h018;
  localparam logic [11:0] REG_CAPTURE_START = 12'h028;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h02C;

  localparam int FIFO_OVERFLOW = 2;
  localparam int CAPTURE_BUSY = 4;
  localparam int CAPTURE_DONE = 5;

  localparam logic [31:0] CAPTURE_ARM = 32'h2;

  // TIMING_STEP 1.0 and its reciprocal
  localparam logic [31:0] STEP_ONE = 32'h80_0000;
  localparam logic [31:0] STEP_ONE_INV = 32'h4000;

  // converter periods in ps, and the data change after each rising edge
  localparam int PERIOD_64MHZ = 15625;
  localparam int PERIOD_32MHZ = 31250;
  localparam int PERIOD_10MHZ = 100000;
  localparam int DATA_DELAY = 3000;

  // ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        adc_dclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  fs_data;
  logic        fs_valid;
  logic        fs_timing_lock;
  logic        fs_carrier_lock;
  logic [7:0]  scan_out;

  soqpsk_demod dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axi_clk         (axi_clk),
    .axi_aresetn     (axi_aresetn),
    .adc_dclk        (adc_dclk),
    .adc_rst_n       (adc_rst_n),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .fs_data         (fs_data),
    .fs_valid        (fs_valid),
    .fs_ready        (1'b1),
    .fs_timing_lock  (fs_timing_lock),
    .fs_carrier_lock (fs_carrier_lock),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // run state
  string test_name = "";
  int    failures = 0;
  string first_failure = "";
  real   core_period = 7.27;
  real   axi_skew = 1.8;

  task automatic fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $display("CHECK FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("RESULT pass");
    else
      $display("RESULT FAIL %0d checks, first: %s", failures, first_failure);
    $finish;
  endtask

  // clocks: axi_clk is core_clk divided by two with aligned rising edges
  initial begin : core_clock
    int phase;
    phase = 0;
    axi_skew = real'(int'(core_period * 250.0)) / 1000.0;
    forever begin
      #(core_period / 2.0);
      phase = (phase + 1) % 4;
      core_clk = ~core_clk;
      if (phase % 2 == 1)
        axi_clk = ~axi_clk;
    end
  end

  // The resets fall at 1 ps, so that every asynchronous reset sees an edge,
  // also in a domain whose clock never runs.
  initial begin : power_on
    #1ps;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    adc_rst_n = 1'b0;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // converter: adc_dclk is only driven by the tasks below, so it stays low
  // between them; data change DATA_DELAY after each rising edge
  bit          adc_random = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  int          adc_edges = 0;
  realtime     adc_last_edge = 0.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic adc_cycle(input int period_ps);
    int unsigned word;
    adc_dclk = 1'b1;
    adc_edges++;
    adc_last_edge = $realtime;
    #(DATA_DELAY * 1ps);
    if (adc_random) begin
      word = next_random();
      adc_i = word[0] ? 10'sd511 : -10'sd511;
      adc_q = word[1] ? 10'sd511 : -10'sd511;
    end else begin
      {adc_i, adc_q} = '0;
    end
    #((period_ps / 2 - DATA_DELAY) * 1ps);
    adc_dclk = 1'b0;
    #((period_ps - period_ps / 2) * 1ps);
  endtask

  task automatic adc_run(input int count, input int period_ps);
    repeat (count) adc_cycle(period_ps);
  endtask

  // AXI4-Lite master: inputs change axi_skew after an axi_clk edge, and
  // handshakes are sampled at the edge
  realtime write_taken = 0.0;
  realtime read_taken = 0.0;

  task automatic axi_step();
    @(posedge axi_clk);
    #(axi_skew);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int  cycles;
    bit  address_done;
    bit  data_done;
    axi_step();
    write_taken = -1.0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    forever begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && write_taken < 0.0)
        write_taken = $realtime;
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write of 0x%03x answered %b", address, s_axi_bresp));
        break;
      end
      if (cycles >= AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%03x got no response", address));
        break;
      end
      #(axi_skew);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    #(axi_skew);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    bit address_done;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    data = 'x;
    cycles = 0;
    forever begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_arvalid && s_axi_arready === 1'b1 && !address_done) begin
        address_done = 1'b1;
        read_taken = $realtime;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata))
          fail($sformatf("read of 0x%03x answered %b with %h", address, s_axi_rresp, s_axi_rdata));
        break;
      end
      if (cycles >= AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03x got no data", address));
        break;
      end
      #(axi_skew);
      if (address_done)
        s_axi_arvalid = 1'b0;
    end
    #(axi_skew);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic read_count(output int count);
    logic [31:0] value;
    read_reg(REG_SAMPLE_COUNT, value);
    count = int'(value);
  endtask

  // Power-up release with the AXI domain still in reset, so the core follows
  // its pin. Parity 1 releases the core one core cycle after an axi_clk edge,
  // which puts the core's two-cycle sample slot at the other phase of axi_clk.
  task automatic power_up(input int parity);
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    adc_rst_n = 1'b0;
    wait_core(20);
    @(posedge axi_clk);
    if (parity != 0)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    wait_core(8);
    @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    repeat (8) axi_step();
  endtask

  task automatic set_step_one();
    write_reg(REG_TIMING_STEP, STEP_ONE);
    write_reg(REG_TIMING_STEP_INV, STEP_ONE_INV);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // Resets while adc_dclk is stopped (Hangzhou-DEM interface, Resets)

  // samples before the stop and reset lengths in core cycles, one pair a round
  localparam int RESET_ROUNDS = 6;
  localparam int ROUND_SAMPLES [RESET_ROUNDS] = '{37, 13, 58, 21, 5, 44};
  localparam int ROUND_RESET [RESET_ROUNDS] = '{20, 80, 33, 57, 45, 71};

  task automatic test_core_reset_stopped();
    int count;
    power_up(0);
    set_step_one();
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      adc_run(ROUND_SAMPLES[round], PERIOD_32MHZ);
      wait_core(300);
      read_count(count);
      if (count == 0)
        fail($sformatf("round %0d: no sample reached the datapath before the reset", round));

      @(posedge axi_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      wait_core(ROUND_RESET[round]);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
      wait_core(200);

      read_count(count);
      note($sformatf("round %0d: %0d samples, core reset for %0d cycles, SAMPLE_COUNT %0d after it",
                     round, ROUND_SAMPLES[round], ROUND_RESET[round], count));
      if (count != 0)
        fail($sformatf("round %0d: SAMPLE_COUNT is %0d after a core reset with adc_dclk stopped, expected 0",
                       round, count));
    end
  endtask

  task automatic test_converter_reset_stopped();
    int count_start;
    int count_end;
    power_up(0);
    set_step_one();
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      adc_run(ROUND_SAMPLES[round], PERIOD_32MHZ);
      wait_core(300);
      read_count(count_start);

      @(posedge axi_clk);
      #(core_period * 0.3);
      adc_rst_n = 1'b0;
      wait_core(ROUND_RESET[round]);
      #(core_period * 0.3);
      adc_rst_n = 1'b1;
      wait_core(200);

      read_count(count_end);
      note($sformatf("round %0d: %0d samples, converter reset for %0d cycles, SAMPLE_COUNT %0d to %0d",
                     round, ROUND_SAMPLES[round], ROUND_RESET[round], count_start, count_end));
      if (count_end != count_start)
        fail($sformatf("round %0d: SAMPLE_COUNT moved from %0d to %0d over a converter reset without a converter edge",
                       round, count_start, count_end));
    end
  endtask

  // The runner starts this one with random initial values in every register.
  task automatic test_power_up_stopped();
    int count;
    wait_core(50);
    @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    wait_core(200);
    read_count(count);
    note($sformatf("SAMPLE_COUNT %0d after power-up without converter edges", count));
    if (count != 0)
      fail($sformatf("SAMPLE_COUNT is %0d after power-up with adc_dclk never running, expected 0", count));
  endtask

  // Timing loop off its nominal rate

  // With both gain shifts at 0, random full-scale samples walk the loop
  // integral, and zeros then hold it, because their Gardner error is 0.
  // Chunks of random samples go in until SAMPLE_COUNT, which counts every
  // interpolant, rises by 115 to 121 over 100 zeros. Each interpolant takes a
  // two-cycle slot, so the datapath then takes at most 68.75 / 1.15 Msample/s
  // and bursts at 64 MHz outrun it. Every sample adds at least one count.
  localparam int BOOST_CHUNK = 16;
  localparam int BOOST_FLUSH = 16;
  localparam int BOOST_MAX_CHUNKS = 600;
  localparam int RATE_SAMPLES = 100;
  localparam int RATE_LOW = 115;
  localparam int RATE_HIGH = 121;
  localparam int unsigned BOOST_SEED = 32'h5EED_0001;

  int boost_chunks = 0;
  int boost_count = 0;
  int boost_rate = 0;

  // A replay runs the chunks of the first boost and must end on its count.
  task automatic boost_timing_loop();
    int chunk;
    int count_start;
    int count_end;
    int rate;
    bit replay;
    replay = boost_chunks > 0;
    write_reg(REG_TIMING_GAIN, 32'h0);
    random_state = BOOST_SEED;
    rate = 0;
    for (chunk = 1; chunk <= BOOST_MAX_CHUNKS; chunk++) begin
      adc_random = 1'b1;
      adc_run(BOOST_CHUNK, PERIOD_32MHZ);
      adc_random = 1'b0;
      adc_run(BOOST_FLUSH, PERIOD_32MHZ);
      wait_core(60);
      read_count(count_start);
      adc_run(RATE_SAMPLES, PERIOD_32MHZ);
      wait_core(60);
      read_count(count_end);
      rate = count_end - count_start;
      if (replay ? chunk == boost_chunks : rate >= RATE_LOW && rate <= RATE_HIGH)
        break;
    end
    if (!replay) begin
      if (chunk > BOOST_MAX_CHUNKS) begin
        fail($sformatf("the NCO never made %0d to %0d interpolants per 100 samples in %0d chunks",
                       RATE_LOW, RATE_HIGH, BOOST_MAX_CHUNKS));
        finish_run();
      end
      boost_chunks = chunk;
      boost_count = count_end;
      boost_rate = rate;
      note($sformatf("NCO at %0d interpolants per 100 samples after %0d chunks, SAMPLE_COUNT %0d",
                     rate, chunk, count_end));
    end else if (count_end != boost_count || rate != boost_rate) begin
      fail($sformatf("replayed boost ends at SAMPLE_COUNT %0d and rate %0d, the first at %0d and %0d",
                     count_end, rate, boost_count, boost_rate));
      finish_run();
    end
  endtask

  // Pause of adc_dclk after bursts that overflow the FIFO (Hangzhou-DEM
  // interface, Converter input)

  localparam int PAUSE_ROUNDS = 40;
  localparam int unsigned PAUSE_SEED = 32'h5EED_0002;

  task automatic test_pause_after_overflow();
    logic [31:0] status;
    int          count [3];
    int          length;
    int          overflowed;
    int          missed;
    power_up(0);
    set_step_one();
    boost_timing_loop();
    random_state = PAUSE_SEED;
    overflowed = 0;
    missed = 0;
    for (int round = 0; round < PAUSE_ROUNDS; round++) begin
      length = 20 + int'(next_random() % 181);
      @(posedge core_clk);
      adc_run(length, PERIOD_64MHZ);
      wait_core(400);
      read_status(status);
      if (status[FIFO_OVERFLOW])
        overflowed++;
      write_reg(REG_STATUS, 32'h1 << FIFO_OVERFLOW);

      // Two samples at 10 MHz, with adc_dclk stopped after each so that
      // SAMPLE_COUNT is read per sample. Read together, one sample with two
      // interpolants would look like two samples with one each.
      read_count(count[0]);
      for (int k = 1; k <= 2; k++) begin
        adc_run(1, PERIOD_10MHZ);
        wait_core(60);
        read_count(count[k]);
        if (count[k] == count[k - 1]) begin
          missed++;
          fail($sformatf("round %0d: sample %0d at 10 MHz after a burst of %0d and a pause was not taken",
                         round, k, length));
        end
      end
      read_status(status);
      if (status[FIFO_OVERFLOW])
        fail($sformatf("round %0d: FIFO_OVERFLOW set by the samples at 10 MHz after a burst of %0d and a pause",
                       round, length));
      write_reg(REG_STATUS, 32'h1 << FIFO_OVERFLOW);
    end
    note($sformatf("%0d of %0d bursts overflowed the FIFO, %0d samples at 10 MHz were not taken",
                   overflowed, PAUSE_ROUNDS, missed));
    if (overflowed < 5)
      fail($sformatf("only %0d of %0d bursts overflowed the FIFO", overflowed, PAUSE_ROUNDS));
  endtask

  // FIFO_OVERFLOW after the last write of a burst is dropped (Hangzhou-DEM
  // interface, Converter input and Resets)
  //
  // Each trial starts from a core and converter reset and replays the same
  // boost, so trials differ only in what follows it, and a burst of L edges
  // equals the first L edges of any longer burst. A burst has lost samples
  // when SAMPLE_COUNT ends lower than after the same number of samples at
  // 32 MHz, which the datapath keeps up with (those runs must leave
  // FIFO_OVERFLOW clear).

  bit      trial_reset_fall = 1'b0;
  bit      trial_running = 1'b0;
  int      trial_fall_ps = 0;
  int      count_burst [int];
  int      count_slow [int];

  // Both resets with converter edges inside, then the boost. Bursts start
  // 1 ns after an axi_clk edge.
  task automatic start_trial();
    @(posedge axi_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    adc_run(4, PERIOD_10MHZ);
    wait_core(20);
    @(posedge axi_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    wait_core(100);
    write_reg(REG_STATUS, 32'h2C);
    boost_timing_loop();
    @(posedge axi_clk);
    #(1.0);
  endtask

  task automatic slow_trial(input int length, output int count);
    logic [31:0] status;
    start_trial();
    adc_run(length, PERIOD_32MHZ);
    wait_core(300);
    read_count(count);
    read_status(status);
    if (status[FIFO_OVERFLOW])
      fail($sformatf("%0d samples at 32 MHz set FIFO_OVERFLOW", length));
  endtask

  task automatic burst_trial(input int length, output int count);
    start_trial();
    adc_run(length, PERIOD_64MHZ);
    wait_core(300);
    read_count(count);
  endtask

  task automatic burst_loses(input int length, output bit lost);
    int count;
    if (!count_slow.exists(length)) begin
      slow_trial(length, count);
      count_slow[length] = count;
    end
    if (!count_burst.exists(length)) begin
      burst_trial(length, count);
      count_burst[length] = count;
    end
    if (count_burst[length] > count_slow[length])
      fail($sformatf("a burst of %0d at 64 MHz made SAMPLE_COUNT %0d, more than %0d at 32 MHz",
                     length, count_burst[length], count_slow[length]));
    lost = count_burst[length] < count_slow[length];
  endtask

  // Finds the shortest burst that loses a sample, which loses exactly its
  // last one. Eight samples always fit into the FIFO.
  task automatic find_first_drop(output int first);
    int  low;
    int  high;
    int  middle;
    bit  lost;
    // the first trial finds the boost that the others replay
    boost_chunks = 0;
    start_trial();

    low = 8;
    burst_loses(low, lost);
    if (lost) begin
      fail("a burst of 8 at 64 MHz lost a sample");
      finish_run();
    end
    high = 16;
    burst_loses(high, lost);
    while (!lost) begin
      low = high;
      high = high * 2;
      if (high > 4096) begin
        fail("no burst up to 4096 samples at 64 MHz overflowed the FIFO");
        finish_run();
      end
      burst_loses(high, lost);
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      burst_loses(middle, lost);
      if (lost)
        high = middle;
      else
        low = middle;
    end
    first = high;
    if (!count_slow.exists(first - 1)) begin
      int count;
      slow_trial(first - 1, count);
      count_slow[first - 1] = count;
    end
    note($sformatf("longest burst without loss %0d edges (SAMPLE_COUNT %0d), %0d edges give %0d against %0d at 32 MHz",
                   first - 1, count_burst[first - 1], first, count_burst[first], count_slow[first]));
    if (count_burst[first] != count_slow[first - 1])
      fail($sformatf("a burst of %0d did not lose exactly its last sample (SAMPLE_COUNT %0d, %0d for %0d samples)",
                     first, count_burst[first], count_slow[first - 1], first - 1));
  endtask

  // The burst whose last write is dropped, then the converter reset
  // (optional) at trial_fall_ps after that edge, with adc_dclk stopped or
  // running until the reset ends. STATUS is read within 20 core cycles of
  // the drop and then from 300 to 3300 core cycles after it.
  task automatic drop_trial(input int length, input string label);
    logic [31:0] status;
    realtime     drop_time;
    int          count;
    bit          reset_done;
    int          first_edge;
    start_trial();
    reset_done = !trial_reset_fall;
    first_edge = adc_edges;
    fork
      begin : converter
        adc_run(length, PERIOD_64MHZ);
        while (trial_running && !reset_done)
          adc_cycle(PERIOD_64MHZ);
      end
      begin : converter_reset
        wait (adc_edges == first_edge + length);
        drop_time = adc_last_edge;
        if (trial_reset_fall) begin
          #(trial_fall_ps * 1ps);
          adc_rst_n = 1'b0;
          wait_core(40);
          #(core_period * 0.3);
          adc_rst_n = 1'b1;
          reset_done = 1'b1;
        end
      end
      begin : early_read
        wait (adc_edges == first_edge + length);
        #(12 * core_period);
        read_status(status);
        note($sformatf("%s: STATUS %02x read %0.1f core cycles after the dropped write",
                       label, status, (read_taken - drop_time) / core_period));
        if ((read_taken - drop_time) / core_period > 20.0)
          fail($sformatf("%s: the early STATUS read was taken %0.1f core cycles after the drop",
                         label, (read_taken - drop_time) / core_period));
        if (!status[FIFO_OVERFLOW])
          fail($sformatf("%s: STATUS reads %02x %0.1f core cycles after a dropped write, FIFO_OVERFLOW clear",
                         label, status, (read_taken - drop_time) / core_period));
      end
    join

    for (int k = 0; k < 2; k++) begin
      while ($realtime < drop_time + (k == 0 ? 300 : 3300) * core_period)
        @(posedge core_clk);
      read_status(status);
      note($sformatf("%s: STATUS %02x %0.0f core cycles after the drop", label, status,
                     (read_taken - drop_time) / core_period));
      if (!status[FIFO_OVERFLOW])
        fail($sformatf("%s: STATUS reads %02x %0.0f core cycles after a dropped write, FIFO_OVERFLOW clear",
                       label, status, (read_taken - drop_time) / core_period));
    end

    if (!trial_reset_fall) begin
      read_count(count);
      if (count != count_slow[length - 1])
        fail($sformatf("%s: SAMPLE_COUNT %0d, expected %0d for one sample lost", label, count,
                       count_slow[length - 1]));
    end
  endtask

  task automatic test_overflow_stopped();
    int first;
    power_up(0);
    set_step_one();
    find_first_drop(first);
    trial_reset_fall = 1'b0;
    trial_running = 1'b0;
    drop_trial(first, "stopped");
  endtask

  localparam int FALL_POINTS = 4;
  localparam int FALL_STOPPED_PS [FALL_POINTS] = '{2000, 8000, 14000, 1000000};
  localparam int FALL_RUNNING_PS [FALL_POINTS] = '{2000, 8000, 14000, 15400};

  task automatic test_overflow_reset(input bit running);
    int first;
    power_up(0);
    set_step_one();
    find_first_drop(first);
    trial_reset_fall = 1'b1;
    trial_running = running;
    for (int k = 0; k < FALL_POINTS; k++) begin
      trial_fall_ps = running ? FALL_RUNNING_PS[k] : FALL_STOPPED_PS[k];
      drop_trial(first, $sformatf("adc_rst_n falls %0.1f ns after the drop, adc_dclk %s", trial_fall_ps / 1000.0,
                                  running ? "running" : "stopped"));
    end
  endtask

  // CAPTURE_BUSY and CAPTURE_DONE across the start and the end of a capture
  // (Hangzhou-DEM interface, Commands)
  //
  // CAPTURE_DONE is cleared before each ARM, so from the ARM on every STATUS
  // read must show exactly one of the two. The converter stream of a round
  // starts shift core cycles after a fixed axi_clk edge t0 and is flowing at
  // the ARM, which is written ARM_DELAY axi_clk cycles after t0.
  localparam int CAPTURE_AHEAD = 40;
  localparam int CAPTURE_SAMPLES = 512;
  localparam int ARM_DELAY = 30;
  localparam int SWEEP_STEPS = 48;

  int capture_reads = 0;
  int capture_bad_reads = 0;
  int capture_busy_reads = 0;
  int capture_done_reads = 0;

  task automatic check_capture_status(input logic [31:0] status, input string label);
    capture_reads++;
    if (status[CAPTURE_BUSY])
      capture_busy_reads++;
    if (status[CAPTURE_DONE])
      capture_done_reads++;
    if (status[CAPTURE_BUSY] == status[CAPTURE_DONE]) begin
      capture_bad_reads++;
      fail($sformatf("%s: STATUS %02x has CAPTURE_BUSY %0d and CAPTURE_DONE %0d", label, status,
                     status[CAPTURE_BUSY], status[CAPTURE_DONE]));
    end
  endtask

  // Reads are placed by the axi_clk edge that takes their address, counted
  // from t0. start_edge reads once after the ARM, end_edge once near the end,
  // and poll reads back to back from the ARM until CAPTURE_DONE shows.
  task automatic capture_round(input int shift, input int start_edge, input int end_edge, input bit poll,
                               input string label, output realtime done_seen);
    logic [31:0] status;
    int          count;
    realtime     t0;
    realtime     arm_taken;
    realtime     axi_period;
    axi_period = 2.0 * core_period;
    done_seen = -1.0;

    read_count(count);
    write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);
    read_status(status);
    if (status[CAPTURE_BUSY] || status[CAPTURE_DONE])
      fail($sformatf("%s: STATUS %02x before the ARM", label, status));
    write_reg(REG_CAPTURE_START, 32'(count + CAPTURE_AHEAD));

    @(posedge axi_clk);
    t0 = $realtime;
    arm_taken = -1.0;
    fork
      begin : stream
        wait_core(shift);
        #(1.0);
        adc_run(CAPTURE_AHEAD + CAPTURE_SAMPLES + 16, PERIOD_64MHZ);
      end
      begin : arm
        repeat (ARM_DELAY) @(posedge axi_clk);
        write_reg(REG_COMMAND, CAPTURE_ARM);
        arm_taken = write_taken > 0.0 ? write_taken : $realtime;
      end
      begin : reads
        if (start_edge >= 0) begin
          while ($realtime + 2.0 * axi_period < t0 + start_edge * axi_period - 0.01)
            @(posedge axi_clk);
          read_status(status);
          wait (arm_taken > 0.0);
          if (read_taken > arm_taken)
            check_capture_status(status, $sformatf("%s, read %0d axi_clk cycles after the ARM", label,
                                                   int'((read_taken - arm_taken) / axi_period)));
        end
        if (poll) begin
          wait (arm_taken > 0.0);
          do begin
            read_status(status);
            if (read_taken > arm_taken)
              check_capture_status(status, $sformatf("%s, poll %0.0f ns after t0", label, read_taken - t0));
          end while (!status[CAPTURE_DONE] && $realtime < t0 + 20000.0);
          done_seen = read_taken - t0;
        end
        if (end_edge >= 0) begin
          if ($realtime + 2.0 * axi_period > t0 + end_edge * axi_period + 0.01)
            fail($sformatf("%s: the end read comes too late", label));
          while ($realtime + 2.0 * axi_period < t0 + end_edge * axi_period - 0.01)
            @(posedge axi_clk);
          read_status(status);
          check_capture_status(status, $sformatf("%s, read at t0 + %0d axi_clk cycles", label,
                                                 int'((read_taken - t0) / axi_period)));
        end
      end
    join
    wait_core(300);
    read_status(status);
    if (status[CAPTURE_BUSY] || !status[CAPTURE_DONE])
      fail($sformatf("%s: STATUS %02x after the capture's samples", label, status));
  endtask

  task automatic test_capture_end();
    realtime done_seen;
    realtime unused;
    int      end_edge;
    for (int parity = 0; parity < 2; parity++) begin
      power_up(parity);
      set_step_one();
      adc_run(20, PERIOD_32MHZ);
      wait_core(300);
      capture_round(0, -1, -1, 1'b1, $sformatf("parity %0d, calibration", parity), done_seen);
      end_edge = int'(done_seen / (2.0 * core_period)) + 12;
      note($sformatf("parity %0d: CAPTURE_DONE first read %0.1f ns after t0, end reads at axi_clk edge %0d",
                     parity, done_seen, end_edge));
      capture_busy_reads = 0;
      capture_done_reads = 0;
      for (int shift = 0; shift < SWEEP_STEPS; shift++)
        capture_round(shift, -1, end_edge, 1'b0, $sformatf("parity %0d, stream shifted %0d core cycles",
                                                           parity, shift), unused);
      note($sformatf("parity %0d: %0d end reads show CAPTURE_BUSY, %0d CAPTURE_DONE", parity,
                     capture_busy_reads, capture_done_reads));
      if (capture_busy_reads == 0 || capture_done_reads == 0)
        fail($sformatf("parity %0d: the end reads did not cross the end of the capture", parity));
    end
    note($sformatf("%0d of %0d STATUS reads show neither or both of CAPTURE_BUSY and CAPTURE_DONE",
                   capture_bad_reads, capture_reads));
  endtask

  task automatic test_capture_start();
    realtime unused;
    for (int parity = 0; parity < 2; parity++) begin
      power_up(parity);
      set_step_one();
      adc_run(20, PERIOD_32MHZ);
      wait_core(300);
      for (int step = 0; step < SWEEP_STEPS; step++)
        capture_round(0, ARM_DELAY + 1 + step, -1, 1'b0, $sformatf("parity %0d", parity), unused);
    end
    note($sformatf("%0d of %0d STATUS reads show neither or both of CAPTURE_BUSY and CAPTURE_DONE",
                   capture_bad_reads, capture_reads));
  endtask

  // no test needs more than a few ms
  initial begin : watchdog
    #20ms;
    fail("simulation time limit of 20 ms reached");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    case (test_name)
      "core_reset_stopped": test_core_reset_stopped();
      "converter_reset_stopped": test_converter_reset_stopped();
      "power_up_stopped": test_power_up_stopped();
      "pause_after_overflow": test_pause_after_overflow();
      "overflow_stopped": test_overflow_stopped();
      "overflow_reset_stopped": test_overflow_reset(1'b0);
      "overflow_reset_running": test_overflow_reset(1'b1);
      "capture_status_end": test_capture_end();
      "capture_status_start": test_capture_start();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
