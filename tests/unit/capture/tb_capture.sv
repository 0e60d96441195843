// Self-checking testbench of the preamble capture with the kit SRAM models
module tb_capture;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        slot_first;
  logic        drot_valid = 1'b0;
  logic [11:0] drot_i = '0;
  logic [11:0] drot_q = '0;
  logic        capture_arm = 1'b0;
  logic [31:0] capture_start = '0;
  logic        capture_busy;
  logic        capture_done_event;
  logic [31:0] sample_count;
  logic        read_request = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        read_done;

  capture dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_first         (slot_first),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (1'b0),
    .drot_rail          (1'b0),
    .capture_arm        (capture_arm),
    .capture_start      (capture_start),
    .capture_busy       (capture_busy),
    .capture_done_event (capture_done_event),
    .sample_count       (sample_count),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_done          (read_done)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // slots, starting with a first cycle after the reset
  always @(posedge clk) begin
    if (!rst_n)
      slot_first <= 1'b1;
    else
      slot_first <= ~slot_first;
  end

  // sample stream, two to five cycles apart at either slot phase
  function automatic logic [23:0] sample_value(input int index);
    logic [11:0] i_value;
    logic [11:0] q_value;
    i_value = 12'(index * 37 + 2000);
    q_value = 12'(4095 - index * 11);
    return {i_value, q_value};
  endfunction

  int stream_index = 0;
  int stream_gap = 2;
  bit stream_on = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      drot_valid <= 1'b0;
      stream_index <= 0;
      stream_gap <= 3;
    end else if (stream_gap > 1 || !stream_on) begin
      drot_valid <= 1'b0;
      stream_gap <= stream_gap - 1;
    end else begin
      drot_valid <= 1'b1;
      {drot_i, drot_q} <= sample_value(stream_index);
      stream_index <= stream_index + 1;
      stream_gap <= 2 + int'($urandom_range(0, 3));
    end
  end

  // sample counter against the stream
  int samples_seen = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      samples_seen <= 0;
    end else begin
      check(sample_count == 32'(samples_seen), $sformatf("sample_count %0d, expected %0d", sample_count, samples_seen));
      if (drot_valid)
        samples_seen <= samples_seen + 1;
    end
  end

  // bank model from the writes the banks see, with the slot rule on every access
  logic [31:0] bank_model [512];
  int writes_seen = 0;
  int last_written = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (dut.bank_enable[b] && dut.bank_write) begin
          check(slot_first, "bank write outside the first cycle of a slot");
          bank_model[{b[0], dut.bank_address}] = dut.bank_wdata;
          writes_seen++;
          last_written = {b[0], dut.bank_address};
        end
        if (dut.bank_enable[b] && !dut.bank_write)
          check(!slot_first, "bank read outside the second cycle of a slot");
      end
      check(dut.bank_enable != 2'b11, "both banks enabled in one cycle");
    end
  end

  // done events: two cycles long, after the last write
  int done_events = 0;
  int done_length = 0;
  always @(posedge clk) begin
    if (capture_done_event) begin
      done_length <= done_length + 1;
    end else if (done_length != 0) begin
      check(done_length == 2, $sformatf("done event %0d cycles long", done_length));
      done_events <= done_events + 1;
      done_length <= 0;
    end
  end

  // readback with a bounded latency
  task automatic read_word(input logic [8:0] address, output logic [31:0] data);
    int latency;
    @(posedge clk);
    #1;
    read_request = 1'b1;
    read_address = address;
    @(posedge clk);
    #1;
    read_request = 1'b0;
    latency = 1;
    while (!read_done && latency < 20) begin
      @(posedge clk);
      #1;
      latency++;
    end
    check(read_done, $sformatf("read of %0d never finished", address));
    check(latency <= 5, $sformatf("read of %0d took %0d cycles", address, latency));
    data = read_data;
  endtask

  function automatic logic [31:0] expected_word(input int index);
    logic [23:0] value;
    value = sample_value(index);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  task automatic arm(input logic [31:0] start);
    @(posedge clk);
    #1;
    capture_start = start;
    capture_arm = 1'b1;
    @(posedge clk);
    #1;
    capture_arm = 1'b0;
  endtask

  // first captured index: the first sample after the arm at or after the start
  int first_index;
  task automatic wait_capture(output int first);
    int waited;
    first = -1;
    waited = 0;
    while (first < 0 && waited < 100000) begin
      @(posedge clk);
      if (drot_valid && dut.take_sample && dut.take_index == 0 && dut.start_now)
        first = int'(sample_count);
      waited++;
    end
    check(first >= 0, "capture never started");
  endtask

  task automatic check_banks(input int first);
    logic [31:0] value;
    for (int n = 0; n < 512; n++) begin
      read_word(9'(n), value);
      check(value == expected_word(first + n),
            $sformatf("word %0d is 0x%08x, expected 0x%08x", n, value, expected_word(first + n)));
    end
  endtask

  logic [31:0] value;
  int events_before;
  int first_before;

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // read in the first cycle after the reset
    read_word(9'd7, value);

    // capture from an index ahead of the counter
    repeat (300) @(posedge clk);
    check(!capture_busy, "busy before any arm");
    arm(sample_count + 32'd40);
    #1;
    check(capture_busy, "busy not raised by the arm");
    wait_capture(first_index);
    check(first_index == int'(capture_start), $sformatf("capture started at %0d, expected %0d", first_index, capture_start));

    // a second arm while busy is ignored
    arm(32'd0);
    @(posedge capture_done_event);
    #1;
    check(!capture_busy, "busy after the last write");
    check(last_written == 511, "done before the last word was written");
    repeat (4) @(posedge clk);
    check(done_events == 1, $sformatf("%0d done events for one capture", done_events));
    check_banks(first_index);

    // an index already passed starts at once
    first_before = first_index;
    arm(32'd5);
    wait_capture(first_index);
    check(first_index > first_before + 511, "capture from a passed index did not start at once");

    // reads of every word while the capture runs: written words are new, the rest old
    for (int n = 0; n < 512; n++) begin
      logic [31:0] model_before;
      model_before = bank_model[n];
      read_word(9'(n), value);
      check(value == bank_model[n] || value == model_before,
            $sformatf("read of %0d during a capture gave 0x%08x", n, value));
    end
    wait (!capture_busy);
    repeat (4) @(posedge clk);
    check_banks(first_index);
    check(done_events == 2, "done event count after two captures");

    // core reset in the middle of a capture and of a read
    events_before = done_events;
    arm(sample_count + 32'd10);
    repeat (200) @(posedge clk);
    check(capture_busy, "capture not running before the reset");
    @(posedge clk);
    #1;
    read_request = 1'b1;
    read_address = 9'd300;
    @(posedge clk);
    #1;
    read_request = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(!capture_busy && !read_done && sample_count == 0, "capture state not cleared by the reset");
    rst_n = 1'b1;

    // read in the first cycle after the reset, then a whole capture again
    read_word(9'd300, value);
    check(value == bank_model[300], "read after the reset");
    check(done_events == events_before, "done event from an interrupted capture");
    arm(32'd100);
    wait_capture(first_index);
    check(first_index == 100, $sformatf("capture after the reset started at %0d", first_index));
    wait (!capture_busy);
    repeat (4) @(posedge clk);
    check_banks(first_index);

    // far ahead, just under half the range: waits
    arm(sample_count + 32'h7FFF_0000);
    repeat (400) @(posedge clk);
    check(capture_busy && dut.armed && !dut.taking, "capture far ahead started or dropped");

    if (errors == 0) begin
      $display("PASS tb_capture");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_capture: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_capture: time-out");
  end

endmodule
