// Four averaged matched filters per rail, one result per bit.
// A five-sample line holds the stream at half-bit spacing. When an on-time
// sample arrives and the line centre is the on-time sample of the bit before,
// that centre's rail is taken from all five samples and filtered with the
// four coefficient sets. The sums are rounded down by six bits, which keeps
// the wrapping path metrics of the detector in range.
module matched_filter
  import soqpsk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               eq_valid,
  input  logic signed [11:0] eq_i,
  input  logic signed [11:0] eq_q,
  input  logic               eq_ontime,
  input  logic               eq_rail,
  output logic               mf_valid,
  output logic        [63:0] mf_z,
  output logic               mf_rail
);

  localparam int MF_SHIFT = 6;
  localparam int SUM_WIDTH = 20;
  localparam logic signed [SUM_WIDTH-1:0] HALF = 1 << (MF_SHIFT - 1);

  logic               line_load;
  logic               line_clk;
  logic signed [11:0] line_i [0:4];
  logic signed [11:0] line_q [0:4];
  logic               line_ontime [0:4];
  logic               line_rail [0:4];
  logic               line_new;

  logic               select_valid;
  logic               select_load;
  logic               select_clk;
  logic               select_rail;
  logic signed [11:0] rail_sample [0:4];

  logic                       partial_valid;
  logic                       partial_load;
  logic                       partial_clk;
  logic                       partial_rail;
  logic signed [SUM_WIDTH-1:0] partial_early [0:3];
  logic signed [SUM_WIDTH-1:0] partial_late [0:3];

  logic signed [SUM_WIDTH-1:0] product [0:3][0:4];
  logic signed [SUM_WIDTH-1:0] total [0:3];
  logic signed [SUM_WIDTH-1:0] rounded [0:3];

  logic                       result_load;
  logic                       result_clk;

  // sample line, index 0 newest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_new <= 1'b0;
    end else begin
      line_new <= eq_valid && eq_ontime;
    end
  end

  assign line_load = eq_valid || !rst_n;

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_load),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 5; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
        line_ontime[n] <= 1'b0;
        line_rail[n] <= 1'b0;
      end
    end else begin
      line_i[0] <= eq_i;
      line_q[0] <= eq_q;
      line_ontime[0] <= eq_ontime;
      line_rail[0] <= eq_rail;
      for (int n = 1; n < 5; n++) begin
        line_i[n] <= line_i[n-1];
        line_q[n] <= line_q[n-1];
        line_ontime[n] <= line_ontime[n-1];
        line_rail[n] <= line_rail[n-1];
      end
    end
  end

  // rail select, tap j at offset (j - 2) / 2 bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= line_new && line_ontime[2];
    end
  end

  assign select_load = line_new || !rst_n;

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_rail <= 1'b0;
      for (int j = 0; j < 5; j++) begin
        rail_sample[j] <= '0;
      end
    end else begin
      select_rail <= line_rail[2];
      for (int j = 0; j < 5; j++) begin
        rail_sample[j] <= line_rail[2] ? line_q[4-j] : line_i[4-j];
      end
    end
  end

  // products in two partial sums
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 5; j++) begin
        product[p][j] = SUM_WIDTH'(MF_COEF[p][j]) * SUM_WIDTH'(rail_sample[j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= select_valid;
    end
  end

  assign partial_load = select_valid || !rst_n;

  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (partial_load),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_rail <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        partial_early[p] <= '0;
        partial_late[p] <= '0;
      end
    end else begin
      partial_rail <= select_rail;
      for (int p = 0; p < 4; p++) begin
        partial_early[p] <= product[p][0] + product[p][1] + product[p][2];
        partial_late[p] <= product[p][3] + product[p][4];
      end
    end
  end

  // sum and round
  // Coefficients of at most 31 over five 12-bit samples keep the sum within
  // 20 bits and the rounded result within 14, so no saturation is needed.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      total[p] = partial_early[p] + partial_late[p];
      rounded[p] = (total[p] + HALF) >>> MF_SHIFT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid <= 1'b0;
    end else begin
      mf_valid <= partial_valid;
    end
  end

  assign result_load = partial_valid || !rst_n;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_rail <= 1'b0;
      mf_z <= '0;
    end else begin
      mf_rail <= partial_rail;
      for (int p = 0; p < 4; p++) begin
        mf_z[16*p +: 16] <= rounded[p][15:0];
      end
    end
  end

endmodule
