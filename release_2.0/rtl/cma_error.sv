// CMA error of the equalizer output, queued for the taps.
// For each on-time output the unit forms d = sat12((|y|^2 - A^2) >>> 12) and
// e = sat12(round(y d >>> 11)) on two shared multipliers, one part per cycle,
// and keeps up to three errors until the taps consume them. It drives the one
// error operand that every tap multiplies in the next cycle.
module cma_error (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // equalizer output, real part one cycle ahead of the imaginary part
  input  logic signed [11:0] output_i,
  input  logic signed [11:0] output_q,
  input  logic [11:0]        cma_modulus,
  input  logic               square_real,
  input  logic               square_imag,
  input  logic               write_real,
  input  logic               write_imag,

  // consumption by the taps
  input  logic               update_first,
  input  logic               update_third,
  input  logic               update_fourth,
  input  logic               discard,
  output logic signed [11:0] error_operand
);

  // modulus squared, computed whenever the square multiplier is free
  logic signed [12:0] square_operand;
  logic signed [25:0] square;
  logic signed [25:0] modulus_squared;
  logic signed [25:0] partial;
  logic signed [25:0] deviation;
  logic signed [13:0] deviation_shifted;
  logic signed [11:0] dispersion;

  always_comb begin
    if (square_real) begin
      square_operand = {output_i[11], output_i};
    end else if (square_imag) begin
      square_operand = {output_q[11], output_q};
    end else begin
      square_operand = {1'b0, cma_modulus};
    end
  end

  assign square = square_operand * square_operand;
  assign deviation = square + partial;
  assign deviation_shifted = deviation[25:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus_squared <= '0;
    end else if (!square_real && !square_imag) begin
      modulus_squared <= square;
    end
  end

  // square step gate
  logic square_load;
  logic square_clk;

  assign square_load = square_real || square_imag || !rst_n;

  clock_gate u_square_gate (
    .clk     (clk),
    .enable  (square_load),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      dispersion <= '0;
    end else if (square_real) begin
      partial <= square - modulus_squared;
    end else if (square_imag) begin
      if (deviation_shifted > 14'sd2047) begin
        dispersion <= 12'sh7ff;
      end else if (deviation_shifted < -14'sd2048) begin
        dispersion <= 12'sh800;
      end else begin
        dispersion <= deviation_shifted[11:0];
      end
    end
  end

  // error, real part then imaginary part
  logic signed [11:0] held_output;
  logic signed [23:0] scaled;
  logic signed [12:0] scaled_rounded;
  logic signed [11:0] error_part;
  logic               held_load;
  logic               held_clk;

  assign held_load = square_imag || write_real || !rst_n;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_output <= '0;
    end else if (square_imag) begin
      held_output <= output_i;
    end else if (write_real) begin
      held_output <= output_q;
    end
  end

  assign scaled = held_output * dispersion;
  assign scaled_rounded = 13'((25'(scaled) + 25'sd1024) >>> 11);

  always_comb begin
    if (scaled_rounded > 13'sd2047) begin
      error_part = 12'sh7ff;
    end else if (scaled_rounded < -13'sd2048) begin
      error_part = 12'sh800;
    end else begin
      error_part = scaled_rounded[11:0];
    end
  end

  // error queue, three deep because an error waits four samples for the taps
  logic signed [11:0] queue_real [0:2];
  logic signed [11:0] queue_imag [0:2];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [1:0]         next_read_pointer;
  logic [1:0]         next_write_pointer;
  logic signed [11:0] head_real;
  logic signed [11:0] head_imag;
  logic signed [11:0] following_real;

  assign next_read_pointer = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  assign next_write_pointer = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

  // one gate per entry and part
  // Each entry is its own register, since the array cannot be written from
  // several clocks.
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic               queue_real_load;
    logic               queue_real_clk;
    logic               queue_imag_load;
    logic               queue_imag_clk;
    logic signed [11:0] real_part;
    logic signed [11:0] imag_part;

    assign queue_real_load = (write_real && (write_pointer == 2'(entry))) || !rst_n;
    assign queue_imag_load = (write_imag && (write_pointer == 2'(entry))) || !rst_n;

    clock_gate u_queue_real_gate (
      .clk     (clk),
      .enable  (queue_real_load),
      .scan_en (scan_en),
      .gclk    (queue_real_clk)
    );

    clock_gate u_queue_imag_gate (
      .clk     (clk),
      .enable  (queue_imag_load),
      .scan_en (scan_en),
      .gclk    (queue_imag_clk)
    );

    always_ff @(posedge queue_real_clk or negedge rst_n) begin
      if (!rst_n) begin
        real_part <= '0;
      end else begin
        real_part <= error_part;
      end
    end

    always_ff @(posedge queue_imag_clk or negedge rst_n) begin
      if (!rst_n) begin
        imag_part <= '0;
      end else begin
        imag_part <= error_part;
      end
    end

    assign queue_real[entry] = real_part;
    assign queue_imag[entry] = imag_part;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (discard) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_imag) begin
        write_pointer <= next_write_pointer;
      end
      if (update_fourth) begin
        read_pointer <= next_read_pointer;
      end
    end
  end

  // head of the queue and the entry behind it, spelled out for three entries
  always_comb begin
    head_real = queue_real[2];
    head_imag = queue_imag[2];
    following_real = queue_real[0];
    if (read_pointer == 2'd0) begin
      head_real = queue_real[0];
      head_imag = queue_imag[0];
      following_real = queue_real[1];
    end else if (read_pointer == 2'd1) begin
      head_real = queue_real[1];
      head_imag = queue_imag[1];
      following_real = queue_real[2];
    end
  end

  // The operand is registered because it fans out to every tap. It always
  // holds what the next product would need: er of the oldest error while
  // idle, ei after the first and third products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_operand <= '0;
    end else if (update_first || update_third) begin
      error_operand <= head_imag;
    end else if (update_fourth) begin
      error_operand <= following_real;
    end else begin
      error_operand <= head_real;
    end
  end

endmodule
