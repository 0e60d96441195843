// Signature of every output port in every cycle, bound beside the top-level testbench
//
// At each falling edge of core_clk and of scan_clk after the first release of
// core_rst_n, the output ports are folded into a 64-bit signature. The fold is
// a bijection of the running value for a fixed sample, so two runs whose
// samples first differ in some cycle keep different signatures to the end,
// unless a later difference happens to cancel it. At $finish the signature
// and the number of samples are compared with those of the reference, release
// 1.1 with release 2.0's functional mends, on the same run
// (tests/cases/port_signatures.txt), and a difference fails the run with a
// BENCH FAIL line after the testbench's own verdict. With +signature_out=FILE
// the run writes its line to FILE instead, which is how that table is made.
module port_signature (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        scan_clk,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic [7:0]  fs_data,
  input logic        fs_valid,
  input logic        fs_timing_lock,
  input logic        fs_carrier_lock,
  input logic [7:0]  scan_out
);

  localparam logic [63:0] MULTIPLIER = 64'h9e37_79b9_7f4a_7c15;

  logic [59:0] ports;
  logic [63:0] signature = 64'h0;
  longint      samples = 0;
  bit          released = 0;
  bit          seen_reset = 0;

  assign ports = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata,
                  s_axi_rresp, s_axi_rvalid, fs_data, fs_valid, fs_timing_lock, fs_carrier_lock, scan_out};

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [59:0] sample);
    logic [63:0] mixed;
    mixed = (value ^ {4'h0, sample}) * MULTIPLIER;
    return {mixed[34:0], mixed[63:35]} ^ {sample[28:0], 35'h0};
  endfunction

  // outputs are judged only once the core reset has acted
  always @(core_rst_n) begin
    if (!core_rst_n)
      seen_reset = 1;
    else if (seen_reset)
      released = 1;
  end

  always @(negedge core_clk)
    if (released) begin
      signature = fold(signature, ports);
      samples++;
    end

  always @(negedge scan_clk)
    if (released) begin
      signature = fold(signature, ports);
      samples++;
    end

  function automatic string run_key();
    string test_name;
    int    seed;
    run_key = $value$plusargs("test=%s", test_name) ? {"test=", test_name} : "test=none";
    if ($value$plusargs("seed=%d", seed))
      run_key = {run_key, $sformatf(",seed=%0d", seed)};
  endfunction

  final begin
    string  key;
    string  path;
    string  line;
    string  name;
    longint expected_samples;
    logic [63:0] expected;
    int     handle;
    int     found;
    key = run_key();
    if ($value$plusargs("signature_out=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        $display("BENCH FAIL port signature: cannot write %s", path);
      end else begin
        $fwrite(handle, "%s %0d %016h\n", key, samples, signature);
        $fclose(handle);
      end
    end else begin
      if (!$value$plusargs("port_signatures=%s", path))
        path = "tests/cases/port_signatures.txt";
      handle = $fopen(path, "r");
      found = 0;
      if (handle == 0) begin
        $display("BENCH FAIL port signature: cannot read %s", path);
      end else begin
        while (!found && $fgets(line, handle) > 0) begin
          if (line.len() == 0 || line[0] == "#")
            continue;
          if ($sscanf(line, "%s %d %h", name, expected_samples, expected) == 3 && name == key)
            found = 1;
        end
        $fclose(handle);
        if (!found)
          $display("BENCH FAIL port signature: no line for %s in %s", key, path);
        else if (expected_samples != samples || expected != signature)
          $display("BENCH FAIL port signature of %s: %0d samples, %016h, against %0d, %016h in the reference",
                   key, samples, signature, expected_samples, expected);
      end
    end
  end

endmodule

bind soqpsk_demod port_signature u_port_signature (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .scan_clk        (scan_clk),
  .s_axi_awready   (s_axi_awready),
  .s_axi_wready    (s_axi_wready),
  .s_axi_bresp     (s_axi_bresp),
  .s_axi_bvalid    (s_axi_bvalid),
  .s_axi_arready   (s_axi_arready),
  .s_axi_rdata     (s_axi_rdata),
  .s_axi_rresp     (s_axi_rresp),
  .s_axi_rvalid    (s_axi_rvalid),
  .fs_data         (fs_data),
  .fs_valid        (fs_valid),
  .fs_timing_lock  (fs_timing_lock),
  .fs_carrier_lock (fs_carrier_lock),
  .scan_out        (scan_out)
);
