// Self-checking testbench of the equalizer against a sample-level reference
module tb_equalizer;

  parameter int EQ_TAPS = 8;
  localparam int CURSOR = 2 * (EQ_TAPS / 4);
  localparam int LATENCY = 5;

  logic               clk = 1'b0;
  // Reset starts high so that its first fall reaches the flops on gated clocks
  logic               rst_n = 1'b1;
  logic               drot_valid = 1'b0;
  logic signed [11:0] drot_i = '0;
  logic signed [11:0] drot_q = '0;
  logic               drot_ontime = 1'b0;
  logic               drot_rail = 1'b0;
  logic               eq_mode = 1'b0;
  logic               eq_freeze = 1'b1;
  logic [4:0]         mu_shift = 5'd0;
  logic [11:0]        cma_modulus = 12'd800;
  logic [EQ_TAPS*24-1:0] shadow_taps = '0;
  logic               tap_load = 1'b0;
  logic               eq_valid;
  logic signed [11:0] eq_i;
  logic signed [11:0] eq_q;
  logic               eq_ontime;
  logic               eq_rail;

  always #5 clk = !clk;

  equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .drot_valid  (drot_valid),
    .drot_i      (drot_i),
    .drot_q      (drot_q),
    .drot_ontime (drot_ontime),
    .drot_rail   (drot_rail),
    .eq_mode     (eq_mode),
    .eq_freeze   (eq_freeze),
    .mu_shift    (mu_shift),
    .cma_modulus (cma_modulus),
    .shadow_taps (shadow_taps),
    .tap_load    (tap_load),
    .eq_valid    (eq_valid),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .eq_ontime   (eq_ontime),
    .eq_rail     (eq_rail)
  );

  // Sample-level reference, written from the arithmetic of the plan
  typedef struct {
    int     due;
    longint real_part [EQ_TAPS];
    longint imag_part [EQ_TAPS];
  } update_t;

  typedef struct {
    int     i;
    int     q;
    bit     ontime;
    bit     rail;
    longint cycle;
    int     index;
  } expected_t;

  longint    ref_wr [EQ_TAPS];
  longint    ref_wi [EQ_TAPS];
  int        ref_xi [EQ_TAPS];
  int        ref_xq [EQ_TAPS];
  bit        ref_flag_ontime [$];
  bit        ref_flag_rail [$];
  update_t   ref_pending [$];
  bit        ref_last_mark;
  int        ref_n;
  expected_t expected [$];

  // A deliberately wrong update delay, to see the check fail
  int update_delay = 6;

  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint field(logic [EQ_TAPS*24-1:0] taps, int tap, bit imag);
    logic signed [11:0] value;
    value = imag ? taps[24*tap +: 12] : taps[24*tap + 12 +: 12];
    return longint'(value);
  endfunction

  function automatic void ref_unit();
    for (int j = 0; j < EQ_TAPS; j++) begin
      ref_wr[j] = (j == CURSOR) ? (longint'(1024) <<< 12) : 0;
      ref_wi[j] = 0;
    end
    ref_pending.delete();
    ref_last_mark = 0;
  endfunction

  function automatic void ref_load(logic [EQ_TAPS*24-1:0] taps);
    for (int j = 0; j < EQ_TAPS; j++) begin
      ref_wr[j] = field(taps, j, 0) <<< 12;
      ref_wi[j] = field(taps, j, 1) <<< 12;
    end
    ref_pending.delete();
    ref_last_mark = 0;
  endfunction

  function automatic void ref_reset(bit mmse, logic [EQ_TAPS*24-1:0] taps);
    for (int j = 0; j < EQ_TAPS; j++) begin
      ref_xi[j] = 0;
      ref_xq[j] = 0;
    end
    ref_flag_ontime.delete();
    ref_flag_rail.delete();
    for (int k = 0; k < CURSOR; k++) begin
      ref_flag_ontime.push_back(0);
      ref_flag_rail.push_back(0);
    end
    ref_n = 0;
    if (mmse) ref_load(taps);
    else ref_unit();
  endfunction

  function automatic void ref_step(int xi, int xq, bit ontime, bit rail, bit cma_active,
                                   int mu, int modulus, longint cycle);
    longint acc_real;
    longint acc_imag;
    longint y_i;
    longint y_q;
    longint d;
    longint e_i;
    longint e_q;
    bit     out_ontime;
    bit     out_rail;
    bit     mark;
    update_t update;
    expected_t entry;

    if (!cma_active) begin
      ref_pending.delete();
      ref_last_mark = 0;
    end
    while (ref_pending.size() > 0 && ref_pending[0].due <= ref_n) begin
      update = ref_pending.pop_front();
      for (int j = 0; j < EQ_TAPS; j++) begin
        ref_wr[j] = sat(ref_wr[j] - update.real_part[j], 24);
        if (j != CURSOR) ref_wi[j] = sat(ref_wi[j] - update.imag_part[j], 24);
      end
    end

    for (int j = EQ_TAPS - 1; j > 0; j--) begin
      ref_xi[j] = ref_xi[j-1];
      ref_xq[j] = ref_xq[j-1];
    end
    ref_xi[0] = xi;
    ref_xq[0] = xq;
    ref_flag_ontime.push_back(ontime);
    ref_flag_rail.push_back(rail);
    out_ontime = ref_flag_ontime.pop_front();
    out_rail = ref_flag_rail.pop_front();

    acc_real = 0;
    acc_imag = 0;
    for (int j = 0; j < EQ_TAPS; j++) begin
      longint wr = ref_wr[j] >>> 12;
      longint wi = ref_wi[j] >>> 12;
      acc_real += wr * ref_xi[j] - wi * ref_xq[j];
      acc_imag += wr * ref_xq[j] + wi * ref_xi[j];
    end
    y_i = sat(round_shift(acc_real, 10), 12);
    y_q = sat(round_shift(acc_imag, 10), 12);

    mark = out_ontime && cma_active && !ref_last_mark;
    ref_last_mark = mark;
    if (mark) begin
      d = sat((y_i * y_i + y_q * y_q - longint'(modulus) * modulus) >>> 12, 12);
      e_i = sat(round_shift(y_i * d, 11), 12);
      e_q = sat(round_shift(y_q * d, 11), 12);
      update.due = ref_n + update_delay;
      for (int j = 0; j < EQ_TAPS; j++) begin
        update.real_part[j] = (e_i * ref_xi[j] + e_q * ref_xq[j]) >>> mu;
        update.imag_part[j] = (e_q * ref_xi[j] - e_i * ref_xq[j]) >>> mu;
      end
      ref_pending.push_back(update);
    end

    entry.i = int'(y_i);
    entry.q = int'(y_q);
    entry.ontime = out_ontime;
    entry.rail = out_rail;
    entry.cycle = cycle;
    entry.index = ref_n;
    expected.push_back(entry);
    ref_n++;
  endfunction

  // stream state
  int ontime_phase;
  bit rail_state;

  // cycle bookkeeping
  longint cycle = 0;
  bit     previous_valid = 0;
  bit     load_waiting = 0;
  longint load_cycle = 0;
  bit     restart_waiting = 0;
  longint restart_cycle = 0;
  int     errors = 0;
  int     compared = 0;
  string  test_name = "reset";

  always @(posedge clk) cycle <= cycle + 1;

  // Drives one cycle. Inputs change at the falling edge and are taken at the
  // next rising edge, which is cycle number `cycle` + 1.
  task automatic drive(bit valid, int xi = 0, int xq = 0, bit ontime = 0, bit rail = 0,
                       bit load = 0);
    longint now;
    @(negedge clk);
    now = cycle + 1;
    if (load) begin
      load_waiting = 1;
      load_cycle = previous_valid ? now + 1 : now;
    end
    if (valid) begin
      if (restart_waiting && restart_cycle <= now) begin
        ref_unit();
        restart_waiting = 0;
      end
      if (load_waiting && load_cycle <= now) begin
        ref_load(shadow_taps);
        load_waiting = 0;
      end
      ref_step(xi, xq, ontime, rail, !eq_mode && !eq_freeze, mu_shift, cma_modulus, now - 1);
    end
    drot_valid = valid;
    drot_i = 12'(xi);
    drot_q = 12'(xq);
    drot_ontime = ontime;
    drot_rail = rail;
    tap_load = load;
    previous_valid = valid;
  endtask

  // Settings change only in a cycle after an idle one, so no write is deferred
  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) drive(0);
  endtask

  task automatic set_mode(bit mode);
    idle(1);
    @(negedge clk);
    if (eq_mode && !mode) begin
      restart_waiting = 1;
      restart_cycle = cycle + 1;
    end
    eq_mode = mode;
    previous_valid = 0;
    drot_valid = 0;
    tap_load = 0;
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    drot_valid = 0;
    tap_load = 0;
    previous_valid = 0;
    load_waiting = 0;
    restart_waiting = 0;
    expected.delete();
    repeat (cycles) @(negedge clk);
    ref_reset(eq_mode, shadow_taps);
    rst_n = 1;
    idle(2);
  endtask

  // Outputs that the model gave for the same inputs, when run from a vector file
  bit        model_check = 0;
  expected_t model_expected [$];
  int        model_errors = 0;

  always @(negedge clk) begin
    if (model_check && rst_n && eq_valid) begin
      expected_t entry;
      entry = model_expected.pop_front();
      if (eq_i !== 12'(entry.i) || eq_q !== 12'(entry.q) ||
          eq_ontime !== entry.ontime || eq_rail !== entry.rail) begin
        if (model_errors < 10) begin
          $display("model: output %0d is (%0d, %0d, %b, %b), the model gives (%0d, %0d, %b, %b)",
                   entry.index, eq_i, eq_q, eq_ontime, eq_rail,
                   entry.i, entry.q, entry.ontime, entry.rail);
        end
        model_errors++;
      end
    end
  end

  task automatic run_vectors(string path);
    int    file;
    int    mode;
    int    mu;
    int    modulus;
    int    count;
    int    xi;
    int    xq;
    int    ontime;
    int    rail;
    int    index;
    string line;
    string word;
    logic [23:0] tap;
    expected_t entry;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "settings %d %d %d\n", mode, mu, modulus) != 3) $fatal(1, "no settings in %s", path);
    if ($fscanf(file, "%s", word) != 1 || word != "taps") $fatal(1, "no taps in %s", path);
    for (int j = 0; j < EQ_TAPS; j++) begin
      if ($fscanf(file, "%h", tap) != 1) $fatal(1, "short tap list in %s", path);
      shadow_taps[24*j +: 24] = tap;
    end
    test_name = path;
    eq_mode = 1'(mode);
    eq_freeze = 0;
    mu_shift = 5'(mu);
    cma_modulus = 12'(modulus);
    apply_reset(3);
    model_check = 1;
    index = 0;
    while ($fscanf(file, "%d %d %d %d %d %d %d %d", xi, xq, ontime, rail,
                   entry.i, entry.q, entry.ontime, entry.rail) == 8) begin
      entry.index = index;
      model_expected.push_back(entry);
      ontime_phase = ontime ? 0 : 1;
      rail_state = 1'(rail);
      send(xi, xq, random_gap(70));
      index++;
    end
    $fclose(file);
    settle();
    model_check = 0;
    if (index == 0) $fatal(1, "no samples in %s", path);
    if (model_expected.size() != 0) model_errors += model_expected.size();
    $display("model vectors %s: %0d samples, %0d differ from the model", path, index,
             model_errors);
  endtask

  // output check

  always @(negedge clk) begin
    if (rst_n && eq_valid) begin
      expected_t entry;
      if (expected.size() == 0) begin
        $error("%s: output with nothing expected", test_name);
        errors++;
      end else begin
        entry = expected.pop_front();
        compared++;
        if (eq_i !== 12'(entry.i) || eq_q !== 12'(entry.q) ||
            eq_ontime !== entry.ontime || eq_rail !== entry.rail) begin
          if (errors < 10) begin
            $display("%s: output %0d is (%0d, %0d, %b, %b), expected (%0d, %0d, %b, %b)",
                     test_name, entry.index, eq_i, eq_q, eq_ontime, eq_rail,
                     entry.i, entry.q, entry.ontime, entry.rail);
          end
          errors++;
        end
        if (cycle - entry.cycle != LATENCY) begin
          if (errors < 10) begin
            $display("%s: output %0d after %0d cycles", test_name, entry.index,
                     cycle - entry.cycle);
          end
          errors++;
        end
      end
    end
  end

  // direct check of the unit tap, against the input CURSOR samples earlier
  bit passthrough_check = 0;
  int passthrough_index = 0;
  int passthrough_errors = 0;
  int history_i [$];
  int history_q [$];

  always @(negedge clk) begin
    if (passthrough_check && rst_n && eq_valid) begin
      int want_i;
      int want_q;
      bit want_ontime;
      want_i = (passthrough_index >= CURSOR) ? history_i[passthrough_index - CURSOR] : 0;
      want_q = (passthrough_index >= CURSOR) ? history_q[passthrough_index - CURSOR] : 0;
      want_ontime = (passthrough_index >= CURSOR) && ((passthrough_index - CURSOR) % 2 == 0);
      if (eq_i != 12'(want_i) || eq_q != 12'(want_q) || eq_ontime != want_ontime)
        passthrough_errors++;
      passthrough_index++;
    end
  end

  // stimulus tasks
  function automatic int random_gap(int full_rate_percent);
    if (int'($urandom_range(99)) < full_rate_percent) return 0;
    return int'($urandom_range(3, 1));
  endfunction

  // A load goes into the valid cycle, the cycle after it (where it waits one
  // cycle) or the first idle cycle.
  task automatic send(int xi, int xq, int gap, bit load = 0);
    bit ontime = (ontime_phase == 0);
    int place = load ? int'($urandom_range(2)) : 3;
    if (place == 2 && gap == 0) place = 1;
    drive(1, xi, xq, ontime, rail_state, place == 0);
    if (ontime) rail_state = !rail_state;
    ontime_phase = 1 - ontime_phase;
    drive(0, 0, 0, 0, 0, place == 1);
    if (gap > 0) begin
      drive(0, 0, 0, 0, 0, place == 2);
      idle(gap - 1);
    end
  endtask

  task automatic restart_stream();
    ontime_phase = 0;
    rail_state = 0;
  endtask

  task automatic settle();
    idle(LATENCY + 3);
    if (expected.size() != 0) begin
      $display("%s: %0d outputs missing", test_name, expected.size());
      errors += expected.size();
      expected.delete();
    end
  endtask

  function automatic logic [EQ_TAPS*24-1:0] random_taps(int spread);
    logic [EQ_TAPS*24-1:0] taps;
    for (int j = 0; j < EQ_TAPS; j++) begin
      int value_real = int'($urandom_range(2 * spread)) - spread;
      int value_imag = int'($urandom_range(2 * spread)) - spread;
      taps[24*j + 12 +: 12] = 12'(value_real);
      taps[24*j +: 12] = 12'(value_imag);
    end
    return taps;
  endfunction

  // two-path channel on a constant-modulus source
  real    source_phase [0:1];
  real    echo_gain = 0.3;
  real    echo_angle = 0.5;

  task automatic send_cma(int count, int full_rate_percent, int load_every);
    for (int k = 0; k < count; k++) begin
      real phase = 6.283185307 * ($urandom_range(65535) / 65536.0);
      real xi = 760.0 * $cos(phase) + 760.0 * echo_gain * $cos(source_phase[0] + echo_angle);
      real xq = 760.0 * $sin(phase) + 760.0 * echo_gain * $sin(source_phase[0] + echo_angle);
      bit load = (load_every > 0) && ($urandom_range(load_every - 1) == 0);
      source_phase[0] = phase;
      send(int'(xi), int'(xq), random_gap(full_rate_percent), load);
    end
  endtask

  // modulus error of the on-time outputs, for the convergence check
  real    modulus_error_sum = 0.0;
  int     modulus_error_count = 0;

  always @(negedge clk) begin
    if (rst_n && eq_valid && eq_ontime) begin
      real power;
      power = real'(eq_i) * eq_i + real'(eq_q) * eq_q - 640000.0;
      modulus_error_sum += (power < 0.0) ? -power : power;
      modulus_error_count++;
    end
  end

  function automatic real take_modulus_error();
    real mean = modulus_error_sum / ((modulus_error_count > 0) ? modulus_error_count : 1);
    modulus_error_sum = 0.0;
    modulus_error_count = 0;
    return mean;
  endfunction

  int tests_passed = 0;
  int tests_failed = 0;

  task automatic report(string name, int errors_before, int compared_before);
    if (errors == errors_before) tests_passed++;
    else tests_failed++;
    $display("%s: %s (%0d outputs compared, %0d errors)", name,
             (errors == errors_before) ? "pass" : "FAIL", compared - compared_before,
             errors - errors_before);
  endtask

  // tests
  initial begin
    int    seed;
    string vector_path;
    int    errors_before;
    int    compared_before;
    real   error_start;
    real   error_end;
    logic [EQ_TAPS*24-1:0] mmse_taps;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("update_delay=%d", update_delay));
    void'($urandom(seed));
    $display("equalizer testbench, EQ_TAPS %0d, cursor %0d, seed %0d", EQ_TAPS, CURSOR, seed);

    // against the model's vectors only
    if ($value$plusargs("vectors=%s", vector_path)) begin
      errors_before = errors;
      compared_before = compared;
      run_vectors(vector_path);
      errors += model_errors;
      report("model vectors", errors_before, compared_before);
      $display("%0d passed, %0d failed", tests_passed, tests_failed);
      if (errors != 0) $fatal(1, "equalizer testbench failed with %0d errors", errors);
      $finish;
    end

    // unit tap after reset in CMA mode, frozen
    test_name = "unit tap";
    errors_before = errors;
    compared_before = compared;
    eq_mode = 0;
    eq_freeze = 1;
    apply_reset(3);
    restart_stream();
    passthrough_errors = 0;
    passthrough_index = 0;
    passthrough_check = 1;
    for (int k = 0; k < 300; k++) begin
      int xi;
      int xq;
      xi = int'($urandom_range(4095)) - 2048;
      xq = int'($urandom_range(4095)) - 2048;
      history_i.push_back(xi);
      history_q.push_back(xq);
      send(xi, xq, random_gap(50));
    end
    settle();
    passthrough_check = 0;
    if (passthrough_index != 300) passthrough_errors++;
    if (passthrough_errors != 0) begin
      $display("unit tap: %0d outputs are not the input %0d samples earlier",
               passthrough_errors, CURSOR);
      errors += passthrough_errors;
    end
    report("unit tap, delay CURSOR", errors_before, compared_before);

    // loaded taps, MMSE mode, full scale to reach saturation
    test_name = "loaded taps";
    errors_before = errors;
    compared_before = compared;
    set_mode(1);
    shadow_taps = random_taps(2047);
    drive(0, 0, 0, 0, 0, 1);
    idle(2);
    for (int k = 0; k < 400; k++) begin
      send(int'($urandom_range(4095)) - 2048, int'($urandom_range(4095)) - 2048, random_gap(60));
    end
    shadow_taps = random_taps(300);
    drive(0, 0, 0, 0, 0, 1);
    idle(2);
    for (int k = 0; k < 400; k++) begin
      send(int'($urandom_range(1599)) - 800, int'($urandom_range(1599)) - 800, random_gap(60));
    end
    settle();
    report("loaded taps, FIR formula", errors_before, compared_before);

    // CMA on a two-path channel
    test_name = "CMA";
    errors_before = errors;
    compared_before = compared;
    eq_mode = 0;
    eq_freeze = 0;
    mu_shift = 0;
    cma_modulus = 800;
    apply_reset(3);
    restart_stream();
    void'(take_modulus_error());
    send_cma(1000, 90, 0);
    error_start = take_modulus_error();
    send_cma(18000, 90, 0);
    void'(take_modulus_error());
    send_cma(1000, 90, 0);
    error_end = take_modulus_error();
    settle();
    $display("CMA mean ||y|^2 - A^2|: %0.0f over the first 500 bits, %0.0f after 9,500",
             error_start, error_end);
    if (!(error_end < 0.5 * error_start)) begin
      $display("CMA: modulus error did not fall by half");
      errors++;
    end
    report("CMA, two-path channel", errors_before, compared_before);

    // tap loads against updates in flight
    test_name = "load during update";
    errors_before = errors;
    compared_before = compared;
    shadow_taps = random_taps(200);
    for (int j = 0; j < EQ_TAPS; j++) begin
      if (j == CURSOR) shadow_taps[24*j + 12 +: 12] = 12'd1024;
    end
    send_cma(6000, 70, 40);
    settle();
    report("tap load during update", errors_before, compared_before);

    // freeze, MMSE and back to CMA
    test_name = "mode changes";
    errors_before = errors;
    compared_before = compared;
    send_cma(500, 80, 0);
    eq_freeze = 1;
    send_cma(300, 80, 0);
    eq_freeze = 0;
    send_cma(300, 80, 0);
    set_mode(1);
    send_cma(300, 80, 0);
    set_mode(0);
    send_cma(600, 80, 0);
    settle();
    report("freeze, MMSE, CMA restart", errors_before, compared_before);

    // core reset in MMSE mode reloads the shadow taps
    test_name = "MMSE reset";
    errors_before = errors;
    compared_before = compared;
    set_mode(1);
    mmse_taps = random_taps(400);
    shadow_taps = mmse_taps;
    drive(0, 0, 0, 0, 0, 1);
    idle(2);
    for (int k = 0; k < 100; k++) begin
      send(int'($urandom_range(1599)) - 800, int'($urandom_range(1599)) - 800, random_gap(80));
    end
    apply_reset(2);
    restart_stream();
    for (int k = 0; k < 200; k++) begin
      send(int'($urandom_range(1599)) - 800, int'($urandom_range(1599)) - 800, random_gap(80));
    end
    settle();
    report("reset in MMSE mode reloads", errors_before, compared_before);

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) $fatal(1, "equalizer testbench failed with %0d errors", errors);
    $finish;
  end

endmodule
