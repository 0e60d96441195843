// AXI4-Lite channel handling for the register bank, one read and one write at a time.
// Address and data of a write are held until both have arrived, then the write is
// performed in one cycle and the response raised. A read is held until the bank says
// its data is ready, which is at once for registers and later for the capture window.
// Every ready and valid is a register, and allow only gates new transfers, so the
// second half of a write whose first half was taken is always accepted.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        allow,

  // byte lanes within a word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_enable,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_pending,
  output logic [11:2] read_address,
  input  logic        read_ready,
  input  logic [31:0] read_value,
  output logic        idle
);

  logic aw_held;
  logic w_held;
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic read_finish;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic ar_held_next;

  // handshakes
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  assign write_enable = aw_held & w_held & ~s_axi_bvalid;
  assign read_finish = read_pending & read_ready;

  assign aw_held_next = (aw_held & ~write_enable) | aw_accept;
  assign w_held_next = (w_held & ~write_enable) | w_accept;
  assign bvalid_next = write_enable | (s_axi_bvalid & ~s_axi_bready);
  assign ar_held_next = (read_pending & ~read_finish) | ar_accept;
  assign rvalid_next = read_finish | (s_axi_rvalid & ~s_axi_rready);

  assign idle = ~aw_held & ~w_held & ~read_pending;

  // write channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next & (allow | w_held_next);
      s_axi_wready <= ~w_held_next & ~bvalid_next & (allow | aw_held_next);
      s_axi_bvalid <= bvalid_next;
    end
  end

  // write address and data, clocked on an accepted half or in reset
  logic write_load;
  logic write_clk;

  assign write_load = aw_accept | w_accept | ~rst_n;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (aw_accept)
        write_address <= s_axi_awaddr[11:2];
      if (w_accept) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // read channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_pending <= ar_held_next;
      s_axi_arready <= ~ar_held_next & ~rvalid_next & allow;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // read address and data
  // The gate opens for the whole pending read rather than on read_finish,
  // because read_ready comes through the register bank's decode.
  logic read_load;
  logic read_clk;

  assign read_load = ar_accept | read_pending | ~rst_n;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
      read_address <= '0;
    end else begin
      if (ar_accept)
        read_address <= s_axi_araddr[11:2];
      if (read_finish)
        s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
