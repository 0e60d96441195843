// adc_fifo unit test across two unrelated clocks
`timescale 1ns/1ps
module tb_adc_fifo;

  logic        adc_clk = 1'b0;
  logic        clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        rd_en;
  logic [19:0] rd_data;
  logic        empty;
  logic        overflow_event;

  logic [9:0]  source = 10'd0;
  logic        reading = 1'b1;
  logic        broken = 1'b0;
  logic        seen_first = 1'b0;
  logic [9:0]  expected = 10'd0;
  int          errors = 0;
  int          pops = 0;
  int          gaps = 0;
  int          events = 0;
  int          total_events = 0;
  int          event_length = 0;
  int          phase = 0;
  int          slot = 0;
  int          pops_in_reset = 0;
  int          pops_after_release = 0;

  adc_fifo dut (
    .adc_clk        (adc_clk),
    .wr_rst_n       (wr_rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk            (clk),
    .rd_rst_n       (rd_rst_n),
    .rd_en          (rd_en),
    .rd_data        (rd_data),
    .empty          (empty),
    .overflow_event (overflow_event)
  );

  // 64 MHz converter clock and 137.5 MHz core clock, no common ratio
  always #7.8125 adc_clk = ~adc_clk;
  always #3.6364 clk = ~clk;

  // converter: a counter on I and its complement on Q, skipped once if broken
  assign adc_i = source;
  assign adc_q = ~source;

  always @(posedge adc_clk) begin
    if (wr_rst_n) begin
      if (broken && phase == 1 && source == 10'd300) begin
        source <= source + 10'd2;
      end else begin
        source <= source + 10'd1;
      end
    end
  end

  // reader: one pop per two-cycle slot, like timing recovery
  always @(posedge clk) begin
    slot <= slot + 1;
  end

  assign rd_en = reading && slot[0] == 1'b0;

  always @(posedge clk) begin
    if (!rd_rst_n && rd_en && !empty) begin
      pops_in_reset <= pops_in_reset + 1;
    end
    if (phase == 5 && !wr_rst_n && rd_en && !empty) begin
      pops_after_release <= pops_after_release + 1;
    end
    if (rd_rst_n && rd_en && !empty) begin
      pops <= pops + 1;
      if (rd_data[9:0] != ~rd_data[19:10]) begin
        $display("ERROR torn entry %h", rd_data);
        errors <= errors + 1;
      end
      if (seen_first && rd_data[19:10] != expected) begin
        if (phase == 2 || phase == 4) begin
          gaps <= gaps + 1;
        end else begin
          $display("ERROR phase %0d: read %0d, expected %0d", phase, rd_data[19:10], expected);
          errors <= errors + 1;
        end
      end
      seen_first <= 1'b1;
      expected <= rd_data[19:10] + 10'd1;
    end
  end

  // overflow events must last exactly two core cycles
  always @(posedge clk) begin
    if (overflow_event) begin
      event_length <= event_length + 1;
    end else if (event_length != 0) begin
      events <= events + 1;
      if (event_length != 2) begin
        $display("ERROR overflow_event lasted %0d cycles", event_length);
        errors <= errors + 1;
      end
      event_length <= 0;
    end
  end

  initial begin
    if ($test$plusargs("break")) begin
      broken = 1'b1;
    end
    #100;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // phase 1: reader keeps up, every sample arrives once and in order
    phase = 1;
    #20000;
    if (events != 0) begin
      $display("ERROR overflow reported while the reader keeps up");
      errors++;
    end

    // phase 2: reader stops, the FIFO overflows, then recovers
    phase = 2;
    reading = 1'b0;
    #2000;
    reading = 1'b1;
    #2000;
    if (events == 0) begin
      $display("ERROR no overflow_event after a stalled reader");
      errors++;
    end
    if (gaps != 1) begin
      $display("ERROR %0d gaps after one overflow episode, expected 1", gaps);
      errors++;
    end

    // phase 3: clean again, then a read-side reset mid-traffic
    phase = 3;
    total_events = events;
    events = 0;
    #10000;
    if (events != 0) begin
      $display("ERROR overflow reported after recovery");
      errors++;
    end
    @(negedge clk);
    rd_rst_n = 1'b0;
    wr_rst_n = 1'b0;
    seen_first = 1'b0;
    #1;
    if (!empty) begin
      $display("ERROR FIFO not empty during reset");
      errors++;
    end
    #200;
    rd_rst_n = 1'b1;
    wr_rst_n = 1'b1;
    #5000;

    // phase 4: the read side leaves reset 2 us after the write side, so the
    // FIFO fills, drops samples and reports it once the reader is out
    phase = 4;
    total_events += events;
    events = 0;
    gaps = 0;
    rd_rst_n = 1'b0;
    wr_rst_n = 1'b0;
    seen_first = 1'b0;
    #200;
    wr_rst_n = 1'b1;
    #2000;
    if (events != 0 || pops_in_reset != 0) begin
      $display("ERROR read side active in reset");
      errors++;
    end
    rd_rst_n = 1'b1;
    #3000;
    if (events == 0) begin
      $display("ERROR no overflow_event for samples dropped while the reader was in reset");
      errors++;
    end
    if (gaps != 1) begin
      $display("ERROR %0d gaps after a late read-side release, expected 1", gaps);
      errors++;
    end

    // phase 5: the write side leaves reset late, the reader waits on empty
    phase = 5;
    total_events += events;
    events = 0;
    rd_rst_n = 1'b0;
    wr_rst_n = 1'b0;
    seen_first = 1'b0;
    #200;
    rd_rst_n = 1'b1;
    #2000;
    if (!empty || pops_after_release != 0) begin
      $display("ERROR reader sees data while the write side is in reset");
      errors++;
    end
    wr_rst_n = 1'b1;
    #5000;
    if (events != 0) begin
      $display("ERROR overflow after a late write-side release");
      errors++;
    end

    $display("pops %0d, overflow events %0d, gaps %0d", pops, total_events + events, gaps);
    if (pops < 2000) begin
      $display("ERROR only %0d pops", pops);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS adc_fifo");
    end else begin
      $display("FAIL adc_fifo: %0d errors", errors);
      $fatal(1, "adc_fifo unit test failed");
    end
    $finish;
  end

endmodule
