// Output ports of soqpsk_demod as a list of changes, bound beside the top-level testbench
//
// A line is written whenever any output changes: the time in ps, the core_clk
// edge count and the ports packed in the order of the header line. The list
// starts with the values at time 0 and ends with a line written at $finish.
// Between two lines no output moves, so the list gives the value of every port
// at every instant of the run, and with it at every rising edge of core_clk,
// axi_clk, adc_dclk and scan_clk alike. Two runs are therefore equal in every
// cycle of every clock exactly when their lists are equal, once the changes
// inside one time step are taken as their last value (a clock gate can order
// them differently without any cycle seeing it).
module port_trace (
  input logic        core_clk,
  input logic        axi_clk,
  input logic        adc_dclk,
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

  timeunit 1ps;
  timeprecision 1ps;

  logic [59:0] ports;

  assign ports = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata,
                  s_axi_rresp, s_axi_rvalid, fs_data, fs_valid, fs_timing_lock, fs_carrier_lock, scan_out};

  int     handle = 0;
  longint core_edges = 0;
  longint axi_edges = 0;
  longint adc_edges = 0;
  longint scan_edges = 0;

  // header and values at time 0
  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path)) begin
      $error("port trace: no +port_trace=FILE given");
    end else begin
      handle = $fopen(path, "w");
      if (handle == 0)
        $error("port trace: cannot open %s", path);
    end
    if (handle != 0) begin
      $fwrite(handle, "ports s_axi_awready:1 s_axi_wready:1 s_axi_bresp:2 s_axi_bvalid:1 s_axi_arready:1");
      $fwrite(handle, " s_axi_rdata:32 s_axi_rresp:2 s_axi_rvalid:1 fs_data:8 fs_valid:1 fs_timing_lock:1");
      $fwrite(handle, " fs_carrier_lock:1 scan_out:8\n");
      $fwrite(handle, "%0d %0d %h\n", $time, core_edges, ports);
    end
  end

  // changes
  always @(ports)
    if (handle != 0)
      $fwrite(handle, "%0d %0d %h\n", $time, core_edges, ports);

  // The counts step ahead of the flops that the same edge loads, so a change
  // is listed with the number of the edge that launched it.
  always @(posedge core_clk)
    core_edges++;

  always @(posedge axi_clk)
    axi_edges++;

  always @(posedge adc_dclk)
    adc_edges++;

  always @(posedge scan_clk)
    scan_edges++;

  // A list without this line was cut short.
  final begin
    if (handle != 0) begin
      $fwrite(handle, "end %0d core_clk %0d axi_clk %0d adc_dclk %0d scan_clk %0d\n", $time, core_edges,
              axi_edges, adc_edges, scan_edges);
      $fclose(handle);
    end
  end

endmodule

bind soqpsk_demod port_trace u_port_trace (
  .core_clk        (core_clk),
  .axi_clk         (axi_clk),
  .adc_dclk        (adc_dclk),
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
