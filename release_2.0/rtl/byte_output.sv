// Byte packing and the four-byte output FIFO toward the frame synchronizer.
// Bits are shifted in as the FIFO has room, the first bit in time ending up
// in bit 7. The FIFO shifts toward entry 0, which is the fs_data register,
// so the port is driven straight from a flop and holds while stalled.
module byte_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bit_valid,
  input  logic       bit_data,
  output logic       bit_ready,
  output logic [7:0] fs_data,
  output logic       fs_valid,
  input  logic       fs_ready,
  input  logic       timing_lock,
  input  logic       carrier_lock,
  output logic       fs_timing_lock,
  output logic       fs_carrier_lock
);

  logic       shift_load;
  logic       shift_clk;
  logic [6:0] shift;
  logic [2:0] shift_count;
  logic       accept;
  logic       push;
  logic       pop;
  logic [7:0] new_byte;
  logic [2:0] fill;
  logic [2:0] fill_next;
  logic [2:0] push_slot;
  logic       entry_load;
  logic       entry_clk;
  logic [7:0] entry [1:3];

  // The eighth bit is taken only while the FIFO has a free entry. The test
  // looks at registers alone and ignores a pop in the same cycle, which
  // costs at most one cycle on a full FIFO.
  assign bit_ready = (shift_count != 3'd7) || (fill != 3'd4);
  assign accept = bit_valid && bit_ready;
  assign push = accept && (shift_count == 3'd7);
  assign pop = fs_valid && fs_ready;
  assign new_byte = {shift, bit_data};
  assign fill_next = fill + {2'd0, push} - {2'd0, pop};
  assign push_slot = fill - {2'd0, pop};

  // packing
  // The enable includes the reset, so that a reset starting low without a
  // falling edge still clears the bit counter at clock edges.
  assign shift_load = accept || !rst_n;

  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift_load),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 7'd0;
      shift_count <= 3'd0;
    end else if (accept) begin
      shift <= {shift[5:0], bit_data};
      shift_count <= shift_count + 3'd1;
    end
  end

  // FIFO fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else begin
      fill <= fill_next;
    end
  end

  // FIFO entries 0 to 3
  // Entry 0 shares the gate and clears synchronously, so the enable also
  // holds the reset.
  assign entry_load = push || pop || !rst_n;

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n < 4; n++) begin
        entry[n] <= 8'd0;
      end
    end else begin
      for (int n = 1; n < 4; n++) begin
        if (push && push_slot == 3'(n)) begin
          entry[n] <= new_byte;
        end else if (pop && n < 3) begin
          entry[n] <= entry[n+1];
        end
      end
    end
  end

  // Entry 0 and the flags are output ports, so they clear through the data
  // input from the synchronized reset.
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      fs_data <= 8'd0;
    end else if (push && push_slot == 3'd0) begin
      fs_data <= new_byte;
    end else if (pop) begin
      fs_data <= entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
      fs_timing_lock <= 1'b0;
      fs_carrier_lock <= 1'b0;
    end else begin
      fs_valid <= fill_next != 3'd0;
      fs_timing_lock <= timing_lock;
      fs_carrier_lock <= carrier_lock;
    end
  end

endmodule
