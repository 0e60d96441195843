// lock_detect unit test: block sums, lock flags and their update against a reference
`timescale 1ns/1ps
module tb_lock_detect;
  import soqpsk_pkg::*;

  localparam int UPDATE_CYCLES = 6;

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
  logic [15:0]        timing_threshold = TIMING_LOCK_THRESHOLD_RESET;
  logic [15:0]        carrier_threshold = CARRIER_LOCK_THRESHOLD_RESET;
  logic               timing_lock;
  logic               carrier_lock;

  bit                 broken = 1'b0;
  int                 errors = 0;

  lock_detect dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (dut_rail),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid),
    .timing_threshold   (timing_threshold),
    .carrier_threshold  (carrier_threshold),
    .timing_lock        (timing_lock),
    .carrier_lock       (carrier_lock)
  );

  // a broken run gives the unit the wrong rail on every fourth on-time sample
  int ontime_count = 0;
  assign dut_rail = drot_rail ^ (broken && ontime_count % 4 == 3);

  always #3.635 clk = ~clk;

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // Flags must hold the previous block's values until the block's last
  // on-time sample (carrier) or last Gardner error (timing) has been taken.
  bit hold_timing = 1'b0;
  bit hold_carrier = 1'b0;
  bit held_timing = 1'b0;
  bit held_carrier = 1'b0;

  task automatic next_cycle();
    @(negedge clk);
    if (hold_timing && timing_lock !== held_timing) begin
      $display("ERROR timing_lock changed to %b before the block's last Gardner error", timing_lock);
      errors++;
      hold_timing = 1'b0;
    end
    if (hold_carrier && carrier_lock !== held_carrier) begin
      $display("ERROR carrier_lock changed to %b before the block's last on-time sample", carrier_lock);
      errors++;
      hold_carrier = 1'b0;
    end
  endtask

  // block stimulus
  int on_values [256];
  int off_values [256];
  int error_values [256];

  typedef enum {LOCKED, UNLOCKED, BIASED, CONSTANT} block_kind_t;

  task automatic make_block(input block_kind_t kind, input int on_level, input int off_level, input int error_level);
    for (int k = 0; k < 256; k++) begin
      case (kind)
        LOCKED: begin
          on_values[k] = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
          off_values[k] = $urandom_range(200, 0) - 100;
          error_values[k] = $urandom_range(300, 0) - 150;
        end
        UNLOCKED: begin
          on_values[k] = $urandom_range(2047, 0) - 1024;
          off_values[k] = $urandom_range(2047, 0) - 1024;
          error_values[k] = $urandom_range(4000, 0) - 2000;
        end
        BIASED: begin
          on_values[k] = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
          off_values[k] = $urandom_range(200, 0) - 100;
          error_values[k] = error_level + $urandom_range(600, 0) - 300;
        end
        default: begin
          on_values[k] = on_level;
          off_values[k] = off_level;
          error_values[k] = error_level;
        end
      endcase
    end
  endtask

  // One block against the reference: 256 on-time samples, each with its
  // Gardner error two cycles later and a mid sample between them.
  task automatic run_block(input string label, input logic [15:0] new_timing_threshold,
                           input logic [15:0] new_carrier_threshold, input int expect_timing_wanted,
                           input int expect_carrier_wanted);
    longint timing_sum;
    longint carrier_sum;
    longint timing_mean;
    longint carrier_mean;
    longint margin;
    bit     expect_timing;
    bit     expect_carrier;

    timing_threshold = new_timing_threshold;
    carrier_threshold = new_carrier_threshold;
    timing_sum = 0;
    carrier_sum = 0;
    hold_timing = 1'b1;
    hold_carrier = 1'b1;
    for (int k = 0; k < 256; k++) begin
      timing_sum += error_values[k];
      carrier_sum += magnitude(on_values[k]) - magnitude(off_values[k]);

      next_cycle();
      drot_valid = 1'b1;
      drot_ontime = 1'b1;
      drot_i = 12'(drot_rail ? off_values[k] : on_values[k]);
      drot_q = 12'(drot_rail ? on_values[k] : off_values[k]);
      next_cycle();
      if (k == 255)
        hold_carrier = 1'b0;
      drot_valid = 1'b0;
      ontime_count++;
      next_cycle();
      drot_valid = 1'b1;
      drot_ontime = 1'b0;
      timing_error_valid = 1'b1;
      timing_error = 16'(error_values[k]);
      next_cycle();
      if (k == 255)
        hold_timing = 1'b0;
      drot_valid = 1'b0;
      timing_error_valid = 1'b0;
      drot_rail = ~drot_rail;
    end

    // the plan's statistic: arithmetic shifts, timing threshold unsigned,
    // carrier threshold signed
    timing_mean = timing_sum >>> 8;
    carrier_mean = carrier_sum >>> 8;
    margin = 2 * carrier_mean - 4 * magnitude(timing_mean);
    expect_timing = margin > longint'(new_timing_threshold);
    expect_carrier = carrier_mean > longint'($signed(new_carrier_threshold));

    repeat (UPDATE_CYCLES - 1) next_cycle();
    $display("%s: g %0d c %0d margin %0d, thresholds %0d %0d, flags %b%b, expected %b%b", label, timing_mean,
             carrier_mean, margin, new_timing_threshold, new_carrier_threshold, timing_lock, carrier_lock,
             expect_timing, expect_carrier);
    if (longint'(dut.timing_total) != timing_sum || longint'(dut.carrier_total) != carrier_sum) begin
      $display("ERROR %s: block sums %0d and %0d, reference %0d and %0d", label, dut.timing_total, dut.carrier_total,
               timing_sum, carrier_sum);
      errors++;
    end
    if (timing_lock !== expect_timing) begin
      $display("ERROR %s: timing_lock %b %0d cycles after the block, reference %b", label, timing_lock, UPDATE_CYCLES,
               expect_timing);
      errors++;
    end
    if (carrier_lock !== expect_carrier) begin
      $display("ERROR %s: carrier_lock %b %0d cycles after the block, reference %b", label, carrier_lock,
               UPDATE_CYCLES, expect_carrier);
      errors++;
    end
    if ((expect_timing_wanted >= 0 && expect_timing != expect_timing_wanted)
        || (expect_carrier_wanted >= 0 && expect_carrier != expect_carrier_wanted)) begin
      $display("ERROR %s: stimulus does not reach its intended flags", label);
      errors++;
    end
    held_timing = timing_lock;
    held_carrier = carrier_lock;
  endtask

  initial begin
    logic [15:0] timing_reset;
    logic [15:0] carrier_reset;
    broken = $test$plusargs("break");
    timing_reset = TIMING_LOCK_THRESHOLD_RESET;
    carrier_reset = CARRIER_LOCK_THRESHOLD_RESET;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // random blocks at the reset thresholds
    make_block(LOCKED, 0, 0, 0);
    run_block("locked", timing_reset, carrier_reset, 1, 1);
    make_block(UNLOCKED, 0, 0, 0);
    run_block("unlocked", timing_reset, carrier_reset, 0, 0);
    make_block(LOCKED, 0, 0, 0);
    run_block("locked", timing_reset, carrier_reset, 1, 1);

    // an open eye with a mean Gardner error of either sign clears the timing flag only
    make_block(BIASED, 0, 0, 400);
    run_block("open eye, g +400", timing_reset, carrier_reset, 0, 1);
    make_block(LOCKED, 0, 0, 0);
    run_block("locked", timing_reset, carrier_reset, 1, 1);
    make_block(BIASED, 0, 0, -400);
    run_block("open eye, g -400", timing_reset, carrier_reset, 0, 1);

    // ends of the error range: g of -2^15 and 2^15 - 1
    make_block(CONSTANT, 2047, 0, -32768);
    run_block("errors -32768", 16'd0, carrier_reset, 0, 1);
    make_block(CONSTANT, 1000, 0, 0);
    run_block("no error", 16'd0, carrier_reset, 1, 1);
    make_block(CONSTANT, 2047, 0, 32767);
    run_block("errors 32767", 16'd0, carrier_reset, 0, 1);

    // A sum of -1 gives g = -1, not 0, so the margin is 2c - 4. Two blocks
    // with c = 1000 tell the two apart at thresholds of 1996 and 1995.
    make_block(CONSTANT, 1000, 0, 0);
    error_values[100] = -1;
    run_block("sum -1, threshold 1996", 16'd1996, carrier_reset, 0, 1);
    run_block("sum -1, threshold 1995", 16'd1995, carrier_reset, 1, 1);

    // the margin must exceed the threshold
    make_block(CONSTANT, 1000, 0, 0);
    run_block("margin equal to the threshold", 16'd2000, 16'd1000, 0, 0);
    make_block(CONSTANT, -2048, 0, 0);
    run_block("largest margin", 16'd4095, 16'd2047, 1, 1);
    make_block(CONSTANT, 0, -2048, 0);
    run_block("smallest margin", 16'd0, 16'd0, 0, 0);

    // timing threshold unsigned: 0x8000 and above are never reached;
    // carrier threshold signed: 0x8000 and 0xFFFF are negative
    make_block(CONSTANT, -2048, 0, 0);
    run_block("thresholds 0x8000", 16'h8000, 16'h8000, 0, 1);
    run_block("thresholds 0x0000", 16'h0000, 16'h0000, 1, 1);
    run_block("thresholds 0xFFFF", 16'hFFFF, 16'hFFFF, 0, 1);
    make_block(CONSTANT, 0, -2048, 0);
    run_block("carrier threshold -2049", 16'h0000, 16'hF7FF, 0, 1);
    run_block("carrier threshold -2048", 16'h0000, 16'hF800, 0, 0);

    // back to random blocks at the reset thresholds
    for (int block = 0; block < 4; block++) begin
      make_block(block % 2 ? UNLOCKED : LOCKED, 0, 0, 0);
      run_block(block % 2 ? "unlocked" : "locked", timing_reset, carrier_reset, block % 2 ? 0 : 1, block % 2 ? 0 : 1);
    end

    // reset clears both flags
    hold_timing = 1'b0;
    hold_carrier = 1'b0;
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
