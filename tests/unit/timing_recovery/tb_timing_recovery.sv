// timing_recovery unit test: MSK rail pattern with timing and rate offset,
// derotator replaced by a two-cycle loopback
`timescale 1ns/1ps
module tb_timing_recovery;
  import soqpsk_pkg::*;

  localparam int BITS = 24000;
  localparam real AMPLITUDE = 400.0;
  localparam real PI = 3.14159265358979;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               slot_first;
  logic [19:0]        fifo_data;
  logic               fifo_empty;
  logic               fifo_rd_en;
  logic [23:0]        timing_step;
  logic [15:0]        timing_step_inv;
  logic               drot_valid;
  logic signed [11:0] drot_i;
  logic signed [11:0] drot_q;
  logic               drot_ontime;
  logic               drot_rail;
  logic               interp_valid;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;
  logic               interp_ontime;
  logic signed [15:0] timing_error;
  logic               timing_error_valid;

  // loopback in place of the derotator
  logic [1:0]         back_valid;
  logic signed [11:0] back_i [0:1];
  logic signed [11:0] back_q [0:1];
  logic [1:0]         back_ontime;
  logic               next_rail;
  logic [1:0]         back_rail;

  logic               bit_value [0:BITS + 8];
  real                samples_per_bit;
  real                time_offset;
  longint             popped = 0;
  longint             interpolants = 0;
  longint             doubles = 0;
  longint             window_pops = 0;
  longint             window_interpolants = 0;
  int                 window_ontime = 0;
  int                 window_good = 0;
  longint             window_error = 0;
  bit                 measuring = 1'b0;
  bit                 broken = 1'b0;
  int                 errors = 0;
  real                slot_credit = 0.0;
  logic               available = 1'b0;

  timing_recovery dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_first         (slot_first),
    .fifo_data          (fifo_data),
    .fifo_empty         (fifo_empty),
    .fifo_rd_en         (fifo_rd_en),
    .timing_step        (timing_step),
    .timing_step_inv    (timing_step_inv),
    .kp_shift           (TIMING_KP_RESET),
    .ki_shift           (TIMING_KI_RESET),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (drot_rail),
    .interp_valid       (interp_valid),
    .interp_i           (interp_i),
    .interp_q           (interp_q),
    .interp_ontime      (interp_ontime),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid)
  );

  always #3.635 clk = ~clk;

  // MSK: bit k is a half-cosine of width two bits centred at t = k, I for
  // even k and Q for odd k
  function automatic real rail_value(input real t, input int parity);
    int  k;
    real d;
    k = int'($floor(t));
    if (((k % 2) + 2) % 2 != parity) begin
      k = k + 1;
    end
    if (k < 0 || k > BITS + 8) begin
      return 0.0;
    end
    d = t - real'(k);
    if (d > 1.0 || d < -1.0) begin
      return 0.0;
    end
    return (bit_value[k] ? 1.0 : -1.0) * $cos(PI * d / 2.0);
  endfunction

  function automatic logic [19:0] sample_at(input longint n);
    real t;
    int  i;
    int  q;
    t = real'(n) / samples_per_bit + time_offset;
    i = int'($floor(AMPLITUDE * rail_value(t, 0) + 0.5));
    q = int'($floor(AMPLITUDE * rail_value(t, 1) + 0.5));
    return {i[9:0], q[9:0]};
  endfunction

  // converter at 64 MHz against 68.75 MHz slots
  always @(posedge clk) begin
    if (rst_n && slot_first) begin
      slot_credit = slot_credit + 64.0 / 68.75;
      if (slot_credit >= 1.0 && !available) begin
        slot_credit = slot_credit - 1.0;
        available <= 1'b1;
      end
    end
    if (fifo_rd_en) begin
      if (fifo_empty) begin
        $display("ERROR pop from an empty FIFO");
        errors++;
      end
      popped <= popped + 1;
      available <= 1'b0;
    end
  end

  assign fifo_empty = ~available;
  assign fifo_data = sample_at(popped);

  // two-cycle loopback with the rail bit of carrier recovery
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= '0;
      back_ontime <= '0;
      back_rail <= '0;
      next_rail <= 1'b0;
    end else begin
      back_valid <= {back_valid[0], interp_valid};
      back_i[0] <= interp_i;
      back_q[0] <= interp_q;
      back_i[1] <= back_i[0];
      back_q[1] <= back_q[0];
      back_ontime <= {back_ontime[0], interp_ontime};
      back_rail[1] <= back_rail[0];
      if (interp_valid) begin
        back_rail[0] <= next_rail;
        if (interp_ontime) begin
          next_rail <= ~next_rail;
        end
      end
    end
  end

  // a broken run withholds the derotated samples, which opens the loop
  assign drot_valid = back_valid[1] & ~broken;
  assign drot_i = back_i[1];
  assign drot_q = back_q[1];
  assign drot_ontime = back_ontime[1];
  assign drot_rail = back_rail[1];

  // Loop latency: the error of an on-time interpolant must reach the loop
  // filter output nine cycles after its pop, so the NCO uses it at the pop
  // ten cycles after.
  longint cycle = 0;
  longint launch_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      launch_cycle.delete();
    end
    if (rst_n && dut.launch && dut.next_ontime) begin
      launch_cycle.push_back(cycle);
    end
    if (timing_error_valid) begin
      if (launch_cycle.size() == 0 || cycle - launch_cycle[0] != 9) begin
        $display("ERROR timing error %0d cycles after its pop", launch_cycle.size() ? cycle - launch_cycle[0] : -1);
        errors++;
      end
      if (launch_cycle.size() != 0) begin
        void'(launch_cycle.pop_front());
      end
    end
  end

  // counters
  always @(posedge clk) begin
    if (rst_n && fifo_rd_en && dut.two_interpolants) begin
      doubles <= doubles + 1;
    end
    if (interp_valid) begin
      interpolants <= interpolants + 1;
    end
    if (measuring && fifo_rd_en) begin
      window_pops <= window_pops + 1;
    end
    if (measuring && interp_valid) begin
      window_interpolants <= window_interpolants + 1;
    end
    if (measuring && drot_valid && drot_ontime) begin
      window_ontime <= window_ontime + 1;
      if ((drot_rail ? drot_q : drot_i) > 12'sd680 || (drot_rail ? drot_q : drot_i) < -12'sd680) begin
        window_good <= window_good + 1;
      end
    end
    if (measuring && timing_error_valid) begin
      window_error <= window_error + (timing_error < 0 ? -timing_error : timing_error);
    end
  end

  initial begin
    longint expected;
    real    bits_seen;
    broken = $test$plusargs("break");
    for (int k = 0; k <= BITS + 8; k++) begin
      bit_value[k] = ($urandom_range(1, 0) == 1);
    end
    if ($test$plusargs("sps2")) begin
      // 2.0 samples per bit, transmitter 100 ppm fast
      samples_per_bit = 2.0 / 1.0001;
      timing_step = 24'h800000;
      timing_step_inv = 16'h4000;
    end else begin
      // 30 Mbit/s at 64 MHz, transmitter 500 ppm slow
      samples_per_bit = 64.0 / 30.0 * 1.0005;
      timing_step = TIMING_STEP_RESET;
      timing_step_inv = TIMING_STEP_INV_RESET;
    end
    time_offset = 0.37;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // settle, then measure over the rest of the pattern
    wait (popped > longint'(4000.0 * samples_per_bit));
    @(posedge clk);
    measuring = 1'b1;
    wait (popped > longint'(real'(BITS - 100) * samples_per_bit));
    @(posedge clk);
    measuring = 1'b0;
    @(posedge clk);

    // reset in mid-traffic: slots restart, the first interpolant is on time
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (interp_valid || timing_error_valid || fifo_rd_en) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    if (!slot_first) begin
      $display("ERROR slot_first low in the first cycle after reset");
      errors++;
    end
    wait (interp_valid);
    @(negedge clk);
    if (!interp_ontime && interp_valid) begin
      $display("ERROR first interpolant after reset is a mid sample");
      errors++;
    end
    repeat (200) @(posedge clk);

    bits_seen = real'(window_pops) / samples_per_bit;
    expected = longint'(2.0 * bits_seen);
    $display("pops %0d, interpolants %0d, double interpolants %0d", popped, interpolants, doubles);
    $display("window: %0d pops, %.1f bits, %0d interpolants, %0d of %0d on-time samples above 0.85 full rail, mean |e| %0d",
             window_pops, bits_seen, window_interpolants, window_good, window_ontime, window_error / (window_ontime + 1));
    if (window_interpolants > expected + 3 || window_interpolants < expected - 3) begin
      $display("ERROR %0d interpolants against 2 x %.1f bits", window_interpolants, bits_seen);
      errors++;
    end
    if (window_ontime < int'(bits_seen) - 3) begin
      $display("ERROR %0d on-time samples returned for %.1f bits", window_ontime, bits_seen);
      errors++;
    end
    if (window_good < window_ontime - window_ontime / 200) begin
      $display("ERROR on-time samples not at the rail peak");
      errors++;
    end
    if ($test$plusargs("sps2") && doubles == 0) begin
      $display("ERROR no double interpolant at 2.0 samples per bit");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS timing_recovery");
    end else begin
      $display("FAIL timing_recovery: %0d errors", errors);
      $fatal(1, "timing_recovery unit test failed");
    end
    $finish;
  end

endmodule
