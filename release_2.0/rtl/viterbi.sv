// Sixteen-state Viterbi detector over the matched filter results of each bit.
// The first stage turns the four filter outputs into eight branch metrics
// (+z_p or -z_p, less the energy bias E_p/2), so the add-compare-select
// recursion in the second stage sees only registers. Every state keeps a
// 16-bit wrapping path metric and emits the chosen predecessor bit, and the
// sixteen bits form one decision word per trellis step.
module viterbi
  import soqpsk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mf_valid,
  input  logic [63:0] mf_z,
  output logic        dec_valid,
  output logic [15:0] dec_word
);

  logic        branch_valid;
  logic        branch_load;
  logic        branch_clk;
  logic [15:0] branch_plus [0:3];
  logic [15:0] branch_minus [0:3];
  logic        acs_load;
  logic        acs_clk;
  logic [15:0] metric [0:15];
  logic [15:0] decision;

  // branch metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= mf_valid;
    end
  end

  assign branch_load = mf_valid || !rst_n;

  clock_gate u_branch_gate (
    .clk     (clk),
    .enable  (branch_load),
    .scan_en (scan_en),
    .gclk    (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        branch_plus[p] <= 16'd0;
        branch_minus[p] <= 16'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        branch_plus[p] <= mf_z[16*p +: 16] - MF_BIAS[p];
        branch_minus[p] <= 16'd0 - mf_z[16*p +: 16] - MF_BIAS[p];
      end
    end
  end

  // add-compare-select group
  // One gate clocks the metric and decision registers of all sixteen units.
  // The enable includes the reset, so that a reset starting low without a
  // falling edge still clears the metric recursion at clock edges.
  assign acs_load = branch_valid || !rst_n;

  clock_gate u_acs_gate (
    .clk     (clk),
    .enable  (acs_load),
    .scan_en (scan_en),
    .gclk    (acs_clk)
  );

  // New state s' = {b(k+2), s[3:1]} comes from {s'[2:0], d}. The filter index
  // is p = {d != s'[1], s'[1] != s'[3]}, and s'[1] picks the sign of z_p.
  for (genvar state = 0; state < 16; state++) begin : u_acs
    localparam logic [3:0] NEW_STATE = state;
    localparam logic [3:0] PRED_ZERO = {NEW_STATE[2:0], 1'b0};
    localparam logic [3:0] PRED_ONE = {NEW_STATE[2:0], 1'b1};
    localparam logic [1:0] P_ZERO = {1'b0 != NEW_STATE[1], NEW_STATE[1] != NEW_STATE[3]};
    localparam logic [1:0] P_ONE = {1'b1 != NEW_STATE[1], NEW_STATE[1] != NEW_STATE[3]};

    logic [15:0] branch_zero;
    logic [15:0] branch_one;

    assign branch_zero = NEW_STATE[1] ? branch_plus[P_ZERO] : branch_minus[P_ZERO];
    assign branch_one = NEW_STATE[1] ? branch_plus[P_ONE] : branch_minus[P_ONE];

    viterbi_acs u_unit (
      .clk         (acs_clk),
      .rst_n       (rst_n),
      .enable      (branch_valid),
      .metric_zero (metric[PRED_ZERO]),
      .metric_one  (metric[PRED_ONE]),
      .branch_zero (branch_zero),
      .branch_one  (branch_one),
      .metric      (metric[state]),
      .decision    (decision[state])
    );
  end

  // decision word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= branch_valid;
    end
  end

  assign dec_word = decision;

endmodule
