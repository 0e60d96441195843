// Core-clock side of the command and capture-read handshakes with the AXI side.
// Each command arrives as a toggle from an axi_clk register; a change is turned into
// one registered core pulse, and the done flag follows a cycle later, after the user
// has taken the pulse. The AXI side compares its toggles with the seen and done levels
// here, which hold until the next command, so nothing that crosses is a one-cycle pulse.
module core_link (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_core_n,

  input  logic tap_toggle,
  input  logic arm_toggle,
  input  logic read_toggle,
  input  logic read_done,

  output logic tap_load,
  output logic capture_arm,
  output logic read_request,
  output logic tap_done,
  output logic arm_done,
  output logic read_response
);

  logic link_rst_n;
  logic tap_seen;
  logic arm_seen;
  logic read_seen;

  // Either reset clears the link through the data input, because tap_done,
  // arm_done and read_response are read by axi_clk registers.
  assign link_rst_n = rst_n & axi_rst_core_n;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      tap_seen <= 1'b0;
      arm_seen <= 1'b0;
      read_seen <= 1'b0;
      tap_load <= 1'b0;
      capture_arm <= 1'b0;
      read_request <= 1'b0;
      tap_done <= 1'b0;
      arm_done <= 1'b0;
      read_response <= 1'b0;
    end else begin
      tap_seen <= tap_toggle;
      arm_seen <= arm_toggle;
      read_seen <= read_toggle;

      tap_load <= tap_toggle ^ tap_seen;
      capture_arm <= arm_toggle ^ arm_seen;
      read_request <= read_toggle ^ read_seen;

      tap_done <= tap_seen;
      arm_done <= arm_seen;
      if (read_done)
        read_response <= read_seen;
    end
  end

endmodule
