// Timing and carrier lock detectors. Over blocks of 256 on-time samples we
// sum the signed Gardner error, and the magnitude of the sample's own rail
// less that of the other rail (the eye opening). At the end of each block the
// carrier flag compares the mean eye opening with its threshold, and the
// timing flag compares twice the mean eye opening less four times the
// magnitude of the mean Gardner error with its threshold: a sampling phase
// off the eye centre either closes the eye or leaves a mean Gardner error.
module lock_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               drot_valid,
  input  logic signed [11:0] drot_i,
  input  logic signed [11:0] drot_q,
  input  logic               drot_ontime,
  input  logic               drot_rail,
  input  logic signed [15:0] timing_error,
  input  logic               timing_error_valid,
  input  logic [15:0]        timing_threshold,
  input  logic [15:0]        carrier_threshold,
  output logic               timing_lock,
  output logic               carrier_lock
);

  // timing path; error_magnitude keeps its earlier register name but holds
  // the signed Gardner error
  logic signed [15:0] error_magnitude;
  logic               error_valid;
  logic [7:0]         error_count;
  logic               error_last;
  logic               timing_sum_load;
  logic               timing_sum_clk;
  logic signed [23:0] timing_sum;
  logic signed [23:0] timing_total;
  logic signed [23:0] timing_next;
  logic               timing_done;
  logic signed [15:0] timing_mean;
  logic [15:0]        timing_offset;
  logic signed [19:0] timing_margin;

  // carrier path
  logic signed [11:0] rail_on;
  logic signed [11:0] rail_off;
  logic [11:0]        magnitude_on;
  logic [11:0]        magnitude_off;
  logic               sample_valid;
  logic [7:0]         sample_count;
  logic               sample_last;
  logic               carrier_sum_load;
  logic               carrier_sum_clk;
  logic signed [20:0] carrier_sum;
  logic signed [20:0] carrier_total;
  logic signed [20:0] carrier_next;
  logic               carrier_done;
  logic signed [15:0] carrier_mean;

  // block totals
  logic               total_load;
  logic               total_clk;

  // magnitudes
  assign rail_on = drot_rail ? drot_q : drot_i;
  assign rail_off = drot_rail ? drot_i : drot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_magnitude <= '0;
      error_valid <= 1'b0;
      magnitude_on <= '0;
      magnitude_off <= '0;
      sample_valid <= 1'b0;
    end else begin
      error_magnitude <= timing_error;
      error_valid <= timing_error_valid;
      magnitude_on <= rail_on[11] ? 12'(-rail_on) : 12'(rail_on);
      magnitude_off <= rail_off[11] ? 12'(-rail_off) : 12'(rail_off);
      sample_valid <= drot_valid & drot_ontime;
    end
  end

  // timing accumulation
  // 256 errors of at most 2^14 in magnitude: the sum fits 24 bits
  assign timing_next = timing_sum + 24'(error_magnitude);
  assign error_last = (error_count == 8'd255);
  assign timing_sum_load = error_valid || !rst_n;

  clock_gate u_timing_sum_gate (
    .clk     (clk),
    .enable  (timing_sum_load),
    .scan_en (scan_en),
    .gclk    (timing_sum_clk)
  );

  always_ff @(posedge timing_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      timing_sum <= '0;
    end else begin
      error_count <= error_count + 8'd1;
      timing_sum <= error_last ? 24'sd0 : timing_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_done <= 1'b0;
    end else begin
      timing_done <= error_valid & error_last;
    end
  end

  // carrier accumulation
  assign carrier_next = carrier_sum + 21'($signed({1'b0, magnitude_on})) - 21'($signed({1'b0, magnitude_off}));
  assign sample_last = (sample_count == 8'd255);
  assign carrier_sum_load = sample_valid || !rst_n;

  clock_gate u_carrier_sum_gate (
    .clk     (clk),
    .enable  (carrier_sum_load),
    .scan_en (scan_en),
    .gclk    (carrier_sum_clk)
  );

  always_ff @(posedge carrier_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      carrier_sum <= '0;
    end else begin
      sample_count <= sample_count + 8'd1;
      carrier_sum <= sample_last ? 21'sd0 : carrier_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_done <= 1'b0;
    end else begin
      carrier_done <= sample_valid & sample_last;
    end
  end

  // block totals, one gate for both ends
  assign total_load = (error_valid & error_last) | (sample_valid & sample_last) | ~rst_n;

  clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_load),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_total <= '0;
      carrier_total <= '0;
    end else begin
      if (error_valid && error_last) begin
        timing_total <= timing_next;
      end
      if (sample_valid && sample_last) begin
        carrier_total <= carrier_next;
      end
    end
  end

  assign carrier_mean = 16'($signed(carrier_total[20:8]));

  // The carrier block of the same on-time samples ends before the timing
  // block (its samples are counted two cycles earlier), so carrier_total
  // holds it when timing_done is set.
  assign timing_mean = timing_total[23:8];
  assign timing_offset = timing_mean[15] ? 16'(-timing_mean) : 16'(timing_mean);
  assign timing_margin = 20'(carrier_mean) * 20'sd2 - 20'($signed({1'b0, timing_offset})) * 20'sd4;

  // Both flags are read on the AXI clock, so they are cleared through their
  // data input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_lock <= 1'b0;
      carrier_lock <= 1'b0;
    end else begin
      if (timing_done) begin
        timing_lock <= (timing_margin > 20'($signed({1'b0, timing_threshold})));
      end
      if (carrier_done) begin
        carrier_lock <= (carrier_mean > $signed(carrier_threshold));
      end
    end
  end

endmodule
