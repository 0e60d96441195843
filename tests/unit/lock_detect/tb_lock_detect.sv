// lock_detect unit test: locked and unlocked blocks against a reference sum
`timescale 1ns/1ps
module tb_lock_detect;
  import soqpsk_pkg::*;

  localparam int BLOCKS = 8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               drot_valid = 1'b0;
  logic signed [11:0] drot_i = '0;
  logic signed [11:0] drot_q = '0;
  logic               drot_ontime = 1'b0;
  logic               drot_rail = 1'b0;
  logic               dut_rail;
  logic signed [15:0] timing_error = '0;
  logic               timing_error_valid = 1'b0;
  logic               timing_lock;
  logic               carrier_lock;

  bit                 broken = 1'b0;
  int                 errors = 0;
  logic               scan_en = 1'b0;
  logic               unit_rst_n;

  // The unit's reset follows 1 ns after the bench's, which is released at a
  // rising edge, so that no clock gate opened by the reset passes that edge
  // to flops that already see the reset released. scan_en goes by name,
  // because only the clock-gated unit has it.
  assign #1 unit_rst_n = rst_n;

  lock_detect dut (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .*,
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (dut_rail),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid),
    .timing_threshold   (TIMING_LOCK_THRESHOLD_RESET),
    .carrier_threshold  (CARRIER_LOCK_THRESHOLD_RESET),
    .timing_lock        (timing_lock),
    .carrier_lock       (carrier_lock)
  );

  // a broken run gives the unit the wrong rail on every fourth on-time sample
  int ontime_count = 0;
  assign dut_rail = drot_rail ^ (broken && ontime_count % 4 == 3);

  always #3.635 clk = ~clk;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  initial begin
    longint timing_sum;
    longint carrier_sum;
    bit     expect_timing;
    bit     expect_carrier;
    int     on_value;
    int     off_value;
    int     error_value;
    bit     locked;
    broken = $test$plusargs("break");
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int block = 0; block < BLOCKS; block++) begin
      // blocks 0 to 2 and 6 look locked, the others do not
      locked = (block < 3 || block == 6);
      timing_sum = 0;
      carrier_sum = 0;
      for (int k = 0; k < 256; k++) begin
        if (locked) begin
          on_value = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
          off_value = $urandom_range(200, 0) - 100;
          error_value = $urandom_range(300, 0) - 150;
        end else begin
          on_value = $urandom_range(2047, 0) - 1024;
          off_value = $urandom_range(2047, 0) - 1024;
          error_value = $urandom_range(4000, 0) - 2000;
        end
        timing_sum += magnitude(error_value);
        carrier_sum += magnitude(on_value) - magnitude(off_value);

        // on-time sample, its Gardner error two cycles later, then a mid sample
        @(negedge clk);
        drot_valid = 1'b1;
        drot_ontime = 1'b1;
        drot_i = 12'(drot_rail ? off_value : on_value);
        drot_q = 12'(drot_rail ? on_value : off_value);
        @(negedge clk);
        drot_valid = 1'b0;
        ontime_count++;
        @(negedge clk);
        drot_valid = 1'b1;
        drot_ontime = 1'b0;
        timing_error_valid = 1'b1;
        timing_error = 16'(error_value);
        @(negedge clk);
        drot_valid = 1'b0;
        timing_error_valid = 1'b0;
        drot_rail = ~drot_rail;
      end
      expect_timing = ((timing_sum >>> 8) < longint'(TIMING_LOCK_THRESHOLD_RESET));
      expect_carrier = ((carrier_sum >>> 8) > longint'(CARRIER_LOCK_THRESHOLD_RESET));
      repeat (6) @(posedge clk);
      $display("block %0d: timing %0d carrier %0d, flags %b%b, expected %b%b", block, timing_sum >>> 8, carrier_sum >>> 8,
               timing_lock, carrier_lock, expect_timing, expect_carrier);
      if (longint'(dut.timing_total) != timing_sum || longint'(dut.carrier_total) != carrier_sum) begin
        $display("ERROR block sums %0d and %0d, reference %0d and %0d", dut.timing_total, dut.carrier_total, timing_sum, carrier_sum);
        errors++;
      end
      if (timing_lock != expect_timing || carrier_lock != expect_carrier) begin
        $display("ERROR lock flags differ from the reference");
        errors++;
      end
      if (expect_timing != locked || expect_carrier != locked) begin
        $display("ERROR stimulus of block %0d does not reach its intended state", block);
        errors++;
      end
    end

    // reset clears both flags
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (timing_lock || carrier_lock) begin
      $display("ERROR lock flags survive a reset");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS lock_detect");
    end else begin
      $display("FAIL lock_detect: %0d errors", errors);
      $fatal(1, "lock_detect unit test failed");
    end
    $finish;
  end

endmodule
