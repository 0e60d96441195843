// Self-checking testbench of the root clock muxes and reset synchronizers
module tb_clock_reset;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    forever begin
      #4;
      core_clk = ~core_clk;
      if (core_clk)
        axi_clk = ~axi_clk;
    end
  end

  always #7.8125 adc_dclk = ~adc_dclk;
  always #20 scan_clk = ~scan_clk;

  logic scan_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic adc_rst_n = 1'b0;
  logic core_hold = 1'b0;
  logic clk_core;
  logic clk_axi;
  logic clk_adc;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic adc_rst_sync_n;
  logic fifo_wr_rst_n;
  logic axi_rst_core_n;
  logic core_reset_request;

  clock_reset dut (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .adc_dclk           (adc_dclk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .axi_aresetn        (axi_aresetn),
    .adc_rst_n          (adc_rst_n),
    .core_hold          (core_hold),
    .clk_core           (clk_core),
    .clk_axi            (clk_axi),
    .clk_adc            (clk_adc),
    .core_rst_sync_n    (core_rst_sync_n),
    .axi_rst_sync_n     (axi_rst_sync_n),
    .adc_rst_sync_n     (adc_rst_sync_n),
    .fifo_wr_rst_n      (fifo_wr_rst_n),
    .axi_rst_core_n     (axi_rst_core_n),
    .core_reset_request (core_reset_request)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic settle();
    #200;
  endtask

  // outputs as {core, axi, adc, fifo write, axi in core}
  function automatic logic [4:0] resets();
    return {core_rst_sync_n, axi_rst_sync_n, adc_rst_sync_n, fifo_wr_rst_n, axi_rst_core_n};
  endfunction

  // the core holding signal follows the request as the register bank would
  always @(posedge clk_axi)
    core_hold <= core_reset_request;

  initial begin
    // power-up with every reset low, then each released alone
    settle();
    check(resets() == 5'b00000, "a reset output released while every pin is low");
    check(core_reset_request, "no core reset request while the core pin is low");
    axi_aresetn = 1'b1;
    settle();
    check(resets() == 5'b01001, $sformatf("AXI release alone gives %b", resets()));
    adc_rst_n = 1'b1;
    settle();
    check(resets() == 5'b01101, $sformatf("converter release gives %b", resets()));
    core_rst_n = 1'b1;
    settle();
    check(resets() == 5'b11111, $sformatf("all released gives %b", resets()));
    check(!core_reset_request, "core reset request left high");

    // the core reset comes from core_hold while the AXI side runs
    core_rst_n = 1'b0;
    #1;
    check(core_rst_sync_n, "core reset bypassed the AXI handshake");
    settle();
    check(resets() == 5'b01101, $sformatf("core reset gives %b", resets()));
    core_rst_n = 1'b1;
    settle();
    check(resets() == 5'b11111, $sformatf("core release gives %b", resets()));

    // converter reset clears the FIFO write side and nothing else
    adc_rst_n = 1'b0;
    #1;
    check(!fifo_wr_rst_n && !adc_rst_sync_n, "converter reset not asserted at once");
    settle();
    check(resets() == 5'b11001, $sformatf("converter reset gives %b", resets()));
    adc_rst_n = 1'b1;
    settle();
    check(resets() == 5'b11111, "converter release");

    // AXI reset clears the AXI side and the link into the core, and the core follows its pin meanwhile
    axi_aresetn = 1'b0;
    settle();
    check(resets() == 5'b10110, $sformatf("AXI reset gives %b", resets()));
    core_rst_n = 1'b0;
    #1;
    check(!core_rst_sync_n && !fifo_wr_rst_n, "core reset does not follow its pin during the AXI reset");
    settle();
    core_rst_n = 1'b1;
    settle();
    check(core_rst_sync_n && fifo_wr_rst_n, "core not released by its pin during the AXI reset");
    axi_aresetn = 1'b1;
    settle();
    check(resets() == 5'b11111, "AXI release");

    // scan mode: every root clock is scan_clk and every reset follows its pin
    scan_mode = 1'b1;
    #1;
    for (int n = 0; n < 20; n++) begin
      #3;
      #0.01;
      check(clk_core == scan_clk && clk_axi == scan_clk && clk_adc == scan_clk, "root clock not scan_clk in scan mode");
    end
    core_rst_n = 1'b0;
    #1;
    check(!core_rst_sync_n && !fifo_wr_rst_n && core_reset_request, "core pin not bypassed in scan mode");
    core_rst_n = 1'b1;
    axi_aresetn = 1'b0;
    #1;
    check(!axi_rst_sync_n && !axi_rst_core_n && core_rst_sync_n, "AXI pin not bypassed in scan mode");
    axi_aresetn = 1'b1;
    adc_rst_n = 1'b0;
    #1;
    check(!adc_rst_sync_n && !fifo_wr_rst_n && core_rst_sync_n, "converter pin not bypassed in scan mode");
    adc_rst_n = 1'b1;
    #1;
    check(resets() == 5'b11111, "resets not released at once in scan mode");
    scan_mode = 1'b0;
    for (int n = 0; n < 20; n++) begin
      #3;
      #0.01;
      check(clk_core == core_clk && clk_axi == axi_clk && clk_adc == adc_dclk, "root clock not functional");
    end

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    end
  end

endmodule
