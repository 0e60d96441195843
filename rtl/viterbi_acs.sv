// One add-compare-select unit of the 16-state detector.
module viterbi_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] metric_zero,
  input  logic [15:0] metric_one,
  input  logic [15:0] branch_zero,
  input  logic [15:0] branch_one,
  output logic [15:0] metric,
  output logic        decision
);

  logic [15:0] candidate_zero;
  logic [15:0] candidate_one;
  logic [15:0] difference;
  logic        choose_one;

  // add
  assign candidate_zero = metric_zero + branch_zero;
  assign candidate_one = metric_one + branch_one;

  // Metrics wrap, so the sign of the wrapped difference decides. A tie keeps d = 0.
  assign difference = candidate_one - candidate_zero;
  assign choose_one = !difference[15] && (difference != 16'd0);

  // select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= 16'd0;
      decision <= 1'b0;
    end else if (enable) begin
      metric <= choose_one ? candidate_one : candidate_zero;
      decision <= choose_one;
    end
  end

endmodule
