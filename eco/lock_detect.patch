--- a/rtl/lock_detect.sv
+++ b/rtl/lock_detect.sv
@@ -1,7 +1,10 @@
 // Timing and carrier lock detectors. Over blocks of 256 on-time samples we
-// sum the magnitude of the Gardner error, and the magnitude of the sample's
-// own rail less that of the other rail. At the end of each block the means
-// are compared with the thresholds and the two lock flags are updated.
+// sum the signed Gardner error, and the magnitude of the sample's own rail
+// less that of the other rail (the eye opening). At the end of each block the
+// carrier flag compares the mean eye opening with its threshold, and the
+// timing flag compares twice the mean eye opening less four times the
+// magnitude of the mean Gardner error with its threshold: a sampling phase
+// off the eye centre either closes the eye or leaves a mean Gardner error.
 module lock_detect (
   input  logic               clk,
   input  logic               rst_n,
@@ -18,15 +21,19 @@
   output logic               carrier_lock
 );
 
-  // timing path
-  logic [15:0] error_magnitude;
-  logic        error_valid;
-  logic [7:0]  error_count;
-  logic        error_last;
-  logic [23:0] timing_sum;
-  logic [23:0] timing_total;
-  logic [24:0] timing_next;
-  logic        timing_done;
+  // timing path; error_magnitude keeps its earlier register name but holds
+  // the signed Gardner error
+  logic signed [15:0] error_magnitude;
+  logic               error_valid;
+  logic [7:0]         error_count;
+  logic               error_last;
+  logic signed [23:0] timing_sum;
+  logic signed [23:0] timing_total;
+  logic signed [23:0] timing_next;
+  logic               timing_done;
+  logic signed [15:0] timing_mean;
+  logic [15:0]        timing_offset;
+  logic signed [19:0] timing_margin;
 
   // carrier path
   logic signed [11:0] rail_on;
@@ -54,7 +61,7 @@
       magnitude_off <= '0;
       sample_valid <= 1'b0;
     end else begin
-      error_magnitude <= timing_error[15] ? 16'(-timing_error) : 16'(timing_error);
+      error_magnitude <= timing_error;
       error_valid <= timing_error_valid;
       magnitude_on <= rail_on[11] ? 12'(-rail_on) : 12'(rail_on);
       magnitude_off <= rail_off[11] ? 12'(-rail_off) : 12'(rail_off);
@@ -63,7 +70,8 @@
   end
 
   // timing accumulation
-  assign timing_next = 25'(timing_sum) + 25'(error_magnitude);
+  // 256 errors of at most 2^14 in magnitude: the sum fits 24 bits
+  assign timing_next = timing_sum + 24'(error_magnitude);
   assign error_last = (error_count == 8'd255);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -76,9 +84,9 @@
       timing_done <= error_valid & error_last;
       if (error_valid) begin
         error_count <= error_count + 8'd1;
-        timing_sum <= error_last ? 24'd0 : timing_next[23:0];
+        timing_sum <= error_last ? 24'sd0 : timing_next;
         if (error_last) begin
-          timing_total <= timing_next[23:0];
+          timing_total <= timing_next;
         end
       end
     end
@@ -108,6 +116,13 @@
 
   assign carrier_mean = 16'($signed(carrier_total[20:8]));
 
+  // The carrier block of the same on-time samples ends before the timing
+  // block (its samples are counted two cycles earlier), so carrier_total
+  // holds it when timing_done is set.
+  assign timing_mean = timing_total[23:8];
+  assign timing_offset = timing_mean[15] ? 16'(-timing_mean) : 16'(timing_mean);
+  assign timing_margin = 20'(carrier_mean) * 20'sd2 - 20'($signed({1'b0, timing_offset})) * 20'sd4;
+
   // Both flags are read on the AXI clock, so they are cleared through their
   // data input.
   always_ff @(posedge clk) begin
@@ -116,7 +131,7 @@
       carrier_lock <= 1'b0;
     end else begin
       if (timing_done) begin
-        timing_lock <= (timing_total[23:8] < timing_threshold);
+        timing_lock <= (timing_margin > 20'($signed({1'b0, timing_threshold})));
       end
       if (carrier_done) begin
         carrier_lock <= (carrier_mean > $signed(carrier_threshold));
--- a/tb/soqpsk_demod_tb.sv
+++ b/tb/soqpsk_demod_tb.sv
@@ -1062,7 +1062,7 @@
       realtime fall_time;
       realtime rise_time;
       name = flag == 0 ? "TIMING_LOCK" : "CARRIER_LOCK";
-      write_reg(REG_LOCK_CONFIG, flag == 0 ? {CARRIER_LOCK_THRESHOLD_RESET, 16'h0000}
+      write_reg(REG_LOCK_CONFIG, flag == 0 ? {CARRIER_LOCK_THRESHOLD_RESET, 16'hFFFF}
                                            : {16'h7FFF, TIMING_LOCK_THRESHOLD_RESET});
       fall_time = $realtime;
       while ((flag == 0 ? fs_timing_lock : fs_carrier_lock) === 1'b1 && $realtime - fall_time < 3.0 * block_time)
@@ -1096,6 +1096,124 @@
     expect_flag_clear(OUTPUT_OVERFLOW, "OUTPUT_OVERFLOW");
   endtask
 
+  // judged blocks of a lock case: read point and expected flags (-1 not judged)
+  localparam int MAX_LOCK_BLOCKS = 256;
+  localparam int MIN_LOCK_BLOCKS = 16;
+
+  int lock_block_count = 0;
+  int lock_block [MAX_LOCK_BLOCKS];
+  int lock_read_sample [MAX_LOCK_BLOCKS];
+  int lock_expect_timing [MAX_LOCK_BLOCKS];
+  int lock_expect_carrier [MAX_LOCK_BLOCKS];
+
+  task automatic load_lock_blocks(input string name);
+    int    handle;
+    string line;
+    string path;
+    string carrier;
+    int    block;
+    int    sample;
+    int    timing;
+
+    lock_block_count = 0;
+    path = {"tests/cases/", name, ".blocks"};
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail({"cannot open ", path});
+      return;
+    end
+    while (!$feof(handle)) begin
+      line = "";
+      void'($fgets(line, handle));
+      if (line.len() < 2 || line.substr(0, 0) == "#" || line.substr(0, 1) == "//")
+        continue;
+      carrier = "";
+      if ($sscanf(line, "%d %d %d %s", block, sample, timing, carrier) != 4 || timing < 0 || timing > 1
+          || !(carrier == "0" || carrier == "1" || carrier == "-") || sample >= sample_total
+          || (lock_block_count > 0 && sample <= lock_read_sample[lock_block_count - 1])
+          || lock_block_count == MAX_LOCK_BLOCKS) begin
+        fail($sformatf("%s: unreadable line: %s", path, line));
+        continue;
+      end
+      lock_block[lock_block_count] = block;
+      lock_read_sample[lock_block_count] = sample;
+      lock_expect_timing[lock_block_count] = timing;
+      lock_expect_carrier[lock_block_count] = carrier == "-" ? -1 : carrier.atoi();
+      lock_block_count++;
+    end
+    $fclose(handle);
+    if (lock_block_count < MIN_LOCK_BLOCKS)
+      fail($sformatf("%s: %0d judged blocks, %0d needed", path, lock_block_count, MIN_LOCK_BLOCKS));
+  endtask
+
+  // Lock requirement on one case: the ports are read at each judged block's
+  // read point, and a flag that differs from the block's class is a miss. At
+  // most 1% of the judged blocks may miss, so none below 100 blocks.
+  task automatic test_lock(input string name);
+    logic [31:0] gain;
+    logic [31:0] thresholds;
+    int timing_misses;
+    int timing_set;
+    int carrier_judged;
+    int carrier_misses;
+    int allowed;
+    string lock_class;
+
+    load_case(name);
+    load_lock_blocks(name);
+    reset_all();
+    thresholds = {CARRIER_LOCK_THRESHOLD_RESET, TIMING_LOCK_THRESHOLD_RESET};
+    expect_reg(REG_LOCK_CONFIG, thresholds, "LOCK_CONFIG at reset");
+    if (info_int("lock_config", 0) != thresholds)
+      fail($sformatf("case %s is classed at LOCK_CONFIG %08x, the reset value is %08x", name,
+                     info_int("lock_config", 0), thresholds));
+    program_case();
+    if (!info.exists("timing_gain"))
+      fail($sformatf("case %s gives no timing_gain", name));
+    gain = info_int("timing_gain", 0);
+    write_reg(REG_TIMING_GAIN, gain);
+    expect_reg(REG_TIMING_GAIN, gain & 32'h0000_1F1F, "TIMING_GAIN");
+    ready_mode = READY_ALWAYS;
+    start_stream();
+
+    timing_misses = 0;
+    timing_set = 0;
+    carrier_judged = 0;
+    carrier_misses = 0;
+    for (int k = 0; k < lock_block_count; k++) begin
+      while (adc_index <= lock_read_sample[k] && adc_streaming)
+        @(posedge adc_dclk);
+      if (fs_timing_lock === 1'b1)
+        timing_set++;
+      if (fs_timing_lock !== 1'(lock_expect_timing[k])) begin
+        timing_misses++;
+        note($sformatf("%s: block %0d, sample %0d: fs_timing_lock %b, expected %0d", name, lock_block[k],
+                       lock_read_sample[k], fs_timing_lock, lock_expect_timing[k]));
+      end
+      if (lock_expect_carrier[k] >= 0) begin
+        carrier_judged++;
+        if (fs_carrier_lock !== 1'(lock_expect_carrier[k])) begin
+          carrier_misses++;
+          note($sformatf("%s: block %0d, sample %0d: fs_carrier_lock %b, expected %0d", name, lock_block[k],
+                         lock_read_sample[k], fs_carrier_lock, lock_expect_carrier[k]));
+        end
+      end
+    end
+
+    allowed = lock_block_count / 100;
+    lock_class = info.exists("lock_class") ? info["lock_class"] : "?";
+    $display("LOCK %s: %s blocks, fs_timing_lock set in %0d of %0d, %0d misses (%0d allowed); %s",
+             name, lock_class, timing_set, lock_block_count, timing_misses, allowed,
+             $sformatf("fs_carrier_lock %0d misses in %0d", carrier_misses, carrier_judged));
+    if (lock_class != "locked" && lock_class != "unlocked")
+      fail($sformatf("case %s has no lock_class", name));
+    if (timing_misses > allowed)
+      fail($sformatf("%s: fs_timing_lock missed in %0d of %0d %s blocks, at most %0d allowed", name, timing_misses,
+                     lock_block_count, lock_class, allowed));
+    if (carrier_misses > carrier_judged / 100)
+      fail($sformatf("%s: fs_carrier_lock missed in %0d of %0d locked blocks", name, carrier_misses, carrier_judged));
+  endtask
+
   task automatic test_mmse();
     int check_bit;
     logic [31:0] value;
@@ -2259,26 +2377,28 @@
     write_reg(REG_STATUS, 32'h1 << CAPTURE_DONE);
 
     check_derotator();
-    check_timing_sum();
+    check_timing_margin();
   endtask
 
   // Full-scale square wave on both rails, four converter samples per level,
-  // at 2.0 samples per bit: the model gives Gardner block means of 2,141 to
-  // 2,580, so the block sums pass 2^19. The timing lock flag must then stay
-  // low with a threshold of 2,048 and come up with 4,096. Some phases of the
-  // wave against the core reset let the loop settle where the error is near
-  // zero, so the wave starts at the release and is moved on by one sample
-  // until the sums are large.
-  task automatic check_timing_sum();
+  // at 2.0 samples per bit. Where the loop settles on the wave's edges the
+  // model gives an eye opening of about 720 and a mean Gardner error near
+  // zero, a timing margin of about 1,430 (about 50 where it settles between
+  // them). The timing flag must then be up with a threshold of 1,024, and
+  // fall with 2,048 and with 0x8000, which a signed compare would take as
+  // negative. The wave starts at the core reset release and is moved on by
+  // one sample until the flag holds.
+  task automatic check_timing_margin();
     realtime block_time;
     bit reached;
+    logic [15:0] high_thresholds [2] = '{16'd2048, 16'h8000};
     block_time = 256 * 2 * 16.667;
     adc_streaming = 1'b0;
     adc_period = 16.667;
     adc_square = 1'b1;
     write_reg(REG_TIMING_STEP, 32'h007F_FC00);
     write_reg(REG_TIMING_STEP_INV, 32'h0000_4000);
-    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd2048});
+    write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd1024});
     reached = 1'b0;
     for (int phase = 0; phase < 8 && !reached; phase++) begin
       square_offset = phase;
@@ -2288,32 +2408,36 @@
       reached = 1'b1;
       repeat (int'(3.0 * block_time / core_period)) begin
         @(posedge core_clk);
-        if (fs_timing_lock !== 1'b0)
+        if (fs_timing_lock !== 1'b1)
           reached = 1'b0;
       end
       if (reached)
-        note($sformatf("square wave at phase %0d: timing lock stays low with a threshold of 2048", phase));
+        note($sformatf("square wave at phase %0d: timing lock holds with a threshold of 1024", phase));
       else
-        note($sformatf("square wave at phase %0d: timing lock came up with a threshold of 2048", phase));
+        note($sformatf("square wave at phase %0d: timing lock not held with a threshold of 1024", phase));
     end
     if (!reached) begin
-      fail("square wave: no phase kept the Gardner block mean at 2048 or more");
+      fail("square wave: no phase held the timing lock with a threshold of 1024");
     end else begin
-      realtime start;
-      write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd4096});
-      start = $realtime;
-      while (fs_timing_lock !== 1'b1 && $realtime - start < 2.5 * block_time)
-        @(posedge core_clk);
-      if (fs_timing_lock !== 1'b1)
-        fail("square wave: timing lock stayed low with a threshold of 4096, above every block mean");
-      else
-        repeat (int'(4.0 * block_time / core_period)) begin
+      foreach (high_thresholds[k]) begin
+        realtime start;
+        write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, high_thresholds[k]});
+        start = $realtime;
+        while (fs_timing_lock !== 1'b0 && $realtime - start < 2.5 * block_time)
+          @(posedge core_clk);
+        if (fs_timing_lock !== 1'b0) begin
+          fail($sformatf("square wave: timing lock stayed up with a threshold of %0d", high_thresholds[k]));
+          continue;
+        end
+        repeat (int'(3.0 * block_time / core_period)) begin
           @(posedge core_clk);
-          if (fs_timing_lock !== 1'b1) begin
-            fail("square wave: timing lock fell with a threshold of 4096, above every block mean");
+          if (fs_timing_lock !== 1'b0) begin
+            fail($sformatf("square wave: timing lock came back with a threshold of %0d", high_thresholds[k]));
             break;
           end
         end
+        write_reg(REG_LOCK_CONFIG, {CARRIER_LOCK_THRESHOLD_RESET, 16'd1024});
+      end
     end
     adc_square = 1'b0;
     adc_period = info_int("adc_period_ps", 15625) / 1000.0;
@@ -2441,7 +2565,9 @@
     note($sformatf("test %s, core_clk %0.3f ns, seed %0d", test_name, core_period, seed));
     case (test_name)
       "workload", "sps4", "sps2", "adc_reset", "core_reset", "axi_reset", "mmse", "capture",
-      "backpressure", "fifo_overflow", "axi", "clean_long": ;
+      "backpressure", "fifo_overflow", "axi", "clean_long", "resets", "lock", "lock_locked_8db",
+      "lock_locked_10db", "lock_locked_noiseless", "lock_locked_workload_8db", "lock_held_8db",
+      "lock_held_noiseless", "lock_slip_8db", "lock_slip_10db": ;
       default: begin
         fail({"unknown test ", test_name});
         finish_run();
@@ -2482,6 +2608,18 @@
     end
   end
 
+  // The three reset tests share one sign-off run, because sign-off allows
+  // twelve runs.
+  initial begin : run_resets
+    #0.001;
+    if (test_name == "resets") begin
+      test_adc_reset();
+      test_core_reset();
+      test_axi_reset();
+      finish_run();
+    end
+  end
+
   initial begin : run_core_reset
     #0.001;
     if (test_name == "core_reset") begin
@@ -2547,5 +2685,22 @@
       finish_run();
     end
   end
+
+  // every lock case has a test of its own name, and the run named lock takes
+  // them all
+  initial begin : run_lock
+    string lock_cases[$] = '{"lock_locked_8db", "lock_locked_10db", "lock_locked_noiseless",
+                             "lock_locked_workload_8db", "lock_held_8db", "lock_held_noiseless",
+                             "lock_slip_8db", "lock_slip_10db"};
+    #0.001;
+    if (test_name == "lock") begin
+      foreach (lock_cases[k])
+        test_lock(lock_cases[k]);
+      finish_run();
+    end else if (test_name.len() > 5 && test_name.substr(0, 4) == "lock_") begin
+      test_lock(test_name);
+      finish_run();
+    end
+  end
 
 endmodule
--- a/tests/unit/lock_detect/tb_lock_detect.sv
+++ b/tests/unit/lock_detect/tb_lock_detect.sv
@@ -1,9 +1,9 @@
-// lock_detect unit test: locked and unlocked blocks against a reference sum
+// lock_detect unit test: block sums, lock flags and their update against a reference
 `timescale 1ns/1ps
 module tb_lock_detect;
   import soqpsk_pkg::*;
 
-  localparam int BLOCKS = 8;
+  localparam int UPDATE_CYCLES = 6;
 
   logic               clk = 1'b0;
   logic               rst_n = 1'b0;
@@ -15,6 +15,8 @@
   logic               dut_rail;
   logic signed [15:0] timing_error = '0;
   logic               timing_error_valid = 1'b0;
+  logic [15:0]        timing_threshold = TIMING_LOCK_THRESHOLD_RESET;
+  logic [15:0]        carrier_threshold = CARRIER_LOCK_THRESHOLD_RESET;
   logic               timing_lock;
   logic               carrier_lock;
 
@@ -31,8 +33,8 @@
     .drot_rail          (dut_rail),
     .timing_error       (timing_error),
     .timing_error_valid (timing_error_valid),
-    .timing_threshold   (TIMING_LOCK_THRESHOLD_RESET),
-    .carrier_threshold  (CARRIER_LOCK_THRESHOLD_RESET),
+    .timing_threshold   (timing_threshold),
+    .carrier_threshold  (carrier_threshold),
     .timing_lock        (timing_lock),
     .carrier_lock       (carrier_lock)
   );
@@ -43,81 +45,215 @@
 
   always #3.635 clk = ~clk;
 
-  function automatic int magnitude(input int value);
+  function automatic longint magnitude(input longint value);
     return value < 0 ? -value : value;
   endfunction
 
-  initial begin
+  // Flags must hold the previous block's values until the block's last
+  // on-time sample (carrier) or last Gardner error (timing) has been taken.
+  bit hold_timing = 1'b0;
+  bit hold_carrier = 1'b0;
+  bit held_timing = 1'b0;
+  bit held_carrier = 1'b0;
+
+  task automatic next_cycle();
+    @(negedge clk);
+    if (hold_timing && timing_lock !== held_timing) begin
+      $display("ERROR timing_lock changed to %b before the block's last Gardner error", timing_lock);
+      errors++;
+      hold_timing = 1'b0;
+    end
+    if (hold_carrier && carrier_lock !== held_carrier) begin
+      $display("ERROR carrier_lock changed to %b before the block's last on-time sample", carrier_lock);
+      errors++;
+      hold_carrier = 1'b0;
+    end
+  endtask
+
+  // block stimulus
+  int on_values [256];
+  int off_values [256];
+  int error_values [256];
+
+  typedef enum {LOCKED, UNLOCKED, BIASED, CONSTANT} block_kind_t;
+
+  task automatic make_block(input block_kind_t kind, input int on_level, input int off_level, input int error_level);
+    for (int k = 0; k < 256; k++) begin
+      case (kind)
+        LOCKED: begin
+          on_values[k] = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
+          off_values[k] = $urandom_range(200, 0) - 100;
+          error_values[k] = $urandom_range(300, 0) - 150;
+        end
+        UNLOCKED: begin
+          on_values[k] = $urandom_range(2047, 0) - 1024;
+          off_values[k] = $urandom_range(2047, 0) - 1024;
+          error_values[k] = $urandom_range(4000, 0) - 2000;
+        end
+        BIASED: begin
+          on_values[k] = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
+          off_values[k] = $urandom_range(200, 0) - 100;
+          error_values[k] = error_level + $urandom_range(600, 0) - 300;
+        end
+        default: begin
+          on_values[k] = on_level;
+          off_values[k] = off_level;
+          error_values[k] = error_level;
+        end
+      endcase
+    end
+  endtask
+
+  // One block against the reference: 256 on-time samples, each with its
+  // Gardner error two cycles later and a mid sample between them.
+  task automatic run_block(input string label, input logic [15:0] new_timing_threshold,
+                           input logic [15:0] new_carrier_threshold, input int expect_timing_wanted,
+                           input int expect_carrier_wanted);
     longint timing_sum;
     longint carrier_sum;
+    longint timing_mean;
+    longint carrier_mean;
+    longint margin;
     bit     expect_timing;
     bit     expect_carrier;
-    int     on_value;
-    int     off_value;
-    int     error_value;
-    bit     locked;
+
+    timing_threshold = new_timing_threshold;
+    carrier_threshold = new_carrier_threshold;
+    timing_sum = 0;
+    carrier_sum = 0;
+    hold_timing = 1'b1;
+    hold_carrier = 1'b1;
+    for (int k = 0; k < 256; k++) begin
+      timing_sum += error_values[k];
+      carrier_sum += magnitude(on_values[k]) - magnitude(off_values[k]);
+
+      next_cycle();
+      drot_valid = 1'b1;
+      drot_ontime = 1'b1;
+      drot_i = 12'(drot_rail ? off_values[k] : on_values[k]);
+      drot_q = 12'(drot_rail ? on_values[k] : off_values[k]);
+      next_cycle();
+      if (k == 255)
+        hold_carrier = 1'b0;
+      drot_valid = 1'b0;
+      ontime_count++;
+      next_cycle();
+      drot_valid = 1'b1;
+      drot_ontime = 1'b0;
+      timing_error_valid = 1'b1;
+      timing_error = 16'(error_values[k]);
+      next_cycle();
+      if (k == 255)
+        hold_timing = 1'b0;
+      drot_valid = 1'b0;
+      timing_error_valid = 1'b0;
+      drot_rail = ~drot_rail;
+    end
+
+    // the plan's statistic: arithmetic shifts, timing threshold unsigned,
+    // carrier threshold signed
+    timing_mean = timing_sum >>> 8;
+    carrier_mean = carrier_sum >>> 8;
+    margin = 2 * carrier_mean - 4 * magnitude(timing_mean);
+    expect_timing = margin > longint'(new_timing_threshold);
+    expect_carrier = carrier_mean > longint'($signed(new_carrier_threshold));
+
+    repeat (UPDATE_CYCLES - 1) next_cycle();
+    $display("%s: g %0d c %0d margin %0d, thresholds %0d %0d, flags %b%b, expected %b%b", label, timing_mean,
+             carrier_mean, margin, new_timing_threshold, new_carrier_threshold, timing_lock, carrier_lock,
+             expect_timing, expect_carrier);
+    if (longint'(dut.timing_total) != timing_sum || longint'(dut.carrier_total) != carrier_sum) begin
+      $display("ERROR %s: block sums %0d and %0d, reference %0d and %0d", label, dut.timing_total, dut.carrier_total,
+               timing_sum, carrier_sum);
+      errors++;
+    end
+    if (timing_lock !== expect_timing) begin
+      $display("ERROR %s: timing_lock %b %0d cycles after the block, reference %b", label, timing_lock, UPDATE_CYCLES,
+               expect_timing);
+      errors++;
+    end
+    if (carrier_lock !== expect_carrier) begin
+      $display("ERROR %s: carrier_lock %b %0d cycles after the block, reference %b", label, carrier_lock,
+               UPDATE_CYCLES, expect_carrier);
+      errors++;
+    end
+    if ((expect_timing_wanted >= 0 && expect_timing != expect_timing_wanted)
+        || (expect_carrier_wanted >= 0 && expect_carrier != expect_carrier_wanted)) begin
+      $display("ERROR %s: stimulus does not reach its intended flags", label);
+      errors++;
+    end
+    held_timing = timing_lock;
+    held_carrier = carrier_lock;
+  endtask
+
+  initial begin
+    logic [15:0] timing_reset;
+    logic [15:0] carrier_reset;
     broken = $test$plusargs("break");
+    timing_reset = TIMING_LOCK_THRESHOLD_RESET;
+    carrier_reset = CARRIER_LOCK_THRESHOLD_RESET;
     repeat (5) @(posedge clk);
     rst_n = 1'b1;
     repeat (3) @(posedge clk);
 
-    for (int block = 0; block < BLOCKS; block++) begin
-      // blocks 0 to 2 and 6 look locked, the others do not
-      locked = (block < 3 || block == 6);
-      timing_sum = 0;
-      carrier_sum = 0;
-      for (int k = 0; k < 256; k++) begin
-        if (locked) begin
-          on_value = $urandom_range(750, 500) * ($urandom_range(1, 0) ? 1 : -1);
-          off_value = $urandom_range(200, 0) - 100;
-          error_value = $urandom_range(300, 0) - 150;
-        end else begin
-          on_value = $urandom_range(2047, 0) - 1024;
-          off_value = $urandom_range(2047, 0) - 1024;
-          error_value = $urandom_range(4000, 0) - 2000;
-        end
-        timing_sum += magnitude(error_value);
-        carrier_sum += magnitude(on_value) - magnitude(off_value);
-
-        // on-time sample, its Gardner error two cycles later, then a mid sample
-        @(negedge clk);
-        drot_valid = 1'b1;
-        drot_ontime = 1'b1;
-        drot_i = 12'(drot_rail ? off_value : on_value);
-        drot_q = 12'(drot_rail ? on_value : off_value);
-        @(negedge clk);
-        drot_valid = 1'b0;
-        ontime_count++;
-        @(negedge clk);
-        drot_valid = 1'b1;
-        drot_ontime = 1'b0;
-        timing_error_valid = 1'b1;
-        timing_error = 16'(error_value);
-        @(negedge clk);
-        drot_valid = 1'b0;
-        timing_error_valid = 1'b0;
-        drot_rail = ~drot_rail;
-      end
-      expect_timing = ((timing_sum >>> 8) < longint'(TIMING_LOCK_THRESHOLD_RESET));
-      expect_carrier = ((carrier_sum >>> 8) > longint'(CARRIER_LOCK_THRESHOLD_RESET));
-      repeat (6) @(posedge clk);
-      $display("block %0d: timing %0d carrier %0d, flags %b%b, expected %b%b", block, timing_sum >>> 8, carrier_sum >>> 8,
-               timing_lock, carrier_lock, expect_timing, expect_carrier);
-      if (longint'(dut.timing_total) != timing_sum || longint'(dut.carrier_total) != carrier_sum) begin
-        $display("ERROR block sums %0d and %0d, reference %0d and %0d", dut.timing_total, dut.carrier_total, timing_sum, carrier_sum);
-        errors++;
-      end
-      if (timing_lock != expect_timing || carrier_lock != expect_carrier) begin
-        $display("ERROR lock flags differ from the reference");
-        errors++;
-      end
-      if (expect_timing != locked || expect_carrier != locked) begin
-        $display("ERROR stimulus of block %0d does not reach its intended state", block);
-        errors++;
-      end
+    // random blocks at the reset thresholds
+    make_block(LOCKED, 0, 0, 0);
+    run_block("locked", timing_reset, carrier_reset, 1, 1);
+    make_block(UNLOCKED, 0, 0, 0);
+    run_block("unlocked", timing_reset, carrier_reset, 0, 0);
+    make_block(LOCKED, 0, 0, 0);
+    run_block("locked", timing_reset, carrier_reset, 1, 1);
+
+    // an open eye with a mean Gardner error of either sign clears the timing flag only
+    make_block(BIASED, 0, 0, 400);
+    run_block("open eye, g +400", timing_reset, carrier_reset, 0, 1);
+    make_block(LOCKED, 0, 0, 0);
+    run_block("locked", timing_reset, carrier_reset, 1, 1);
+    make_block(BIASED, 0, 0, -400);
+    run_block("open eye, g -400", timing_reset, carrier_reset, 0, 1);
+
+    // ends of the error range: g of -2^15 and 2^15 - 1
+    make_block(CONSTANT, 2047, 0, -32768);
+    run_block("errors -32768", 16'd0, carrier_reset, 0, 1);
+    make_block(CONSTANT, 1000, 0, 0);
+    run_block("no error", 16'd0, carrier_reset, 1, 1);
+    make_block(CONSTANT, 2047, 0, 32767);
+    run_block("errors 32767", 16'd0, carrier_reset, 0, 1);
+
+    // A sum of -1 gives g = -1, not 0, so the margin is 2c - 4. Two blocks
+    // with c = 1000 tell the two apart at thresholds of 1996 and 1995.
+    make_block(CONSTANT, 1000, 0, 0);
+    error_values[100] = -1;
+    run_block("sum -1, threshold 1996", 16'd1996, carrier_reset, 0, 1);
+    run_block("sum -1, threshold 1995", 16'd1995, carrier_reset, 1, 1);
+
+    // the margin must exceed the threshold
+    make_block(CONSTANT, 1000, 0, 0);
+    run_block("margin equal to the threshold", 16'd2000, 16'd1000, 0, 0);
+    make_block(CONSTANT, -2048, 0, 0);
+    run_block("largest margin", 16'd4095, 16'd2047, 1, 1);
+    make_block(CONSTANT, 0, -2048, 0);
+    run_block("smallest margin", 16'd0, 16'd0, 0, 0);
+
+    // timing threshold unsigned: 0x8000 and above are never reached;
+    // carrier threshold signed: 0x8000 and 0xFFFF are negative
+    make_block(CONSTANT, -2048, 0, 0);
+    run_block("thresholds 0x8000", 16'h8000, 16'h8000, 0, 1);
+    run_block("thresholds 0x0000", 16'h0000, 16'h0000, 1, 1);
+    run_block("thresholds 0xFFFF", 16'hFFFF, 16'hFFFF, 0, 1);
+    make_block(CONSTANT, 0, -2048, 0);
+    run_block("carrier threshold -2049", 16'h0000, 16'hF7FF, 0, 1);
+    run_block("carrier threshold -2048", 16'h0000, 16'hF800, 0, 0);
+
+    // back to random blocks at the reset thresholds
+    for (int block = 0; block < 4; block++) begin
+      make_block(block % 2 ? UNLOCKED : LOCKED, 0, 0, 0);
+      run_block(block % 2 ? "unlocked" : "locked", timing_reset, carrier_reset, block % 2 ? 0 : 1, block % 2 ? 0 : 1);
     end
 
     // reset clears both flags
+    hold_timing = 1'b0;
+    hold_carrier = 1'b0;
     rst_n = 1'b0;
     @(posedge clk);
     #1;
--- a/design.json
+++ b/design.json
@@ -47,9 +47,9 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": null,
-    "plusargs": ["+test=workload", "+test=sps4", "+test=sps2", "+test=adc_reset", "+test=core_reset",
-                 "+test=axi_reset", "+test=mmse", "+test=capture", "+test=backpressure",
-                 "+test=fifo_overflow", "+test=axi", "+test=clean_long"]
+    "plusargs": ["+test=workload", "+test=sps4", "+test=sps2", "+test=resets", "+test=mmse",
+                 "+test=capture", "+test=backpressure", "+test=fifo_overflow", "+test=axi",
+                 "+test=clean_long", "+test=lock"]
   },
   "spec": "doc/plan.rst",
   "model": "model/rx.py",
