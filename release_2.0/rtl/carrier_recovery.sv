// Carrier recovery: derotator, decision-directed phase detector, PI loop
// filter and phase NCO. Each interpolant is rotated by the NCO phase taken
// through the quarter-wave sine table, and the rail bit is attached here,
// toggling on every on-time sample. On-time samples give a phase error that
// updates the frequency integrator, and the phase advances by one step per
// sample.
module carrier_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               interp_valid,
  input  logic signed [11:0] interp_i,
  input  logic signed [11:0] interp_q,
  input  logic               interp_ontime,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  output logic               drot_valid,
  output logic signed [11:0] drot_i,
  output logic signed [11:0] drot_q,
  output logic               drot_ontime,
  output logic               drot_rail,
  output logic [23:0]        carrier_freq
);

  // Loop stages, counted from the derotator input at d0:
  //   d0  products          d1  sums and rail
  //   d2  phase detector    d3  frequency integrator
  //   d4  phase step        d5  phase NCO
  //   d6  table lookup      d7  table signs, ready for d8
  // The phase updated by a sample reaches the sample eight cycles behind it.

  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  // derotator
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic               rotate_valid;
  logic               rotate_ontime;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  logic               next_rail;

  // phase detector and loop filter
  logic signed [12:0] phase_error;
  logic               error_valid;
  logic               error_ontime;
  logic signed [22:0] error_wide;
  logic signed [23:0] integral_term;
  logic signed [23:0] proportional_term;
  logic signed [24:0] frequency_sum;
  logic               frequency_load;
  logic               frequency_clk;
  logic signed [23:0] frequency;
  logic signed [23:0] proportional;
  logic               filter_valid;
  logic [23:0]        step;
  logic               step_valid;
  logic               theta_load;
  logic               theta_clk;
  logic [23:0]        theta;

  // d0: four products against the current sine and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      rotate_valid <= 1'b0;
      rotate_ontime <= 1'b0;
    end else begin
      product_ic <= interp_i * cosine;
      product_qs <= interp_q * sine;
      product_qc <= interp_q * cosine;
      product_is <= interp_i * sine;
      rotate_valid <= interp_valid;
      rotate_ontime <= interp_ontime;
    end
  end

  // d1: sums, rounding and saturation
  assign sum_i = 25'(product_ic) + 25'(product_qs) + 25'sd1024;
  assign sum_q = 25'(product_qc) - 25'(product_is) + 25'sd1024;
  assign rounded_i = 14'(sum_i >>> 11);
  assign rounded_q = 14'(sum_q >>> 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drot_i <= '0;
      drot_q <= '0;
      drot_valid <= 1'b0;
      drot_ontime <= 1'b0;
    end else begin
      drot_i <= (rounded_i > 14'sd2047) ? 12'sd2047 : (rounded_i < -14'sd2048) ? -12'sd2048 : 12'(rounded_i);
      drot_q <= (rounded_q > 14'sd2047) ? 12'sd2047 : (rounded_q < -14'sd2048) ? -12'sd2048 : 12'(rounded_q);
      drot_valid <= rotate_valid;
      drot_ontime <= rotate_ontime;
    end
  end

  // A mid sample carries the rail of the on-time sample after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_rail <= 1'b0;
      drot_rail <= 1'b0;
    end else if (rotate_valid) begin
      drot_rail <= next_rail;
      if (rotate_ontime) begin
        next_rail <= ~next_rail;
      end
    end
  end

  // d2: phase detector, sign of zero counts as +1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
      error_valid <= 1'b0;
      error_ontime <= 1'b0;
    end else begin
      error_valid <= drot_valid;
      error_ontime <= drot_ontime;
      if (!drot_rail) begin
        phase_error <= drot_i[11] ? -13'(drot_q) : 13'(drot_q);
      end else begin
        phase_error <= drot_q[11] ? 13'(drot_i) : -13'(drot_i);
      end
    end
  end

  // d3: frequency integrator on on-time samples
  assign error_wide = {phase_error, 10'd0};
  assign integral_term = 24'(error_wide) >>> ki_shift;
  assign proportional_term = 24'(error_wide) >>> kp_shift;
  assign frequency_sum = 25'(frequency) + 25'(integral_term);

  // The integrator is read on the AXI clock as CARRIER_FREQ, so it is
  // cleared through its data input, and its gate is held open in reset so
  // that the clear takes effect.
  assign frequency_load = ~rst_n | (error_valid & error_ontime);

  clock_gate u_frequency_gate (
    .clk     (clk),
    .enable  (frequency_load),
    .scan_en (scan_en),
    .gclk    (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (error_valid && error_ontime) begin
      if (frequency_sum > 25'sd8388607) begin
        frequency <= 24'sd8388607;
      end else if (frequency_sum < -25'sd8388608) begin
        frequency <= -24'sd8388608;
      end else begin
        frequency <= 24'(frequency_sum);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      filter_valid <= 1'b0;
    end else begin
      proportional <= (error_valid && error_ontime) ? proportional_term : 24'sd0;
      filter_valid <= error_valid;
    end
  end

  assign carrier_freq = frequency;

  // d4: phase step, modulo one turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_valid <= 1'b0;
    end else begin
      step <= frequency + proportional;
      step_valid <= filter_valid;
    end
  end

  // d5: phase NCO, one step per sample
  assign theta_load = step_valid || !rst_n;

  clock_gate u_theta_gate (
    .clk     (clk),
    .enable  (theta_load),
    .scan_en (scan_en),
    .gclk    (theta_clk)
  );

  always_ff @(posedge theta_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else begin
      theta <= theta + step;
    end
  end

  // d6, d7: sine and cosine
  sine_table u_sine_table (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (theta[23:14]),
    .sine   (sine),
    .cosine (cosine)
  );

endmodule
