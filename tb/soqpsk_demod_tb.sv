// Self-checking top-level testbench of soqpsk_demod, one test per +test= run
module soqpsk_demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import soqpsk_pkg::*;

  localparam int EQ_TAPS = 6;
  localparam int CURSOR = 2 * (EQ_TAPS / 4);
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_BITS = 1 << 15;
  localparam int MAX_BYTES = 1 << 14;
  localparam int AXI_TIMEOUT = 2000;
  localparam int BLOCK_BITS = 256;
  localparam int BLOCK_BYTES = 32;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_TIMING_STEP = 12'h010;
  localparam logic [11:0] REG_TIMING_STEP_INV = 12'h014;
  localparam logic [11:0] REG_TIMING_GAIN = 12'h018;
  localparam logic [11:0] REG_CARRIER_GAIN = 12'h01C;
  localparam logic [11:0] REG_EQ_CONFIG = 12'h020;
  localparam logic [11:0] REG_LOCK_CONFIG = 12'h024;
  localparam logic [11:0] REG_CAPTURE_START = 12'h028;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h02C;
  localparam logic [11:0] REG_BIT_COUNT = 12'h030;
  localparam logic [11:0] REG_CARRIER_FREQ = 12'h034;
  localparam logic [11:0] REG_TAP = 12'h100;
  localparam logic [11:0] REG_CAPTURE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h44454D01;

  localparam int TIMING_LOCK = 0;
  localparam int CARRIER_LOCK = 1;
  localparam int FIFO_OVERFLOW = 2;
  localparam int OUTPUT_OVERFLOW = 3;
  localparam int CAPTURE_BUSY = 4;
  localparam int CAPTURE_DONE = 5;
  localparam int TAP_LOAD_BUSY = 6;

  localparam logic [31:0] TAP_LOAD = 32'h1;
  localparam logic [31:0] CAPTURE_ARM = 32'h2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  string   test_name = "";
  string   case_name = "";
  int      failures = 0;
  int      seed = 1;
  real     core_period = 7.27;
  real     adc_period = 15.625;
  real     axi_skew = 1.8;
  realtime last_axi_edge = -1.0;
  realtime last_core_edge = -1.0;
  realtime last_reset_fall = -1.0;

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
      if (core_clk)
        last_core_edge = $realtime;
      if (axi_clk && phase % 2 == 1)
        last_axi_edge = $realtime;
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

  initial begin : scan_clock
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(negedge core_rst_n or negedge axi_aresetn or negedge adc_rst_n)
    last_reset_fall = $realtime;

  // stimulus files
  logic [19:0] adc_memory [MAX_SAMPLES];
  logic        tx_bits [MAX_BITS];
  logic [31:0] case_taps [EQ_TAPS];
  string       info [string];
  int          sample_total = 0;
  int          bit_total = 0;

  function automatic int info_int(input string key, input int fallback);
    int value;
    string text;
    if (!info.exists(key))
      return fallback;
    text = info[key];
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      value = text.substr(2, text.len() - 1).atohex();
    else
      value = text.atoi();
    return value;
  endfunction

  function automatic real info_real(input string key, input real fallback);
    if (!info.exists(key))
      return fallback;
    return info[key].atoreal();
  endfunction

  task automatic load_case(input string name);
    int    handle;
    string line;
    string key;
    string value;
    string path;

    case_name = name;
    info.delete();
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
    bit_total = info_int("bits", 0);
    if (sample_total <= 0 || sample_total > MAX_SAMPLES || bit_total <= 0 || bit_total > MAX_BITS) begin
      fail($sformatf("case %s: %0d samples and %0d bits are outside the bench's arrays", name, sample_total, bit_total));
      finish_run();
      return;
    end
    for (int i = 0; i < MAX_SAMPLES; i++)
      adc_memory[i] = 'x;
    for (int i = 0; i < MAX_BITS; i++)
      tx_bits[i] = 1'bx;
    $readmemh({"tests/cases/", name, ".adc.hex"}, adc_memory, 0, sample_total - 1);
    $readmemh({"tests/cases/", name, ".bits.hex"}, tx_bits, 0, bit_total - 1);
    if ($isunknown(adc_memory[sample_total - 1]) || $isunknown(tx_bits[bit_total - 1])) begin
      fail($sformatf("case %s: sample or bit files are shorter than its info says", name));
      finish_run();
      return;
    end
    adc_period = info_int("adc_period_ps", 15625) / 1000.0;
    if (info_int("eq_taps", EQ_TAPS) != EQ_TAPS || info_int("cursor", CURSOR) != CURSOR)
      fail($sformatf("case %s is made for %0d taps with cursor %0d, the bench for %0d and %0d", name,
                     info_int("eq_taps", 0), info_int("cursor", 0), EQ_TAPS, CURSOR));
    note($sformatf("case %s: %0d samples, %0d bits, %0.6f Mbit/s, converter period %0.3f ns",
                   name, sample_total, bit_total, info_real("bit_rate_mbps", 0.0), adc_period));
  endtask

  task automatic load_taps(input string name);
    for (int k = 0; k < EQ_TAPS; k++)
      case_taps[k] = 'x;
    $readmemh({"tests/cases/", name, ".taps.hex"}, case_taps);
    for (int k = 0; k < EQ_TAPS; k++)
      if ($isunknown(case_taps[k])) begin
        fail($sformatf("case %s: tap file lacks tap %0d", name, k));
        finish_run();
        return;
      end
  endtask

  // converter: one sample per rising edge, 0.2 periods after it; after the
  // case's last sample it sends adc_still (zeros unless a test sets it),
  // which lets the detector flush its tail
  int          adc_index = 0;
  bit          adc_streaming = 1'b0;
  logic [19:0] adc_still = '0;
  bit          adc_square = 1'b0;
  int          square_offset = 0;
  int          square_origin = 0;

  always @(posedge adc_dclk) begin
    #(adc_period * 0.2);
    if (adc_streaming && adc_index < sample_total) begin
      {adc_i, adc_q} = adc_memory[adc_index];
      adc_index++;
    end else if (adc_square) begin
      {adc_i, adc_q} = ((adc_edges - square_origin + square_offset) / 4) % 2 ? {10'(-511), 10'(-511)}
                                                                              : {10'(511), 10'(511)};
    end else begin
      {adc_i, adc_q} = adc_still;
    end
  end

  int adc_edges = 0;
  always @(posedge adc_dclk)
    adc_edges++;

  // (re)starts the case at its first sample; takes the converter out of reset
  task automatic start_stream();
    if (!adc_rst_n) begin
      // Rewind on an edge, before that edge's sample goes out. A rewind in
      // the 0.2 periods after an edge sends sample 0 while the converter is
      // still in reset, and the case then starts one sample (0.47 bit) late.
      @(posedge adc_dclk);
      adc_index = 0;
      adc_streaming = 1'b1;
      #(adc_period * 0.4);
      adc_rst_n = 1'b1;
    end else begin
      adc_index = 0;
      adc_streaming = 1'b1;
    end
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = adc_index + count;
    if (target > sample_total)
      target = sample_total;
    while (adc_streaming && adc_index < target)
      @(posedge adc_dclk);
  endtask

  // the end of the case, then long enough for its last blocks to leave
  task automatic finish_case();
    wait_samples(sample_total);
    wait_ns(30000.0);
  endtask

  // the last transmitted bits lack the samples after them
  function automatic int tx_usable();
    return bit_total - 32;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // frame synchronizer: ready policy and byte monitor
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ONE_IN_16 = 2;
  localparam int READY_LOW = 3;

  int          ready_mode = READY_ALWAYS;
  int          ready_count = 0;
  logic [7:0]  rx_bytes [MAX_BYTES];
  realtime     rx_times [MAX_BYTES];
  int          rx_count = 0;
  int          stream_base = 0;
  bit          fs_pending = 1'b0;
  logic [7:0]  fs_pending_data = '0;
  int          core_active_cycles = 0;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS:    fs_ready <= 1'b1;
      READY_RANDOM:    fs_ready <= ($urandom_range(15) != 0);
      READY_ONE_IN_16: fs_ready <= (ready_count % 16 == 15);
      default:         fs_ready <= 1'b0;
    endcase
    ready_count++;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active_cycles <= 0;
    end else begin
      core_active_cycles <= core_active_cycles + 1;
    end
  end

  always @(posedge core_clk) begin
    if (core_active_cycles > 4) begin
      if ($isunknown({fs_valid, fs_timing_lock, fs_carrier_lock}))
        fail("fs_valid or a lock flag is unknown after reset");
      if (fs_pending && (fs_valid !== 1'b1 || fs_data !== fs_pending_data))
        fail($sformatf("fs_valid or fs_data changed before the byte 0x%02x was taken", fs_pending_data));
      if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
        if ($isunknown(fs_data))
          fail("fs_data is unknown in a handshake");
        if (rx_count < MAX_BYTES) begin
          rx_bytes[rx_count] = fs_data;
          rx_times[rx_count] = $realtime;
          rx_count++;
        end
      end
      fs_pending = (fs_valid === 1'b1 && fs_ready !== 1'b1);
      fs_pending_data = fs_data;
    end else begin
      fs_pending = 1'b0;
    end
  end

  // a core reset restarts the stream at bit 0 of a block
  always @(negedge core_rst_n)
    stream_base = rx_count;

  // No byte or lock is shown once the reset has reached the core: the AXI
  // side sees it first and finishes a transfer in flight (at most 32 axi
  // cycles here), and the core's own synchronizer adds two cycles.
  int core_reset_cycles = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 64 && fs_valid !== 1'b0)
        fail("fs_valid is not low during core reset");
      if (core_reset_cycles > 64 && (fs_timing_lock !== 1'b0 || fs_carrier_lock !== 1'b0))
        fail("a lock flag is not low during core reset");
    end else begin
      core_reset_cycles = 0;
    end
  end

  // frame synchronizer outputs come from core_clk registers
  always @(fs_valid or fs_data or fs_timing_lock or fs_carrier_lock) begin
    if ($realtime > 0 && $realtime != last_core_edge && $realtime != last_reset_fall)
      fail("an fs_ output changed away from a core_clk rising edge");
  end

  // AXI slave monitors: outputs change only on axi_clk rising edges (or an
  // asynchronous reset), and B and R hold until taken
  int      axi_active_cycles = 0;
  bit      b_pending = 1'b0;
  bit      r_pending = 1'b0;
  logic [1:0]  b_pending_resp;
  logic [33:0] r_pending_payload;
  bit      accept_guard = 1'b0;
  int      core_reset_axi_cycles = 0;

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready
           or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (axi_aresetn === 1'b1 && $realtime > 0 && $realtime != last_axi_edge && $realtime != last_reset_fall)
      fail("an s_axi_ output changed away from an axi_clk rising edge");
  end

  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      axi_active_cycles <= 0;
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      axi_active_cycles <= axi_active_cycles + 1;
      if (axi_active_cycles > 2) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail("an AXI ready or valid is unknown after reset");
        if (b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_pending_resp))
          fail("BVALID or BRESP changed before the response was taken");
        if (r_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_pending_payload))
          fail("RVALID, RDATA or RRESP changed before the data was taken");
        b_pending = (s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1);
        b_pending_resp = s_axi_bresp;
        r_pending = (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1);
        r_pending_payload = {s_axi_rresp, s_axi_rdata};
      end
    end

    // no transfer accepted while the core is in reset
    if (!core_rst_n)
      core_reset_axi_cycles++;
    else
      core_reset_axi_cycles = 0;
    if (core_reset_axi_cycles > 2 && axi_aresetn) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        fail("a read address was accepted while the core is in reset");
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        fail("a write address was accepted while the core is in reset");
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        fail("write data were accepted while the core is in reset");
    end
  end

  // AXI master; every transfer starts and ends 1/4 core period after an
  // axi_clk rising edge, so the inputs never change on a clock edge
  realtime aw_time;
  realtime w_time;
  realtime b_time;
  realtime ar_time;
  realtime r_time;
  realtime rvalid_time;
  bit      read_reset_seen;
  int      capture_reads_timed = 0;

  task automatic axi_step();
    @(posedge axi_clk);
    #(axi_skew);
  endtask

  task automatic axi_align();
    realtime offset;
    offset = $realtime - last_axi_edge - axi_skew;
    if (offset > 0.0005 || offset < -0.0005)
      axi_step();
  endtask

  // One engine per direction drives the channels, so a transfer's code
  // exists once; the tasks below only post a request and wait for it.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_delays [3];
  logic [1:0]  write_response;
  bit          write_check = 1'b0;
  bit          write_request = 1'b0;
  logic [11:0] read_address;
  int          read_delays [2];
  logic [31:0] read_value;
  logic [1:0]  read_response;
  bit          read_check = 1'b0;
  bit          read_compare = 1'b0;
  logic [31:0] read_expected;
  string       read_label;
  bit          read_request = 1'b0;

  initial begin : write_engine
    forever begin
      logic [1:0] resp;
      wait (write_request);
      axi_align();
      resp = 2'bxx;
      fork
        begin : address_channel
          int cycles;
          repeat (write_delays[0]) axi_step();
          s_axi_awaddr = write_address;
          s_axi_awvalid = 1'b1;
          cycles = 0;
          do begin
            @(posedge axi_clk);
            cycles++;
          end while (s_axi_awready !== 1'b1 && cycles < AXI_TIMEOUT);
          aw_time = $realtime;
          if (cycles >= AXI_TIMEOUT)
            fail($sformatf("write address 0x%03x never accepted", write_address));
          #(axi_skew);
          s_axi_awvalid = 1'b0;
        end
        begin : data_channel
          int cycles;
          repeat (write_delays[1]) axi_step();
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
          s_axi_wvalid = 1'b1;
          cycles = 0;
          do begin
            @(posedge axi_clk);
            cycles++;
          end while (s_axi_wready !== 1'b1 && cycles < AXI_TIMEOUT);
          w_time = $realtime;
          if (cycles >= AXI_TIMEOUT)
            fail($sformatf("write data for 0x%03x never accepted", write_address));
          #(axi_skew);
          s_axi_wvalid = 1'b0;
        end
        begin : response_channel
          int cycles;
          int held;
          s_axi_bready = (write_delays[2] == 0);
          cycles = 0;
          held = 0;
          forever begin
            @(posedge axi_clk);
            cycles++;
            if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
              resp = s_axi_bresp;
              b_time = $realtime;
              break;
            end
            if (cycles >= AXI_TIMEOUT) begin
              fail($sformatf("no write response for 0x%03x", write_address));
              break;
            end
            if (s_axi_bvalid === 1'b1) begin
              held++;
              if (held >= write_delays[2]) begin
                #(axi_skew);
                s_axi_bready = 1'b1;
              end
            end
          end
          #(axi_skew);
          s_axi_bready = 1'b0;
        end
      join
      if (b_time < aw_time || b_time < w_time)
        fail($sformatf("write response for 0x%03x came before its address and data were taken", write_address));
      write_response = resp;
      if (write_check && resp !== OKAY)
        fail($sformatf("write of 0x%03x answered %b", write_address, resp));
      write_request = 1'b0;
    end
  end

  initial begin : read_engine
    forever begin
      wait (read_request);
      axi_align();
      read_value = 'x;
      read_response = 2'bxx;
      fork
        begin : address_channel
          int cycles;
          repeat (read_delays[0]) axi_step();
          s_axi_araddr = read_address;
          s_axi_arvalid = 1'b1;
          cycles = 0;
          do begin
            @(posedge axi_clk);
            cycles++;
          end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
          ar_time = $realtime;
          if (cycles >= AXI_TIMEOUT)
            fail($sformatf("read address 0x%03x never accepted", read_address));
          #(axi_skew);
          s_axi_arvalid = 1'b0;
        end
        begin : data_channel
          int cycles;
          int held;
          s_axi_rready = (read_delays[1] == 0);
          cycles = 0;
          held = 0;
          rvalid_time = 0;
          read_reset_seen = 1'b0;
          forever begin
            @(posedge axi_clk);
            cycles++;
            if (!core_rst_n || !axi_aresetn)
              read_reset_seen = 1'b1;
            if (s_axi_rvalid === 1'b1 && rvalid_time == 0)
              rvalid_time = $realtime;
            if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
              read_value = s_axi_rdata;
              read_response = s_axi_rresp;
              r_time = $realtime;
              break;
            end
            if (cycles >= AXI_TIMEOUT) begin
              fail($sformatf("no read data for 0x%03x", read_address));
              break;
            end
            if (s_axi_rvalid === 1'b1) begin
              held++;
              if (held >= read_delays[1]) begin
                #(axi_skew);
                s_axi_rready = 1'b1;
              end
            end
          end
          #(axi_skew);
          s_axi_rready = 1'b0;
        end
      join
      if (r_time <= ar_time)
        fail($sformatf("read data for 0x%03x came before its address was taken", read_address));

      // capture-window reads answer at the sixth axi_clk edge after the address
      if (read_address >= REG_CAPTURE && !read_reset_seen && rvalid_time > 0) begin
        capture_reads_timed++;
        if (int'((rvalid_time - ar_time) / (2.0 * core_period)) != 6)
          fail($sformatf("capture read of 0x%03x answered %0.1f axi_clk cycles after its address, expected 6",
                         read_address, (rvalid_time - ar_time) / (2.0 * core_period)));
      end
      if (read_check && read_response !== OKAY)
        fail($sformatf("read of 0x%03x answered %b", read_address, read_response));
      if (read_check && $isunknown(read_value))
        fail($sformatf("read of 0x%03x returned unknown bits %h", read_address, read_value));
      if (read_compare && read_value !== read_expected)
        fail($sformatf("%s: 0x%03x reads %08x, expected %08x", read_label, read_address, read_value, read_expected));
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    while (write_request)
      wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delays[0] = aw_delay;
    write_delays[1] = w_delay;
    write_delays[2] = b_delay;
    write_check = 1'b0;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ar_delay = 0, input int r_delay = 0);
    while (read_request)
      wait (!read_request);
    read_address = address;
    read_delays[0] = ar_delay;
    read_delays[1] = r_delay;
    read_check = 1'b0;
    read_compare = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_value;
    response = read_response;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    while (write_request)
      wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delays = '{0, 0, 0};
    write_check = 1'b1;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    while (read_request)
      wait (!read_request);
    read_address = address;
    read_delays = '{0, 0};
    read_check = 1'b1;
    read_compare = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_value;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    while (read_request)
      wait (!read_request);
    read_address = address;
    read_delays = '{0, 0};
    read_check = 1'b1;
    read_compare = 1'b1;
    read_expected = expected;
    read_label = what;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // resets; the converter domain stays in reset until the stream starts
  task automatic reset_all();
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    adc_rst_n = 1'b0;
    adc_streaming = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_core(20);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) axi_step();
  endtask

  // core reset released just after an axi_clk edge (parity 0) or one core
  // cycle later (parity 1), so the core's slot phase against axi_clk differs
  task automatic pulse_core_reset(input int axi_cycles, input int parity);
    @(posedge axi_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (axi_cycles) @(posedge axi_clk);
    if (parity != 0)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  // case settings from the info file, for the converter rate of the case
  task automatic program_case();
    logic [31:0] step;
    logic [31:0] inverse;
    step = info_int("timing_step", 32'h780000);
    inverse = info_int("timing_step_inv", 32'h4444);
    write_reg(REG_TIMING_STEP, step);
    write_reg(REG_TIMING_STEP_INV, inverse);
    expect_reg(REG_TIMING_STEP, step & 32'h00FF_FFFF, "TIMING_STEP");
    expect_reg(REG_TIMING_STEP_INV, inverse & 32'h0000_FFFF, "TIMING_STEP_INV");
  endtask

  task automatic load_mmse_taps();
    load_taps(case_name);
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), case_taps[k]);
    write_reg(REG_CONTROL, 32'h1);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    for (int k = 0; k < EQ_TAPS; k++)
      expect_reg(REG_TAP + 12'(4 * k), case_taps[k], "MMSE tap readback");
  endtask

  task automatic wait_tap_load();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[TAP_LOAD_BUSY] && polls < 200);
    if (status[TAP_LOAD_BUSY])
      fail("TAP_LOAD_BUSY never fell");
  endtask

  // scoreboard
  function automatic logic rx_bit(input int n);
    return rx_bytes[n >> 3][7 - (n & 7)];
  endfunction

  // Finds the transmitted bit j that received bit first lines up with,
  // widening the window while more than one position hits (the preamble
  // repeats nowhere, but short windows can still alias).
  function automatic bit find_offset(input int first, output int delta, output bit inverted);
    int hits;
    int width;
    int available;
    available = rx_count * 8 - first;
    width = 64;
    delta = 0;
    inverted = 1'b0;
    while (width <= available && width <= 1024) begin
      hits = 0;
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int j = 0; j + width <= bit_total; j++) begin
          bit same;
          same = 1'b1;
          for (int i = 0; i < width; i++)
            if ((rx_bit(first + i) ^ polarity[0]) !== tx_bits[j + i]) begin
              same = 1'b0;
              break;
            end
          if (same) begin
            hits++;
            delta = j - first;
            inverted = polarity[0];
          end
        end
      end
      if (hits == 1)
        return 1'b1;
      if (hits == 0)
        return 1'b0;
      width = width * 2;
    end
    return 1'b0;
  endfunction

  // Checks received bits from stream bit start_bit (rounded up to a block) to
  // the last received byte: one offset search, then every bit must match.
  int checked_first_bit = 0;
  int checked_last_bit = 0;
  int checked_delta = 0;

  task automatic compare_stream(input string label, input int start_bit, input int end_byte, input int min_blocks,
                                input int tx_limit, input int search_bit);
    int first;
    int last;
    int delta;
    bit inverted;
    int errors;
    int first_error;
    int limit;

    limit = (tx_limit < 0) ? tx_usable() : tx_limit;
    first = stream_base * 8 + ((start_bit + BLOCK_BITS - 1) / BLOCK_BITS) * BLOCK_BITS;
    last = end_byte * 8;
    if (last - first < min_blocks * BLOCK_BITS) begin
      fail($sformatf("%s: only %0d bits after lock (from stream bit %0d), %0d blocks needed", label,
                     last - first, first - stream_base * 8, min_blocks));
      return;
    end
    if (!find_offset(search_bit < 0 ? first : stream_base * 8 + search_bit, delta, inverted)) begin
      fail($sformatf("%s: received bits from stream bit %0d match no single place of the transmitted bits",
                     label, first - stream_base * 8));
      return;
    end
    if (inverted)
      fail($sformatf("%s: the output is inverted (the decoder has no polarity inversion)", label));
    if (last + delta > limit)
      last = limit - delta;
    errors = 0;
    first_error = -1;
    for (int n = first; n < last; n++)
      if ((rx_bit(n) ^ inverted) !== tx_bits[n + delta]) begin
        if (first_error < 0)
          first_error = n - stream_base * 8;
        errors++;
      end
    note($sformatf("%s: stream bits %0d to %0d against transmitted bit offset %0d: %0d errors",
                   label, first - stream_base * 8, last - stream_base * 8, delta + stream_base * 8, errors));
    if (errors != 0)
      fail($sformatf("%s: %0d bit errors after lock, first at stream bit %0d", label, errors, first_error));
    checked_first_bit = first;
    checked_last_bit = last;
    checked_delta = delta;
  endtask

  // the comparison runs in its own process, so its code exists once
  string check_label;
  int    check_arguments [5];
  bit    check_request = 1'b0;

  initial begin : stream_checker
    forever begin
      wait (check_request);
      compare_stream(check_label, check_arguments[0], check_arguments[1], check_arguments[2], check_arguments[3],
                     check_arguments[4]);
      check_request = 1'b0;
    end
  end

  task automatic check_stream(input string label, input int start_bit, input int end_byte, input int min_blocks,
                              input int tx_limit = -1, input int search_bit = -1);
    check_label = label;
    check_arguments = '{start_bit, end_byte, min_blocks, tx_limit, search_bit};
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // Lock: both flags high; the bits checked afterwards are those whose
  // on-time samples came after it (capture index 2 (n - 2)), plus one
  // traceback length for the survivors to merge.
  task automatic wait_lock(input string label, input int max_samples, output int check_bit);
    logic [31:0] status;
    logic [31:0] samples;
    int waited;
    waited = 0;
    while (!(fs_timing_lock === 1'b1 && fs_carrier_lock === 1'b1) && waited < max_samples) begin
      @(posedge adc_dclk);
      waited++;
    end
    if (!(fs_timing_lock === 1'b1 && fs_carrier_lock === 1'b1)) begin
      fail($sformatf("%s: no lock within %0d converter samples", label, max_samples));
      check_bit = 0;
      return;
    end
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("%s: STATUS lock bits %b disagree with the lock ports", label, status[1:0]));
    read_reg(REG_SAMPLE_COUNT, samples);
    check_bit = samples / 2 + 2 + BLOCK_BITS;
    note($sformatf("%s: locked at sample count %0d, checking from stream bit %0d", label, samples, check_bit));
  endtask

  function automatic int stream_bytes();
    return rx_count - stream_base;
  endfunction

  task automatic expect_flag_clear(input int bit_index, input string name);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== 1'b0)
      fail($sformatf("%s is set", name));
  endtask

  // firmware traffic during the workload: status, counters, carrier
  bit poll_enable = 1'b0;
  int poll_count = 0;

  initial begin : firmware_poll
    logic [31:0] value;
    logic [31:0] last_bits;
    last_bits = 0;
    forever begin
      wait (poll_enable);
      #(2000.0);
      if (!poll_enable)
        continue;
      read_status(value);
      if (value[FIFO_OVERFLOW] || value[OUTPUT_OVERFLOW])
        fail($sformatf("overflow flagged during normal traffic, STATUS %08x", value));
      read_reg(REG_BIT_COUNT, value);
      if (value < last_bits)
        fail("BIT_COUNT went backwards");
      last_bits = value;
      read_reg(REG_SAMPLE_COUNT, value);
      read_reg(REG_CARRIER_FREQ, value);
      if (value[31:24] != {8{value[23]}})
        fail($sformatf("CARRIER_FREQ %08x is not sign-extended from bit 23", value));
      poll_count++;
    end
  end

  // throughput over whole traceback blocks, first bytes M blocks apart
  task automatic report_bit_rate();
    int first_block;
    int last_block;
    int blocks;
    realtime span;
    first_block = (checked_first_bit - stream_base * 8) / BLOCK_BITS;
    last_block = (checked_last_bit - stream_base * 8) / BLOCK_BITS - 1;
    blocks = last_block - first_block;
    if (blocks < 8) begin
      fail($sformatf("only %0d whole blocks after lock for the bit rate, 8 needed", blocks));
      return;
    end
    span = rx_times[stream_base + last_block * BLOCK_BYTES] - rx_times[stream_base + first_block * BLOCK_BYTES];
    $display("FIGURE bit_rate_mbps %0.3f", BLOCK_BITS * blocks * 1000.0 / span);
    note($sformatf("bit rate over blocks %0d to %0d, %0.1f ns", first_block, last_block, span));
  endtask

  // workload: 30 Mbit/s with firmware polling and a frame synchronizer that
  // pauses now and then
  task automatic test_workload();
    int check_bit;
    load_case("workload");
    reset_all();
    program_case();
    ready_mode = READY_RANDOM;
    start_stream();
    poll_enable = 1'b1;
    wait_lock("workload", sample_total / 2, check_bit);
    finish_case();
    poll_enable = 1'b0;
    check_stream("workload", check_bit, rx_count, 8);
    report_bit_rate();
    expect_flag_clear(FIFO_OVERFLOW, "FIFO_OVERFLOW");
    expect_flag_clear(OUTPUT_OVERFLOW, "OUTPUT_OVERFLOW");
    if (poll_count < 20)
      fail($sformatf("only %0d firmware polls ran", poll_count));
  endtask

  // Lock flags change only at the end of a block of 256 on-time samples. A
  // threshold that can never be met drops a flag at the next block end, and
  // the old threshold brings it back exactly one block later.
  task automatic check_lock_blocks(input string label);
    logic [31:0] normal;
    realtime block_time;
    normal = {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET};
    block_time = BLOCK_BITS * 1000.0 / info_real("bit_rate_mbps", 30.0);
    for (int flag = 0; flag < 2; flag++) begin
      string name;
      realtime fall_time;
      realtime rise_time;
      name = flag == 0 ? "TIMING_LOCK" : "CARRIER_LOCK";
      write_reg(REG_LOCK_CONFIG, flag == 0 ? {CARRIER_LOCK_THRESHOLD_RESET, 16'h0000}
                                           : {16'h7FFF, TIMING_LOCK_THRESHOLD_RESET});
      fall_time = $realtime;
      while ((flag == 0 ? fs_timing_lock : fs_carrier_lock) === 1'b1 && $realtime - fall_time < 3.0 * block_time)
        @(posedge core_clk);
      fall_time = $realtime;
      write_reg(REG_LOCK_CONFIG, normal);
      while ((flag == 0 ? fs_timing_lock : fs_carrier_lock) !== 1'b1 && $realtime - fall_time < 3.0 * block_time)
        @(posedge core_clk);
      rise_time = $realtime;
      note($sformatf("%s: %s fell and rose again %0.1f ns apart, one block is %0.1f ns", label, name,
                     rise_time - fall_time, block_time));
      if (rise_time - fall_time < 0.8 * block_time || rise_time - fall_time > 1.2 * block_time)
        fail($sformatf("%s: %s came back %0.1f ns after it fell, not one block (%0.1f ns) later", label, name,
                       rise_time - fall_time, block_time));
    end
  endtask

  // a plain run of one case in CMA mode
  task automatic test_plain(input string name);
    int check_bit;
    load_case(name);
    reset_all();
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock(name, sample_total / 2, check_bit);
    check_lock_blocks(name);
    finish_case();
    check_stream(name, check_bit, rx_count, 8);
    expect_flag_clear(FIFO_OVERFLOW, "FIFO_OVERFLOW");
    expect_flag_clear(OUTPUT_OVERFLOW, "OUTPUT_OVERFLOW");
  endtask

  task automatic test_mmse();
    int check_bit;
    logic [31:0] value;
    load_case("mmse");
    reset_all();
    program_case();
    load_mmse_taps();
    expect_reg(REG_CONTROL, 32'h1, "CONTROL after the tap load");
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("mmse", sample_total / 2, check_bit);
    finish_case();
    check_stream("mmse", check_bit, rx_count, 8);

    // Leaving MMSE for CMA restarts from the unit tap. Zero taps loaded just
    // before the switch would otherwise silence the equalizer for good.
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), 32'h0);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    write_reg(REG_CONTROL, 32'h0);
    start_stream();
    wait_samples(4096);
    wait_lock("mmse, then CMA", sample_total / 2, check_bit);
    finish_case();
    check_stream("mmse, then CMA", check_bit, rx_count, 6);

    echo_tap_pass();
  endtask

  task automatic wait_stream_blocks(input int blocks);
    while (stream_bytes() < blocks * BLOCK_BYTES && adc_index < sample_total)
      @(posedge core_clk);
    if (stream_bytes() < blocks * BLOCK_BYTES)
      fail($sformatf("the stream ended at byte %0d, before block %0d", stream_bytes(), blocks));
  endtask

  // Third pass in MMSE mode: a tap of -2.0 three samples behind the cursor
  // must reach the FIR and spoil the stream, and the case taps must bring
  // it back. The blocks judged start three blocks after each load, so none
  // holds bits that were detected before it.
  task automatic echo_tap_pass();
    int check_bit;
    int delta;
    int block;
    int errors;
    load_mmse_taps();
    start_stream();
    wait_lock("echo tap", sample_total / 2, check_bit);
    wait_stream_blocks((check_bit + BLOCK_BITS - 1) / BLOCK_BITS + 2);
    check_stream("case taps before the echo tap", check_bit, rx_count, 2);
    delta = checked_delta;

    write_reg(REG_TAP + 12'(4 * (EQ_TAPS - 1)), 32'h0800_0000);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    block = stream_bytes() / BLOCK_BYTES + 3;
    wait_stream_blocks(block + 2);
    errors = block_errors(block, delta) + block_errors(block + 1, delta);
    note($sformatf("echo tap of -2.0 at tap %0d: %0d of %0d bits differ in blocks %0d and %0d", EQ_TAPS - 1, errors,
                   2 * BLOCK_BITS, block, block + 1));
    if (errors < BLOCK_BITS / 2)
      fail($sformatf("a tap of -2.0 at tap %0d left %0d of %0d bits intact, so it never reached the equalizer",
                     EQ_TAPS - 1, 2 * BLOCK_BITS - errors, 2 * BLOCK_BITS));

    write_reg(REG_TAP + 12'(4 * (EQ_TAPS - 1)), case_taps[EQ_TAPS - 1]);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    block = stream_bytes() / BLOCK_BYTES + 3;
    wait_stream_blocks(block + 1);
    errors = block_errors(block, delta);
    note($sformatf("case taps again: %0d errors in block %0d", errors, block));
    if (errors != 0)
      fail($sformatf("%0d bit errors in block %0d after the case taps were loaded again", errors, block));
  endtask

  // clean case, long: CMA, then frozen taps halfway, and the counters
  task automatic test_clean_long();
    int check_bit;
    logic [31:0] bits_before;
    logic [31:0] bits_after;
    logic [31:0] samples;
    load_case("clean");
    reset_all();
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("clean", sample_total / 2, check_bit);
    wait_samples(sample_total / 2 - adc_index);
    write_reg(REG_CONTROL, 32'h2);
    expect_reg(REG_CONTROL, 32'h2, "CONTROL with EQ_FREEZE");
    read_reg(REG_BIT_COUNT, bits_before);
    read_reg(REG_SAMPLE_COUNT, samples);
    if (bits_before * 8 < stream_bytes() * 8 || samples / 2 + 2 < bits_before)
      fail($sformatf("BIT_COUNT %0d does not lie between the bits delivered (%0d) and the samples seen (%0d)",
                     bits_before, stream_bytes() * 8, samples));
    finish_case();
    read_reg(REG_BIT_COUNT, bits_after);
    if (bits_after <= bits_before)
      fail("BIT_COUNT stopped");
    check_stream("clean", check_bit, rx_count, 8);

    // loop integrators and the equalizer driven to their limits: shift 0
    // gains, taps of +2.0 and the fastest CMA step
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_TIMING_GAIN, 32'h0000_0000);
    write_reg(REG_CARRIER_GAIN, 32'h0000_0000);
    write_reg(REG_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 16'd0});
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), 32'h07FF_07FF);
    write_reg(REG_COMMAND, TAP_LOAD);
    start_stream();
    begin
      logic [31:0] frequency;
      bit limit_seen;
      limit_seen = 1'b0;
      repeat (200) begin
        wait_samples(20);
        read_reg(REG_CARRIER_FREQ, frequency);
        if (frequency[31:24] != {8{frequency[23]}})
          fail($sformatf("CARRIER_FREQ %08x is not sign-extended from bit 23", frequency));
        if (frequency == 32'h007F_FFFF || frequency == 32'hFF80_0000)
          limit_seen = 1'b1;
      end
      if (!limit_seen)
        fail("CARRIER_FREQ never reached its 24-bit limit with integral shift 0");
    end

    // CMA modulus at both ends of its range: zero, then 4095 with taps of
    // -2.0, which drives the dispersion and the taps to their lower limits
    write_reg(REG_EQ_CONFIG, 32'h0);
    wait_samples(1000);
    write_reg(REG_EQ_CONFIG, 32'h0FFF_0000);
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), 32'h0800_0800);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_samples(1000);

    // normal settings and a core reset bring the stream back
    write_reg(REG_TIMING_GAIN, {19'd0, TIMING_KI_RESET, 3'd0, TIMING_KP_RESET});
    write_reg(REG_CARRIER_GAIN, {19'd0, CARRIER_KI_RESET, 3'd0, CARRIER_KP_RESET});
    write_reg(REG_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 11'd0, EQ_MU_RESET});

    // A core reset in CMA mode starts from the unit tap, whatever was loaded
    // before it. The loaded set puts a strong quadrature echo one sample behind
    // the cursor.
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), k == CURSOR ? 32'h0400_0000 : k == CURSOR + 1 ? 32'h0000_07FF : 32'h0);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    pulse_core_reset(8, 0);
    start_stream();
    wait_lock("clean after the limits", sample_total / 2, check_bit);
    finish_case();
    check_stream("clean after the limits", check_bit, rx_count, 8);
  endtask

  // converter reset alone in mid-traffic; the source restarts at the reset, so
  // the stream after relock lines up with the case from its start
  task automatic test_adc_reset();
    int check_bit;
    int reset_byte;
    logic [31:0] value;
    logic [1:0] resp;
    load_case("workload");
    reset_all();
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("before converter reset", sample_total / 2, check_bit);
    wait_samples(sample_total * 3 / 4 - adc_index);
    reset_byte = rx_count;

    // No port belongs to the converter domain, so from the first edge of its
    // reset the slave stays ready and the locks keep their values.
    @(posedge adc_dclk);
    #(adc_period * 0.4);
    adc_rst_n = 1'b0;
    for (realtime start = $realtime; $realtime - start < 2000.0; ) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111 || fs_timing_lock !== 1'b1
          || fs_carrier_lock !== 1'b1) begin
        fail($sformatf("converter reset: readies %b, locks %b%b, expected all 1",
                       {s_axi_awready, s_axi_wready, s_axi_arready}, fs_timing_lock, fs_carrier_lock));
        break;
      end
    end
    @(posedge adc_dclk);
    #(adc_period * 0.4);
    adc_rst_n = 1'b1;
    start_stream();

    // access in the first axi cycle after the reset
    @(posedge axi_clk);
    #(axi_skew);
    axi_read(REG_ID, value, resp);
    if (resp !== OKAY || value !== ID_VALUE)
      fail($sformatf("read right after the converter reset: %08x, %b", value, resp));
    check_stream("before converter reset", check_bit, reset_byte, 2);

    // bits after the reset come from the replayed case; the core was not reset,
    // so the stream keeps counting and the new alignment is found afresh
    begin
      logic [31:0] samples;
      int relock_bit;
      wait_samples(4096);
      wait_lock("after converter reset", sample_total / 2, relock_bit);
      finish_case();
      check_stream("after converter reset", relock_bit, rx_count, 6);
    end
    expect_flag_clear(FIFO_OVERFLOW, "FIFO_OVERFLOW after the converter reset");
  endtask

  // core reset alone in MMSE mode, during a capture-window read; the source
  // restarts with the reset, so the new stream lines up with the case again
  task automatic test_core_reset();
    int check_bit;
    logic [31:0] value;
    logic [31:0] probe;
    logic [31:0] samples;
    logic [1:0] resp;
    logic [1:0] probe_resp;
    logic [1:0] write_resp;
    realtime reset_time;
    realtime release_time;
    load_case("mmse");
    reset_all();
    program_case();
    load_mmse_taps();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("before core reset", sample_total / 2, check_bit);
    wait_samples(sample_total * 3 / 4 - adc_index);

    // armed but not started: it would start after the reset if it survived
    read_reg(REG_SAMPLE_COUNT, samples);
    write_reg(REG_CAPTURE_START, samples + 2000);
    write_reg(REG_COMMAND, CAPTURE_ARM);
    check_stream("before core reset", check_bit, rx_count, 2);

    // reset 3 ns after the read address is taken
    fork
      axi_read(REG_CAPTURE + 12'h010, value, resp);
      begin
        do @(posedge axi_clk); while (!(s_axi_arvalid && s_axi_arready === 1'b1));
        #3.0;
        core_rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    note($sformatf("capture read cut by the core reset answered %b after %0.1f ns", resp, r_time - reset_time));
    if (resp === SLVERR) begin
      if (value !== 32'h0)
        fail($sformatf("capture read cut by the core reset answered SLVERR with data %08x", value));
    end else if (resp !== OKAY) begin
      fail($sformatf("capture read cut by the core reset answered %b", resp));
    end
    if (r_time - reset_time > 32 * 2 * core_period)
      fail("capture read cut by the core reset took more than 32 axi cycles");

    // requests held during the reset: taken only after it, the first ones complete normally
    fork
      axi_read(REG_ID, probe, probe_resp);
      axi_write(REG_LOCK_CONFIG, 32'h00C9_00C9, 4'hF, write_resp);
      begin
        repeat (40) @(posedge axi_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        release_time = $realtime;
        start_stream();
      end
    join
    if (ar_time < release_time || aw_time < release_time || w_time < release_time)
      fail("a transfer was taken before the core reset ended");
    if (probe_resp !== OKAY || probe !== ID_VALUE)
      fail($sformatf("first read after the core reset: %08x, %b", probe, probe_resp));
    if (write_resp !== OKAY)
      fail($sformatf("first write after the core reset answered %b", write_resp));
    expect_reg(REG_LOCK_CONFIG, 32'h00C9_00C9, "first write after the core reset");
    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET});

    // the register bank keeps its contents
    expect_reg(REG_CONTROL, 32'h1, "CONTROL after the core reset");
    expect_reg(REG_CAPTURE_START, samples + 2000, "CAPTURE_START after the core reset");
    for (int k = 0; k < EQ_TAPS; k++)
      expect_reg(REG_TAP + 12'(4 * k), case_taps[k], "tap after the core reset");
    read_status(value);
    if (value[CAPTURE_BUSY] || value[CAPTURE_DONE] || value[TAP_LOAD_BUSY])
      fail($sformatf("STATUS %08x after the core reset shows a command from before it", value));

    // the equalizer reloads the shadow taps, so the replayed case decodes
    wait_lock("after core reset", sample_total / 2, check_bit);
    finish_case();
    check_stream("after core reset", check_bit, rx_count, 8);
    read_status(value);
    if (value[CAPTURE_BUSY] || value[CAPTURE_DONE])
      fail($sformatf("a capture armed before the core reset ran after it, STATUS %08x", value));
    core_reset_outputs();
  endtask

  // byte port stalled on a nonzero byte, both locks high
  task automatic hold_byte(output bit held);
    int tries;
    tries = 0;
    do begin
      ready_mode = READY_ALWAYS;
      @(posedge core_clk);
      ready_mode = READY_LOW;
      repeat (3) @(posedge core_clk);
      held = fs_valid === 1'b1 && fs_data !== 8'h00 && fs_timing_lock === 1'b1 && fs_carrier_lock === 1'b1;
      tries++;
    end while (!held && tries < 1000);
  endtask

  // A core reset with the slave idle, seen at the ports edge by edge from a
  // pin edge 0.3 core periods after an axi_clk edge: the readies fall at the
  // third axi_clk edge (core edge 6), the core enters reset at the fourth
  // (core edge 8), and the byte port and locks read 0 from core edge 9.
  // Then a core reset during an AXI reset, which the core follows at once.
  task automatic core_reset_outputs();
    logic [7:0] held_byte;
    bit held;
    int check_bit;
    start_stream();
    wait_samples(sample_total / 2);
    hold_byte(held);
    if (!held) begin
      fail("core reset outputs: no nonzero byte held with both locks high");
      return;
    end
    held_byte = fs_data;

    @(posedge axi_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      if (edge_number < 9 && !(fs_valid === 1'b1 && fs_data === held_byte && fs_timing_lock === 1'b1
                               && fs_carrier_lock === 1'b1))
        fail($sformatf("core reset: byte port or locks changed at core edge %0d, before the core entered reset",
                       edge_number));
      if (edge_number >= 9 && {fs_valid, fs_data, fs_timing_lock, fs_carrier_lock} !== 11'd0)
        fail($sformatf("core reset: fs_valid %b, fs_data %02x, locks %b%b at core edge %0d, expected all 0",
                       fs_valid, fs_data, fs_timing_lock, fs_carrier_lock, edge_number));
      if (edge_number < 6 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
        fail($sformatf("core reset: a ready fell at core edge %0d, before the third axi_clk edge", edge_number));
      if (edge_number >= 6 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("core reset: readies %b at core edge %0d, expected low from the third axi_clk edge",
                       {s_axi_awready, s_axi_wready, s_axi_arready}, edge_number));
    end
    wait_core(8);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    repeat (8) axi_step();

    start_stream();
    wait_lock("core reset during an AXI reset", sample_total / 2, check_bit);
    hold_byte(held);
    if (!held) begin
      fail("core reset during an AXI reset: no nonzero byte held with both locks high");
      return;
    end
    held_byte = fs_data;
    @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b0;
    repeat (4) @(posedge axi_clk);
    if (!(fs_valid === 1'b1 && fs_data === held_byte && fs_timing_lock === 1'b1 && fs_carrier_lock === 1'b1))
      fail("core reset during an AXI reset: the AXI reset alone changed the byte port or the locks");
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(core_period * 0.1);
    if ({fs_valid, fs_data, fs_timing_lock, fs_carrier_lock} !== 11'd0)
      fail($sformatf("core reset during an AXI reset: fs_valid %b, fs_data %02x, locks %b%b at the first core edge",
                     fs_valid, fs_data, fs_timing_lock, fs_carrier_lock));
    wait_core(8);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    repeat (8) axi_step();
  endtask

  // AXI reset alone in mid-traffic
  task automatic expect_reset_values(input string when);
    expect_reg(REG_ID, ID_VALUE, when);
    expect_reg(REG_CONTROL, 32'h0, when);
    expect_reg(REG_COMMAND, 32'h0, when);
    expect_reg(REG_TIMING_STEP, 32'(TIMING_STEP_RESET), when);
    expect_reg(REG_TIMING_STEP_INV, 32'(TIMING_STEP_INV_RESET), when);
    expect_reg(REG_TIMING_GAIN, {19'd0, TIMING_KI_RESET, 3'd0, TIMING_KP_RESET}, when);
    expect_reg(REG_CARRIER_GAIN, {19'd0, CARRIER_KI_RESET, 3'd0, CARRIER_KP_RESET}, when);
    expect_reg(REG_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 11'd0, EQ_MU_RESET}, when);
    expect_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET}, when);
    expect_reg(REG_CAPTURE_START, 32'h0, when);
    for (int k = 0; k < EQ_TAPS; k++)
      expect_reg(REG_TAP + 12'(4 * k), 32'h0, when);
  endtask

  // A read and a write offered before the AXI reset is released are both
  // taken at the fifth axi_clk edge after the release: two edges for the
  // synchronizer, one for the slave's reset, then the registered readies.
  task automatic check_axi_release();
    realtime edge_before;
    logic [31:0] probe;
    logic [1:0] resp;
    logic [1:0] write_resp;
    int edges [3];
    @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b0;
    fork
      axi_read(REG_ID, probe, resp);
      axi_write(REG_LOCK_CONFIG, 32'h00C9_00C9, 4'hF, write_resp);
      begin
        repeat (10) @(posedge axi_clk);
        edge_before = $realtime;
        #(core_period * 0.3);
        axi_aresetn = 1'b1;
      end
    join
    edges[0] = int'((ar_time - edge_before) / (2.0 * core_period));
    edges[1] = int'((aw_time - edge_before) / (2.0 * core_period));
    edges[2] = int'((w_time - edge_before) / (2.0 * core_period));
    note($sformatf("transfers held over the AXI reset release taken at axi_clk edges %0d (AR), %0d (AW), %0d (W)",
                   edges[0], edges[1], edges[2]));
    if (edges[0] != 5 || edges[1] != 5 || edges[2] != 5)
      fail($sformatf("transfers held over the AXI reset release taken at edges %0d (AR), %0d (AW), %0d (W), not the fifth",
                     edges[0], edges[1], edges[2]));
    if (resp !== OKAY || probe !== ID_VALUE)
      fail($sformatf("read held over the AXI reset release: %08x, %b", probe, resp));
    if (write_resp !== OKAY)
      fail($sformatf("write held over the AXI reset release answered %b", write_resp));
    expect_reg(REG_LOCK_CONFIG, 32'h00C9_00C9, "write held over the AXI reset release");
    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET});
  endtask

  task automatic test_axi_reset();
    int check_bit;
    logic [31:0] saved [16];
    logic [31:0] value;
    logic [31:0] probe;
    logic [1:0] resp;
    logic [1:0] write_resp;
    load_case("clean");
    reset_all();
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("axi reset", sample_total / 2, check_bit);

    // a finished capture whose contents a spurious capture would overwrite
    write_reg(REG_CAPTURE_START, 32'h0);
    write_reg(REG_COMMAND, CAPTURE_ARM);
    wait_capture_done(20000);
    for (int w = 0; w < 16; w++)
      read_reg(REG_CAPTURE + 12'(4 * w), saved[w]);

    // settings that must fall back; shadow taps of zero would silence the
    // equalizer if a spurious tap load took them
    write_reg(REG_CAPTURE_START, 32'h0000_0100);
    write_reg(REG_LOCK_CONFIG, 32'h00C9_00C9);
    write_reg(REG_CONTROL, 32'h2);
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), 32'h0123_0456 + k);
    write_reg(REG_CONTROL, 32'h0);

    // A read answer is left waiting at the port (RREADY low), so the reset
    // must take RVALID and RDATA down at its first axi_clk edge, together
    // with every ready.
    @(posedge axi_clk);
    #(axi_skew);
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #(axi_skew);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    if (s_axi_rdata !== ID_VALUE)
      fail($sformatf("read answer held before the AXI reset: %08x", s_axi_rdata));

    #(core_period * 0.3);
    axi_aresetn = 1'b0;
    @(posedge axi_clk);
    #(axi_skew);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0 || s_axi_rdata !== 32'h0)
      fail($sformatf("first axi_clk edge of the AXI reset: readies and valids %b, RDATA %08x, expected all 0",
                     {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}, s_axi_rdata));
    repeat (9) @(posedge axi_clk);
    #(core_period * 0.3);
    axi_aresetn = 1'b1;

    // access in the first axi cycle after the reset
    fork
      axi_read(REG_ID, probe, resp);
      axi_write(REG_TAP, 32'h0400_0000, 4'hF, write_resp);
    join
    if (resp !== OKAY || probe !== ID_VALUE)
      fail($sformatf("first read after the AXI reset: %08x, %b", probe, resp));
    if (write_resp !== OKAY)
      fail($sformatf("first write after the AXI reset answered %b", write_resp));
    expect_reg(REG_TAP, 32'h0400_0000, "first write after the AXI reset");
    write_reg(REG_TAP, 32'h0);

    expect_reset_values("register after the AXI reset");
    read_status(value);
    if (value[CAPTURE_BUSY] || value[CAPTURE_DONE] || value[TAP_LOAD_BUSY] || value[FIFO_OVERFLOW] || value[OUTPUT_OVERFLOW])
      fail($sformatf("STATUS %08x after the AXI reset", value));

    check_axi_release();

    finish_case();
    read_status(value);
    if (value[CAPTURE_BUSY] || value[CAPTURE_DONE] || value[TAP_LOAD_BUSY])
      fail($sformatf("a command ran after the AXI reset, STATUS %08x", value));
    for (int w = 0; w < 16; w++) begin
      read_reg(REG_CAPTURE + 12'(4 * w), value);
      if (value !== saved[w])
        fail($sformatf("capture word %0d changed after the AXI reset (%08x, was %08x)", w, value, saved[w]));
    end
    // one alignment across the reset: the datapath never stopped
    check_stream("axi reset", check_bit, rx_count, 8);
  endtask

  task automatic wait_capture_done(input int max_polls);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[CAPTURE_DONE] && polls < max_polls);
    if (!status[CAPTURE_DONE])
      fail("CAPTURE_DONE never set");
    write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);
  endtask

  // capture of the preamble, programmed from the stream alignment
  task automatic test_capture();
    int check_bit;
    int delta;
    bit inverted;
    int preamble_bit;
    int preamble_stream_bit;
    int start_index;
    int rail_sign [2];
    int mismatches;
    int checked;
    string rails;
    logic [31:0] samples;
    logic [31:0] status;
    logic [31:0] words [512];

    load_case("clean");
    reset_all();
    program_case();

    // CMA starts from a quarter of the unit tap and has to restore the level
    // before the matched filters' energy terms fit the signal again
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), k == CURSOR ? 32'h0100_0000 : 32'h0);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_lock("capture", sample_total / 2, check_bit);
    check_bit = ((check_bit + BLOCK_BITS - 1) / BLOCK_BITS) * BLOCK_BITS;
    while (stream_bytes() * 8 < check_bit + 256 && adc_index < sample_total)
      @(posedge core_clk);
    if (!find_offset(stream_base * 8 + check_bit, delta, inverted)) begin
      fail("capture: no alignment of the stream before the preamble");
      return;
    end

    // stream bit n has capture index 2 (n - 2); start 32 bits ahead
    preamble_bit = info_int("preamble_start_bit", 0);
    preamble_stream_bit = preamble_bit - delta;
    start_index = 2 * (preamble_stream_bit - 2) - 64;
    read_reg(REG_SAMPLE_COUNT, samples);
    note($sformatf("capture: preamble at stream bit %0d, start index %0d, sample count now %0d",
                   preamble_stream_bit, start_index, samples));
    if (int'(samples) + 64 > start_index) begin
      fail("capture: the preamble passed the capture point before the stream was aligned");
      return;
    end
    write_reg(REG_CAPTURE_START, start_index);
    write_reg(REG_COMMAND, CAPTURE_ARM);
    read_status(status);
    if (!status[CAPTURE_BUSY] || status[CAPTURE_DONE])
      fail($sformatf("capture: STATUS %08x right after the arm", status));
    wait_capture_done(20000);
    read_reg(REG_SAMPLE_COUNT, samples);
    if (samples < start_index + 512)
      fail($sformatf("capture: done at sample count %0d, before its last sample %0d", samples, start_index + 511));
    for (int w = 0; w < 512; w++)
      read_reg(REG_CAPTURE + 12'(4 * w), words[w]);

    // every word holds two 12-bit values sign-extended to 16 bits
    for (int w = 0; w < 512; w++)
      if (words[w][31:27] != {5{words[w][27]}} || words[w][15:11] != {5{words[w][11]}}) begin
        fail($sformatf("capture word %0d (%08x) is not sign-extended from 12 bits", w, words[w]));
        break;
      end

    // on-time word of stream bit n: rail (n - 2) mod 2 (0 = I), its sign the
    // rail symbol up to one sign per rail
    rails = info["preamble_rails"];
    if (rails.len() != info_int("preamble_bits", 0)) begin
      fail("capture: preamble_rails missing from the case");
      return;
    end
    rail_sign[0] = 0;
    rail_sign[1] = 0;
    mismatches = 0;
    checked = 0;
    for (int p = 0; p < rails.len(); p++) begin
      int n;
      int word;
      int rail;
      logic signed [11:0] value;
      int symbol;
      int seen;
      n = preamble_stream_bit + p;
      word = 2 * (n - 2) - start_index;
      rail = (n - 2) % 2;
      value = rail == 0 ? words[word][27:16] : words[word][11:0];
      symbol = rails.substr(p, p) == "1" ? 1 : -1;
      seen = value < 0 ? -1 : 1;
      if (rail_sign[rail] == 0)
        rail_sign[rail] = seen * symbol;
      if (seen * symbol != rail_sign[rail])
        mismatches++;
      checked++;
    end
    note($sformatf("capture: %0d preamble symbols, %0d off their rail's sign (signs %0d, %0d)",
                   checked, mismatches, rail_sign[0], rail_sign[1]));
    if (mismatches != 0)
      fail($sformatf("capture: %0d of %0d on-time words disagree with the preamble's rail symbols", mismatches, checked));
    finish_case();
    check_stream("capture", check_bit, rx_count, 8);
  endtask

  // errors of one received block against an alignment
  function automatic int block_errors(input int block, input int delta);
    int errors;
    int first;
    errors = 0;
    first = stream_base * 8 + block * BLOCK_BITS;
    for (int n = first; n < first + BLOCK_BITS; n++)
      if (n + delta < 0 || n + delta >= tx_usable() || rx_bit(n) !== tx_bits[n + delta])
        errors++;
    return errors;
  endfunction

  // frame synchronizer back-pressure, then an output overflow
  task automatic test_backpressure();
    int check_bit;
    int delta_before;
    int resume_block;
    int jump_block;
    int last_block;
    logic [31:0] status;
    load_case("clean");
    reset_all();
    program_case();
    ready_mode = READY_ONE_IN_16;
    start_stream();
    wait_lock("backpressure", sample_total / 2, check_bit);
    wait_samples(sample_total * 45 / 100 - adc_index);
    check_stream("one byte in 16 cycles", check_bit, rx_count, 3);
    delta_before = checked_delta;
    expect_flag_clear(OUTPUT_OVERFLOW, "OUTPUT_OVERFLOW with one byte in 16 cycles");

    // both block buffers and the byte FIFO fill, later blocks are dropped
    ready_mode = READY_LOW;
    wait_ns(35000.0);
    read_status(status);
    if (!status[OUTPUT_OVERFLOW])
      fail("OUTPUT_OVERFLOW not set with fs_ready held low");
    resume_block = stream_bytes() / BLOCK_BYTES;
    ready_mode = READY_ALWAYS;
    wait_ns(3000.0);
    write_reg(REG_STATUS, 32'h1 << OUTPUT_OVERFLOW);
    read_status(status);
    if (status[OUTPUT_OVERFLOW])
      fail("OUTPUT_OVERFLOW not cleared by writing 1");
    finish_case();

    // the blocks held while fs_ready was low keep the old alignment; the ones
    // after them continue a whole number of blocks further on
    last_block = (tx_usable() - checked_delta) / BLOCK_BITS - 1;
    if (last_block > stream_bytes() / BLOCK_BYTES - 1)
      last_block = stream_bytes() / BLOCK_BYTES - 1;
    jump_block = -1;
    for (int b = resume_block; b <= last_block; b++)
      if (block_errors(b, delta_before) != 0) begin
        jump_block = b;
        break;
      end
    if (jump_block < 0) begin
      fail("no block was dropped by the output overflow");
    end else begin
      note($sformatf("output overflow: stream continues at block %0d after held blocks %0d to %0d",
                     jump_block, resume_block, jump_block - 1));
      if (jump_block - resume_block > 3)
        fail($sformatf("%0d blocks came out after the overflow with the old alignment", jump_block - resume_block));
      check_stream("after the output overflow", jump_block * BLOCK_BITS, rx_count, 1, -1,
                   (jump_block + 1) * BLOCK_BITS);
      if ((checked_delta - delta_before) % BLOCK_BITS != 0 || checked_delta == delta_before)
        fail($sformatf("the overflow moved the alignment by %0d bits, not whole blocks", checked_delta - delta_before));
    end
    expect_flag_clear(OUTPUT_OVERFLOW, "OUTPUT_OVERFLOW after the overflow cleared");
  endtask

  // converter faster than the slots
  task automatic test_fifo_overflow();
    logic [31:0] status;
    load_case("clean");
    reset_all();
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_samples(4000);
    expect_flag_clear(FIFO_OVERFLOW, "FIFO_OVERFLOW at 64 MHz");

    adc_period = 12.5;
    wait_samples(2000);
    read_status(status);
    if (!status[FIFO_OVERFLOW])
      fail("FIFO_OVERFLOW not set at 80 MHz");

    adc_period = info_int("adc_period_ps", 15625) / 1000.0;
    wait_samples(200);
    read_status(status);
    if (!status[FIFO_OVERFLOW])
      fail("FIFO_OVERFLOW did not hold after the overflow ended");
    write_reg(REG_STATUS, 32'h1 << FIFO_OVERFLOW, 4'h0);
    read_status(status);
    if (!status[FIFO_OVERFLOW])
      fail("FIFO_OVERFLOW cleared by a write without byte strobes");
    write_reg(REG_STATUS, 32'h1 << FIFO_OVERFLOW);
    read_status(status);
    if (status[FIFO_OVERFLOW])
      fail("FIFO_OVERFLOW not cleared by writing 1");
    wait_samples(4000);
    expect_flag_clear(FIFO_OVERFLOW, "FIFO_OVERFLOW back at 64 MHz");
  endtask

  // AXI register and command checks
  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value,
                          input string name);
    logic [31:0] value;
    expect_reg(address, reset_value, {name, " reset value"});
    write_reg(address, 32'hFFFF_FFFF);
    expect_reg(address, mask, {name, " all ones"});
    write_reg(address, 32'h0);
    expect_reg(address, 32'h0, {name, " all zeros"});
    write_reg(address, 32'hA5C3_5A3C);
    expect_reg(address, 32'hA5C3_5A3C & mask, {name, " pattern"});
    write_reg(address, 32'hFFFF_FFFF, 4'b0101);
    expect_reg(address, 32'hA5FF_5AFF & mask, {name, " strobes 0101"});
    write_reg(address, 32'h0000_0000, 4'b1010);
    expect_reg(address, 32'h00FF_00FF & mask, {name, " strobes 1010"});
    write_reg(address, 32'h1234_5678, 4'b0000);
    expect_reg(address, 32'h00FF_00FF & mask, {name, " no strobes"});
    write_reg(address, reset_value);
    expect_reg(address, reset_value, {name, " restored"});
  endtask

  // status polls during a command: the busy flag must rise once and fall once
  task automatic command_once(input logic [31:0] command, input int busy_bit, input string name,
                              input int max_polls);
    logic [31:0] status;
    int rises;
    int falls;
    bit previous;
    bit done_seen;
    bit write_done;
    rises = 0;
    falls = 0;
    previous = 1'b0;
    done_seen = 1'b0;
    write_done = 1'b0;
    fork
      begin
        write_reg(REG_COMMAND, command);
        write_done = 1'b1;
      end
      begin
        int polls;
        polls = 0;
        while (polls < max_polls) begin
          // the first poll is taken one cycle after the command write
          if (polls == 0) begin
            logic [1:0] resp;
            axi_read(REG_STATUS, status, resp, 1, 0);
            if (resp !== OKAY)
              fail($sformatf("status read answered %b", resp));
            if (ar_time != aw_time + 2 * core_period || ar_time != w_time + 2 * core_period)
              note($sformatf("%s: first status read taken %0.1f ns after the command write", name, ar_time - w_time));
          end else begin
            read_status(status);
          end
          polls++;
          if (status[busy_bit] && !previous)
            rises++;
          if (!status[busy_bit] && previous)
            falls++;
          previous = status[busy_bit];
          if (busy_bit == CAPTURE_BUSY) begin
            if (status[CAPTURE_DONE] && status[CAPTURE_BUSY])
              fail("CAPTURE_DONE and CAPTURE_BUSY both set");
            if (status[CAPTURE_DONE])
              done_seen = 1'b1;
            if (!status[CAPTURE_BUSY] && rises > 0 && !status[CAPTURE_DONE])
              fail("CAPTURE_BUSY fell without CAPTURE_DONE");
          end
          if (write_done && rises > 0 && !status[busy_bit])
            break;
        end
      end
    join
    if (rises != 1 || falls != 1)
      fail($sformatf("%s: busy rose %0d and fell %0d times", name, rises, falls));
    if (busy_bit == CAPTURE_BUSY) begin
      if (!done_seen)
        fail($sformatf("%s: CAPTURE_DONE not set at the end", name));
      write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);
    end
    // nothing more follows
    repeat (4) begin
      read_status(status);
      if (status[busy_bit] || (busy_bit == CAPTURE_BUSY && status[CAPTURE_DONE]))
        fail($sformatf("%s acted again, STATUS %08x", name, status));
    end
  endtask

  // Clears CAPTURE_DONE with a status read in the same cycle, back to back,
  // through the end of a capture: exactly one read shows it, whether the set
  // meets a clear (set wins) or not.
  task automatic done_against_clear(input int rounds);
    logic [31:0] status;
    logic [31:0] after;
    logic [1:0] resp;
    logic [1:0] write_resp;
    int seen;
    int pass;
    int apart;
    int judged;
    int idle;
    judged = 0;
    for (int r = 0; r < rounds; r++) begin
      write_reg(REG_CAPTURE_START, 32'h0);
      write_reg(REG_COMMAND, CAPTURE_ARM);
      seen = 0;
      pass = 0;
      repeat (r % 3) axi_step();
      apart = 0;
      idle = 0;
      do begin
        fork
          axi_read(REG_STATUS, status, resp);
          axi_write(REG_STATUS, 32'h1 << CAPTURE_DONE, 4'hF, write_resp);
        join
        if (ar_time != aw_time || ar_time != w_time)
          apart++;
        if (status[CAPTURE_DONE])
          seen++;
        pass++;
        if (!status[CAPTURE_BUSY] && pass >= 4)
          idle++;
      end while (pass < 4000 && idle < 4);
      // only pairs taken in one cycle make the count exact
      if (apart == 0) begin
        judged++;
        if (seen != 1)
          fail($sformatf("round %0d: CAPTURE_DONE seen %0d times for one capture", r, seen));
      end else if (seen > 2) begin
        fail($sformatf("round %0d: CAPTURE_DONE seen %0d times for one capture", r, seen));
      end
    end
    if (judged == 0)
      fail("a status read and a W1C were never taken in the same cycle, so set-wins went untested");
  endtask

  task automatic same_cycle_read_write(input int offset);
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] write_resp;
    write_reg(REG_CAPTURE_START, 32'h1111_1111);
    fork
      axi_read(REG_CAPTURE_START, value, resp, offset, 0);
      axi_write(REG_CAPTURE_START, 32'h2222_2222, 4'hF, write_resp, 0, 0, 0);
    join
    if (resp !== OKAY || write_resp !== OKAY)
      fail("read and write of one register: error response");
    if (ar_time <= aw_time && ar_time <= w_time) begin
      if (value !== 32'h1111_1111)
        fail($sformatf("read taken with or before the write returned %08x, not the old value", value));
    end else if (value !== 32'h2222_2222) begin
      fail($sformatf("read taken after the write returned %08x, not the new value", value));
    end
  endtask

  task automatic write_orders();
    logic [1:0] resp;
    int delays [5][3] = '{'{0, 0, 0}, '{0, 3, 0}, '{3, 0, 0}, '{0, 0, 5}, '{2, 1, 3}};
    foreach (delays[i]) begin
      logic [31:0] data;
      data = 32'h5000_0000 + i;
      axi_write(REG_CAPTURE_START, data, 4'hF, resp, delays[i][0], delays[i][1], delays[i][2]);
      if (resp !== OKAY)
        fail($sformatf("write order %0d answered %b", i, resp));
      begin
        logic [31:0] value;
        logic [1:0] read_resp;
        axi_read(REG_CAPTURE_START, value, read_resp, i % 2, 4);
        if (read_resp !== OKAY || value !== data)
          fail($sformatf("write order %0d (AW %0d, W %0d, B %0d) read back %08x", i, delays[i][0],
                         delays[i][1], delays[i][2], value));
      end
    end
  endtask

  task automatic command_round(input string phase);
    logic [31:0] status;
    // unit tap at the cursor, so the equalizer keeps passing the signal
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), k == CURSOR ? 32'h0400_0000 : 32'h0);
    command_once(TAP_LOAD, TAP_LOAD_BUSY, {"TAP_LOAD ", phase}, 400);
    write_reg(REG_CAPTURE_START, 32'h0);
    command_once(CAPTURE_ARM, CAPTURE_BUSY, {"CAPTURE_ARM ", phase}, 20000);

    // a command without byte strobe 0 is no command
    write_reg(REG_COMMAND, CAPTURE_ARM | TAP_LOAD, 4'b1110);
    repeat (6) begin
      read_status(status);
      if (status[CAPTURE_BUSY] || status[TAP_LOAD_BUSY])
        fail($sformatf("command without strobe acted %s, STATUS %08x", phase, status));
    end

    // two commands in one write
    write_reg(REG_CAPTURE_START, 32'h0);
    fork
      write_reg(REG_COMMAND, CAPTURE_ARM | TAP_LOAD);
      begin
        bit tap_seen;
        bit capture_seen;
        tap_seen = 1'b0;
        capture_seen = 1'b0;
        for (int poll = 0; poll < 12; poll++) begin
          if (poll == 0) begin
            logic [1:0] resp;
            axi_read(REG_STATUS, status, resp, 1, 0);
          end else begin
            read_status(status);
          end
          tap_seen |= status[TAP_LOAD_BUSY];
          capture_seen |= status[CAPTURE_BUSY];
        end
        if (!tap_seen || !capture_seen)
          fail($sformatf("two commands in one write %s: tap load %0d, capture %0d", phase, tap_seen, capture_seen));
      end
    join
    wait_capture_done(20000);

    // an arm in the middle of a capture is ignored: it ends on time, done once
    begin
      logic [31:0] samples;
      logic [31:0] start;
      read_reg(REG_SAMPLE_COUNT, samples);
      start = samples + 1500;
      write_reg(REG_CAPTURE_START, start);
      write_reg(REG_COMMAND, CAPTURE_ARM);
      read_status(status);
      if (!status[CAPTURE_BUSY] || status[CAPTURE_DONE])
        fail($sformatf("capture in the future: STATUS %08x", status));
      do read_reg(REG_SAMPLE_COUNT, samples); while (samples < start + 256);
      write_reg(REG_COMMAND, CAPTURE_ARM);
      do read_status(status); while (!status[CAPTURE_DONE]);
      read_reg(REG_SAMPLE_COUNT, samples);
      if (samples < start + 512 || samples > start + 512 + 200)
        fail($sformatf("capture from %0d done at sample count %0d", start, samples));
      write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);
      repeat (4) begin
        read_status(status);
        if (status[CAPTURE_DONE] || status[CAPTURE_BUSY])
          fail("the ignored arm ran a second capture");
      end
    end

    done_against_clear(6);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] samples;
    logic [1:0] resp;
    load_case("clean");
    reset_all();

    // reset values with the converter idle
    expect_reset_values("reset value");
    expect_reg(REG_STATUS, 32'h0, "STATUS reset value");
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT reset value");
    expect_reg(REG_BIT_COUNT, 32'h0, "BIT_COUNT reset value");
    expect_reg(REG_CARRIER_FREQ, 32'h0, "CARRIER_FREQ reset value");

    // read and write with strobes
    begin
      logic [11:0] addresses [8] = '{REG_CONTROL, REG_TIMING_STEP, REG_TIMING_STEP_INV, REG_TIMING_GAIN,
                                    REG_CARRIER_GAIN, REG_EQ_CONFIG, REG_LOCK_CONFIG, REG_CAPTURE_START};
      logic [31:0] masks [8] = '{32'h0000_0003, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_1F1F, 32'h0000_1F1F,
                                 32'h0FFF_001F, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      logic [31:0] resets [8] = '{32'h0, 32'(TIMING_STEP_RESET), 32'(TIMING_STEP_INV_RESET),
                                  {19'd0, TIMING_KI_RESET, 3'd0, TIMING_KP_RESET},
                                  {19'd0, CARRIER_KI_RESET, 3'd0, CARRIER_KP_RESET},
                                  {4'd0, CMA_MODULUS_RESET, 11'd0, EQ_MU_RESET},
                                  {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET}, 32'h0};
      for (int r = 0; r < 8 + EQ_TAPS; r++) begin
        if (r < 8)
          check_rw(addresses[r], masks[r], resets[r], $sformatf("register 0x%03x", addresses[r]));
        else
          check_rw(REG_TAP + 12'(4 * (r - 8)), 32'hFFFF_FFFF, 32'h0, $sformatf("TAP[%0d]", r - 8));
      end
    end

    // every tap keeps its own value
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), 32'h1000_0100 * (k + 1) + k);
    for (int k = 0; k < EQ_TAPS; k++)
      expect_reg(REG_TAP + 12'(4 * k), 32'h1000_0100 * (k + 1) + k, "tap aliasing");

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(REG_SAMPLE_COUNT, 32'h5555_5555);
    write_reg(REG_BIT_COUNT, 32'h5555_5555);
    write_reg(REG_CARRIER_FREQ, 32'h0055_5555);
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");
    expect_reg(REG_BIT_COUNT, 32'h0, "BIT_COUNT after a write");
    expect_reg(REG_CARRIER_FREQ, 32'h0, "CARRIER_FREQ after a write");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing ones");
    write_reg(REG_COMMAND, 32'h0);
    expect_reg(REG_COMMAND, 32'h0, "COMMAND reads zero");

    // unmapped addresses and taps at or above EQ_TAPS
    begin
      logic [11:0] holes [] = '{12'h038, 12'h03C, 12'h0FC, 12'h100 + 12'(4 * EQ_TAPS), 12'h12C, 12'h13C,
                                12'h1FC, 12'h400, 12'h7FC};
      foreach (holes[i]) begin
        logic [1:0] write_resp;
        axi_write(holes[i], 32'hFFFF_FFFF, 4'hF, write_resp);
        if (write_resp !== OKAY)
          fail($sformatf("write to unmapped 0x%03x answered %b", holes[i], write_resp));
        axi_read(holes[i], value, resp);
        if (resp !== OKAY || value !== 32'h0)
          fail($sformatf("unmapped 0x%03x reads %08x with %b", holes[i], value, resp));
      end
    end
    for (int k = 0; k < EQ_TAPS; k++)
      expect_reg(REG_TAP + 12'(4 * k), 32'h1000_0100 * (k + 1) + k, "tap after unmapped writes");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL after unmapped writes");
    expect_reg(REG_CAPTURE_START, 32'h0, "CAPTURE_START after unmapped writes");

    // capture window: read-only, OKAY; no capture has run, so the word has
    // no defined value, only a stable one
    begin
      logic [31:0] old;
      logic [1:0] write_resp;
      axi_read(REG_CAPTURE + 12'h7FC, old, resp);
      if (resp !== OKAY)
        fail($sformatf("read of the capture window answered %b", resp));
      axi_write(REG_CAPTURE + 12'h7FC, 32'h5A5A_A5A5, 4'hF, write_resp);
      if (write_resp !== OKAY)
        fail($sformatf("write to the capture window answered %b", write_resp));
      axi_read(REG_CAPTURE + 12'h7FC, value, resp);
      if (resp !== OKAY || value !== old)
        fail($sformatf("capture word after a write reads %08x, was %08x", value, old));
    end

    // channel orders, back-pressure and one register read and written at once
    write_orders();
    for (int offset = 0; offset < 3; offset++)
      same_cycle_read_write(offset);

    // With the converter sending zeros the timing loop sees no error, so the
    // capture point advances by TIMING_STEP (0.9375) per converter sample.
    begin
      logic [31:0] first;
      logic [31:0] second;
      int edges;
      int expected;
      adc_streaming = 1'b0;
      @(posedge adc_dclk);
      #(adc_period * 0.4);
      adc_rst_n = 1'b1;
      repeat (64) @(posedge adc_dclk);
      read_reg(REG_SAMPLE_COUNT, first);
      edges = adc_edges;
      repeat (4000) @(posedge adc_dclk);
      read_reg(REG_SAMPLE_COUNT, second);
      edges = adc_edges - edges;
      expected = int'(real'(edges) * real'(TIMING_STEP_RESET) / real'(1 << 23));
      note($sformatf("open timing loop: %0d capture points in %0d converter samples, %0d expected",
                     second - first, edges, expected));
      if (int'(second - first) < expected - 3 || int'(second - first) > expected + 3)
        fail($sformatf("open timing loop: %0d capture points in %0d converter samples, %0d expected",
                       second - first, edges, expected));
    end

    // commands need samples flowing
    program_case();
    ready_mode = READY_ALWAYS;
    start_stream();
    wait_samples(3000);
    for (int phase = 0; phase < 2; phase++) begin
      // the second round runs with the core's slots shifted by one core cycle
      // against axi_clk
      if (phase == 1) begin
        pulse_core_reset(8, 1);
        start_stream();
        repeat (8) axi_step();
        wait_samples(3000);
      end
      command_round(phase == 0 ? "with the first core phase" : "with the second core phase");
    end

    // status read in the cycle of a W1C: the read shows the flag, the clear
    // takes it
    write_reg(REG_CAPTURE_START, 32'h0);
    write_reg(REG_COMMAND, CAPTURE_ARM);
    do read_status(value); while (value[CAPTURE_BUSY]);
    begin
      logic [31:0] status;
      logic [1:0] write_resp;
      fork
        axi_read(REG_STATUS, status, resp);
        axi_write(REG_STATUS, 32'h1 << CAPTURE_DONE, 4'hF, write_resp);
      join
      if (!status[CAPTURE_DONE])
        fail("a status read in the cycle of its W1C did not show the flag");
      read_status(status);
      if (status[CAPTURE_DONE])
        fail("W1C did not clear CAPTURE_DONE");
    end

    // a W1C without strobe 0 clears nothing
    write_reg(REG_COMMAND, CAPTURE_ARM);
    do read_status(value); while (value[CAPTURE_BUSY]);
    write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE, 4'b1110);
    read_status(value);
    if (!value[CAPTURE_DONE])
      fail("W1C without byte strobe 0 cleared CAPTURE_DONE");
    write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);

    check_derotator();
    check_timing_sum();
  endtask

  // Full-scale square wave on both rails, four converter samples per level,
  // at 2.0 samples per bit: the model gives Gardner block means of 2,141 to
  // 2,580, so the block sums pass 2^19. The timing lock flag must then stay
  // low with a threshold of 2,048 and come up with 4,096. Some phases of the
  // wave against the core reset let the loop settle where the error is near
  // zero, so the wave starts at the release and is moved on by one sample
  // until the sums are large.
  task automatic check_timing_sum();
    realtime block_time;
    bit reached;
    block_time = 256 * 2 * 16.667;
    adc_streaming = 1'b0;
    adc_period = 16.667;
    adc_square = 1'b1;
    write_reg(REG_TIMING_STEP, 32'h007F_FC00);
    write_reg(REG_TIMING_STEP_INV, 32'h0000_4000);
    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd2048});
    reached = 1'b0;
    for (int phase = 0; phase < 8 && !reached; phase++) begin
      square_offset = phase;
      pulse_core_reset(8, 0);
      square_origin = adc_edges;
      wait_ns(3.0 * block_time);
      reached = 1'b1;
      repeat (int'(3.0 * block_time / core_period)) begin
        @(posedge core_clk);
        if (fs_timing_lock !== 1'b0)
          reached = 1'b0;
      end
      if (reached)
        note($sformatf("square wave at phase %0d: timing lock stays low with a threshold of 2048", phase));
      else
        note($sformatf("square wave at phase %0d: timing lock came up with a threshold of 2048", phase));
    end
    if (!reached) begin
      fail("square wave: no phase kept the Gardner block mean at 2048 or more");
    end else begin
      realtime start;
      write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd4096});
      start = $realtime;
      while (fs_timing_lock !== 1'b1 && $realtime - start < 2.5 * block_time)
        @(posedge core_clk);
      if (fs_timing_lock !== 1'b1)
        fail("square wave: timing lock stayed low with a threshold of 4096, above every block mean");
      else
        repeat (int'(4.0 * block_time / core_period)) begin
          @(posedge core_clk);
          if (fs_timing_lock !== 1'b1) begin
            fail("square wave: timing lock fell with a threshold of 4096, above every block mean");
            break;
          end
        end
    end
    adc_square = 1'b0;
    adc_period = info_int("adc_period_ps", 15625) / 1000.0;
    write_reg(REG_TIMING_STEP, 32'(TIMING_STEP_RESET));
    write_reg(REG_TIMING_STEP_INV, 32'(TIMING_STEP_INV_RESET));
    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET});
  endtask

  // Derotator arithmetic on a still input. A core reset puts the carrier
  // phase at zero, and integral and proportional shifts of 31 keep it there,
  // because I = -425 and Q = -1 give no negative phase error on either rail.
  // Every captured word is then the input (doubled by the interpolator)
  // turned by the first table entry, with yq just below a rounding step.
  task automatic check_derotator();
    int sine;
    int cosine;
    int input_i;
    int input_q;
    int expected_i;
    int expected_q;
    logic [31:0] expected;
    logic [31:0] word;
    int wrong;
    sine = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979 * 0.5 / 1024.0) + 0.5));
    cosine = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979 * 255.5 / 1024.0) + 0.5));
    input_i = 2 * -425;
    input_q = 2 * -1;
    expected_i = (input_i * cosine + input_q * sine + 1024) >>> 11;
    expected_q = (input_q * cosine - input_i * sine + 1024) >>> 11;
    expected = {16'(expected_i), 16'(expected_q)};

    adc_streaming = 1'b0;
    adc_still = {10'(-425), 10'(-1)};
    write_reg(REG_CARRIER_GAIN, 32'h0000_1F1F);
    pulse_core_reset(8, 0);
    repeat (8) axi_step();
    repeat (500) @(posedge adc_dclk);
    write_reg(REG_CAPTURE_START, 32'h0);
    write_reg(REG_COMMAND, CAPTURE_ARM);
    wait_capture_done(20000);
    expect_reg(REG_CARRIER_FREQ, 32'h0, "CARRIER_FREQ on the still input");
    wrong = 0;
    for (int w = 0; w < 512; w += 8) begin
      read_reg(REG_CAPTURE + 12'(4 * w), word);
      if (word !== expected) begin
        if (wrong == 0)
          fail($sformatf("still input: capture word %0d reads %08x, the derotator gives %08x", w, word, expected));
        wrong++;
      end
    end
    note($sformatf("still input: %0d of 64 capture words differ from %08x", wrong, expected));
    check_metric_tie();
    check_cma_still();
    adc_still = '0;
    write_reg(REG_CARRIER_GAIN, {19'd0, CARRIER_KI_RESET, 3'd0, CARRIER_KP_RESET});
  endtask

  // Branch metric tie on the still input. A cursor tap of 199/1024 in MMSE
  // mode gives equalized rails of -165 (I) and 0 (Q), so z_0 on the I rail is
  // -369. Holding that rail at 0 then scores -z_0 - 696 = -327 per bit, exactly
  // the mean of alternating it (+-z_3 - 327), and the lower d wins the tie,
  // which holds it. The Q rail alternates, so the bits alternate 0 and 1.
  task automatic check_metric_tie();
    for (int k = 0; k < EQ_TAPS; k++)
      write_reg(REG_TAP + 12'(4 * k), k == CURSOR ? 32'h00C7_0000 : 32'h0);
    write_reg(REG_CONTROL, 32'h1);
    write_reg(REG_COMMAND, TAP_LOAD);
    wait_tap_load();
    expect_alternating("metric tie", 3);
    write_reg(REG_CONTROL, 32'h0);
  endtask

  // two whole blocks, from the given number of blocks on, of alternating bits
  task automatic expect_alternating(input string label, input int skip);
    int block;
    int cycles;
    logic [7:0] first;
    block = stream_bytes() / BLOCK_BYTES + skip;
    cycles = 0;
    while (stream_bytes() < (block + 2) * BLOCK_BYTES && cycles < 20000 * (skip + 2)) begin
      @(posedge core_clk);
      cycles++;
    end
    if (stream_bytes() < (block + 2) * BLOCK_BYTES) begin
      fail($sformatf("%s: fewer than two blocks came out on the still input", label));
      return;
    end
    first = rx_bytes[stream_base + block * BLOCK_BYTES];
    for (int b = 0; b < 2 * BLOCK_BYTES; b++)
      if (rx_bytes[stream_base + block * BLOCK_BYTES + b] !== first || (first !== 8'h55 && first !== 8'hAA)) begin
        fail($sformatf("%s: byte %0d of blocks %0d and %0d is %02x, not alternating bits", label, b, block, block + 1,
                       rx_bytes[stream_base + block * BLOCK_BYTES + b]));
        break;
      end
    note($sformatf("%s: blocks %0d and %0d start with %02x", label, block, block + 1, first));
  endtask

  // CMA at step shift 0 on the still input, from the unit tap. Every tap sees
  // the same sample (-850, -1), so the CMA only scales the I rail towards the
  // modulus, where the dispersion and the error vanish, and the Q rail stays
  // near zero. The I rail then holds and the Q rail alternates.
  task automatic check_cma_still();
    write_reg(REG_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 16'd0});
    write_reg(REG_CONTROL, 32'h1);
    write_reg(REG_CONTROL, 32'h0);
    expect_alternating("CMA on the still input", 7);
    write_reg(REG_EQ_CONFIG, {4'd0, CMA_MODULUS_RESET, 11'd0, EQ_MU_RESET});
  endtask

  // watchdog
  initial begin : watchdog
    real limit;
    limit = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, core_clk %0.3f ns, seed %0d", test_name, core_period, seed));
    case (test_name)
      "workload", "sps4", "sps2", "adc_reset", "core_reset", "axi_reset", "mmse", "capture",
      "backpressure", "fifo_overflow", "axi", "clean_long": ;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  // one process per test keeps each one's code apart
  initial begin : run_workload
    #0.001;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_sps4
    #0.001;
    if (test_name == "sps4") begin
      test_plain("sps4");
      finish_run();
    end
  end

  initial begin : run_sps2
    #0.001;
    if (test_name == "sps2") begin
      test_plain("sps2");
      finish_run();
    end
  end

  initial begin : run_adc_reset
    #0.001;
    if (test_name == "adc_reset") begin
      test_adc_reset();
      finish_run();
    end
  end

  initial begin : run_core_reset
    #0.001;
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_axi_reset
    #0.001;
    if (test_name == "axi_reset") begin
      test_axi_reset();
      finish_run();
    end
  end

  initial begin : run_mmse
    #0.001;
    if (test_name == "mmse") begin
      test_mmse();
      finish_run();
    end
  end

  initial begin : run_capture
    #0.001;
    if (test_name == "capture") begin
      test_capture();
      if (capture_reads_timed < 512)
        fail($sformatf("only %0d capture reads had their latency checked", capture_reads_timed));
      finish_run();
    end
  end

  initial begin : run_backpressure
    #0.001;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_fifo_overflow
    #0.001;
    if (test_name == "fifo_overflow") begin
      test_fifo_overflow();
      finish_run();
    end
  end

  initial begin : run_axi
    #0.001;
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin : run_clean_long
    #0.001;
    if (test_name == "clean_long") begin
      test_clean_long();
      finish_run();
    end
  end

endmodule
