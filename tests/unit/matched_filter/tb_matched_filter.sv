// Matched filter against a reference computed from the package coefficients
module tb_matched_filter;
  import soqpsk_pkg::*;

  localparam int MF_SHIFT = 6;
  localparam int SAMPLES = 4000;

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

  matched_filter dut (.*);

  always #5 clk = !clk;

  int signed line_i [0:4];
  int signed line_q [0:4];
  bit        line_ontime [0:4];
  bit        line_rail [0:4];
  logic [64:0] expected [$];
  int errors = 0;
  int results = 0;
  int break_sample = -1;

  function automatic int signed round_shift(int signed value);
    return (value + (1 << (MF_SHIFT - 1))) >>> MF_SHIFT;
  endfunction

  // reference line, index 0 newest
  task automatic reference(int signed i, int signed q, bit ontime, bit rail);
    logic [64:0] result;
    for (int n = 4; n > 0; n--) begin
      line_i[n] = line_i[n-1];
      line_q[n] = line_q[n-1];
      line_ontime[n] = line_ontime[n-1];
      line_rail[n] = line_rail[n-1];
    end
    line_i[0] = i;
    line_q[0] = q;
    line_ontime[0] = ontime;
    line_rail[0] = rail;
    if (ontime && line_ontime[2]) begin
      result[64] = line_rail[2];
      for (int p = 0; p < 4; p++) begin
        int signed sum;
        int signed z;
        sum = 0;
        for (int j = 0; j < 5; j++) begin
          sum += int'(MF_COEF[p][j]) * (line_rail[2] ? line_q[4-j] : line_i[4-j]);
        end
        z = round_shift(sum);
        result[16*p +: 16] = 16'(z);
      end
      expected.push_back(result);
    end
  endtask

  // checker
  always @(posedge clk) begin
    if (mf_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: result with none expected");
        errors++;
      end else begin
        logic [64:0] want;
        want = expected.pop_front();
        if ({mf_rail, mf_z} !== want) begin
          if (errors < 10) begin
            $display("ERROR: result %0d rail %0d z %h, expected rail %0d z %h", results, mf_rail, mf_z, want[64], want[63:0]);
          end
          errors++;
        end
      end
      results++;
    end
  end

  // The stimulus changes at the falling edge. Driven at the rising edge, the
  // simulator shows it to plain flops at that edge but to clock gates only at
  // the next one.
  initial begin
    int gap;
    bit rail = 1'b0;
    for (int n = 0; n < 5; n++) begin
      line_i[n] = 0;
      line_q[n] = 0;
      line_ontime[n] = 0;
      line_rail[n] = 0;
    end
    void'($value$plusargs("break_sample=%d", break_sample));
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Four leading mid samples as after an equalizer reset, then on-time
    // and mid in turn with the rail toggling on every on-time sample.
    for (int n = 0; n < SAMPLES; n++) begin
      bit ontime;
      int signed i;
      int signed q;
      ontime = (n >= 4) && (n % 2 == 0);
      i = $urandom_range(4095) - 2048;
      q = $urandom_range(4095) - 2048;
      if (n > SAMPLES - 200) begin
        i = (n % 3 == 0) ? 2047 : -2048;
        q = (n % 3 == 1) ? 2047 : -2048;
      end
      reference(i, q, ontime, ontime ? rail : 1'b0);
      if (n == break_sample) begin
        i = -i;
        q = -q;
      end
      eq_valid <= 1'b1;
      eq_i <= 12'(i);
      eq_q <= 12'(q);
      eq_ontime <= ontime;
      eq_rail <= ontime ? rail : 1'b0;
      if (ontime) begin
        rail = !rail;
      end
      @(negedge clk);
      eq_valid <= 1'b0;
      gap = $urandom_range(3, 1);
      repeat (gap) @(negedge clk);
    end
    repeat (10) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing", expected.size());
      errors++;
    end
    if (errors == 0 && results > 1900) begin
      $display("PASS tb_matched_filter: %0d results", results);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_matched_filter: %0d errors in %0d results", errors, results);
    end
  end

endmodule
