// Timing and carrier lock detectors. Over blocks of 256 on-time samples we
// sum the magnitude of the Gardner error, and the magnitude of the sample's
// own rail less that of the other rail. At the end of each block the means
// are compared with the thresholds and the two lock flags are updated.
module lock_detect (
  input  logic               clk,
  input  logic               rst_n,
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

  // timing path
  logic [15:0] error_magnitude;
  logic        error_valid;
  logic [7:0]  error_count;
  logic        error_last;
  logic [23:0] timing_sum;
  logic [23:0] timing_total;
  logic [24:0] timing_next;
  logic        timing_done;

  // carrier path
  logic signed [11:0] rail_on;
  logic signed [11:0] rail_off;
  logic [11:0]        magnitude_on;
  logic [11:0]        magnitude_off;
  logic               sample_valid;
  logic [7:0]         sample_count;
  logic               sample_last;
  logic signed [20:0] carrier_sum;
  logic signed [20:0] carrier_total;
  logic signed [20:0] carrier_next;
  logic               carrier_done;
  logic signed [15:0] carrier_mean;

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
      error_magnitude <= timing_error[15] ? 16'(-timing_error) : 16'(timing_error);
      error_valid <= timing_error_valid;
      magnitude_on <= rail_on[11] ? 12'(-rail_on) : 12'(rail_on);
      magnitude_off <= rail_off[11] ? 12'(-rail_off) : 12'(rail_off);
      sample_valid <= drot_valid & drot_ontime;
    end
  end

  // timing accumulation
  assign timing_next = 25'(timing_sum) + 25'(error_magnitude);
  assign error_last = (error_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      timing_sum <= '0;
      timing_total <= '0;
      timing_done <= 1'b0;
    end else begin
      timing_done <= error_valid & error_last;
      if (error_valid) begin
        error_count <= error_count + 8'd1;
        timing_sum <= error_last ? 24'd0 : timing_next[23:0];
        if (error_last) begin
          timing_total <= timing_next[23:0];
        end
      end
    end
  end

  // carrier accumulation
  assign carrier_next = carrier_sum + 21'($signed({1'b0, magnitude_on})) - 21'($signed({1'b0, magnitude_off}));
  assign sample_last = (sample_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      carrier_sum <= '0;
      carrier_total <= '0;
      carrier_done <= 1'b0;
    end else begin
      carrier_done <= sample_valid & sample_last;
      if (sample_valid) begin
        sample_count <= sample_count + 8'd1;
        carrier_sum <= sample_last ? 21'sd0 : carrier_next;
        if (sample_last) begin
          carrier_total <= carrier_next;
        end
      end
    end
  end

  assign carrier_mean = 16'($signed(carrier_total[20:8]));

  // Both flags are read on the AXI clock, so they are cleared through their
  // data input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_lock <= 1'b0;
      carrier_lock <= 1'b0;
    end else begin
      if (timing_done) begin
        timing_lock <= (timing_total[23:8] < timing_threshold);
      end
      if (carrier_done) begin
        carrier_lock <= (carrier_mean > $signed(carrier_threshold));
      end
    end
  end

endmodule
