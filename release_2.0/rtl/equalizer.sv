// T/2-spaced complex FIR equalizer with a CMA update once per bit.
// Each sample takes two cycles: every tap forms its real product in the first
// and its imaginary product in the second, and one adder pipeline sums both in
// turn, so a sample leaves five cycles after it enters whatever EQ_TAPS is.
// On-time outputs feed the CMA error, and the correction it gives is written
// into the taps as the sixth sample after that output enters. Firmware can
// load MMSE taps from the shadow registers instead, in either mode.
module equalizer #(
  parameter int EQ_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // derotated stream
  input  logic               drot_valid,
  input  logic signed [11:0] drot_i,
  input  logic signed [11:0] drot_q,
  input  logic               drot_ontime,
  input  logic               drot_rail,

  // settings
  input  logic               eq_mode,
  input  logic               eq_freeze,
  input  logic [4:0]         mu_shift,
  input  logic [11:0]        cma_modulus,
  input  logic [EQ_TAPS*24-1:0] shadow_taps,
  input  logic               tap_load,

  // equalized stream
  output logic               eq_valid,
  output logic signed [11:0] eq_i,
  output logic signed [11:0] eq_q,
  output logic               eq_ontime,
  output logic               eq_rail
);

  localparam int CURSOR = 2 * (EQ_TAPS / 4);
  localparam int GROUPS = (EQ_TAPS + 3) / 4;

  // The update for the sample that entered n samples ago reads x_(n-j) from
  // line positions j + 3 to j + 5, so the line runs five past the last tap.
  localparam int LINE = EQ_TAPS + 5;

  if (EQ_TAPS < 6 || EQ_TAPS > 12) begin : g_taps_check
    $error("equalizer: EQ_TAPS must lie between 6 and 12");
  end

  // sample line
  logic               line_clk;
  logic signed [11:0] line_i [0:LINE-1];
  logic signed [11:0] line_q [0:LINE-1];
  logic               line_ontime [0:CURSOR];
  logic               line_rail [0:CURSOR];

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (drot_valid),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < LINE; position++) begin
        line_i[position] <= '0;
        line_q[position] <= '0;
      end
    end else begin
      line_i[0] <= drot_i;
      line_q[0] <= drot_q;
      for (int position = 1; position < LINE; position++) begin
        line_i[position] <= line_i[position-1];
        line_q[position] <= line_q[position-1];
      end
    end
  end

  // The flags start cleared, so the first CURSOR outputs are mid samples.
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position <= CURSOR; position++) begin
        line_ontime[position] <= 1'b0;
        line_rail[position] <= 1'b0;
      end
    end else begin
      line_ontime[0] <= drot_ontime;
      line_rail[0] <= drot_rail;
      for (int position = 1; position <= CURSOR; position++) begin
        line_ontime[position] <= line_ontime[position-1];
        line_rail[position] <= line_rail[position-1];
      end
    end
  end

  // slot phases and flags
  logic [4:1] valid_delay;
  logic [4:2] ontime_delay;
  logic [4:2] rail_delay;
  logic       real_phase;

  assign real_phase = valid_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      ontime_delay <= '0;
      rail_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], drot_valid};
      ontime_delay <= {ontime_delay[3:2], line_ontime[CURSOR]};
      rail_delay <= {rail_delay[3:2], line_rail[CURSOR]};
    end
  end

  // tap writes
  logic cma_active;
  logic restore_pending;
  logic mode_previous;
  logic load_request;
  logic load_deferred;
  logic load_now;
  logic restart_request;
  logic restart_deferred;
  logic restart_now;
  logic discard;

  assign cma_active = !eq_mode && !eq_freeze;

  // A write at the end of the first cycle of a sample would split its real
  // and imaginary products between two tap sets, so it waits one cycle.
  assign load_request = tap_load || (restore_pending && eq_mode) || load_deferred;
  assign load_now = load_request && !real_phase;
  assign restart_request = (mode_previous && !eq_mode) || restart_deferred;
  assign restart_now = restart_request && !real_phase;
  assign discard = load_now || restart_now || !cma_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_pending <= 1'b1;
      mode_previous <= 1'b0;
      load_deferred <= 1'b0;
      restart_deferred <= 1'b0;
    end else begin
      restore_pending <= 1'b0;
      mode_previous <= eq_mode;
      load_deferred <= load_request && real_phase;
      restart_deferred <= restart_request && real_phase;
    end
  end

  // update schedule in samples
  logic [5:0] update_mark;
  logic       mark;
  logic       update_first;
  logic       update_second;
  logic       update_third;
  logic       update_fourth;
  logic       apply;

  // Two marks in a row would collide in the tap multipliers, so a mark needs
  // a clear one before it.
  assign mark = cma_active && line_ontime[CURSOR-1] && !update_mark[0];

  // A sample that enters in the cycle of a load or restart is multiplied by
  // the new taps, so its mark is the one that survives the discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_mark <= '0;
    end else if (discard) begin
      update_mark <= {5'd0, drot_valid && cma_active && line_ontime[CURSOR-1]};
    end else if (drot_valid) begin
      update_mark <= {update_mark[4:0], mark};
    end
  end

  assign update_first = drot_valid && update_mark[3] && !discard;
  assign update_third = drot_valid && update_mark[4] && !discard;
  assign apply = drot_valid && update_mark[5] && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_second <= 1'b0;
      update_fourth <= 1'b0;
    end else begin
      update_second <= update_first;
      update_fourth <= update_third;
    end
  end

  // error pipeline in cycles
  logic [7:2] error_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_tag <= '0;
    end else if (discard) begin
      error_tag <= '0;
    end else begin
      error_tag <= {error_tag[6:2], real_phase && update_mark[0]};
    end
  end

  // taps
  logic signed [24:0] products [0:EQ_TAPS-1];
  logic signed [11:0] error_operand;

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    equalizer_tap #(
      .IS_CURSOR (tap == CURSOR)
    ) u_tap (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sample_valid    (drot_valid),
      .sample_i        (line_i[tap]),
      .sample_q        (line_q[tap]),
      .product         (products[tap]),
      .error_operand   (error_operand),
      .update_sample_0 (line_i[tap+3]),
      .update_sample_1 (line_q[tap+4]),
      .update_sample_2 (line_i[tap+5]),
      .select_first    (update_mark[3]),
      .select_third    (update_mark[4]),
      .update_first    (update_first),
      .update_second   (update_second),
      .update_third    (update_third),
      .update_fourth   (update_fourth),
      .mu_shift        (mu_shift),
      .apply           (apply),
      .load            (load_now),
      .restart         (restart_now),
      .shadow_tap      (shadow_taps[24*tap +: 24])
    );
  end

  // adder pipeline, groups of four taps then the groups
  logic signed [26:0] group_sums [0:GROUPS-1];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic signed [26:0] sum;

    always_comb begin
      sum = '0;
      for (int member = 4 * group; member < 4 * group + 4; member++) begin
        if (member < EQ_TAPS) begin
          sum = sum + 27'(products[member]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_sums[group] <= '0;
      end else begin
        group_sums[group] <= sum;
      end
    end
  end

  // total, rounding and saturation
  logic signed [28:0] total;
  logic signed [18:0] total_shifted;
  logic signed [11:0] total_saturated;

  always_comb begin
    total = 29'sd512;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + 29'(group_sums[group]);
    end
  end

  assign total_shifted = total[28:10];

  always_comb begin
    if (total_shifted > 19'sd2047) begin
      total_saturated = 12'sh7ff;
    end else if (total_shifted < -19'sd2048) begin
      total_saturated = 12'sh800;
    end else begin
      total_saturated = total_shifted[11:0];
    end
  end

  // equalized stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= valid_delay[4];
    end
  end

  // output gates, real part then imaginary part and flags
  logic eq_i_load;
  logic eq_i_clk;
  logic eq_q_load;
  logic eq_q_clk;

  assign eq_i_load = valid_delay[3] || !rst_n;
  assign eq_q_load = valid_delay[4] || !rst_n;

  clock_gate u_eq_i_gate (
    .clk     (clk),
    .enable  (eq_i_load),
    .scan_en (scan_en),
    .gclk    (eq_i_clk)
  );

  clock_gate u_eq_q_gate (
    .clk     (clk),
    .enable  (eq_q_load),
    .scan_en (scan_en),
    .gclk    (eq_q_clk)
  );

  always_ff @(posedge eq_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_i <= '0;
    end else begin
      eq_i <= total_saturated;
    end
  end

  always_ff @(posedge eq_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_q <= '0;
      eq_ontime <= 1'b0;
      eq_rail <= 1'b0;
    end else begin
      eq_q <= total_saturated;
      eq_ontime <= ontime_delay[4];
      eq_rail <= rail_delay[4];
    end
  end

  // CMA error
  cma_error u_cma_error (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .output_i      (eq_i),
    .output_q      (eq_q),
    .cma_modulus   (cma_modulus),
    .square_real   (error_tag[4]),
    .square_imag   (error_tag[5]),
    .write_real    (error_tag[6]),
    .write_imag    (error_tag[7]),
    .update_first  (update_first),
    .update_third  (update_third),
    .update_fourth (update_fourth),
    .discard       (discard),
    .error_operand (error_operand)
  );

endmodule
