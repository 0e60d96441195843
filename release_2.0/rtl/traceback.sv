// Survivor memory, traceback and differential decoder of the detector.
// Decision words rotate through four 256-word banks, one word per trellis
// step. When a bank is full we trace back from state 0 through it (merge),
// through the bank before it (decode) and two steps into the one before that
// (lead), one word per cycle from sequential addresses, so the state pointer
// never reaches the SRAM address. The differential decoder runs on the decode
// and lead symbols as they come, newest first, so each block lands complete
// in one of two 256-bit buffers and is read out forward as it stands.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [15:0] dec_word,
  output logic        bit_valid,
  output logic        bit_data,
  input  logic        bit_ready,
  output logic        overflow_event,
  output logic [31:0] bit_count
);

  // write side
  logic        write_load;
  logic        write_clk;
  logic [9:0]  write_step;
  logic [1:0]  full_banks;
  logic        bank_filled;

  // read sequencer
  logic        read_load;
  logic        read_clk;
  logic        read_active;
  logic [9:0]  read_count;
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
  logic        request_lead;
  logic [1:0]  request_bank;
  logic [7:0]  request_addr;
  logic        macro_valid;
  logic        macro_decode;
  logic        macro_lead;
  logic [1:0]  macro_bank;
  logic [7:0]  macro_addr;
  logic        dout_valid;
  logic        dout_decode;
  logic        dout_lead;
  logic [1:0]  dout_bank;
  logic [7:0]  dout_addr;
  logic [15:0] dout_word [0:3];
  logic        word_valid;
  logic        word_decode;
  logic        word_lead;
  logic [7:0]  word_addr;
  logic        word_load;
  logic        word_clk;
  logic [15:0] word;

  // traceback pointer
  logic [3:0]  trace_state;
  logic        trace_bit;
  logic        decoded_valid;
  logic        decoded_store;
  logic        decoded_bit;
  logic [7:0]  decoded_index;
  logic [1:0]  history;

  // block buffers
  logic        block_start;
  logic        block_drop;
  logic        block_accept;
  logic        block_load;
  logic        block_clk;
  logic [23:0] decode_block;
  logic [255:0] buffer [0:1];
  logic        buffer_full [0:1];
  logic [23:0] buffer_block [0:1];
  logic        write_buffer;
  logic        read_buffer;
  logic [7:0]  read_pointer;
  logic        take;
  logic        output_load;
  logic        output_clk;
  logic        output_first;
  logic [23:0] output_block;
  logic        bit_count_load;
  logic        bit_count_clk;
  logic        drop_delay;

  // step counter and bank fill
  // full_banks counts filled banks up to three. Passes start from the second
  // one, and only from the third on does the bank before the decode bank
  // hold decisions.
  // Gates of counters include the reset in their enables, so that a reset
  // starting low without a falling edge still clears them at clock edges.
  assign write_load = dec_valid || !rst_n;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step <= 10'd0;
      full_banks <= 2'd0;
    end else if (dec_valid) begin
      write_step <= write_step + 10'd1;
      if (bank_filled && full_banks != 2'd3) begin
        full_banks <= full_banks + 2'd1;
      end
    end
  end

  assign bank_filled = dec_valid && (write_step[7:0] == 8'hff);

  // The merge bank is the one just filled. Its last word is written at the
  // same edge that starts the sequencer, one edge before the first read.
  // A pass reads 256 words of the merge bank, 256 of the decode bank and
  // the last two of the bank before the decode bank.
  assign read_load = (bank_filled && full_banks != 2'd0) || read_active || !rst_n;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= 10'd0;
      merge_bank <= 2'd0;
    end else if (bank_filled && full_banks != 2'd0) begin
      read_active <= 1'b1;
      read_count <= 10'd0;
      merge_bank <= write_step[9:8];
    end else if (read_active) begin
      read_count <= read_count + 10'd1;
      if (read_count == 10'd513) begin
        read_active <= 1'b0;
      end
    end
  end

  assign read_bank = merge_bank - read_count[9:8];
  assign read_addr = ~read_count[7:0];

  // bank requests
  // Reads go to the merge, decode and lead banks and writes to the bank
  // after the merge bank, so one bank never sees both in a cycle.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wdata <= 16'd0;
    end else if (dec_valid) begin
      bank_wdata <= dec_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (dec_valid && write_step[9:8] == 2'(b)) || (read_active && read_bank == 2'(b));
        bank_write[b] <= dec_valid && write_step[9:8] == 2'(b);
      end
    end
  end

  // bank addresses, one clock gate per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    logic       bank_addr_load;
    logic       bank_addr_clk;
    logic [7:0] address;

    assign bank_addr_load = (dec_valid && write_step[9:8] == 2'(b)) || (read_active && read_bank == 2'(b)) || !rst_n;

    clock_gate u_bank_addr_gate (
      .clk     (clk),
      .enable  (bank_addr_load),
      .scan_en (scan_en),
      .gclk    (bank_addr_clk)
    );

    always_ff @(posedge bank_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= 8'd0;
      end else if (dec_valid && write_step[9:8] == 2'(b)) begin
        address <= write_step[7:0];
      end else if (read_active && read_bank == 2'(b)) begin
        address <= read_addr;
      end
    end

    assign bank_addr[b] = address;
  end

  // survivor banks
  // The macros are neither read nor written during scan shift.
  sram_256x16 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0] && !scan_en),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[0])
  );

  sram_256x16 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1] && !scan_en),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[1])
  );

  sram_256x16 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2] && !scan_en),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[2])
  );

  sram_256x16 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3] && !scan_en),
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
      request_lead <= 1'b0;
      request_bank <= 2'd0;
      request_addr <= 8'd0;
      macro_valid <= 1'b0;
      macro_decode <= 1'b0;
      macro_lead <= 1'b0;
      macro_bank <= 2'd0;
      macro_addr <= 8'd0;
      dout_valid <= 1'b0;
      dout_decode <= 1'b0;
      dout_lead <= 1'b0;
      dout_bank <= 2'd0;
      dout_addr <= 8'd0;
      word_valid <= 1'b0;
      word_decode <= 1'b0;
      word_lead <= 1'b0;
      word_addr <= 8'd0;
    end else begin
      request_valid <= read_active;
      request_decode <= read_count[8];
      request_lead <= read_count[9];
      request_bank <= read_bank;
      request_addr <= read_addr;
      macro_valid <= request_valid;
      macro_decode <= request_decode;
      macro_lead <= request_lead;
      macro_bank <= request_bank;
      macro_addr <= request_addr;
      dout_valid <= macro_valid;
      dout_decode <= macro_decode;
      dout_lead <= macro_lead;
      dout_bank <= macro_bank;
      dout_addr <= macro_addr;
      word_valid <= dout_valid;
      word_decode <= dout_decode;
      word_lead <= dout_lead;
      word_addr <= dout_addr;
    end
  end

  // A macro output holds between reads, so its register loads every cycle
  // and no enable mux sits after the 5 ns clock-to-output.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      dout_word[b] <= bank_rdata[b];
    end
  end

  assign word_load = dout_valid;

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= dout_word[dout_bank];
  end

  // traceback pointer
  // The state returns to 0 between passes, which starts every merge pass
  // from state 0 without a mux in the one-cycle loop.
  assign trace_bit = word[trace_state];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 4'd0;
    end else begin
      trace_state <= word_valid ? {trace_state[2:0], trace_bit} : 4'd0;
    end
  end

  // differential decoder
  // Symbols arrive newest first, so each one waits two steps for the symbol
  // two places before it, and their xor is stored at the waiting symbol's
  // address. The first two decode symbols only fill the history, and the two
  // lead symbols complete the block. In the first pass after reset that
  // bank was never written, so its symbols are forced to 0 and no unknown
  // value reaches a buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_store <= 1'b0;
      decoded_bit <= 1'b0;
      decoded_index <= 8'd0;
      history <= 2'd0;
    end else begin
      decoded_valid <= word_valid && (word_decode || word_lead);
      decoded_store <= word_valid && (word_lead || (word_decode && word_addr[7:1] != 7'h7f));
      decoded_bit <= trace_bit && (!word_lead || full_banks == 2'd3);
      decoded_index <= word_addr + 8'd2;
      if (decoded_valid) begin
        history <= {history[0], decoded_bit};
      end
    end
  end

  // block accept or drop
  // A block is taken only if the buffer after the last one written is
  // empty. Buffers fill and drain in turn, so a full one there means both
  // still hold unread bits.
  assign block_start = word_valid && word_decode && (word_addr == 8'hff);
  assign block_drop = block_start && buffer_full[write_buffer];

  assign block_load = block_start || !rst_n;

  clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_load),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      for (int n = 0; n < 2; n++) begin
        buffer_full[n] <= 1'b0;
      end
    end else begin
      if (decoded_store && block_accept && decoded_index == 8'd0) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer <= !write_buffer;
      end
      if (take && read_pointer == 8'hff) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  // block numbers, one clock gate per buffer
  for (genvar n = 0; n < 2; n++) begin : g_buffer_block
    logic        buffer_block_load;
    logic        buffer_block_clk;
    logic [23:0] block_number;

    assign buffer_block_load = (block_start && write_buffer == 1'(n) && !buffer_full[n]) || !rst_n;

    clock_gate u_buffer_block_gate (
      .clk     (clk),
      .enable  (buffer_block_load),
      .scan_en (scan_en),
      .gclk    (buffer_block_clk)
    );

    always_ff @(posedge buffer_block_clk or negedge rst_n) begin
      if (!rst_n) begin
        block_number <= 24'd0;
      end else begin
        block_number <= decode_block;
      end
    end

    assign buffer_block[n] = block_number;
  end

  // Buffer bits are read only from a full buffer, so they need no reset.
  // Each 16-bit word has its own clock gate and register.
  for (genvar n = 0; n < 2; n++) begin : g_buffer
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic        buffer_load;
      logic        buffer_clk;
      logic [15:0] buffer_word;

      assign buffer_load = decoded_store && block_accept && write_buffer == 1'(n) && decoded_index[7:4] == 4'(w);

      clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (buffer_load),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        buffer_word[decoded_index[3:0]] <= decoded_bit ^ history[1];
      end

      assign buffer[n][16*w +: 16] = buffer_word;
    end
  end

  // bit output
  // bit_valid also clears on bit_ready, so it stays on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end else if (take) begin
      bit_valid <= 1'b1;
    end else if (bit_ready) begin
      bit_valid <= 1'b0;
    end
  end

  assign output_load = take || !rst_n;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      bit_data <= 1'b0;
      output_first <= 1'b0;
      output_block <= 24'd0;
    end else if (take) begin
      read_pointer <= read_pointer + 8'd1;
      bit_data <= buffer[read_buffer][read_pointer];
      output_first <= read_pointer == 8'd0;
      output_block <= buffer_block[read_buffer];
    end
  end

  // bit counter and overflow event
  // Both reach the AXI side, so they clear through the data input. The
  // first bit of every block loads its block number, which also counts
  // the blocks that were dropped before it.
  assign bit_count_load = !rst_n || (bit_valid && bit_ready);

  clock_gate u_bit_count_gate (
    .clk     (clk),
    .enable  (bit_count_load),
    .scan_en (scan_en),
    .gclk    (bit_count_clk)
  );

  always_ff @(posedge bit_count_clk) begin
    if (!rst_n) begin
      bit_count <= 32'd0;
    end else if (bit_valid && bit_ready && output_first) begin
      bit_count <= {output_block, 8'd1};
    end else if (bit_valid && bit_ready) begin
      bit_count <= bit_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_delay <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      drop_delay <= block_drop;
      overflow_event <= block_drop || drop_delay;
    end
  end

endmodule
