// Converter input FIFO. Every adc_clk edge out of reset writes its sample
// into one of four landing registers, whatever the FIFO holds. The core side
// sees each landed sample through the synchronized Gray write pointer and, in
// that cycle, hands it straight to the datapath, puts it into the eight-entry
// queue, or drops it when the queue is full, so a drop rests on the queue as
// the sample reaches it and is flagged at once, whatever adc_clk does next.
// While the write side is in reset, as seen through a synchronizer, the core
// side holds itself empty and takes the write pointer as it stands.
module adc_fifo (
  input  logic        adc_clk,
  input  logic        wr_rst_n,
  input  logic        converter_rst_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  output logic [19:0] rd_data,
  output logic        empty,
  output logic        overflow_event
);

  localparam int DEPTH = 8;

  // write side
  logic [19:0] entry [0:3];
  logic [2:0]  wr_gray;
  logic [2:0]  wr_binary;
  logic [2:0]  wr_binary_next;
  logic [1:0]  reset_age;
  logic        wr_clear;

  // read side
  logic [2:0]  wr_gray_rd;
  logic        writer_running;
  logic        flush;
  logic [2:0]  rd_gray;
  logic [2:0]  rd_binary;
  logic [2:0]  rd_binary_next;
  logic        landed;
  logic [19:0] landed_data;
  logic [19:0] queue [0:DEPTH-1];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        queue_empty;
  logic        pop;
  logic        bypass;
  logic        queue_pop;
  logic        push;
  logic        drop;
  logic        drop_last;

  // write pointer, kept in Gray code only so that it never jumps by more
  // than one bit while the core side may be reading it
  assign wr_binary = {wr_gray[2], wr_gray[2] ^ wr_gray[1], ^wr_gray};
  assign wr_binary_next = wr_binary + 3'd1;

  // Only the converter's own reset clears the pointer and the landing
  // registers, from its third edge on. By then the core side has seen the
  // reset and is flushing, and the write side is released two edges after
  // the converter reset at the earliest, so the core side never reads them
  // while they change. After a core reset they stand as they were, and the
  // core side takes the pointer as it stands.
  always_ff @(posedge adc_clk) begin
    if (converter_rst_n)
      reset_age <= 2'b00;
    else
      reset_age <= {reset_age[0], 1'b1};
  end

  assign wr_clear = ~converter_rst_n & reset_age[1];

  always_ff @(posedge adc_clk) begin
    if (wr_clear) begin
      wr_gray <= 3'd0;
    end else if (wr_rst_n) begin
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    always_ff @(posedge adc_clk) begin
      if (wr_clear)
        entry[k] <= 20'd0;
      else if (wr_rst_n && wr_binary[1:0] == 2'(k))
        entry[k] <= {adc_i, adc_q};
    end
  end

  // synchronizers into the core
  bit_sync #(.WIDTH(3)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  bit_sync #(.WIDTH(1)) u_wr_reset_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (writer_running)
  );

  assign flush = ~writer_running;

  // landed samples
  assign rd_binary = {rd_gray[2], rd_gray[2] ^ rd_gray[1], ^rd_gray};
  assign rd_binary_next = rd_binary + 3'd1;
  assign landed = ~flush & (rd_gray != wr_gray_rd);
  assign landed_data = entry[rd_binary[1:0]];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= 3'd0;
    end else if (flush) begin
      rd_gray <= wr_gray_rd;
    end else if (landed) begin
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // hand-over, queue or drop
  assign queue_empty = count == 4'd0;
  assign empty = queue_empty & ~landed;
  assign pop = rd_en & ~empty;
  assign bypass = pop & queue_empty;
  assign queue_pop = pop & ~queue_empty;
  assign push = landed & ~bypass & (count != 4'(DEPTH) | queue_pop);
  assign drop = landed & ~bypass & ~push;
  assign rd_data = queue_empty ? landed_data : queue[head];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else if (flush) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (queue_pop)
        head <= head + 3'd1;
      if (push)
        tail <= tail + 3'd1;
      count <= count + 4'(push) - 4'(queue_pop);
    end
  end

  // queue words, one clock gate each
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic word_clk;

    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (push & (tail == 3'(k))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [19:0] word;

    always_ff @(posedge word_clk) begin
      word <= landed_data;
    end

    assign queue[k] = word;
  end

  // two-cycle overflow event, so that axi_clk sees it
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      drop_last <= 1'b0;
    else
      drop_last <= drop;
  end

  always_ff @(posedge clk) begin
    if (!rd_rst_n)
      overflow_event <= 1'b0;
    else
      overflow_event <= drop | drop_last;
  end

endmodule
