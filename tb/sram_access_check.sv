// SRAM access rules at the macro pins, bound into the design beside the top-level testbench
package sram_access;

  int      banks_checked = 0;
  int      capture_reads = 0;
  int      capture_window_reads = 0;
  realtime capture_enable_time = -1.0;
  realtime survivor_write_time = -1.0;
  realtime survivor_read_time = -1.0;

endpackage

// The checks start once the pins have been idle for a few edges, which the
// first reset of every run gives. Before that a netlist started from random
// state may show any access.
module sram_access_check #(
  parameter int WIDTH = 16,
  parameter bit SURVIVOR = 1'b1
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] read_data
);

  localparam int IDLE_EDGES = 8;

  int               idle_edges = 0;
  bit               armed = 1'b0;
  bit               reading;
  bit               writing;
  bit               was_read = 1'b0;
  logic [7:0]       last_read_address = '0;
  bit               has_written = 1'b0;
  logic [7:0]       last_write_address = '0;
  logic [WIDTH-1:0] last_read_data;

  task automatic report(input string message);
    $error("SRAM access: %s (address %0d)", message, address);
  endtask

  // Pins are sampled before the edge, so each edge checks the access that it performs.
  always @(posedge clk) begin
    reading = enable === 1'b1 && read === 1'b1 && write === 1'b0;
    writing = enable === 1'b1 && write === 1'b1;

    if (armed) begin
      // enable and read enable
      if (enable === 1'b1 && write !== 1'b1 && read !== 1'b1)
        report("bank enabled without a write or a read");
      if (read === 1'b1 && !reading)
        report("read enable asserted outside a read cycle");
      if (!was_read && read_data !== last_read_data)
        report("read data changed without a read");

      // address order
      if (writing && address !== 8'd0 && !(has_written && address === last_write_address + 8'd1))
        report("write out of address order");
      if (SURVIVOR && reading && address !== 8'hff && !(was_read && address === last_read_address - 8'd1))
        report("survivor read out of address order");

      // one access of each kind per cycle over the banks of a group
      if (!SURVIVOR && enable === 1'b1) begin
        if (sram_access::capture_enable_time == $realtime)
          report("both capture banks enabled in one cycle");
        sram_access::capture_enable_time = $realtime;
      end
      if (SURVIVOR && writing) begin
        if (sram_access::survivor_write_time == $realtime)
          report("two survivor banks written in one cycle");
        sram_access::survivor_write_time = $realtime;
      end
      if (SURVIVOR && reading) begin
        if (sram_access::survivor_read_time == $realtime)
          report("two survivor banks read in one cycle");
        sram_access::survivor_read_time = $realtime;
      end
      if (!SURVIVOR && reading)
        sram_access::capture_reads++;
    end

    if (writing) begin
      has_written = 1'b1;
      last_write_address = address;
    end
    was_read = reading;
    last_read_address = address;
    last_read_data = read_data;

    if (enable === 1'b0)
      idle_edges++;
    else
      idle_edges = 0;
    if (idle_edges >= IDLE_EDGES && !armed) begin
      armed = 1'b1;
      sram_access::banks_checked++;
    end
  end

endmodule

// Every read at a capture bank's pins must answer one capture-window read
// taken at the AXI port, and the pin checks must have run on all six banks.
module sram_access_summary (
  input logic        axi_clk,
  input logic [11:0] araddr,
  input logic        arvalid,
  input logic        arready
);

  always @(posedge axi_clk)
    if (arvalid === 1'b1 && arready === 1'b1 && araddr[11] === 1'b1)
      sram_access::capture_window_reads++;

  final begin
    $display("SRAM pins: %0d of 6 banks checked, %0d capture bank reads for %0d capture-window reads",
             sram_access::banks_checked, sram_access::capture_reads, sram_access::capture_window_reads);
    if (sram_access::banks_checked != 6)
      $error("SRAM access: the pin checks ran on %0d of 6 banks", sram_access::banks_checked);
    if (sram_access::capture_reads != sram_access::capture_window_reads)
      $error("SRAM access: %0d capture bank reads for %0d capture-window reads", sram_access::capture_reads,
             sram_access::capture_window_reads);
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access_check #(
  .WIDTH    (32),
  .SURVIVOR (1'b0)
) u_access_check (
  .clk       (A_CLK),
  .enable    (A_MEN),
  .write     (A_WEN),
  .read      (A_REN),
  .address   (A_ADDR),
  .read_data (A_DOUT)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_access_check #(
  .WIDTH    (16),
  .SURVIVOR (1'b1)
) u_access_check (
  .clk       (A_CLK),
  .enable    (A_MEN),
  .write     (A_WEN),
  .read      (A_REN),
  .address   (A_ADDR),
  .read_data (A_DOUT)
);

bind soqpsk_demod sram_access_summary u_access_summary (
  .axi_clk (axi_clk),
  .araddr  (s_axi_araddr),
  .arvalid (s_axi_arvalid),
  .arready (s_axi_arready)
);
