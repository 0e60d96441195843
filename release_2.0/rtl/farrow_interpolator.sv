// Cubic Lagrange interpolator in Farrow form for one rail. A loaded sample
// shifts the four-sample line and the four coefficients are formed in the
// same cycle. From the fraction mu the Horner recursion takes three stages of
// one multiply and one add each, and a fourth stage scales by 2/6, rounds and
// saturates, so y follows mu by four cycles.
module farrow_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [9:0]  sample,
  input  logic        [9:0]  mu,
  output logic signed [11:0] y
);

  // sample line p1 to p3 (p0 is needed only while the coefficients form)
  logic               line_load;
  logic               line_clk;
  logic signed [9:0]  p1;
  logic signed [9:0]  p2;
  logic signed [9:0]  p3;

  logic signed [13:0] c3_next;
  logic signed [13:0] c2_next;
  logic signed [13:0] c1_next;
  logic signed [13:0] c0_next;

  logic signed [13:0] c3;
  logic signed [13:0] c2;
  logic signed [13:0] c1;
  logic signed [13:0] c0;

  logic signed [10:0] mu_signed;

  logic signed [24:0] product3;
  logic signed [14:0] horner3;
  logic signed [13:0] c1_stage1;
  logic signed [13:0] c0_stage1;
  logic        [9:0]  mu_stage1;

  logic signed [25:0] product2;
  logic signed [15:0] horner2;
  logic signed [13:0] c0_stage2;
  logic        [9:0]  mu_stage2;

  logic signed [26:0] product1;
  logic signed [16:0] horner1;

  logic signed [32:0] scaled;
  logic signed [16:0] rounded;

  // coefficients, formed from p1..p3 and the new sample as p0..p3
  assign c3_next = -14'(p1) + 14'sd3 * 14'(p2) - 14'sd3 * 14'(p3) + 14'(sample);
  assign c2_next = 14'sd3 * 14'(p1) - 14'sd6 * 14'(p2) + 14'sd3 * 14'(p3);
  assign c1_next = -14'sd2 * 14'(p1) - 14'sd3 * 14'(p2) + 14'sd6 * 14'(p3) - 14'(sample);
  assign c0_next = 14'sd6 * 14'(p2);

  // line and coefficient gate
  assign line_load = load || !rst_n;

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_load),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1 <= '0;
      p2 <= '0;
      p3 <= '0;
      c3 <= '0;
      c2 <= '0;
      c1 <= '0;
      c0 <= '0;
    end else begin
      p1 <= p2;
      p2 <= p3;
      p3 <= sample;
      c3 <= c3_next;
      c2 <= c2_next;
      c1 <= c1_next;
      c0 <= c0_next;
    end
  end

  // stage 1: C3 mu + C2
  assign mu_signed = $signed({1'b0, mu});
  assign product3 = c3 * mu_signed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner3 <= '0;
      c1_stage1 <= '0;
      c0_stage1 <= '0;
      mu_stage1 <= '0;
    end else begin
      horner3 <= 15'(product3 >>> 10) + 15'(c2);
      c1_stage1 <= c1;
      c0_stage1 <= c0;
      mu_stage1 <= mu;
    end
  end

  // stage 2: (..) mu + C1
  assign product2 = horner3 * $signed({1'b0, mu_stage1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner2 <= '0;
      c0_stage2 <= '0;
      mu_stage2 <= '0;
    end else begin
      horner2 <= 16'(product2 >>> 10) + 16'(c1_stage1);
      c0_stage2 <= c0_stage1;
      mu_stage2 <= mu_stage1;
    end
  end

  // stage 3: (..) mu + C0
  assign product1 = horner2 * $signed({1'b0, mu_stage2});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner1 <= '0;
    end else begin
      horner1 <= 17'(product1 >>> 10) + 17'(c0_stage2);
    end
  end

  // stage 4: times 21845 / 2^16, round, saturate
  assign scaled = horner1 * 33'sd21845 + 33'sd32768;
  assign rounded = 17'(scaled >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (rounded > 17'sd2047) begin
      y <= 12'sd2047;
    end else if (rounded < -17'sd2048) begin
      y <= -12'sd2048;
    end else begin
      y <= 12'(rounded);
    end
  end

endmodule
