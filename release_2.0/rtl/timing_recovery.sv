// Timing recovery: slot timing, NCO, cubic interpolator, Gardner detector and
// PI loop filter. Each slot may pop one converter sample, on which the NCO
// decides zero, one or two interpolants between p1 and p2, the second one
// leaving in the next slot, which pops nothing. The Gardner detector works on
// the derotated on-time samples that return from carrier recovery, and its
// filtered error shortens or stretches the NCO step.
module timing_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               slot_first,
  input  logic [19:0]        fifo_data,
  input  logic               fifo_empty,
  output logic               fifo_rd_en,
  input  logic [23:0]        timing_step,
  input  logic [15:0]        timing_step_inv,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic               drot_valid,
  input  logic signed [11:0] drot_i,
  input  logic signed [11:0] drot_q,
  input  logic               drot_ontime,
  input  logic               drot_rail,
  output logic               interp_valid,
  output logic signed [11:0] interp_i,
  output logic signed [11:0] interp_q,
  output logic               interp_ontime,
  output logic signed [15:0] timing_error,
  output logic               timing_error_valid
);

  // Loop stages, counted from the pop cycle c0 of a slot:
  //   c0      NCO decision, fraction and coefficients registered
  //   c1..c4  interpolator (farrow_interpolator)
  //   c5..c6  derotator (carrier_recovery)
  //   c7..c8  Gardner detector
  //   c9      loop filter integrator
  //   c10     v and the next NCO decision, ten cycles after c0
  // Every stage lands on a fixed slot phase, so the error of an interpolant
  // from the pop at c0 always meets the pop of c10 and no padding is needed.

  logic        pop;
  logic        nco_ready;
  logic        second_pending;
  logic        launch;

  // NCO
  logic               nco_load;
  logic               nco_clk;
  logic [23:0]        eta;
  logic [24:0]        step_full;
  logic signed [26:0] eta_base;
  logic signed [24:0] v_sum;
  logic signed [23:0] v;
  logic signed [26:0] distance;
  logic               two_interpolants;

  // fraction multiply
  logic [27:0] fraction_high;
  logic [27:0] fraction_low;
  logic [39:0] fraction_product;
  logic [40:0] fraction_product_next;
  logic [9:0]  mu_first;
  logic [9:0]  mu_second;
  logic [9:0]  mu_held;
  logic [9:0]  mu;

  // interpolant pipeline
  logic       start;
  logic       start_ontime;
  logic [3:1] valid_line;
  logic [3:1] ontime_line;
  logic       next_ontime;

  // Gardner detector
  logic               gardner_load;
  logic               gardner_clk;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic signed [11:0] before_i;
  logic signed [11:0] before_q;
  logic signed [11:0] rail_now;
  logic signed [11:0] rail_last;
  logic signed [11:0] rail_before;
  logic signed [12:0] gardner_difference;
  logic signed [11:0] gardner_middle;
  logic               gardner_valid;
  logic signed [24:0] gardner_product;
  logic signed [14:0] gardner_scaled;

  // loop filter
  logic               filter_load;
  logic               filter_clk;
  logic signed [23:0] error_wide;
  logic signed [23:0] integral_term;
  logic signed [23:0] proportional_term;
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral;
  logic signed [23:0] proportional;

  // slot timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first <= 1'b1;
    end else begin
      slot_first <= ~slot_first;
    end
  end

  // The first slot after reset pops nothing, because eta_base is formed
  // only in its second cycle. The FIFO is reset with the core and is empty
  // then anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_ready <= 1'b0;
    end else begin
      nco_ready <= 1'b1;
    end
  end

  assign pop = slot_first & nco_ready & ~fifo_empty & ~second_pending;
  assign fifo_rd_en = pop;

  // interpolators
  farrow_interpolator u_interp_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pop),
    .sample  (fifo_data[19:10]),
    .mu      (mu),
    .y       (interp_i)
  );

  farrow_interpolator u_interp_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pop),
    .sample  (fifo_data[9:0]),
    .mu      (mu),
    .y       (interp_q)
  );

  // NCO base, eta - W, registered on the odd cycle before each pop
  assign step_full = {timing_step, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eta_base <= '0;
    end else begin
      eta_base <= $signed({3'b000, eta}) - $signed({2'b00, step_full});
    end
  end

  // NCO decision
  assign v_sum = 25'(integral) + 25'(proportional);
  assign v = (v_sum > 25'sd8388607) ? 24'sd8388607 : (v_sum < -25'sd8388608) ? -24'sd8388608 : 24'(v_sum);
  assign distance = eta_base - 27'(v);
  assign two_interpolants = distance[26] & (distance[25:24] != 2'b11);

  // Each pop cycle is preceded by a cycle without a pop, so the products
  // below always belong to the eta that the decision uses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_high <= '0;
      fraction_low <= '0;
    end else begin
      fraction_high <= eta[23:12] * timing_step_inv;
      fraction_low <= eta[11:0] * timing_step_inv;
    end
  end

  assign fraction_product = {fraction_high, 12'd0} + 40'(fraction_low);
  assign fraction_product_next = 41'(fraction_product) + {1'b0, timing_step_inv, 24'd0};
  assign mu_first = (fraction_product[39:38] != 2'b00) ? 10'd1023 : fraction_product[37:28];
  assign mu_second = (fraction_product_next[40:38] != 3'b000) ? 10'd1023 : fraction_product_next[37:28];

  // NCO update on the pop
  assign nco_load = pop || !rst_n;

  clock_gate u_nco_gate (
    .clk     (clk),
    .enable  (nco_load),
    .scan_en (scan_en),
    .gclk    (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      eta <= '0;
      mu_held <= '0;
    end else begin
      eta <= distance[23:0];
      mu_held <= mu_second;
    end
  end

  // interpolant launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      mu <= '0;
    end else if (pop) begin
      second_pending <= two_interpolants;
      mu <= mu_first;
    end else if (slot_first && second_pending) begin
      second_pending <= 1'b0;
      mu <= mu_held;
    end
  end

  assign launch = pop ? distance[26] : (slot_first & second_pending);

  // on-time and mid interpolants alternate, the first one on time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_ontime <= 1'b0;
      next_ontime <= 1'b1;
    end else begin
      start <= launch;
      if (launch) begin
        start_ontime <= next_ontime;
        next_ontime <= ~next_ontime;
      end
    end
  end

  // interpolant flags follow the interpolator stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      ontime_line <= '0;
      interp_valid <= 1'b0;
      interp_ontime <= 1'b0;
    end else begin
      valid_line <= {valid_line[2:1], start};
      ontime_line <= {ontime_line[2:1], start_ontime};
      interp_valid <= valid_line[3];
      interp_ontime <= ontime_line[3];
    end
  end

  // Gardner stage 1: rail selection and difference
  assign rail_now = drot_rail ? drot_q : drot_i;
  assign rail_last = drot_rail ? last_q : last_i;
  assign rail_before = drot_rail ? before_q : before_i;

  assign gardner_load = (drot_valid & drot_ontime) | ~rst_n;

  clock_gate u_gardner_gate (
    .clk     (clk),
    .enable  (gardner_load),
    .scan_en (scan_en),
    .gclk    (gardner_clk)
  );

  always_ff @(posedge gardner_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_i <= '0;
      last_q <= '0;
      before_i <= '0;
      before_q <= '0;
      gardner_difference <= '0;
      gardner_middle <= '0;
    end else begin
      last_i <= drot_i;
      last_q <= drot_q;
      before_i <= last_i;
      before_q <= last_q;
      gardner_difference <= 13'(rail_now) - 13'(rail_before);
      gardner_middle <= rail_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gardner_valid <= 1'b0;
    end else begin
      gardner_valid <= drot_valid & drot_ontime;
    end
  end

  // Gardner stage 2: product
  assign gardner_product = gardner_difference * gardner_middle;
  assign gardner_scaled = 15'(gardner_product >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_error <= '0;
      timing_error_valid <= 1'b0;
    end else begin
      timing_error <= 16'(gardner_scaled);
      timing_error_valid <= gardner_valid;
    end
  end

  // loop filter integrator; v is formed at the pop
  assign error_wide = {timing_error, 8'd0};
  assign integral_term = error_wide >>> ki_shift;
  assign proportional_term = error_wide >>> kp_shift;
  assign integral_sum = 25'(integral) + 25'(integral_term);

  assign filter_load = timing_error_valid || !rst_n;

  clock_gate u_filter_gate (
    .clk     (clk),
    .enable  (filter_load),
    .scan_en (scan_en),
    .gclk    (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
    end else begin
      if (integral_sum > 25'sd8388607) begin
        integral <= 24'sd8388607;
      end else if (integral_sum < -25'sd8388608) begin
        integral <= -24'sd8388608;
      end else begin
        integral <= 24'(integral_sum);
      end
      proportional <= proportional_term;
    end
  end

endmodule
