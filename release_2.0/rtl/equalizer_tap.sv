// One complex tap of the equalizer.
// The tap holds a 24-bit accumulator for each part of its weight and feeds the
// top 12 bits to two multipliers, which form the real product in the first
// cycle of a sample and the imaginary product in the second. A third
// multiplier builds the CMA correction over four cycles, one real product at a
// time, and the correction is subtracted when the equalizer asks for it.
module equalizer_tap #(
  parameter bit IS_CURSOR = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FIR
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output logic signed [24:0] product,

  // CMA update
  input  logic signed [11:0] error_operand,
  input  logic signed [11:0] update_sample_0,
  input  logic signed [11:0] update_sample_1,
  input  logic signed [11:0] update_sample_2,
  input  logic               select_first,
  input  logic               select_third,
  input  logic               update_first,
  input  logic               update_second,
  input  logic               update_third,
  input  logic               update_fourth,
  input  logic [4:0]         mu_shift,

  // tap writes
  input  logic               apply,
  input  logic               load,
  input  logic               restart,
  input  logic [23:0]        shadow_tap
);

  localparam logic signed [23:0] UNIT_WEIGHT = IS_CURSOR ? 24'sh400000 : 24'sh000000;

  logic               tap_clk;
  logic               tap_write;
  logic signed [23:0] weight_real;
  logic signed [23:0] weight_imag;
  logic signed [11:0] coefficient_real;
  logic signed [11:0] coefficient_imag;

  // FIR products
  logic               real_phase;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;

  assign coefficient_real = weight_real[23:12];
  assign coefficient_imag = weight_imag[23:12];
  assign operand_a = real_phase ? sample_i : sample_q;
  assign operand_b = real_phase ? sample_q : sample_i;
  assign product_a = coefficient_real * operand_a;
  assign product_b = coefficient_imag * operand_b;

  // Each tap keeps its own copy of the phase, which steers 50 gates ahead of
  // its multipliers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_phase <= 1'b0;
    end else begin
      real_phase <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (real_phase) begin
      product <= 25'(product_a) - 25'(product_b);
    end else begin
      product <= 25'(product_a) + 25'(product_b);
    end
  end

  // update products
  // The operand and sign selects come from registered marks, and the
  // late valid only enables the accumulators.
  logic               negate;
  logic signed [11:0] update_operand;
  logic signed [23:0] update_product;
  logic signed [24:0] accumulator_base;
  logic signed [24:0] accumulator_sum;
  logic signed [24:0] accumulator_real;
  logic signed [24:0] accumulator_imag;
  logic signed [23:0] updated_real;

  always_comb begin
    if (update_fourth) begin
      update_operand = update_sample_2;
    end else if (select_first) begin
      update_operand = update_sample_0;
    end else begin
      update_operand = update_sample_1;
    end
  end

  assign update_product = error_operand * update_operand;

  always_comb begin
    if (update_second) begin
      accumulator_base = accumulator_real;
    end else if (update_fourth) begin
      accumulator_base = accumulator_imag;
    end else begin
      accumulator_base = '0;
    end
  end

  // The third product enters negated, as -er xq of the imaginary correction.
  assign negate = select_third && !update_second;
  assign accumulator_sum = negate ? accumulator_base - 25'(update_product)
                                  : accumulator_base + 25'(update_product);

  // One shifter and subtractor serve both parts. The third cycle computes the
  // new real weight into accumulator_real, and the write to the weights
  // computes the imaginary one. The weights cannot change in between, since a
  // load or restart discards the update.
  logic signed [23:0] subtract_weight;
  logic signed [24:0] subtract_correction;
  logic signed [24:0] shifted;
  logic signed [25:0] difference;
  logic signed [23:0] saturated;

  assign subtract_weight = negate ? weight_real : weight_imag;
  assign subtract_correction = negate ? accumulator_real : accumulator_imag;
  assign shifted = subtract_correction >>> mu_shift;
  assign difference = 26'(subtract_weight) - 26'(shifted);

  always_comb begin
    if (difference > 26'sd8388607) begin
      saturated = 24'sh7fffff;
    end else if (difference < -26'sd8388608) begin
      saturated = 24'sh800000;
    end else begin
      saturated = difference[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_real <= '0;
    end else begin
      if (update_first || update_second) begin
        accumulator_real <= accumulator_sum;
      end else if (update_third) begin
        accumulator_real <= 25'(saturated);
      end
    end
  end

  // imaginary accumulator gate
  // The enable leaves out the discard term of update_third to stay two gate
  // levels deep, so the inner condition stays.
  logic accumulator_imag_load;
  logic accumulator_imag_clk;

  assign accumulator_imag_load = (sample_valid && select_third) || update_fourth || !rst_n;

  clock_gate u_accumulator_imag_gate (
    .clk     (clk),
    .enable  (accumulator_imag_load),
    .scan_en (scan_en),
    .gclk    (accumulator_imag_clk)
  );

  always_ff @(posedge accumulator_imag_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_imag <= '0;
    end else if (update_third || update_fourth) begin
      accumulator_imag <= accumulator_sum;
    end
  end

  assign updated_real = accumulator_real[23:0];

  // The weights are clocked only in the cycles that write them, so they
  // need no hold path.
  assign tap_write = apply || load || restart;

  clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (tap_write),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_real <= UNIT_WEIGHT;
    end else if (load) begin
      weight_real <= {shadow_tap[23:12], 12'd0};
    end else if (restart) begin
      weight_real <= UNIT_WEIGHT;
    end else begin
      weight_real <= updated_real;
    end
  end

  // The cursor keeps its imaginary part out of the CMA update, so the
  // equalizer cannot rotate the constellation.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_imag <= '0;
    end else if (load) begin
      weight_imag <= {shadow_tap[11:0], 12'd0};
    end else if (restart) begin
      weight_imag <= '0;
    end else if (!IS_CURSOR) begin
      weight_imag <= saturated;
    end
  end

endmodule
