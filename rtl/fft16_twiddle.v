// FFT twiddle multiplier

module fft16_twiddle (
  input             clk,
  input      [3:0]  sample,
  input             load,
  input             select,
  input      [17:0] data_in,
  output reg [17:0] data_out
);

  // Look up T16[n3 * (k1 + 2 k2)]
  wire [1:0] n3 = sample[1:0];
  wire [1:0] k = {sample[2], sample[3]};
  wire [3:0] exponent = n3 * k;
  reg  [17:0] cosine;
  reg  [17:0] sine;

  always @* begin
    case (exponent)
      4'd1: begin
        cosine = 18'd60547;
        sine = 18'd25080;
      end
      4'd2: begin
        cosine = 18'd46341;
        sine = 18'd46341;
      end
      4'd3: begin
        cosine = 18'd25080;
        sine = 18'd60547;
      end
      4'd4: begin
        cosine = 18'd0;
        sine = 18'd65536;
      end
      4'd6: begin
        cosine = -18'd46341;
        sine = 18'd46341;
      end
      4'd9: begin
        cosine = -18'd60547;
        sine = -18'd25080;
      end
      default: begin
        cosine = 18'd65536;
        sine = 18'd0;
      end
    endcase
  end

  // Encode as Booth digits
  // The table is constant, so the encoder folds into the lookup and the
  // registers hold digits ready for the partial products.
  function [26:0] booth_digits;
    input [17:0] value;
    reg   [18:0] bits;
    integer      digit;
    begin
      bits = {value, 1'b0};
      for (digit = 0; digit < 9; digit = digit + 1) begin
        booth_digits[digit] = bits[2*digit+1] ^ bits[2*digit];
        booth_digits[9+digit] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
        booth_digits[18+digit] = bits[2*digit+2];
      end
    end
  endfunction

  reg [26:0] cosine_digits;
  reg [26:0] sine_digits;

  always @(posedge clk) begin
    cosine_digits <= booth_digits(cosine);
    sine_digits <= booth_digits(sine);
  end

  // Multiply by cosine and sine
  wire [33:0] cosine_product;
  wire [33:0] sine_product;

  fft16_multiplier u_cosine (
    .clk(clk),
    .multiplicand(data_in),
    .digit_single(cosine_digits[8:0]),
    .digit_double(cosine_digits[17:9]),
    .digit_negative(cosine_digits[26:18]),
    .product(cosine_product)
  );

  fft16_multiplier u_sine (
    .clk(clk),
    .multiplicand(data_in),
    .digit_single(sine_digits[8:0]),
    .digit_double(sine_digits[17:9]),
    .digit_negative(sine_digits[26:18]),
    .product(sine_product)
  );

  // Hold the I-part products
  reg [33:0] held_cosine_product;
  reg [33:0] held_sine_product;

  always @(posedge clk) begin
    held_cosine_product <= cosine_product;
    held_sine_product <= sine_product;
  end

  // Combine at the Q part
  // Only the quotient, the half bit and a sticky bit of the low 15 bits are
  // kept for the rounding by 2^16.
  wire [33:0] real_part = held_cosine_product - sine_product;
  wire [33:0] imaginary_part = held_sine_product + cosine_product;
  reg  [19:0] real_kept;
  reg  [19:0] imaginary_kept;

  always @(posedge clk) begin
    if (load) begin
      real_kept <= {real_part[33:15], real_part[14:0] != 15'd0};
      imaginary_kept <= {imaginary_part[33:15], imaginary_part[14:0] != 15'd0};
    end
  end

  // Round by 16 bits
  function [17:0] round_kept;
    input [19:0] value;
    begin
      round_kept = value[19:2] + {17'd0, value[1] & (value[0] | value[2])};
    end
  endfunction

  always @(posedge clk) begin
    data_out <= round_kept(select ? imaginary_kept : real_kept);
  end

endmodule
