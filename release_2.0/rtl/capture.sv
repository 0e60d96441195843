// Preamble capture of 512 derotated samples into two 256x32 banks, with AXI readback.
// A free-running counter numbers every sample from the core reset. An armed capture
// starts at the first sample at or after the programmed index and writes each sample
// into the first cycle of a later slot, while readback uses the second cycle, so the
// two never meet on a bank. Every bank input and output has its own register.
module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_first,

  input  logic        drot_valid,
  input  logic [11:0] drot_i,
  input  logic [11:0] drot_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        drot_ontime,
  input  logic        drot_rail,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        capture_arm,
  input  logic [31:0] capture_start,
  output logic        capture_busy,
  output logic        capture_done_event,
  output logic [31:0] sample_count,

  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_done
);

  logic        armed;
  logic        taking;
  logic        start_now;
  logic        take_sample;
  // only the sign of the distance is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] start_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  take_index;

  logic        held_valid;
  logic [8:0]  held_index;
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic        write_setup;
  logic        read_setup;
  logic        read_waiting;

  logic [1:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] bank_wdata;
  logic        last_write;
  logic        read_launched;
  logic        read_ready;
  logic        read_bank;
  logic        done_hold;
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;

  logic        count_clk;
  logic        take_load;
  logic        take_clk;
  logic        held_clk;
  logic        access_clk;
  logic        word_clk;

  // Every register here uses rst_n as data, so the bank inputs and the outputs
  // read on axi_clk never change between clock edges when the core enters reset.

  // sample counter
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (drot_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      sample_count <= '0;
    else
      sample_count <= sample_count + 32'd1;
  end

  // arming and start
  assign start_distance = sample_count - capture_start;
  assign start_now = armed & ~start_distance[31];
  assign take_sample = drot_valid & (taking | start_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      if (capture_arm && !capture_busy)
        armed <= 1'b1;
      else if (drot_valid && start_now)
        armed <= 1'b0;
    end
  end

  // take gate
  // The enable leaves out the 32-bit start compare, which is too deep for a
  // gate enable, so take_sample stays inside.
  assign take_load = (drot_valid & (armed | taking)) | ~rst_n;

  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take_load),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
      take_index <= '0;
    end else begin
      if (take_sample) begin
        take_index <= take_index + 9'd1;
        taking <= take_index != 9'd511;
      end
    end
  end

  // sample holding register, emptied at the end of a second cycle
  assign write_setup = held_valid & ~slot_first;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take_sample | ~rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_index <= '0;
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_index <= take_index;
      held_i <= drot_i;
      held_q <= drot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= take_sample | (held_valid & ~write_setup);
  end

  // readback request, set up at the end of a first cycle
  assign read_setup = read_waiting & slot_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_waiting <= 1'b0;
    else
      read_waiting <= read_request | (read_waiting & ~read_setup);
  end

  // bank input registers
  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (write_setup | read_setup | ~rst_n),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      bank_address <= '0;
      bank_wdata <= '0;
      read_bank <= 1'b0;
    end else if (write_setup) begin
      bank_address <= held_index[7:0];
      bank_wdata <= {{4{held_i[11]}}, held_i, {4{held_q[11]}}, held_q};
    end else begin
      bank_address <= read_address[7:0];
      read_bank <= read_address[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      last_write <= 1'b0;
      read_launched <= 1'b0;
    end else begin
      bank_enable[0] <= (write_setup & ~held_index[8]) | (read_setup & ~read_address[8]);
      bank_enable[1] <= (write_setup & held_index[8]) | (read_setup & read_address[8]);
      bank_write <= write_setup;
      last_write <= write_setup & (held_index == 9'd511);
      read_launched <= read_setup;
    end
  end

  // banks
  // Scan shift holds the macro enables low, because the shifting bank
  // registers would otherwise read and write the banks at random.
  sram_256x32 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0] & ~scan_en),
    .write  (bank_write),
    .addr   (bank_address),
    .wdata  (bank_wdata),
    .rdata  (bank0_rdata)
  );

  sram_256x32 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1] & ~scan_en),
    .write  (bank_write),
    .addr   (bank_address),
    .wdata  (bank_wdata),
    .rdata  (bank1_rdata)
  );

  // read data registers beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_ready <= read_launched;
      read_done <= read_ready;
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (read_ready | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      bank0_word <= '0;
      bank1_word <= '0;
    end else begin
      bank0_word <= bank0_rdata;
      bank1_word <= bank1_rdata;
    end
  end

  assign read_data = read_bank ? bank1_word : bank0_word;

  // busy from the command to the last write, then a two-cycle done event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done_event <= 1'b0;
      done_hold <= 1'b0;
    end else begin
      if (capture_arm && !capture_busy)
        capture_busy <= 1'b1;
      else if (last_write)
        capture_busy <= 1'b0;
      capture_done_event <= last_write | done_hold;
      done_hold <= last_write;
    end
  end

endmodule
