// SOQPSK-TG trellis demodulator: converter FIFO, timing and carrier recovery,
// equalizer with preamble capture, matched filters, Viterbi detector and traceback,
// and the byte output to the frame synchronizer, set up over an AXI4-Lite slave.
// The datapath runs on core_clk with one sample slot every two cycles.
module soqpsk_demod #(
  parameter int EQ_TAPS = 6
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        adc_dclk,
  input  logic        adc_rst_n,

  // converter
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // frame synchronizer
  output logic [7:0]  fs_data,
  output logic        fs_valid,
  input  logic        fs_ready,
  output logic        fs_timing_lock,
  output logic        fs_carrier_lock,

  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk;
  logic clk_axi;
  logic clk_adc;
  logic rst_n;
  logic axi_rst_n;
  logic axi_rst_core_n;
  logic fifo_wr_rst_n;
  logic adc_rst_n_sync;
  logic core_reset_request;
  logic core_hold;

  // converter FIFO
  logic [19:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_rd_en;
  logic        fifo_overflow_event;

  // sample streams
  logic               slot_first;
  logic               interp_valid;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;
  logic               interp_ontime;
  logic               drot_valid;
  logic signed [11:0] drot_i;
  logic signed [11:0] drot_q;
  logic               drot_ontime;
  logic               drot_rail;
  logic               eq_valid;
  logic signed [11:0] eq_i;
  logic signed [11:0] eq_q;
  logic               eq_ontime;
  logic               eq_rail;
  logic signed [15:0] timing_error;
  logic               timing_error_valid;
  logic [23:0]        carrier_freq;
  logic               timing_lock;
  logic               carrier_lock;

  // detector
  logic        mf_valid;
  logic [63:0] mf_z;
  logic        dec_valid;
  logic [15:0] dec_word;
  logic        bit_valid;
  logic        bit_data;
  logic        bit_ready;
  logic        output_overflow_event;
  logic [31:0] bit_count;

  // settings
  logic                  eq_mode;
  logic                  eq_freeze;
  logic [23:0]           timing_step;
  logic [15:0]           timing_step_inv;
  logic [4:0]            timing_kp_shift;
  logic [4:0]            timing_ki_shift;
  logic [4:0]            carrier_kp_shift;
  logic [4:0]            carrier_ki_shift;
  logic [4:0]            mu_shift;
  logic [11:0]           cma_modulus;
  logic [15:0]           timing_threshold;
  logic [15:0]           carrier_threshold;
  logic [31:0]           capture_start;
  logic [EQ_TAPS*24-1:0] shadow_taps;
  logic                  tap_load;

  // capture
  logic        capture_arm;
  logic        capture_busy;
  logic        capture_done_event;
  logic [31:0] sample_count;
  logic        read_request;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        read_done;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .adc_dclk           (adc_dclk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .axi_aresetn        (axi_aresetn),
    .adc_rst_n          (adc_rst_n),
    .core_hold          (core_hold),
    .clk_core           (clk),
    .clk_axi            (clk_axi),
    .clk_adc            (clk_adc),
    .core_rst_sync_n    (rst_n),
    .axi_rst_sync_n     (axi_rst_n),
    .adc_rst_sync_n     (adc_rst_n_sync),
    .fifo_wr_rst_n      (fifo_wr_rst_n),
    .axi_rst_core_n     (axi_rst_core_n),
    .core_reset_request (core_reset_request)
  );

  adc_fifo u_adc_fifo (
    .adc_clk        (clk_adc),
    .wr_rst_n       (fifo_wr_rst_n),
    .converter_rst_n (adc_rst_n_sync),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk            (clk),
    .rd_rst_n       (rst_n),
    .scan_en        (scan_en),
    .rd_en          (fifo_rd_en),
    .rd_data        (fifo_data),
    .empty          (fifo_empty),
    .overflow_event (fifo_overflow_event)
  );

  timing_recovery u_timing_recovery (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_first         (slot_first),
    .fifo_data          (fifo_data),
    .fifo_empty         (fifo_empty),
    .fifo_rd_en         (fifo_rd_en),
    .timing_step        (timing_step),
    .timing_step_inv    (timing_step_inv),
    .kp_shift           (timing_kp_shift),
    .ki_shift           (timing_ki_shift),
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
    .scan_en       (scan_en),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .interp_ontime (interp_ontime),
    .kp_shift      (carrier_kp_shift),
    .ki_shift      (carrier_ki_shift),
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
    .scan_en            (scan_en),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (drot_rail),
    .timing_error       (timing_error),
    .timing_error_valid (timing_error_valid),
    .timing_threshold   (timing_threshold),
    .carrier_threshold  (carrier_threshold),
    .timing_lock        (timing_lock),
    .carrier_lock       (carrier_lock)
  );

  equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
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

  capture u_capture (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_first         (slot_first),
    .drot_valid         (drot_valid),
    .drot_i             (drot_i),
    .drot_q             (drot_q),
    .drot_ontime        (drot_ontime),
    .drot_rail          (drot_rail),
    .capture_arm        (capture_arm),
    .capture_start      (capture_start),
    .capture_busy       (capture_busy),
    .capture_done_event (capture_done_event),
    .sample_count       (sample_count),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_done          (read_done)
  );

  matched_filter u_matched_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_ontime (eq_ontime),
    .eq_rail   (eq_rail),
    .mf_valid  (mf_valid),
    .mf_z      (mf_z),
    /* verilator lint_off PINCONNECTEMPTY */
    .mf_rail   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  viterbi u_viterbi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mf_valid  (mf_valid),
    .mf_z      (mf_z),
    .dec_valid (dec_valid),
    .dec_word  (dec_word)
  );

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_word       (dec_word),
    .bit_valid      (bit_valid),
    .bit_data       (bit_data),
    .bit_ready      (bit_ready),
    .overflow_event (output_overflow_event),
    .bit_count      (bit_count)
  );

  byte_output u_byte_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bit_valid       (bit_valid),
    .bit_data        (bit_data),
    .bit_ready       (bit_ready),
    .fs_data         (fs_data),
    .fs_valid        (fs_valid),
    .fs_ready        (fs_ready),
    .timing_lock     (timing_lock),
    .carrier_lock    (carrier_lock),
    .fs_timing_lock  (fs_timing_lock),
    .fs_carrier_lock (fs_carrier_lock)
  );

  axi_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_axi_regs (
    .axi_clk               (clk_axi),
    .axi_rst_n             (axi_rst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .axi_rst_core_n        (axi_rst_core_n),
    .scan_en               (scan_en),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .eq_mode               (eq_mode),
    .eq_freeze             (eq_freeze),
    .timing_step           (timing_step),
    .timing_step_inv       (timing_step_inv),
    .timing_kp_shift       (timing_kp_shift),
    .timing_ki_shift       (timing_ki_shift),
    .carrier_kp_shift      (carrier_kp_shift),
    .carrier_ki_shift      (carrier_ki_shift),
    .mu_shift              (mu_shift),
    .cma_modulus           (cma_modulus),
    .timing_threshold      (timing_threshold),
    .carrier_threshold     (carrier_threshold),
    .capture_start         (capture_start),
    .shadow_taps           (shadow_taps),
    .tap_load              (tap_load),
    .capture_arm           (capture_arm),
    .read_request          (read_request),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_done             (read_done),
    .timing_lock           (timing_lock),
    .carrier_lock          (carrier_lock),
    .capture_busy          (capture_busy),
    .fifo_overflow_event   (fifo_overflow_event),
    .output_overflow_event (output_overflow_event),
    .capture_done_event    (capture_done_event),
    .sample_count          (sample_count),
    .bit_count             (bit_count),
    .carrier_freq          (carrier_freq),
    .core_reset_request    (core_reset_request),
    .core_hold             (core_hold)
  );

  // chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
