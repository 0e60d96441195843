// carrier_recovery unit test: rotated MSK interpolants with phase and
// frequency offset, one per slot
`timescale 1ns/1ps
module tb_carrier_recovery;
  import soqpsk_pkg::*;

  localparam int SAMPLES = 60000;
  localparam real AMPLITUDE = 800.0;
  localparam real PI = 3.14159265358979;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               interp_valid = 1'b0;
  logic signed [11:0] interp_i = '0;
  logic signed [11:0] interp_q = '0;
  logic               interp_ontime = 1'b0;
  logic               drot_valid;
  logic signed [11:0] drot_i;
  logic signed [11:0] drot_q;
  logic               drot_ontime;
  logic               drot_rail;
  logic [23:0]        carrier_freq;

  logic               bit_value [0:SAMPLES];
  real                phase_step;
  bit                 broken = 1'b0;
  int                 errors = 0;
  longint             cycle = 0;
  int                 sample = 0;
  bit                 measuring = 1'b0;
  int                 window_ontime = 0;
  int                 window_good = 0;
  int                 checked = 0;
  int                 table_checked = 0;

  // derotator reference
  logic signed [11:0] expect_i [$];
  logic signed [11:0] expect_q [$];
  longint             input_cycle [$];
  logic [9:0]         phase_line [0:1];

  carrier_recovery dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .interp_ontime (interp_ontime),
    .kp_shift      (CARRIER_KP_RESET),
    .ki_shift      (CARRIER_KI_RESET),
    .drot_valid    (drot_valid),
    .drot_i        (drot_i),
    .drot_q        (drot_q),
    .drot_ontime   (drot_ontime),
    .drot_rail     (drot_rail),
    .carrier_freq  (carrier_freq)
  );

  always #3.635 clk = ~clk;

  function automatic int round_shift(input longint value);
    longint r;
    r = (value + 1024) >>> 11;
    if (r > 2047) begin
      return 2047;
    end
    if (r < -2048) begin
      return -2048;
    end
    return int'(r);
  endfunction

  function automatic int table_sine(input int index);
    return int'($floor(2047.0 * $sin(2.0 * PI * (real'(index) + 0.5) / 1024.0) + 0.5));
  endfunction

  // MSK rails at on-time t = k and mid t = k + 1/2, bit k on I for even k
  function automatic real rail_value(input real t, input int parity);
    int  k;
    real d;
    k = int'($floor(t));
    if (((k % 2) + 2) % 2 != parity) begin
      k = k + 1;
    end
    if (k < 0 || k > SAMPLES / 2) begin
      return 0.0;
    end
    d = t - real'(k);
    if (d > 1.0 || d < -1.0) begin
      return 0.0;
    end
    return (bit_value[k] ? 1.0 : -1.0) * $cos(PI * d / 2.0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus, one interpolant per slot
  always @(posedge clk) begin
    real t;
    real i_value;
    real q_value;
    real angle;
    if (rst_n && cycle[0] && sample < SAMPLES) begin
      t = real'(sample) / 2.0;
      i_value = AMPLITUDE * rail_value(t, 0);
      q_value = AMPLITUDE * rail_value(t, 1);
      angle = 1.0 + phase_step * real'(sample);
      interp_valid <= 1'b1;
      interp_i <= 12'(int'($floor(i_value * $cos(angle) - q_value * $sin(angle) + 0.5)));
      interp_q <= 12'(int'($floor(i_value * $sin(angle) + q_value * $cos(angle) + 0.5)));
      interp_ontime <= (sample % 2 == 0) ^ broken;
      sample <= sample + 1;
    end else begin
      interp_valid <= 1'b0;
    end
  end

  // derotator against the sine and cosine it used
  always @(posedge clk) begin
    if (interp_valid) begin
      expect_i.push_back(12'(round_shift(longint'(interp_i) * dut.cosine + longint'(interp_q) * dut.sine)));
      expect_q.push_back(12'(round_shift(longint'(interp_q) * dut.cosine - longint'(interp_i) * dut.sine)));
      input_cycle.push_back(cycle);
    end
    if (drot_valid) begin
      if (expect_i.size() == 0) begin
        $display("ERROR derotated sample without input");
        errors++;
      end else begin
        if (drot_i != expect_i[0] || drot_q != expect_q[0]) begin
          $display("ERROR derotated (%0d, %0d), expected (%0d, %0d)", drot_i, drot_q, expect_i[0], expect_q[0]);
          errors++;
        end
        if (cycle - input_cycle[0] != 2) begin
          $display("ERROR derotator latency %0d", cycle - input_cycle[0]);
          errors++;
        end
        void'(expect_i.pop_front());
        void'(expect_q.pop_front());
        void'(input_cycle.pop_front());
        checked++;
      end
    end
  end

  // Loop latency: the phase step of the sample that entered at d0 is added
  // at d5, and the table shows the new phase from d8 on.
  longint step_input [$];

  always @(posedge clk) begin
    if (interp_valid) begin
      step_input.push_back(cycle);
    end
    if (dut.step_valid) begin
      if (step_input.size() == 0 || cycle - step_input[0] != 5) begin
        $display("ERROR phase step at %0d cycles", step_input.size() ? cycle - step_input[0] : -1);
        errors++;
      end
      if (step_input.size() != 0) begin
        void'(step_input.pop_front());
      end
    end
  end

  // sine table against its formula, two cycles behind the phase
  always @(posedge clk) begin
    phase_line[0] <= dut.theta[23:14];
    phase_line[1] <= phase_line[0];
    if (cycle > 4) begin
      if (dut.sine != 12'(table_sine(int'(phase_line[1]))) || dut.cosine != 12'(table_sine(int'(phase_line[1]) + 256))) begin
        $display("ERROR table at phase %0d: sine %0d cosine %0d", phase_line[1], dut.sine, dut.cosine);
        errors++;
      end
      table_checked++;
    end
  end

  // pull-in: on-time samples at the rail peak, the other rail near zero
  always @(posedge clk) begin
    logic signed [11:0] rail_on;
    logic signed [11:0] rail_off;
    rail_on = drot_rail ? drot_q : drot_i;
    rail_off = drot_rail ? drot_i : drot_q;
    if (measuring && drot_valid && drot_ontime) begin
      window_ontime++;
      if ((rail_on > 680 || rail_on < -680) && rail_off < 120 && rail_off > -120) begin
        window_good++;
      end
    end
  end

  initial begin
    real expected_freq;
    real measured_freq;
    broken = $test$plusargs("break");
    for (int k = 0; k <= SAMPLES; k++) begin
      bit_value[k] = ($urandom_range(1, 0) == 1);
    end
    // 50 kHz offset at 60 Msample/s
    phase_step = 2.0 * PI * 50.0e3 / 60.0e6;
    expected_freq = phase_step / (2.0 * PI) * 16777216.0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (sample == SAMPLES / 2);
    measuring = 1'b1;
    wait (sample == SAMPLES);
    repeat (20) @(posedge clk);
    measuring = 1'b0;
    measured_freq = real'($signed(carrier_freq));
    // Both rail labels are legal locks, but a 90 degree slip turns the phase
    // by a quarter, so only the magnitudes are checked.
    $display("derotated samples checked %0d, table checked %0d cycles", checked, table_checked);
    $display("window: %0d of %0d on-time samples locked; frequency %0.0f, expected %0.0f", window_good, window_ontime, measured_freq, expected_freq);
    if (window_good < window_ontime - window_ontime / 200) begin
      $display("ERROR carrier loop not locked");
      errors++;
    end
    if (measured_freq > expected_freq * 1.02 || measured_freq < expected_freq * 0.98) begin
      $display("ERROR frequency integrator off");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS carrier_recovery");
    end else begin
      $display("FAIL carrier_recovery: %0d errors", errors);
      $fatal(1, "carrier_recovery unit test failed");
    end
    $finish;
  end

endmodule
