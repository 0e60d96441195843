// Front end from converter samples to lock flags, writing every interpolant,
// derotated sample and Gardner error. One sample is offered per slot, or with
// +fifo the samples come through adc_fifo on their own converter clock.
`timescale 1ns/1ps
module tb_frontend;
  import soqpsk_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               slot_first;
  logic [19:0]        fifo_data;
  logic               fifo_empty;
  logic               fifo_rd_en;
  logic               interp_valid;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;
  logic               interp_ontime;
  logic               drot_valid;
  logic signed [11:0] drot_i;
  logic signed [11:0] drot_q;
  logic               drot_ontime;
  logic               drot_rail;
  logic [23:0]        carrier_freq;
  logic signed [15:0] timing_error;
  logic               timing_error_valid;
  logic               timing_lock;
  logic               carrier_lock;

  logic [19:0]        adc [0:65535];
  bit                 through_fifo = 1'b0;
  real                adc_half_period = 7.8125;
  logic               adc_clk = 1'b0;
  logic               adc_rst_n = 1'b0;
  int                 written = 0;
  logic [19:0]        adc_word = '0;
  logic [19:0]        fifo_rd_data;
  logic               fifo_rd_empty;
  logic               overflow_event;
  int                 overflows = 0;
  int                 lock_changes = 0;
  int                 count = 0;
  int                 popped = 0;
  int                 out;
  string              case_path;
  string              out_path;
  logic [23:0]        timing_step = TIMING_STEP_RESET;
  logic [15:0]        timing_step_inv = TIMING_STEP_INV_RESET;

  timing_recovery u_timing_recovery (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_first         (slot_first),
    .fifo_data          (fifo_data),
    .fifo_empty         (fifo_empty),
    .fifo_rd_en         (fifo_rd_en),
    .timing_step        (timing_step),
    .timing_step_inv    (timing_step_inv),
    .kp_shift           (TIMING_KP_RESET),
    .ki_shift           (TIMING_KI_RESET),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (drot_rail),
    .interp_valid       (interp_valid),
    .interp_i           (interp_i),
    .interp_q           (interp_q),
    .interp_ontime      (interp_ontime),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid)
  );

  carrier_recovery u_carrier_recovery (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .interp_ontime (interp_ontime),
    .kp_shift      (CARRIER_KP_RESET),
    .ki_shift      (CARRIER_KI_RESET),
    .drot_valid    (drot_valid),
    .drot_i        (drot_i),
    .drot_q        (drot_q),
    .drot_ontime   (drot_ontime),
    .drot_rail     (drot_rail),
    .carrier_freq  (carrier_freq)
  );

  lock_detect u_lock_detect (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (drot_rail),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid),
    .timing_threshold   (TIMING_LOCK_THRESHOLD_RESET),
    .carrier_threshold  (CARRIER_LOCK_THRESHOLD_RESET),
    .timing_lock        (timing_lock),
    .carrier_lock       (carrier_lock)
  );

  always #3.635 clk = ~clk;

  // converter side, its clock stops after the last sample
  always begin
    #(adc_half_period);
    if (written < count || adc_clk) begin
      adc_clk = ~adc_clk;
    end
  end

  always @(posedge adc_clk) begin
    if (adc_rst_n && written < count) begin
      written <= written + 1;
    end
  end

  assign adc_word = adc[written];

  adc_fifo u_adc_fifo (
    .adc_clk        (adc_clk),
    .wr_rst_n       (adc_rst_n),
    .converter_rst_n (adc_rst_n),
    .adc_i          (adc_word[19:10]),
    .adc_q          (adc_word[9:0]),
    .clk            (clk),
    .rd_rst_n       (rst_n),
    .scan_en        (1'b0),
    .rd_en          (fifo_rd_en & through_fifo),
    .rd_data        (fifo_rd_data),
    .empty          (fifo_rd_empty),
    .overflow_event (overflow_event)
  );

  always @(posedge clk) begin
    if (overflow_event) begin
      overflows <= overflows + 1;
    end
  end

  assign fifo_empty = through_fifo ? fifo_rd_empty : (popped >= count);
  assign fifo_data = through_fifo ? fifo_rd_data : adc[popped];

  always @(posedge clk) begin
    if (fifo_rd_en) begin
      $fdisplay(out, "pop %0d", popped);
      popped <= popped + 1;
    end
    if (interp_valid) begin
      $fdisplay(out, "interp %0d %0d %0d", interp_i, interp_q, interp_ontime);
    end
    if (drot_valid) begin
      $fdisplay(out, "drot %0d %0d %0d %0d", drot_i, drot_q, drot_ontime, drot_rail);
    end
    if (timing_error_valid) begin
      $fdisplay(out, "gardner %0d", timing_error);
    end
  end

  always @(timing_lock or carrier_lock) begin
    $fdisplay(out, "lock %0d %0d", timing_lock, carrier_lock);
    lock_changes++;
  end

  initial begin
    int file;
    int code;
    string line;
    logic [19:0] value;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "needs +case=FILE and +out=FILE");
    end
    through_fifo = $test$plusargs("fifo");
    if ($value$plusargs("adc_ps=%d", code)) begin
      adc_half_period = real'(code) / 2000.0;
    end
    void'($value$plusargs("step=%h", timing_step));
    void'($value$plusargs("inv=%h", timing_step_inv));
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", case_path);
    end
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code > 0 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1) begin
        adc[count] = value;
        count++;
      end
    end
    $fclose(file);
    // a broken run changes one converter sample that the model still sees whole
    if ($test$plusargs("break")) begin
      adc[1000] = adc[1000] ^ 20'h00401;
    end
    out = $fopen(out_path, "w");

    // Both resets are released at a falling edge. Released at a rising edge,
    // a clock gate opened by the reset would pass that edge to flops that
    // already see the reset released.
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    wait (popped == count || (through_fifo && written == count && fifo_rd_empty));
    repeat (40) @(posedge clk);
    $fclose(out);
    $display("front end: %0d samples popped, %0d overflow events, flags %b%b after %0d changes",
             popped, overflows, timing_lock, carrier_lock, lock_changes);
    // Through the FIFO the loops run on a different slot pattern from the
    // model, so here we only ask for lock at the end with no overflow.
    if (through_fifo && (!timing_lock || !carrier_lock || overflows != 0 || popped != count)) begin
      $fatal(1, "front end through the FIFO did not end in lock");
    end
    $finish;
  end

endmodule
