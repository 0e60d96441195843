// Survivor memory, traceback and bit order restore of the detector.
// Decision words rotate through four 256-word banks, one word per trellis
// step. When a bank is full we trace back from state 0 through it (merge)
// and on through the bank before it (decode), one word per cycle from
// sequential addresses, so the state pointer never reaches the SRAM address.
// Decoded bits land reversed in one of two 256-bit block buffers, which are
// read forward through the differential decoder to the bit output.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [15:0] dec_word,
  output logic        bit_valid,
  output logic        bit_data,
  input  logic        bit_ready,
  output logic        overflow_event,
  output logic [31:0] bit_count
);

  // write side
  logic [9:0]  write_step;
  logic        primed;
  logic        bank_filled;

  // read sequencer
  logic        read_active;
  logic [8:0]  read_count;
  logic [1:0]  merge_bank;
  logic [1:0]  read_bank;
  logic [7:0]  read_addr;

  // bank ports
  logic        bank_enable [0:3];
  logic        bank_write [0:3];
  logic [7:0]  bank_addr [0:3];
  logic [15:0] bank_wdata;
  logic [15:0] bank_rdata [0:3];

  // read pipeline tags
  logic        request_valid;
  logic        request_decode;
  logic [1:0]  request_bank;
  logic [7:0]  request_addr;
  logic        macro_valid;
  logic        macro_decode;
  logic [1:0]  macro_bank;
  logic [7:0]  macro_addr;
  logic        dout_valid;
  logic        dout_decode;
  logic [1:0]  dout_bank;
  logic [7:0]  dout_addr;
  logic [15:0] dout_word [0:3];
  logic        word_valid;
  logic        word_decode;
  logic [7:0]  word_addr;
  logic [15:0] word;

  // traceback pointer
  logic [3:0]  trace_state;
  logic        trace_bit;
  logic        decoded_valid;
  logic        decoded_bit;
  logic [7:0]  decoded_addr;

  // block buffers
  logic        block_start;
  logic        block_drop;
  logic        block_accept;
  logic [23:0] decode_block;
  logic [255:0] buffer [0:1];
  logic        buffer_full [0:1];
  logic [23:0] buffer_block [0:1];
  logic        write_buffer;
  logic        read_buffer;
  logic [7:0]  read_pointer;
  logic        take;
  logic        raw_bit;
  logic [1:0]  history;
  logic        output_first;
  logic [23:0] output_block;
  logic        drop_delay;

  // step counter and bank fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step <= 10'd0;
      primed <= 1'b0;
    end else if (dec_valid) begin
      write_step <= write_step + 10'd1;
      if (bank_filled) begin
        primed <= 1'b1;
      end
    end
  end

  assign bank_filled = dec_valid && (write_step[7:0] == 8'hff);

  // The merge bank is the one just filled. Its last word is written at the
  // same edge that starts the sequencer, one edge before the first read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= 9'd0;
      merge_bank <= 2'd0;
    end else if (bank_filled && primed) begin
      read_active <= 1'b1;
      read_count <= 9'd0;
      merge_bank <= write_step[9:8];
    end else if (read_active) begin
      read_count <= read_count + 9'd1;
      if (read_count == 9'h1ff) begin
        read_active <= 1'b0;
      end
    end
  end

  assign read_bank = read_count[8] ? merge_bank - 2'd1 : merge_bank;
  assign read_addr = ~read_count[7:0];

  // bank requests
  // Reads go to the merge and decode banks and writes to the bank after
  // them, so one bank never sees both in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wdata <= 16'd0;
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= 8'd0;
      end
    end else begin
      if (dec_valid) begin
        bank_wdata <= dec_word;
      end
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (dec_valid && write_step[9:8] == 2'(b)) || (read_active && read_bank == 2'(b));
        bank_write[b] <= dec_valid && write_step[9:8] == 2'(b);
        if (dec_valid && write_step[9:8] == 2'(b)) begin
          bank_addr[b] <= write_step[7:0];
        end else if (read_active && read_bank == 2'(b)) begin
          bank_addr[b] <= read_addr;
        end
      end
    end
  end

  // survivor banks
  sram_256x16 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[0])
  );

  sram_256x16 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[1])
  );

  sram_256x16 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[2])
  );

  sram_256x16 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[3])
  );

  // read pipeline
  // Read data leaves the macro 5 ns after the clock, so each bank output
  // goes into its own register and the bank select follows one stage later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_decode <= 1'b0;
      request_bank <= 2'd0;
      request_addr <= 8'd0;
      macro_valid <= 1'b0;
      macro_decode <= 1'b0;
      macro_bank <= 2'd0;
      macro_addr <= 8'd0;
      dout_valid <= 1'b0;
      dout_decode <= 1'b0;
      dout_bank <= 2'd0;
      dout_addr <= 8'd0;
      word_valid <= 1'b0;
      word_decode <= 1'b0;
      word_addr <= 8'd0;
    end else begin
      request_valid <= read_active;
      request_decode <= read_count[8];
      request_bank <= read_bank;
      request_addr <= read_addr;
      macro_valid <= request_valid;
      macro_decode <= request_decode;
      macro_bank <= request_bank;
      macro_addr <= request_addr;
      dout_valid <= macro_valid;
      dout_decode <= macro_decode;
      dout_bank <= macro_bank;
      dout_addr <= macro_addr;
      word_valid <= dout_valid;
      word_decode <= dout_decode;
      word_addr <= dout_addr;
    end
  end

  // A macro output holds between reads, so its register loads every cycle
  // and no enable mux sits after the 5 ns clock-to-output.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      dout_word[b] <= bank_rdata[b];
    end
    if (dout_valid) begin
      word <= dout_word[dout_bank];
    end
  end

  // traceback pointer
  // The state returns to 0 between passes, which starts every merge pass
  // from state 0 without a mux in the one-cycle loop.
  assign trace_bit = word[trace_state];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 4'd0;
      decoded_valid <= 1'b0;
      decoded_bit <= 1'b0;
      decoded_addr <= 8'd0;
    end else begin
      trace_state <= word_valid ? {trace_state[2:0], trace_bit} : 4'd0;
      decoded_valid <= word_valid && word_decode;
      decoded_bit <= trace_bit;
      decoded_addr <= word_addr;
    end
  end

  // block accept or drop
  // A block is taken only if the buffer after the last one written is
  // empty. Buffers fill and drain in turn, so a full one there means both
  // still hold unread bits.
  assign block_start = word_valid && word_decode && (word_addr == 8'hff);
  assign block_drop = block_start && buffer_full[write_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_accept <= 1'b0;
      decode_block <= 24'd0;
    end else if (block_start) begin
      block_accept <= !buffer_full[write_buffer];
      decode_block <= decode_block + 24'd1;
    end
  end

  // block buffers
  assign take = buffer_full[read_buffer] && (!bit_valid || bit_ready);
  assign raw_bit = buffer[read_buffer][read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      read_pointer <= 8'd0;
      for (int n = 0; n < 2; n++) begin
        buffer_full[n] <= 1'b0;
        buffer_block[n] <= 24'd0;
      end
    end else begin
      if (block_start && !buffer_full[write_buffer]) begin
        buffer_block[write_buffer] <= decode_block;
      end
      if (decoded_valid && block_accept && decoded_addr == 8'd0) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer <= !write_buffer;
      end
      if (take) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (take && read_pointer == 8'hff) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  // Buffer bits are read only from a full buffer, so they need no reset.
  always_ff @(posedge clk) begin
    if (decoded_valid && block_accept) begin
      buffer[write_buffer][decoded_addr] <= decoded_bit;
    end
  end

  // differential decoder and bit output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_data <= 1'b0;
      history <= 2'd0;
      output_first <= 1'b0;
      output_block <= 24'd0;
    end else if (take) begin
      bit_valid <= 1'b1;
      bit_data <= raw_bit ^ history[1];
      history <= {history[0], raw_bit};
      output_first <= read_pointer == 8'd0;
      output_block <= buffer_block[read_buffer];
    end else if (bit_ready) begin
      bit_valid <= 1'b0;
    end
  end

  // bit counter and overflow event
  // Both reach the AXI side, so they clear through the data input. The
  // first bit of every block loads its block number, which also counts
  // the blocks that were dropped before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count <= 32'd0;
      drop_delay <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      if (bit_valid && bit_ready && output_first) begin
        bit_count <= {output_block, 8'd1};
      end else if (bit_valid && bit_ready) begin
        bit_count <= bit_count + 32'd1;
      end
      drop_delay <= block_drop;
      overflow_event <= block_drop || drop_delay;
    end
  end

endmodule
