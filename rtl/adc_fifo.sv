// Converter input FIFO. Eight flop entries are written on every adc_clk edge
// and read on the core clock, with Gray-coded pointers crossing through
// bit_sync. A write into a full FIFO is dropped, and each such episode is
// passed to the core by a toggle handshake that raises overflow_event for two
// core cycles.
module adc_fifo (
  input  logic        adc_clk,
  input  logic        wr_rst_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [19:0] rd_data,
  output logic        empty,
  output logic        overflow_event
);

  // Registers read from the other clock (entries, Gray pointers, overflow
  // toggle and acknowledge) and the overflow_event output are cleared through
  // their data input from the registered reset, so their change is a timed
  // path.
  logic [19:0] entry [0:7];

  // write side
  logic [3:0] wr_binary;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_wr;
  logic       full;
  logic       write;
  logic       drop;
  logic       overflow_pending;
  logic       overflow_toggle;
  logic       overflow_ack_wr;

  // read side
  logic [3:0] rd_binary;
  logic [3:0] rd_binary_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_rd;
  logic       pop;
  logic       read_ready;
  logic       overflow_toggle_rd;
  logic       overflow_ack;
  logic       overflow_start;
  logic       overflow_start_last;

  // pointer synchronizers
  bit_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (adc_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  bit_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  // overflow handshake synchronizers
  bit_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_rd)
  );

  bit_sync #(.WIDTH(1)) u_overflow_ack_sync (
    .clk   (adc_clk),
    .rst_n (wr_rst_n),
    .d     (overflow_ack),
    .q     (overflow_ack_wr)
  );

  // full test and write
  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign write = ~full;
  assign drop = full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 4'd0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (!wr_rst_n) begin
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (!wr_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        entry[k] <= 20'd0;
      end
    end else if (write) begin
      entry[wr_binary[2:0]] <= {adc_i, adc_q};
    end
  end

  // overflow toggle, one per handshake round trip
  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_pending <= 1'b0;
    end else if (drop) begin
      overflow_pending <= 1'b1;
    end else if (overflow_toggle == overflow_ack_wr) begin
      overflow_pending <= 1'b0;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (overflow_pending && overflow_toggle == overflow_ack_wr) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // read pointer; empty is forced during reset, when rd_gray may still
  // hold its old value until the next edge
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  assign empty = ~read_ready | (rd_gray == wr_gray_rd);
  assign pop = rd_en & ~empty;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data = entry[rd_binary[2:0]];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 4'd0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // overflow acknowledge and two-cycle event
  assign overflow_start = overflow_toggle_rd ^ overflow_ack;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_start_last <= 1'b0;
    end else begin
      overflow_start_last <= overflow_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      overflow_ack <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_ack <= overflow_toggle_rd;
      overflow_event <= overflow_start | overflow_start_last;
    end
  end

endmodule
