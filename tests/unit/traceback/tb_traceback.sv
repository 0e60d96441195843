// Viterbi and traceback on a noiseless filter sequence from known rail symbols
module tb_traceback;
  import soqpsk_pkg::*;

  localparam int MF_SHIFT = 6;
  localparam int ENVELOPE = 800;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        mf_valid = 1'b0;
  logic [63:0] mf_z = '0;
  logic        dec_valid;
  logic [15:0] dec_word;
  logic        bit_valid;
  logic        bit_data;
  logic        bit_ready = 1'b0;
  logic        overflow_event;
  logic [31:0] bit_count;

  viterbi u_viterbi (.*);
  traceback u_traceback (.*);

  always #5 clk = !clk;

  // settings
  int gap = 4;
  int ready_period = 1;
  int release_cycle = 0;
  int expected_drops = 0;
  int break_symbol = -1;
  int reset_step = -1;

  bit symbol [$];
  int steps;
  int cycle = 0;
  int errors = 0;
  int delivered = 0;
  int checked = 0;
  int drops = 0;
  int event_length = 0;
  int collisions = 0;
  int resumed = 0;
  bit seen [int];

  function automatic bit rail_symbol(int k);
    if (k < 0 || k >= steps) begin
      return 1'b0;
    end
    return symbol[k];
  endfunction

  // noiseless filter outputs of bit k
  // The rail samples of bit k follow the template of its own filter index,
  // scaled to the nominal envelope, so every sample shared between two bits
  // of a rail gets the same value from both.
  function automatic logic [63:0] filter_outputs(int k, bit flip);
    int p_true;
    int sign;
    int signed sample [0:4];
    logic [63:0] z;
    p_true = ((rail_symbol(k - 2) != rail_symbol(k)) << 1) | (rail_symbol(k) != rail_symbol(k + 2));
    sign = (rail_symbol(k) ^ flip) ? 1 : -1;
    for (int j = 0; j < 5; j++) begin
      sample[j] = sign * ((int'(MF_COEF[p_true][j]) * ENVELOPE + 15) / 31);
    end
    for (int p = 0; p < 4; p++) begin
      int signed sum;
      sum = 0;
      for (int j = 0; j < 5; j++) begin
        sum += int'(MF_COEF[p][j]) * sample[j];
      end
      z[16*p +: 16] = 16'((sum + (1 << (MF_SHIFT - 1))) >>> MF_SHIFT);
    end
    return z;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // bit_ready pattern
  always @(posedge clk) begin
    if (release_cycle > 0 && cycle < release_cycle) begin
      bit_ready <= 1'b0;
    end else begin
      bit_ready <= (cycle % ready_period) == 0;
    end
  end

  // A bank must never see a read and a write request in one cycle.
  always @(posedge clk) begin
    if (u_traceback.dec_valid && u_traceback.read_active && u_traceback.write_step[9:8] == u_traceback.read_bank) begin
      collisions++;
    end
  end

  // overflow events, each at least two cycles long
  always @(posedge clk) begin
    if (overflow_event) begin
      event_length++;
    end else if (event_length > 0) begin
      if (event_length < 2) begin
        $display("ERROR: overflow event of %0d cycle", event_length);
        errors++;
      end
      drops++;
      event_length = 0;
    end
  end

  // output check
  // The bit count after a delivery names the stream index n of that bit,
  // and stream bit n is b(n - 2) xor b(n - 4) of the transmitted rail
  // symbols, also right after a dropped block.
  always @(posedge clk) begin
    if (bit_valid && bit_ready) begin
      logic value;
      int n;
      bit want;
      value = bit_data;
      #1;
      n = int'(bit_count) - 1;
      want = rail_symbol(n - 2) ^ rail_symbol(n - 4);
      if (seen.exists(n)) begin
        $display("ERROR: stream bit %0d delivered twice", n);
        errors++;
      end
      seen[n] = 1'b1;
      if ($isunknown(value)) begin
        $display("ERROR: stream bit %0d is unknown", n);
        errors++;
      end
      if (n >= 256 && n % 256 < 2 && !seen.exists(n - n % 256 - 1)) begin
        resumed++;
      end
      if (n >= 4) begin
        if (value !== want) begin
          if (errors < 10) begin
            $display("ERROR: stream bit %0d is %0d, expected %0d", n, value, want);
          end
          errors++;
        end
        checked++;
      end
      delivered++;
    end
  end

  // The stimulus changes at the falling edge. Driven at the rising edge, the
  // simulator shows it to plain flops at that edge but to clock gates only at
  // the next one.
  initial begin
    int file;
    int blocks;
    string line;
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("ready_period=%d", ready_period));
    void'($value$plusargs("release=%d", release_cycle));
    void'($value$plusargs("drops=%d", expected_drops));
    void'($value$plusargs("break_symbol=%d", break_symbol));
    void'($value$plusargs("reset_step=%d", reset_step));

    file = $fopen("tests/cases/detector_symbols.txt", "r");
    if (file == 0) begin
      $fatal(1, "FAIL tb_traceback: tests/cases/detector_symbols.txt not found");
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[0] != "#") begin
        symbol.push_back(line[0] == "1");
      end
    end
    $fclose(file);
    steps = symbol.size();
    blocks = steps / 256 - 1;

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Optional reset in mid-traffic, after which the whole sequence starts
    // over with a filter output in the first cycle out of reset. Everything
    // from before the reset is forgotten by the checks.
    if (reset_step > 0) begin
      for (int k = 0; k < reset_step; k++) begin
        mf_valid <= 1'b1;
        mf_z <= filter_outputs(k, 1'b0);
        @(negedge clk);
        mf_valid <= 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
      rst_n <= 1'b0;
      repeat (2) @(negedge clk);
      rst_n <= 1'b1;
      if (bit_valid || overflow_event || bit_count != 32'd0) begin
        $display("ERROR: outputs not cleared by the reset");
        errors++;
      end
      seen.delete();
      delivered = 0;
      checked = 0;
      drops = 0;
      resumed = 0;
    end

    for (int k = 0; k < steps; k++) begin
      mf_valid <= 1'b1;
      mf_z <= filter_outputs(k, k == break_symbol);
      @(negedge clk);
      mf_valid <= 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
    repeat (1200 + 256 * ready_period * 2) @(negedge clk);

    // every bit of every block must have come out or have been dropped whole
    for (int n = 0; n < 256 * blocks; n++) begin
      if (!seen.exists(n) && (n / 256) * 256 == n) begin
        bit whole;
        whole = 1'b1;
        for (int m = n; m < n + 256; m++) begin
          whole &= !seen.exists(m);
        end
        if (!whole) begin
          $display("ERROR: block at stream bit %0d partly missing", n);
          errors++;
        end
      end
    end
    if (delivered + 256 * drops != 256 * blocks) begin
      $display("ERROR: %0d bits delivered and %0d blocks dropped, expected %0d blocks", delivered, drops, blocks);
      errors++;
    end
    if (drops != expected_drops) begin
      $display("ERROR: %0d blocks dropped, expected %0d", drops, expected_drops);
      errors++;
    end
    if (int'(bit_count) != 256 * blocks) begin
      $display("ERROR: bit count %0d, expected %0d", bit_count, 256 * blocks);
      errors++;
    end
    if (drops > 0 && resumed == 0) begin
      $display("ERROR: no block came out after a dropped one");
      errors++;
    end
    if (collisions != 0) begin
      $display("ERROR: %0d cycles with a read and a write on one bank", collisions);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_traceback: %0d steps, %0d bits delivered, %0d checked, %0d blocks dropped, %0d blocks after a drop",
               steps, delivered, checked, drops, resumed / 2);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_traceback: %0d errors, %0d bits delivered, %0d blocks dropped", errors, delivered, drops);
    end
  end

endmodule
