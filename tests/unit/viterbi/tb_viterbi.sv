// Viterbi decision words against a reference add-compare-select
module tb_viterbi;
  import soqpsk_pkg::*;

  localparam int STEPS = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        mf_valid = 1'b0;
  logic [63:0] mf_z = '0;
  logic        dec_valid;
  logic [15:0] dec_word;

  viterbi dut (.*);

  always #5 clk = !clk;

  logic [15:0] metric [0:15];
  logic [15:0] expected [$];
  int errors = 0;
  int words = 0;
  int ties = 0;
  int break_step = -1;
  int valid_cycle [$];
  int cycle = 0;


  // reference step, comparing wrapped metrics as the model does
  task automatic reference(logic [63:0] z);
    logic [15:0] next [0:15];
    logic [15:0] word;
    for (int state = 0; state < 16; state++) begin
      logic [15:0] candidate [0:1];
      logic [15:0] difference;
      for (int d = 0; d < 2; d++) begin
        int pred;
        int p;
        int b_now;
        int b_next;
        logic signed [15:0] z_p;
        pred = ((state & 7) << 1) | d;
        b_now = (state >> 1) & 1;
        b_next = (state >> 3) & 1;
        p = ((d != b_now) << 1) | (b_now != b_next);
        z_p = z[16*p +: 16];
        candidate[d] = metric[pred] + (b_now ? z_p : -z_p) - MF_BIAS[p];
      end
      difference = candidate[1] - candidate[0];
      if (difference == 16'd0) begin
        ties++;
      end
      word[state] = $signed(difference) > 0;
      next[state] = word[state] ? candidate[1] : candidate[0];
    end
    metric = next;
    expected.push_back(word);
  endtask

  // checker, two cycles from filter output to decision word
  always @(posedge clk) begin
    cycle++;
    if (mf_valid) begin
      valid_cycle.push_back(cycle);
    end
    if (dec_valid) begin
      int issued;
      issued = valid_cycle.pop_front();
      if (cycle - issued != 2) begin
        $display("ERROR: word %0d came %0d cycles after its input", words, cycle - issued);
        errors++;
      end
      if (expected.size() == 0) begin
        $display("ERROR: word with none expected");
        errors++;
      end else begin
        logic [15:0] want;
        want = expected.pop_front();
        if (dec_word !== want) begin
          if (errors < 10) begin
            $display("ERROR: word %0d is %h, expected %h", words, dec_word, want);
          end
          errors++;
        end
      end
      words++;
    end
  end

  // The stimulus changes at the falling edge. Driven at the rising edge, the
  // simulator shows it to plain flops at that edge but to clock gates only at
  // the next one.
  initial begin
    void'($value$plusargs("break_step=%d", break_step));
    for (int state = 0; state < 16; state++) begin
      metric[state] = 16'd0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Full-range filter outputs, then outputs equal to the bias so that
    // half the states see ties, then small values near the bias.
    for (int step = 0; step < STEPS; step++) begin
      logic [63:0] z;
      for (int p = 0; p < 4; p++) begin
        int signed value;
        if (step < STEPS / 2) begin
          value = $urandom_range(9152) - 4576;
        end else if (step < STEPS / 2 + 20) begin
          value = MF_BIAS[p];
        end else begin
          value = MF_BIAS[p] + $urandom_range(4) - 2;
        end
        z[16*p +: 16] = 16'(value);
      end
      // Reset between the phases, so the tie steps start from equal metrics.
      if (step == STEPS / 2) begin
        repeat (4) @(negedge clk);
        rst_n <= 1'b0;
        @(negedge clk);
        rst_n <= 1'b1;
        for (int state = 0; state < 16; state++) begin
          metric[state] = 16'd0;
        end
      end
      reference(z);
      if (step == break_step) begin
        z[15:0] = -z[15:0];
      end
      mf_valid <= 1'b1;
      mf_z <= z;
      @(negedge clk);
      mf_valid <= 1'b0;
      mf_z <= 64'hx;
      repeat ($urandom_range(6, 3)) @(negedge clk);
    end
    repeat (5) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d words missing", expected.size());
      errors++;
    end
    if (errors == 0 && words == STEPS && ties >= 8) begin
      $display("PASS tb_viterbi: %0d words, %0d ties", words, ties);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_viterbi: %0d errors in %0d words, %0d ties", errors, words, ties);
    end
  end

endmodule
