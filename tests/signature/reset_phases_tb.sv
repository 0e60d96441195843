// Core and converter resets at random phases of the datapath, with the converter streaming throughout
module reset_phases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 1 << 14;
  localparam int CORE_RESETS = 24;
  localparam int CONVERTER_RESETS = 3;
  localparam int AXI_TIMEOUT = 2000;
  localparam int BLOCK_BITS = 256;
  localparam int DETECTOR_DELAY = 2;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_TIMING_STEP = 12'h010;
  localparam logic [11:0] REG_TIMING_STEP_INV = 12'h014;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h02C;
  localparam logic [11:0] REG_BIT_COUNT = 12'h030;

  localparam int FIFO_OVERFLOW = 2;
  localparam int OUTPUT_OVERFLOW = 3;
  localparam int CAPTURE_BUSY = 4;
  localparam int CAPTURE_DONE = 5;
  localparam int TAP_LOAD_BUSY = 6;

  localparam logic [1:0] OKAY = 2'b00;

  // ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        adc_dclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        adc_rst_n = 1'b0;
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
  logic        fs_ready = 1'b0;
  logic        fs_timing_lock;
  logic        fs_carrier_lock;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .fs_ready        (fs_ready),
    .fs_timing_lock  (fs_timing_lock),
    .fs_carrier_lock (fs_carrier_lock),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name = "";
  int    seed = 1;
  int    failures = 0;
  real   core_period = 7.27;
  real   adc_period = 15.625;
  real   axi_skew = 1.8;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks in %s)", failures, test_name);
    $finish;
  endtask

  // Random choices come from the bench's own generator, one per process, so
  // a run repeats exactly whatever the simulator does with $urandom.
  function automatic int unsigned advance(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned sequence_state = 32'h1;
  int unsigned ready_state = 32'h1;

  function automatic int pick(input int low, input int high);
    return low + int'(advance(sequence_state) % (high - low + 1));
  endfunction

  // clocks: axi_clk is core_clk divided by two with aligned rising edges
  initial begin : core_clock
    int phase;
    phase = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    axi_skew = real'(int'(core_period * 250.0)) / 1000.0;
    forever begin
      #(core_period / 2.0);
      phase = (phase + 1) % 4;
      core_clk = ~core_clk;
      if (phase % 2 == 1)
        axi_clk = ~axi_clk;
    end
  end

  initial begin : adc_clock
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + adc_period / 2.0;
      #(edge_time - $realtime);
      adc_dclk = ~adc_dclk;
    end
  end

  // case files
  logic [19:0] adc_memory [MAX_SAMPLES];
  string       info [string];
  int          sample_total = 0;
  real         bit_rate_mbps = 30.0;

  function automatic int info_int(input string key, input int fallback);
    string text;
    if (!info.exists(key))
      return fallback;
    text = info[key];
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  task automatic load_case(input string name);
    int    handle;
    string line;
    string key;
    string value;
    string path;

    path = {"tests/cases/", name, ".info"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      key = "";
      value = "";
      if ($sscanf(line, "%s %s", key, value) == 2)
        info[key] = value;
    end
    $fclose(handle);

    sample_total = info_int("samples", 0);
    if (sample_total <= 0 || sample_total > MAX_SAMPLES) begin
      fail($sformatf("case %s: %0d samples do not fit the bench's array", name, sample_total));
      finish_run();
      return;
    end
    for (int i = 0; i < MAX_SAMPLES; i++)
      adc_memory[i] = 'x;
    $readmemh({"tests/cases/", name, ".adc.hex"}, adc_memory, 0, sample_total - 1);
    if ($isunknown(adc_memory[sample_total - 1])) begin
      fail($sformatf("case %s: the sample file is shorter than its info says", name));
      finish_run();
      return;
    end
    adc_period = info_int("adc_period_ps", 15625) / 1000.0;
    if (info.exists("bit_rate_mbps"))
      bit_rate_mbps = info["bit_rate_mbps"].atoreal();
    note($sformatf("case %s: %0d samples, %0.3f Mbit/s, converter period %0.3f ns", name, sample_total,
                   bit_rate_mbps, adc_period));
  endtask

  // Converter: one sample per rising edge, 0.2 periods after it. The case
  // repeats from its first sample when it ends, and a converter reset does
  // not stop the source.
  int adc_index = 0;
  int adc_edges = 0;
  bit adc_streaming = 1'b0;

  always @(posedge adc_dclk) begin
    adc_edges++;
    #(adc_period * 0.2);
    if (adc_streaming) begin
      {adc_i, adc_q} = adc_memory[adc_index];
      adc_index = (adc_index + 1) % sample_total;
    end
  end

  // Frame synchronizer: ready in seven cycles of eight on average, or held
  // low before a core reset so that a byte waits when the core enters it. A
  // waiting byte is judged until then, and not again until the core is out
  // of reset, because the reset takes it away.
  int  bytes_since_reset = 0;
  bit  byte_pending = 1'b0;
  bit  outputs_judged = 1'b0;
  bit  core_reset_active = 1'b0;
  bit  ready_held = 1'b0;
  logic [7:0] pending_data = '0;

  always @(posedge core_clk) begin
    bit ready;
    ready = (advance(ready_state) % 8) != 0;
    fs_ready <= ready && !ready_held;
  end

  always @(posedge core_clk) begin
    if (outputs_judged && !core_reset_active) begin
      if ($isunknown({fs_valid, fs_timing_lock, fs_carrier_lock}))
        fail("fs_valid or a lock flag is unknown");
      if (byte_pending && (fs_valid !== 1'b1 || fs_data !== pending_data))
        fail($sformatf("fs_valid or fs_data changed before the byte 0x%02x was taken", pending_data));
      if (fs_valid === 1'b1 && fs_ready === 1'b1)
        bytes_since_reset++;
      byte_pending = fs_valid === 1'b1 && fs_ready !== 1'b1;
      pending_data = fs_data;
    end else begin
      byte_pending = 1'b0;
    end
  end

  // Byte port and lock flags during a core reset (Hangzhou-DEM interface,
  // Resets): 0 from the core_clk edge after the core enters reset until the
  // core leaves it, which the first transfer accepted after the reset marks.
  bit core_in_reset = 1'b0;

  always @(posedge core_clk) begin
    #(core_period * 0.1);
    if (core_in_reset && {fs_valid, fs_data, fs_timing_lock, fs_carrier_lock} !== 11'd0)
      fail($sformatf("fs_valid %b, fs_data %02x, locks %b%b while the core is in reset", fs_valid, fs_data,
                     fs_timing_lock, fs_carrier_lock));
  end

  // Readies are low during a core reset, from the third axi_clk edge after
  // its pin falls (the first in an AXI reset) until the AXI side has seen
  // the pin rise, and high during a converter reset with the slave idle.
  bit readies_low = 1'b0;
  bit readies_high = 1'b0;

  always @(posedge axi_clk) begin
    #(core_period * 0.1);
    if (readies_low && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail($sformatf("readies %b during a core reset, expected low",
                     {s_axi_awready, s_axi_wready, s_axi_arready}));
    if (readies_high && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      fail($sformatf("readies %b during a converter reset with the slave idle, expected high",
                     {s_axi_awready, s_axi_wready, s_axi_arready}));
  end

  // AXI master; transfers start and end a quarter core period after an
  // axi_clk rising edge, so the inputs never change on a clock edge
  task automatic axi_step();
    @(posedge axi_clk);
    #(axi_skew);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    logic [1:0] response;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    core_in_reset = 1'b0;
    core_reset_active = 1'b0;
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("read address 0x%03x never accepted", address));
    #(axi_skew);
    s_axi_arvalid = 1'b0;
    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      cycles++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("no read data for 0x%03x", address));
    else if (response !== OKAY || $isunknown(data))
      fail($sformatf("read of 0x%03x answered %b with %08x", address, response, data));
    #(axi_skew);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic [1:0] response;
    bit address_taken;
    bit data_taken;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    response = 2'bxx;
    address_taken = 1'b0;
    data_taken = 1'b0;
    cycles = 0;
    while (cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      #(axi_skew);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("write of 0x%03x did not complete", address));
    else if (response !== OKAY)
      fail($sformatf("write of 0x%03x answered %b", address, response));
    #(axi_skew);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Counters (Hangzhou-DEM interface, Byte output): BIT_COUNT is read before
  // SAMPLE_COUNT, so the bit whose on-time sample has capture index 2 (n - 2)
  // is counted only below it, and nothing is counted before the first block
  // of 256 bits can be released. Both restart from zero at a core reset and
  // only count up until the next.
  logic [31:0] last_samples = '0;
  logic [31:0] last_bits = '0;
  int          release_edges = 0;

  task automatic check_counters(input string when, input logic [31:0] bits, input logic [31:0] samples,
                                input int bytes_taken);
    if (samples > adc_edges - release_edges)
      fail($sformatf("%s: SAMPLE_COUNT %0d is above the %0d converter edges since the core reset", when, samples,
                     adc_edges - release_edges));
    if (samples < last_samples)
      fail($sformatf("%s: SAMPLE_COUNT went back from %0d to %0d", when, last_samples, samples));
    if (bits < last_bits)
      fail($sformatf("%s: BIT_COUNT went back from %0d to %0d", when, last_bits, bits));
    if (bits > samples / 2 + DETECTOR_DELAY)
      fail($sformatf("%s: BIT_COUNT %0d is ahead of SAMPLE_COUNT %0d", when, bits, samples));
    if (samples < 2 * (BLOCK_BITS - DETECTOR_DELAY) && bits != 0)
      fail($sformatf("%s: BIT_COUNT %0d before the first block could be released (SAMPLE_COUNT %0d)", when, bits,
                     samples));
    if (bits < 8 * bytes_taken)
      fail($sformatf("%s: BIT_COUNT %0d is below the %0d bytes taken", when, bits, bytes_taken));
    last_bits = bits;
    last_samples = samples;
  endtask

  task automatic read_counters(input string when);
    logic [31:0] bits;
    logic [31:0] samples;
    logic [31:0] status;
    int bytes_taken;
    bytes_taken = bytes_since_reset;
    axi_read(REG_BIT_COUNT, bits);
    axi_read(REG_SAMPLE_COUNT, samples);
    check_counters(when, bits, samples, bytes_taken);
    axi_read(REG_STATUS, status);
    if (status[FIFO_OVERFLOW] || status[OUTPUT_OVERFLOW] || status[CAPTURE_BUSY] || status[CAPTURE_DONE]
        || status[TAP_LOAD_BUSY])
      fail($sformatf("%s: STATUS %08x", when, status));
  endtask

  // Bytes come out again once two banks of 256 steps have been written and
  // the first pass has read them (Hangzhou-DEM plan, Units and arithmetic):
  // three blocks at the case's bit rate, from the release of the core reset
  // pin, bound it.
  realtime release_time = 0.0;

  task automatic wait_bytes(input string when);
    realtime limit;
    limit = 3.0 * BLOCK_BITS * 1000.0 / bit_rate_mbps;
    while (bytes_since_reset == 0 && $realtime - release_time < limit)
      @(posedge core_clk);
    if (bytes_since_reset == 0)
      fail($sformatf("%s: no byte within %0.1f ns", when, limit));
    else
      note($sformatf("%s: first byte %0.1f ns after the release", when, $realtime - release_time));
  endtask

  // With hold set, fs_ready is held low until a byte waits at the port, at
  // most one block, then for a few cycles more. Both buffers fill only after
  // two blocks, so no block is dropped.
  int  block_cycles = 1000;
  bit  byte_waiting = 1'b0;

  task automatic hold_byte(input bit hold);
    int waited;
    ready_held = hold;
    waited = 0;
    while (hold && fs_valid !== 1'b1 && waited < block_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (hold ? pick(1, 48) : 1) @(posedge core_clk);
    byte_waiting = hold && fs_valid === 1'b1;
  endtask

  // Core reset pulse of at least two axi_clk periods, from 0.3 core periods
  // after a core_clk edge of either parity. The slave is idle, so the core
  // enters reset at the fourth axi_clk edge after the pin falls. The first
  // read is offered in the first axi_clk cycle after the pin rises.
  int core_resets = 0;

  task automatic pulse_core_reset(input int low_cycles, input bit hold_ready);
    logic [31:0] bits;
    logic [31:0] samples;
    string label;
    label = $sformatf("core reset %0d", core_resets);
    hold_byte(hold_ready);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge axi_clk);
        readies_low = 1'b1;
      end
      begin
        repeat (4) @(posedge axi_clk);
        core_reset_active = 1'b1;
        @(posedge core_clk);
        core_in_reset = 1'b1;
        bytes_since_reset = 0;
      end
      begin
        repeat (low_cycles) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        release_edges = adc_edges;
        release_time = $realtime;
        ready_held = 1'b0;
        fork
          begin
            repeat (2) @(posedge axi_clk);
            readies_low = 1'b0;
          end
          begin
            axi_read(REG_BIT_COUNT, bits);
            axi_read(REG_SAMPLE_COUNT, samples);
          end
        join
      end
    join
    if (bits != 0)
      fail($sformatf("%s: BIT_COUNT %0d in the first read after it", label, bits));
    last_bits = '0;
    last_samples = '0;
    check_counters({"first reads after ", label}, bits, samples, 0);
    core_resets++;
  endtask

  // Core reset inside an AXI reset. The core then follows its pin, so it
  // enters and leaves reset at whichever core_clk edge the pin meets, and its
  // sample slots start on either axi_clk phase until the next core reset.
  // The AXI reset ends four axi_clk cycles after the pin rises, once the AXI
  // side has seen it, and a read offered in the first cycle after that is
  // taken at the fifth axi_clk edge.
  task automatic pulse_core_reset_in_axi_reset(input int lead_cycles, input int low_cycles, input bit hold_ready);
    logic [31:0] bits;
    logic [31:0] samples;
    string label;
    label = $sformatf("core reset %0d", core_resets);
    hold_byte(hold_ready);
    @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b0;
    @(posedge axi_clk);
    readies_low = 1'b1;
    repeat (lead_cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    @(posedge core_clk);
    core_in_reset = 1'b1;
    bytes_since_reset = 0;
    repeat (low_cycles - 1) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    release_edges = adc_edges;
    release_time = $realtime;
    ready_held = 1'b0;
    repeat (4) @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    fork
      begin
        repeat (4) @(posedge axi_clk);
        readies_low = 1'b0;
      end
      begin
        axi_read(REG_BIT_COUNT, bits);
        axi_read(REG_SAMPLE_COUNT, samples);
      end
    join
    if (bits != 0)
      fail($sformatf("%s: BIT_COUNT %0d in the first read after it", label, bits));
    last_bits = '0;
    last_samples = '0;
    check_counters({"first reads after ", label}, bits, samples, 0);
    program_case();
    core_resets++;
  endtask

  // Converter reset alone: the byte port and the slave go on, and the
  // counters keep counting. The caller's next read is offered in the first
  // axi_clk cycle after the pin rises.
  int converter_resets = 0;

  task automatic pulse_converter_reset(input int low_edges);
    @(posedge adc_dclk);
    #(adc_period * 0.4);
    adc_rst_n = 1'b0;
    @(posedge axi_clk);
    readies_high = 1'b1;
    repeat (low_edges) @(posedge adc_dclk);
    #(adc_period * 0.4);
    adc_rst_n = 1'b1;
    readies_high = 1'b0;
    note($sformatf("converter reset %0d: %0d converter cycles low", converter_resets, low_edges));
    converter_resets++;
  endtask

  // the case's settings, again after each AXI reset
  task automatic program_case();
    axi_write(REG_TIMING_STEP, info_int("timing_step", 32'h780000));
    axi_write(REG_TIMING_STEP_INV, info_int("timing_step_inv", 32'h4444));
  endtask

  task automatic start_up();
    load_case("clean");
    repeat (20) @(posedge core_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) axi_step();
    outputs_judged = 1'b1;
    program_case();

    // the converter leaves reset on its first sample
    @(posedge adc_dclk);
    adc_index = 0;
    adc_streaming = 1'b1;
    #(adc_period * 0.4);
    adc_rst_n = 1'b1;
    release_edges = adc_edges;
    release_time = $realtime;
    bytes_since_reset = 0;
  endtask

  // Each core reset comes a random number of core cycles after the first
  // byte that followed the last one, up to two blocks, so that over a run
  // they meet every point of the block passes. A core reset alone always
  // reaches the core on an axi_clk edge, and the slots start on one axi_clk
  // phase after it, so every second one falls inside an AXI reset, where the
  // core follows its pin at any edge.
  task automatic test_reset_phases();
    int converter_slots [CONVERTER_RESETS];
    block_cycles = int'(BLOCK_BITS * 1000.0 / bit_rate_mbps / core_period);
    for (int k = 0; k < CONVERTER_RESETS; k++)
      converter_slots[k] = pick(k * CORE_RESETS / CONVERTER_RESETS, (k + 1) * CORE_RESETS / CONVERTER_RESETS - 1);

    start_up();
    wait_bytes("start");
    read_counters("start");
    for (int r = 0; r < CORE_RESETS; r++) begin
      int delay;
      int low_cycles;
      bit hold_ready;
      string label;
      label = $sformatf("core reset %0d", r);
      delay = pick(0, 2 * block_cycles);
      low_cycles = pick(4, 16);
      hold_ready = pick(0, 1);
      repeat (delay / 2) @(posedge core_clk);
      read_counters({"before ", label});
      for (int k = 0; k < CONVERTER_RESETS; k++)
        if (converter_slots[k] == r) begin
          pulse_converter_reset(pick(2, 12));
          read_counters($sformatf("after converter reset %0d", k));
        end
      repeat (delay - delay / 2) @(posedge core_clk);
      if (r % 2 == 1) begin
        pulse_core_reset_in_axi_reset(pick(2, 9), low_cycles, hold_ready);
        label = {label, " inside an AXI reset"};
      end else begin
        pulse_core_reset(low_cycles, hold_ready);
      end
      if (byte_waiting)
        label = {label, " with a byte waiting"};
      note($sformatf("%s: %0d core cycles after the bytes resumed, %0d cycles low", label, delay, low_cycles));
      wait_bytes({"after ", label});
      read_counters({"after ", label});
    end
    note($sformatf("%0d core resets and %0d converter resets applied", core_resets, converter_resets));
    if (core_resets != CORE_RESETS || converter_resets != CONVERTER_RESETS)
      fail("not every reset was applied");
  endtask

  // watchdog
  initial begin : watchdog
    #(4.0e6);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_phases";
    sequence_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h8510_EBCA);
    ready_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'hC2B2_AE35);
    if (sequence_state == 0)
      sequence_state = 32'h1;
    if (ready_state == 0)
      ready_state = 32'h1;
    #0.001;
    note($sformatf("test %s, core_clk %0.3f ns, seed %0d", test_name, core_period, seed));
    if (test_name == "reset_phases")
      test_reset_phases();
    else
      fail({"unknown test ", test_name});
    finish_run();
  end

endmodule
