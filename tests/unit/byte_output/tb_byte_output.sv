// Byte packing order, output FIFO handshake and lock flags
module tb_byte_output;

  localparam int BITS = 16000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       bit_valid = 1'b0;
  logic       bit_data = 1'b0;
  logic       bit_ready;
  logic [7:0] fs_data;
  logic       fs_valid;
  logic       fs_ready = 1'b0;
  logic       timing_lock = 1'b0;
  logic       carrier_lock = 1'b0;
  logic       fs_timing_lock;
  logic       fs_carrier_lock;

  byte_output dut (.*);

  always #5 clk = !clk;

  int cycle = 0;
  int phase = 0;
  int sent = 0;
  int bytes = 0;
  int errors = 0;
  int break_bit = -1;
  logic [7:0] expected [$];
  logic [7:0] packing;
  int packed_bits = 0;
  logic [7:0] held_data;
  logic held_valid = 1'b0;
  logic last_timing;
  logic last_carrier;
  logic last_rst_n = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  // frame synchronizer: random, then one byte every 16 cycles, then always ready
  always @(posedge clk) begin
    case (phase)
      0: fs_ready <= $urandom_range(1);
      1: fs_ready <= (cycle % 16) == 0;
      default: fs_ready <= 1'b1;
    endcase
    timing_lock <= $urandom_range(1);
    carrier_lock <= $urandom_range(1);
  end

  // checks
  always @(posedge clk) begin
    if (!rst_n && fs_valid) begin
      $display("ERROR: fs_valid high in reset");
      errors++;
    end
    if (held_valid && rst_n && (!fs_valid || fs_data !== held_data)) begin
      $display("ERROR: byte changed while stalled at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && last_rst_n && (fs_timing_lock !== last_timing || fs_carrier_lock !== last_carrier)) begin
      $display("ERROR: lock flags do not follow their inputs at cycle %0d", cycle);
      errors++;
    end
    if (fs_valid && fs_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: byte %h with none expected", fs_data);
        errors++;
      end else begin
        logic [7:0] want;
        want = expected.pop_front();
        if (fs_data !== want) begin
          if (errors < 10) begin
            $display("ERROR: byte %0d is %h, expected %h", bytes, fs_data, want);
          end
          errors++;
        end
      end
      bytes++;
    end
    held_valid = fs_valid && !fs_ready;
    held_data = fs_data;
    last_timing = timing_lock;
    last_carrier = carrier_lock;
    last_rst_n = rst_n;
  end

  // Bit source, first bit in time goes to bit 7. The stimulus changes at the
  // falling edge. Driven at the rising edge, the simulator shows it to plain
  // flops at that edge but to clock gates only at the next one.
  task automatic send_bits(int count);
    for (int n = 0; n < count; n++) begin
      bit value;
      value = $urandom_range(1);
      while ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
      bit_valid <= 1'b1;
      bit_data <= (sent == break_bit) ? !value : value;
      do begin
        @(negedge clk);
      end while (!bit_ready);
      bit_valid <= 1'b0;
      packing = {packing[6:0], value};
      packed_bits++;
      if (packed_bits == 8) begin
        expected.push_back(packing);
        packed_bits = 0;
      end
      sent++;
    end
  endtask

  initial begin
    void'($value$plusargs("break_bit=%d", break_bit));
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    send_bits(BITS / 4);

    // Reset in mid-traffic with three bits of a byte packed, which are lost.
    send_bits(3);
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    expected.delete();
    packed_bits = 0;
    rst_n <= 1'b1;

    send_bits(BITS / 4);
    phase = 1;
    send_bits(BITS / 4);
    phase = 2;
    send_bits(BITS / 4);
    repeat (100) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d bytes missing", expected.size());
      errors++;
    end
    if (errors == 0 && bytes >= BITS / 8 - 1) begin
      $display("PASS tb_byte_output: %0d bits, %0d bytes", sent, bytes);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_byte_output: %0d errors, %0d bytes", errors, bytes);
    end
  end

endmodule
