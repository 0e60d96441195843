// Root clock muxes and reset synchronizers of the three clock domains.
// Each reset asserts at its pin and is released through two flops of its own clock.
// The core reset normally follows core_hold from the AXI side, which delays it until
// the slave has finished any transfer into the core. While the AXI domain is itself
// in reset, and in scan mode, the core reset follows its pin instead.
module clock_reset (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic adc_dclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  input  logic adc_rst_n,
  input  logic core_hold,
  output logic clk_core,
  output logic clk_axi,
  output logic clk_adc,
  output logic core_rst_sync_n,
  output logic axi_rst_sync_n,
  output logic adc_rst_sync_n,
  output logic fifo_wr_rst_n,
  output logic axi_rst_core_n,
  output logic core_reset_request
);

  logic core_reset_in_n;
  logic fifo_wr_reset_in_n;
  logic core_request_synced;

  // root clock muxes
  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  clock_mux u_axi_mux (
    .clk0    (axi_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_axi)
  );

  clock_mux u_adc_mux (
    .clk0    (adc_dclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_adc)
  );

  // AXI domain
  reset_sync u_axi_sync (
    .clk       (clk_axi),
    .rst_n_in  (axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_sync_n)
  );

  // Core reset pin seen on axi_clk. The request must be a clean axi_clk level in
  // both directions, so it goes through an ordinary two-flop synchronizer that
  // keeps tracking the pin while the AXI domain is in reset.
  bit_sync #(
    .WIDTH (1)
  ) u_core_request_sync (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_request_synced)
  );

  assign core_reset_request = scan_mode ? ~core_rst_n : core_request_synced;

  // Follow the pin while the AXI side is in reset, so that power-up with both
  // resets low works. core_hold is an axi_clk register and is timed into the
  // synchronizer against core_clk.
  always_comb begin
    if (scan_mode || !axi_rst_sync_n)
      core_reset_in_n = core_rst_n;
    else
      core_reset_in_n = ~core_hold;
  end

  // core domain
  reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_in  (core_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_axi_core_sync (
    .clk       (clk_core),
    .rst_n_in  (axi_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_core_n)
  );

  // converter domain
  reset_sync u_adc_sync (
    .clk       (clk_adc),
    .rst_n_in  (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (adc_rst_sync_n)
  );

  // FIFO write side, cleared by either domain. The read side runs on the
  // core reset and sees this one only through the FIFO's own synchronizer.
  assign fifo_wr_reset_in_n = adc_rst_sync_n & core_rst_sync_n;

  reset_sync u_fifo_wr_sync (
    .clk       (clk_adc),
    .rst_n_in  (fifo_wr_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_wr_rst_n)
  );

endmodule
