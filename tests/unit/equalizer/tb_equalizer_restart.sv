// Equalizer restarts and tap loads in every cycle of a slot, against the model
module tb_equalizer_restart;

  parameter int EQ_TAPS = 8;

  logic               clk = 1'b0;
  // Reset starts high so that its first fall reaches the flops on gated clocks
  logic               rst_n = 1'b1;
  logic               drot_valid = 1'b0;
  logic signed [11:0] drot_i = '0;
  logic signed [11:0] drot_q = '0;
  logic               drot_ontime = 1'b0;
  logic               drot_rail = 1'b0;
  logic               eq_mode = 1'b0;
  logic               eq_freeze = 1'b0;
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

  // vector file
  typedef enum int {SAMPLE, RESTART, MMSE, LOAD} kind_t;

  typedef struct {
    kind_t kind;
    int    value [8];
    logic [EQ_TAPS*24-1:0] taps;
  } step_t;

  typedef struct {
    int i;
    int q;
    bit ontime;
    bit rail;
    int index;
    int segment;
  } expected_t;

  step_t     steps [$];
  expected_t expected [$];
  string     segment_name [$];
  int        segment_outputs [$];
  int        segment_errors [$];
  int        errors = 0;
  int        outputs = 0;
  bit        checking = 0;

  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int position = 0; position < line.len(); position++) begin
      byte character = line.getc(position);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic logic [EQ_TAPS*24-1:0] tap_list(string words [$], string path);
    logic [EQ_TAPS*24-1:0] taps;
    if (words.size() != EQ_TAPS + 1) $fatal(1, "%s: %0d taps where %0d are needed", path,
                                            words.size() - 1, EQ_TAPS);
    for (int j = 0; j < EQ_TAPS; j++) taps[24*j +: 24] = 24'(words[j+1].atohex());
    return taps;
  endfunction

  task automatic read_vectors(string path, output int mode, output int mu, output int modulus,
                              output logic [EQ_TAPS*24-1:0] taps);
    int    file;
    int    number = 0;
    bit    have_settings = 0;
    bit    have_taps = 0;
    string line;
    string words [$];
    step_t step;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      number++;
      split(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      step.taps = '0;
      if (words[0] == "settings" && words.size() == 4) begin
        mode = words[1].atoi();
        mu = words[2].atoi();
        modulus = words[3].atoi();
        have_settings = 1;
      end else if (words[0] == "taps") begin
        taps = tap_list(words, path);
        have_taps = 1;
      end else if (words[0] == "sample" && words.size() == 9) begin
        step.kind = SAMPLE;
        for (int k = 0; k < 8; k++) step.value[k] = words[k+1].atoi();
        steps.push_back(step);
      end else if (words[0] == "restart" && words.size() == 1) begin
        step.kind = RESTART;
        steps.push_back(step);
      end else if (words[0] == "mmse" && words.size() == 1) begin
        step.kind = MMSE;
        steps.push_back(step);
      end else if (words[0] == "load") begin
        step.kind = LOAD;
        step.taps = tap_list(words, path);
        steps.push_back(step);
      end else begin
        $fatal(1, "%s line %0d not understood: %s", path, number, line);
      end
    end
    $fclose(file);
    if (!have_settings || !have_taps) $fatal(1, "%s: no settings or no taps line", path);
  endtask

  // output check
  always @(negedge clk) begin
    if (checking && rst_n && eq_valid) begin
      expected_t entry;
      outputs++;
      if (expected.size() == 0) begin
        $display("output with nothing expected");
        errors++;
      end else begin
        entry = expected.pop_front();
        segment_outputs[entry.segment]++;
        if (eq_i !== 12'(entry.i) || eq_q !== 12'(entry.q) ||
            eq_ontime !== entry.ontime || eq_rail !== entry.rail) begin
          if (segment_errors[entry.segment] == 0) begin
            $display("%s: output %0d is (%0d, %0d, %b, %b), the model gives (%0d, %0d, %b, %b)",
                     segment_name[entry.segment], entry.index, eq_i, eq_q, eq_ontime, eq_rail,
                     entry.i, entry.q, entry.ontime, entry.rail);
          end
          segment_errors[entry.segment]++;
          errors++;
        end
      end
    end
  end

  // stimulus
  // Inputs change after the falling edge and are taken at the next rising edge.
  function automatic void drive(bit valid, int xi = 0, int xq = 0, bit ontime = 0,
                                bit rail = 0, bit load = 0);
    drot_valid = valid;
    drot_i = 12'(xi);
    drot_q = 12'(xq);
    drot_ontime = ontime;
    drot_rail = rail;
    tap_load = load;
  endfunction

  function automatic string event_name(step_t step, int index);
    string parity = (index % 2 == 0) ? "on-time" : "mid";
    case (step.kind)
      RESTART: return $sformatf("restart before %s sample %0d", parity, index);
      MMSE:    return $sformatf("switch to MMSE before sample %0d", index);
      default: begin
        if (eq_mode) return $sformatf("load in MMSE mode before sample %0d", index);
        return $sformatf("load in CMA mode before %s sample %0d", parity, index);
      end
    endcase
  endfunction

  initial begin
    string path;
    int    gap;
    int    offset;
    int    seed;
    int    mode;
    int    mu;
    int    modulus;
    int    index;
    int    samples;
    step_t waiting [$];
    logic [EQ_TAPS*24-1:0] taps;

    gap = 2;
    offset = 1;
    seed = 1;
    index = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("seed=%d", seed));
    if (gap < 2 || offset < 1 || offset > gap) begin
      $fatal(1, "gap %0d and offset %0d: the gap must be 2 or more, the offset 1 to the gap",
             gap, offset);
    end
    void'($urandom(seed));
    read_vectors(path, mode, mu, modulus, taps);
    $display("restart bench: %s, EQ_TAPS %0d, events at cycle %0d of a %0d-cycle slot, seed %0d",
             path, EQ_TAPS, offset, gap, seed);

    // reset with the file's settings
    eq_mode = 1'(mode);
    eq_freeze = 1'b0;
    mu_shift = 5'(mu);
    cma_modulus = 12'(modulus);
    shadow_taps = taps;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    segment_name.push_back(eq_mode ? "after reset in MMSE mode" : "after reset in CMA mode");
    segment_outputs.push_back(0);
    segment_errors.push_back(0);
    checking = 1;

    // Samples come every two or three cycles. An event waits for the next
    // sample and goes into cycle `offset` after the sample before it, in a
    // slot of `gap` cycles.
    foreach (steps[k]) begin
      if (steps[k].kind != SAMPLE) begin
        waiting.push_back(steps[k]);
      end else begin
        int        slot;
        expected_t entry;
        slot = (waiting.size() > 0) ? gap : int'($urandom_range(3, 2));
        for (int cycle = 1; cycle <= slot; cycle++) begin
          bit load;
          load = 0;
          @(negedge clk);
          if (waiting.size() > 0 && cycle == offset) begin
            foreach (waiting[w]) begin
              segment_name.push_back(event_name(waiting[w], index));
              segment_outputs.push_back(0);
              segment_errors.push_back(0);
              case (waiting[w].kind)
                RESTART: eq_mode = 1'b0;
                MMSE:    eq_mode = 1'b1;
                default: begin
                  shadow_taps = waiting[w].taps;
                  load = 1;
                end
              endcase
            end
            waiting.delete();
          end
          if (cycle < slot) begin
            drive(0, 0, 0, 0, 0, load);
          end else begin
            entry.i = steps[k].value[4];
            entry.q = steps[k].value[5];
            entry.ontime = 1'(steps[k].value[6]);
            entry.rail = 1'(steps[k].value[7]);
            entry.index = index;
            entry.segment = segment_name.size() - 1;
            expected.push_back(entry);
            drive(1, steps[k].value[0], steps[k].value[1], 1'(steps[k].value[2]),
                  1'(steps[k].value[3]), load);
          end
        end
        index++;
      end
    end
    samples = index;
    @(negedge clk);
    drive(0);
    repeat (12) @(negedge clk);
    checking = 0;

    // summary
    if (expected.size() != 0) begin
      $display("%0d outputs missing, the first for sample %0d", expected.size(),
               expected[0].index);
      errors += expected.size();
    end
    foreach (segment_name[s]) begin
      if (segment_errors[s] != 0) begin
        $display("%s: %0d of %0d outputs differ", segment_name[s], segment_errors[s],
                 segment_outputs[s]);
      end
    end
    if (samples == 0 || waiting.size() != 0) begin
      $display("no samples, or an event after the last sample");
      errors++;
    end
    $display("%0d samples, %0d outputs, %0d errors", samples, outputs, errors);
    if (errors != 0) $fatal(1, "restart bench failed");
    $display("restart bench passed");
    $finish;
  end

endmodule
