// Converter FIFO against a reference of its core side, on unrelated clocks
`timescale 1ps/100fs
module tb_adc_fifo;

  // Times are counted in units of 100 fs. Core clock edges fall on even
  // units and converter edges on odd ones. The converter data change 1 ns
  // after their edge and the other inputs on even units between core edges,
  // so no clock edge meets another edge or an input change.
  localparam real     CORE_HALF = 3636.4;
  localparam longint  CORE_PERIOD_UNITS = 72728;
  localparam longint  ADC_FASTEST_UNITS = 156250;
  localparam int      DEPTH = 8;
  localparam int      MESSAGE_LIMIT = 10;

  typedef enum {STALLED, ALWAYS, SLOTS, RANDOM, ON_FULL_LANDING} reader_mode_t;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        adc_pin_n = 1'b0;
  logic        adc_rst_sync_n;
  logic        wr_reset_in_n;
  logic        rd_rst_n;
  logic        wr_rst_n;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic        rd_en = 1'b0;
  logic [19:0] rd_data;
  logic        empty;
  logic        overflow_event;

  always #(CORE_HALF) clk = ~clk;

  // resets as the top derives them from its pins
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (core_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  reset_sync u_adc_sync (
    .clk       (adc_clk),
    .rst_n_in  (adc_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (adc_rst_sync_n)
  );

  assign wr_reset_in_n = adc_rst_sync_n & rd_rst_n;

  reset_sync u_fifo_wr_sync (
    .clk       (adc_clk),
    .rst_n_in  (wr_reset_in_n),
    .scan_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  adc_fifo dut (
    .adc_clk        (adc_clk),
    .wr_rst_n       (wr_rst_n),
    .converter_rst_n (adc_rst_sync_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk            (clk),
    .rd_rst_n       (rd_rst_n),
    .scan_en        (1'b0),
    .rd_en          (rd_en),
    .rd_data        (rd_data),
    .empty          (empty),
    .overflow_event (overflow_event)
  );

  // Reporting, with its own message budget per phase for the differences
  // from the reference, which tend to come in runs.
  string phase = "power-up";
  int    errors = 0;
  int    phase_errors [string];
  int    messages [string];

  function automatic void report(input string message, input string kind);
    string key;
    errors++;
    if (!phase_errors.exists(phase))
      phase_errors[phase] = 0;
    phase_errors[phase]++;
    key = {phase, kind};
    if (!messages.exists(key))
      messages[key] = 0;
    messages[key]++;
    if (messages[key] <= MESSAGE_LIMIT)
      $display("ERROR %s, %0.1f ns: %s", phase, $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    report(message, "check");
  endfunction

  function automatic void differ(input string message);
    report({message, " (reference)"}, "reference");
  endfunction

  // random numbers of our own, so that a seed means the same run anywhere
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic longint random_range(input longint low, input longint high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + longint'(random_state % 64'(high - low + 1));
  endfunction

  function automatic longint now_units();
    return longint'($realtime * 10.0);
  endfunction

  task automatic wait_units(input longint units);
    #(real'(units) / 10.0);
  endtask

  // Sample n carries n in I and a check word in Q, so a word read out
  // names its sample and shows whether it is whole.
  function automatic logic [19:0] sample_word(input longint index);
    longint check;
    check = (index * 397 + (index >> 10) * 211 + 93) % 1024;
    return {10'(index), 10'(check)};
  endfunction

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], ^gray};
  endfunction

  // converter clock
  bit     started = 1'b0;
  bit     adc_running = 1'b0;
  bit     adc_hold_high = 1'b0;
  bit     adc_pauses = 1'b0;
  int     adc_edges_left = -1;
  longint adc_fastest = ADC_FASTEST_UNITS;
  longint adc_period_min = ADC_FASTEST_UNITS;
  longint adc_period_max = ADC_FASTEST_UNITS;
  int     pauses = 0;
  int     fastest_edges = 0;

  task automatic pause_converter();
    pauses++;
    wait_units(2 * random_range(100000, 15000000));
  endtask

  initial begin
    longint period;
    longint high;
    wait (started);
    wait_units(1 + 2 * random_range(0, 40000));
    forever begin
      if (!adc_running) begin
        wait (adc_running);
        if (now_units() % 2 == 0)
          wait_units(1);
      end
      adc_clk = 1'b1;
      period = 2 * random_range(adc_period_min / 2, adc_period_max / 2);
      if (period <= ADC_FASTEST_UNITS)
        fastest_edges++;
      high = 2 * (period / 4);
      wait_units(high);
      if (adc_edges_left > 0) begin
        adc_edges_left--;
        if (adc_edges_left == 0)
          adc_running = 1'b0;
      end
      if (!adc_running && adc_hold_high) begin
        wait (adc_running);
        if (now_units() % 2 == 0)
          wait_units(1);
      end else if (adc_pauses && random_range(0, 299) == 0)
        pause_converter();
      adc_clk = 1'b0;
      wait_units(period - high);
      if (adc_pauses && random_range(0, 299) == 0)
        pause_converter();
    end
  end

  // Converter data change 1 ns after each edge. The write side runs from
  // the edge after its reset is released, and every edge after that is one
  // sample (Hangzhou-DEM interface, "Resets"), with its core edge count kept
  // for the overflow timing.
  longint written = 0;
  longint core_edges = 0;
  longint write_edge [$];
  longint overruns_checked = 0;
  always @(posedge adc_clk) begin
    #1000;
    {adc_i, adc_q} = sample_word(written);
  end

  always @(posedge adc_clk) begin
    if (wr_rst_n) begin
      // A landing register must not be written again before the core side
      // has taken the sample in it, four writes back.
      overruns_checked++;
      if (3'(gray_to_binary(dut.wr_gray) - gray_to_binary(dut.rd_gray)) >= 3'd4)
        fail($sformatf("landing register overrun: sample %0d written over one the core side has not taken",
                       written));
      write_edge.push_back(core_edges);
      written++;
    end
  end

  // reader
  reader_mode_t reader_mode = STALLED;
  int           reader_percent = 50;
  bit           slot = 1'b0;

  // reference of the core side, in sample numbers (-1 before a pointer has
  // crossed after a core reset)
  longint seen_first = -1;
  longint seen = -1;
  bit     running_first = 1'b0;
  bit     running = 1'b0;
  longint next_take = -1;
  longint queue [$];
  bit     drop_last = 1'b0;
  bit     event_expected = 1'b0;

  function automatic void reference_clear();
    seen_first = -1;
    seen = -1;
    running_first = 1'b0;
    running = 1'b0;
    next_take = -1;
    queue.delete();
    drop_last = 1'b0;
  endfunction

  function automatic bit reference_landed();
    return running && next_take >= 0 && seen >= 0 && next_take < seen;
  endfunction

  always @(negedge clk) begin
    case (reader_mode)
      STALLED:
        rd_en = 1'b0;
      ALWAYS:
        rd_en = 1'b1;
      SLOTS: begin
        rd_en = slot;
        slot = !slot;
      end
      RANDOM:
        rd_en = random_range(0, 99) < reader_percent;
      ON_FULL_LANDING:
        rd_en = rd_rst_n && reference_landed() && queue.size() == DEPTH;
    endcase
  end

  // Pops may return a sample written before a reset only in the three core
  // cycles after the write side's reset falls, and never after a core reset.
  longint stale_limit = 0;
  longint pending_limit = 0;
  int     pending_edges = -1;

  always @(negedge wr_rst_n) begin
    pending_limit = written;
    pending_edges = 0;
  end

  always @(negedge rd_rst_n) begin
    reference_clear();
    stale_limit = written;
  end

  // counts
  longint pops = 0;
  longint last_popped = -1;
  longint drops = 0;
  longint bypass_pops = 0;
  longint full_landing_pops = 0;
  longint flush_discards = 0;
  longint event_cycles = 0;
  longint event_edges [$];
  int     adc_resets = 0;
  int     core_resets = 0;
  int     stopped_resets = 0;

  always @(posedge clk) begin
    bit          flush;
    bit          landed;
    bit          queue_empty;
    bit          empty_expected;
    bit          pop;
    bit          bypass;
    bit          queue_pop;
    bit          push;
    bit          drop;
    logic [19:0] word;
    longint      index;

    core_edges++;
    if (pending_edges >= 0) begin
      pending_edges++;
      if (pending_edges >= 4) begin
        if (pending_limit > stale_limit)
          stale_limit = pending_limit;
        pending_edges = -1;
      end
    end
    if (overflow_event) begin
      event_cycles++;
      event_edges.push_back(core_edges);
    end

    // pops, judged on their own, each word taken as the newest sample with
    // its low bits
    if (rd_en && !empty) begin
      word = rd_data;
      index = written - 1 - (((written - 1 - longint'(word[19:10])) % 1024 + 1024) % 1024);
      if (word != sample_word(index))
        fail($sformatf("word %h read, which is no sample", word));
      else if (index <= last_popped)
        fail($sformatf("sample %0d read after sample %0d", index, last_popped));
      else if (index < stale_limit)
        fail($sformatf("sample %0d, written before a reset, read after it", index));
      last_popped = index;
      pops++;
    end

    // reference, cycle by cycle
    if (!rd_rst_n) begin
      if (!empty)
        fail("FIFO not empty in core reset");
      if (overflow_event !== event_expected)
        differ($sformatf("overflow_event %b, expected %b", overflow_event, event_expected));
      event_expected = 1'b0;
    end else begin
      flush = !running;
      if (!flush && (next_take < 0 || seen < 0))
        differ("core side left its flush before the write pointer had crossed");
      landed = reference_landed();
      queue_empty = queue.size() == 0;
      empty_expected = queue_empty && !landed;
      if (empty !== empty_expected)
        differ($sformatf("empty %b, expected %b", empty, empty_expected));
      else if (!empty && rd_data !== sample_word(queue_empty ? next_take : queue[0]))
        differ($sformatf("rd_data %h, expected sample %0d", rd_data, queue_empty ? next_take : queue[0]));
      if (overflow_event !== event_expected)
        differ($sformatf("overflow_event %b, expected %b", overflow_event, event_expected));

      pop = rd_en && !empty_expected;
      bypass = pop && queue_empty;
      queue_pop = pop && !queue_empty;
      push = landed && !bypass && (queue.size() != DEPTH || queue_pop);
      drop = landed && !bypass && !push;
      drops += drop;
      bypass_pops += bypass;
      full_landing_pops += push && queue_pop && queue.size() == DEPTH;

      event_expected = drop || drop_last;
      drop_last = drop;
      if (flush) begin
        if (queue.size() != 0 || (next_take >= 0 && seen > next_take))
          flush_discards++;
        queue.delete();
        next_take = seen;
      end else begin
        if (queue_pop)
          void'(queue.pop_front());
        if (push)
          queue.push_back(next_take);
        if (landed)
          next_take++;
      end
    end

    seen = seen_first;
    seen_first = rd_rst_n ? written : -1;
    running = running_first;
    running_first = rd_rst_n && wr_rst_n;
  end

  // Inputs move 0.2 ps after a falling edge, between edges of both clocks.
  task automatic core_cycles(input longint count);
    repeat (count) @(negedge clk);
    #0.2;
  endtask

  // moves to the next even unit that is no core clock edge
  task automatic off_edges();
    if (now_units() % 2 != 0)
      wait_units(1);
    if (now_units() % (CORE_PERIOD_UNITS / 2) == 0)
      wait_units(2);
  endtask

  task automatic choose_rate(input longint fastest, input longint slowest);
    adc_period_min = fastest < adc_fastest ? adc_fastest : fastest;
    adc_period_max = slowest < adc_period_min ? adc_period_min : slowest;
  endtask

  task automatic random_rate();
    case (random_range(0, 3))
      0: choose_rate(adc_fastest, adc_fastest);
      1: choose_rate(adc_fastest, 400000);
      2: choose_rate(400000, 1000000);
      default: choose_rate(adc_fastest, 2000000);
    endcase
  endtask

  // Runs the converter clock for count edges, and returns at the falling
  // edge after the last one.
  task automatic converter_burst(input int count);
    adc_edges_left = count;
    adc_running = 1'b1;
    wait (!adc_running);
  endtask

  // Both resets, then the FIFO drained with the converter stopped.
  task automatic clean_start(input string name);
    core_cycles(1);
    phase = name;
    reader_mode = STALLED;
    core_pin_n = 1'b0;
    adc_pin_n = 1'b0;
    random_rate();
    adc_hold_high = 1'b0;
    adc_edges_left = -1;
    adc_running = 1'b1;
    core_cycles(20);
    core_pin_n = 1'b1;
    adc_pin_n = 1'b1;
    wait (wr_rst_n);
    adc_running = 1'b0;
    core_cycles(2);
    reader_mode = ALWAYS;
    core_cycles(30);
    reader_mode = STALLED;
    core_cycles(random_range(1, 10));
    if (queue.size() != 0 || !empty)
      fail("FIFO not empty after draining");
  endtask

  // first run of overflow_event after a core edge count, and its length
  task automatic event_after(input longint start_edge, output longint delay, output int length);
    delay = -1;
    length = 0;
    foreach (event_edges[k]) begin
      if (event_edges[k] > start_edge) begin
        if (delay < 0) begin
          delay = event_edges[k] - start_edge;
          length = 1;
        end else if (event_edges[k] == start_edge + delay + length) begin
          length++;
        end
      end
    end
  endtask

  // Eight samples wait while the converter clock stops, the reader takes
  // them, and eight more then fit.
  task automatic pause_and_drain();
    longint events_before;
    longint pops_before;
    clean_start("pause, drain and refill");
    events_before = event_cycles;
    pops_before = pops;
    converter_burst(DEPTH);
    core_cycles(random_range(5, 200));
    reader_mode = ALWAYS;
    core_cycles(20);
    reader_mode = STALLED;
    core_cycles(random_range(1, 50));
    random_rate();
    converter_burst(DEPTH);
    core_cycles(10);
    if (event_cycles != events_before)
      fail("overflow_event with room in the FIFO after a pause of adc_clk");
    reader_mode = ALWAYS;
    core_cycles(30);
    if (pops - pops_before != 2 * DEPTH)
      fail($sformatf("%0d of %0d samples read", pops - pops_before, 2 * DEPTH));
  endtask

  // The ninth sample finds eight queued and is dropped, whatever the
  // converter clock does next.
  task automatic drop_then_stop();
    longint dropped;
    longint events_before;
    longint delay;
    longint pops_before;
    int     length;
    int     extra;
    clean_start("drop with adc_clk stopped");
    pops_before = pops;
    converter_burst(DEPTH);
    core_cycles(random_range(5, 30));
    random_rate();
    extra = 0;
    case (random_range(0, 2))
      0: begin
        adc_hold_high = 1'b1;
        converter_burst(1);
      end
      1: converter_burst(1);
      default: begin
        extra = random_range(1, 3);
        converter_burst(1 + extra);
      end
    endcase
    dropped = written - 1 - extra;
    core_cycles(30);
    adc_hold_high = 1'b0;
    event_after(write_edge[dropped], delay, length);
    if (delay < 0)
      fail($sformatf("no overflow_event for dropped sample %0d", dropped));
    else if (delay > 5)
      fail($sformatf("overflow_event %0d core edges after the dropped write", delay));
    else if (extra == 0 && length != 2)
      fail($sformatf("overflow_event high for %0d core cycles", length));
    else if (length < 2)
      fail($sformatf("overflow_event high for %0d core cycle", length));
    reader_mode = ALWAYS;
    core_cycles(30);
    if (pops - pops_before != DEPTH)
      fail($sformatf("%0d samples read, %0d expected", pops - pops_before, DEPTH));
  endtask

  // a sample that lands on a full FIFO in a cycle with a pop takes its place
  task automatic pop_on_landing();
    longint events_before;
    longint taken_before;
    longint pops_before;
    int     count;
    clean_start("pop as a sample lands on a full FIFO");
    pops_before = pops;
    converter_burst(DEPTH);
    core_cycles(10);
    events_before = event_cycles;
    taken_before = full_landing_pops;
    reader_mode = ON_FULL_LANDING;
    count = random_range(1, 3);
    random_rate();
    converter_burst(count);
    core_cycles(10);
    if (event_cycles != events_before)
      fail("overflow_event although an entry left as the sample landed");
    if (full_landing_pops - taken_before != count)
      fail($sformatf("%0d of %0d landings met a pop", full_landing_pops - taken_before, count));
    reader_mode = ALWAYS;
    core_cycles(30);
    if (pops - pops_before != DEPTH + count)
      fail($sformatf("%0d samples read, %0d expected", pops - pops_before, DEPTH + count));
  endtask

  // A reset with the converter clock stopped before, through and after it,
  // with the reader asking in every cycle once the reset has fallen. None
  // of the samples written before it is read after it, and samples written
  // after the converter clock restarts are read in full. The first of them
  // is taken at the fifth adc_clk edge after a converter reset and at the
  // third after a core reset (Hangzhou-DEM interface, "Resets").
  task automatic reset_with_converter_stopped(input bit core);
    longint limit;
    longint pops_before;
    longint written_before;
    int     edges;
    int     first_edge;
    clean_start(core ? "core reset with adc_clk stopped" : "converter reset with adc_clk stopped");
    random_rate();
    converter_burst(random_range(1, DEPTH));
    wait_units(random_range(0, 300000));
    off_edges();
    if (random_range(0, 1))
      reader_mode = ALWAYS;
    limit = written;
    stopped_resets++;
    if (core) begin
      core_resets++;
      core_pin_n = 1'b0;
    end else begin
      adc_resets++;
      adc_pin_n = 1'b0;
    end
    core_cycles(random_range(4, 150));
    reader_mode = ALWAYS;
    pops_before = pops;
    core_pin_n = 1'b1;
    adc_pin_n = 1'b1;
    core_cycles(random_range(50, 300));
    if (pops != pops_before || !empty)
      fail("FIFO not empty after a reset with adc_clk stopped");
    written_before = written;
    random_rate();
    edges = random_range(6, 16);
    converter_burst(edges);
    core_cycles(30);
    if (pops - pops_before != written - written_before)
      fail($sformatf("%0d of %0d samples written after the reset read", pops - pops_before,
                     written - written_before));
    first_edge = core ? 3 : 5;
    if (pops - pops_before != edges - first_edge + 1)
      fail($sformatf("%0d samples read from %0d adc_clk edges after the reset, %0d expected", pops - pops_before,
                     edges, edges - first_edge + 1));
    if (last_popped >= 0 && last_popped < limit)
      fail("the last sample read was written before the reset");
  endtask

  // A core reset that holds the write side's reset across exactly one edge
  // of a running converter clock. The core side must then take the first
  // sample written after the reset, and nothing before it.
  task automatic core_reset_across_one_edge();
    longint period;
    clean_start("core reset across one adc_clk edge");
    period = 2 * random_range(400000, 1000000);
    choose_rate(period, period);
    reader_mode = ALWAYS;
    adc_edges_left = -1;
    adc_running = 1'b1;
    core_cycles(random_range(20, 100));
    @(posedge adc_clk);
    wait_units(random_range(20000, 100000));
    off_edges();
    core_resets++;
    core_pin_n = 1'b0;
    @(posedge adc_clk);
    wait_units(random_range(1000, 100000));
    off_edges();
    core_pin_n = 1'b1;
    core_cycles(300);
    adc_running = 1'b0;
    core_cycles(30);
  endtask

  // Converter rates and pauses, reader patterns and both resets at random,
  // in mid-traffic, some with the converter clock stopped through them.
  task automatic random_traffic(input longint cycles);
    longint stop;
    bit     core;
    bit     stopped;
    clean_start("random traffic");
    stop = core_edges + cycles;
    adc_pauses = 1'b1;
    adc_edges_left = -1;
    adc_running = 1'b1;
    while (core_edges < stop) begin
      case (random_range(0, 9))
        0, 1, 2: begin
          reader_mode = SLOTS;
        end
        3, 4: begin
          reader_mode = RANDOM;
          reader_percent = random_range(20, 90);
        end
        5: reader_mode = ALWAYS;
        6, 7: reader_mode = STALLED;
        default: begin
          reader_mode = RANDOM;
          reader_percent = random_range(45, 55);
        end
      endcase
      random_rate();
      core_cycles(random_range(30, 550));
      if (random_range(0, 9) == 0) begin
        core = random_range(0, 1);
        stopped = random_range(0, 1);
        if (stopped) begin
          adc_running = 1'b0;
          stopped_resets++;
        end
        if (core) begin
          core_resets++;
          core_pin_n = 1'b0;
        end else begin
          adc_resets++;
          adc_pin_n = 1'b0;
        end
        core_cycles(random_range(4, 150));
        core_pin_n = 1'b1;
        adc_pin_n = 1'b1;
        if (stopped) begin
          core_cycles(random_range(1, 300));
          adc_edges_left = -1;
          adc_running = 1'b1;
        end
      end
    end
    adc_pauses = 1'b0;
    adc_running = 1'b0;
    reader_mode = ALWAYS;
    core_cycles(60);
  endtask

  // +seed=N, +cycles=N of random traffic, +adc_period_ps=N for the fastest
  // converter clock
  initial begin
    longint seed;
    longint random_cycles;
    if ($value$plusargs("seed=%d", seed))
      random_state = 64'(seed) * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if ($value$plusargs("adc_period_ps=%d", adc_fastest))
      adc_fastest = 10 * adc_fastest;
    random_cycles = 600000;
    void'($value$plusargs("cycles=%d", random_cycles));
    started = 1'b1;

    for (int round = 0; round < 8; round++) begin
      pause_and_drain();
      drop_then_stop();
      pop_on_landing();
      reset_with_converter_stopped(1'b0);
      reset_with_converter_stopped(1'b1);
      core_reset_across_one_edge();
    end
    random_traffic(random_cycles);
    phase = "end";

    $display("%0d samples written, %0d read, %0d dropped, %0d overflow_event cycles", written, pops, drops,
             event_cycles);
    $display("%0d pops straight from a landing register, %0d pops as a sample landed on a full FIFO",
             bypass_pops, full_landing_pops);
    $display("%0d flushes with samples to discard, %0d converter and %0d core resets (%0d with adc_clk stopped)",
             flush_discards, adc_resets, core_resets, stopped_resets);
    $display("%0d pauses of adc_clk, %0d edges at 64 MHz, %0d writes checked for a landing register overrun",
             pauses, fastest_edges, overruns_checked);
    if (drops == 0 || bypass_pops == 0 || full_landing_pops == 0 || flush_discards == 0 || adc_resets == 0
        || core_resets == 0 || pauses == 0 || fastest_edges == 0)
      fail("a case was not reached");
    foreach (phase_errors[name])
      $display("%s: %0d errors", name, phase_errors[name]);
    if (errors == 0) begin
      $display("PASS adc_fifo");
    end else begin
      $display("FAIL adc_fifo: %0d errors", errors);
      $fatal(1, "adc_fifo unit test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL adc_fifo: time-out");
    $fatal(1, "adc_fifo unit test timed out");
  end

endmodule
