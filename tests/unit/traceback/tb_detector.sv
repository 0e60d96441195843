// Detector chain from the matched filter to the byte output against the model
module tb_detector;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               eq_valid = 1'b0;
  logic signed [11:0] eq_i = '0;
  logic signed [11:0] eq_q = '0;
  logic               eq_ontime = 1'b0;
  logic               eq_rail = 1'b0;
  logic               mf_valid;
  logic        [63:0] mf_z;
  logic               mf_rail;
  logic               dec_valid;
  logic        [15:0] dec_word;
  logic               bit_valid;
  logic               bit_data;
  logic               bit_ready;
  logic               overflow_event;
  logic        [31:0] bit_count;
  logic         [7:0] fs_data;
  logic               fs_valid;
  logic               fs_ready = 1'b0;
  logic               fs_timing_lock;
  logic               fs_carrier_lock;

  matched_filter u_matched_filter (.*);
  viterbi u_viterbi (.*);
  traceback u_traceback (.*);
  byte_output u_byte_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bit_valid       (bit_valid),
    .bit_data        (bit_data),
    .bit_ready       (bit_ready),
    .fs_data         (fs_data),
    .fs_valid        (fs_valid),
    .fs_ready        (fs_ready),
    .timing_lock     (1'b1),
    .carrier_lock    (1'b1),
    .fs_timing_lock  (fs_timing_lock),
    .fs_carrier_lock (fs_carrier_lock)
  );

  always #5 clk = !clk;

  logic [27:0] stream [0:4205];
  logic [63:0] z_model [0:2099];
  logic [15:0] word_model [0:2099];
  logic [3:0]  bit_model [0:1791];
  int results = 0;
  int words = 0;
  int bytes = 0;
  int errors = 0;
  int break_sample = -1;
  int hold_start = 0;
  int hold_cycles = 0;
  int expected_drops = 0;
  int cycle = 0;
  int drops = 0;
  int event_length = 0;
  int resumed = 0;
  int bit_index [$];
  bit seen [int];

  always @(posedge clk) begin
    cycle++;
  end

  // The frame synchronizer can be held off for a while to force a drop.
  always @(posedge clk) begin
    if (cycle >= hold_start && cycle < hold_start + hold_cycles) begin
      fs_ready <= 1'b0;
    end else begin
      fs_ready <= $urandom_range(3) != 0;
    end
  end

  // overflow events
  always @(posedge clk) begin
    if (overflow_event) begin
      event_length++;
    end else if (event_length > 0) begin
      drops++;
      event_length = 0;
    end
  end

  // stream index of every bit into the byte output
  always @(posedge clk) begin
    if (bit_valid && bit_ready) begin
      int n;
      #1;
      n = int'(bit_count) - 1;
      bit_index.push_back(n);
      if (n >= 256 && n % 256 == 0 && !seen.exists(n - 1)) begin
        resumed++;
      end
      seen[n] = 1'b1;
    end
  end

  // filter outputs
  always @(posedge clk) begin
    if (mf_valid) begin
      if (results < 2100 && mf_z !== z_model[results]) begin
        if (errors < 10) begin
          $display("ERROR: filter output %0d is %h, model %h", results, mf_z, z_model[results]);
        end
        errors++;
      end
      results++;
    end
  end

  // decision words
  always @(posedge clk) begin
    if (dec_valid) begin
      if (words < 2100 && dec_word !== word_model[words]) begin
        if (errors < 10) begin
          $display("ERROR: decision word %0d is %h, model %h", words, dec_word, word_model[words]);
        end
        errors++;
      end
      words++;
    end
  end

  // bytes, first bit in bit 7
  // Each bit is compared with the model bit of its own stream index, so the
  // bytes after a dropped block are checked as well.
  always @(posedge clk) begin
    if (fs_valid && fs_ready) begin
      logic [7:0] want;
      int first;
      first = -1;
      want = 'x;
      if (bit_index.size() < 8) begin
        $display("ERROR: byte %0d left the byte output before its bits entered it", bytes);
        errors++;
      end else begin
        first = bit_index[0];
        for (int n = 0; n < 8; n++) begin
          want[7-n] = bit_model[bit_index.pop_front()][0];
        end
      end
      if (fs_data !== want) begin
        if (errors < 10) begin
          $display("ERROR: byte %0d (stream bit %0d) is %h, model %h", bytes, first, fs_data, want);
        end
        errors++;
      end
      bytes++;
    end
  end

  // The stimulus changes at the falling edge. Driven at the rising edge, the
  // simulator shows it to plain flops at that edge but to clock gates only at
  // the next one.
  initial begin
    void'($value$plusargs("break_sample=%d", break_sample));
    void'($value$plusargs("hold=%d", hold_start));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("drops=%d", expected_drops));
    $readmemh("tests/cases/detector_model.stream.hex", stream);
    $readmemh("tests/cases/detector_model.z.hex", z_model);
    $readmemh("tests/cases/detector_model.words.hex", word_model);
    $readmemh("tests/cases/detector_model.bits.hex", bit_model);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // one sample per two-cycle slot, which is one bit per four cycles
    for (int n = 0; n < 4206; n++) begin
      eq_valid <= 1'b1;
      eq_i <= stream[n][27:16];
      eq_q <= (n == break_sample) ? -stream[n][15:4] : stream[n][15:4];
      eq_ontime <= stream[n][1];
      eq_rail <= stream[n][0];
      @(negedge clk);
      eq_valid <= 1'b0;
      @(negedge clk);
    end
    repeat (3000) @(negedge clk);

    if (results != 2100 || words != 2100 || bytes != 224 - 32 * expected_drops) begin
      $display("ERROR: %0d filter outputs, %0d words, %0d bytes, expected 2100, 2100, %0d",
               results, words, bytes, 224 - 32 * expected_drops);
      errors++;
    end
    if (drops != expected_drops || bit_count != 32'd1792) begin
      $display("ERROR: %0d blocks dropped, bit count %0d, expected %0d and 1792", drops, bit_count, expected_drops);
      errors++;
    end
    if (drops > 0 && resumed == 0) begin
      $display("ERROR: no block came out after a dropped one");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_detector: %0d filter outputs, %0d words and %0d bytes equal to the model, %0d blocks dropped, %0d after a drop",
               results, words, bytes, drops, resumed);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_detector: %0d errors", errors);
    end
  end

endmodule
