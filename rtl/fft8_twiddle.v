// Twiddle product of the eight-point FFT (combinational)

module fft8_twiddle (
  input  wire [18:0] x1,
  input  wire [18:0] y1,
  input  wire        diagonal1,
  output wire [25:0] x_high_next,
  output wire [25:0] y_high_next,
  output wire [21:0] x_low_next,
  output wire [21:0] y_low_next
);

  // x1 * 46341 = x1 * 181 * 256 + x1 * 5, with 181 in signed digits
  // 256 - 64 - 16 + 4 + 1. The high part is kept modulo 2^26, which is
  // enough for the 34-bit total. Kept as a module of its own, so that
  // synthesis maps it apart from the rest of fft8 and edits there do not
  // change its mapping.
  wire signed [25:0] x1_wide = {{7{x1[18]}}, x1};
  wire signed [25:0] y1_wide = {{7{y1[18]}}, y1};
  wire signed [21:0] x1_narrow = {{3{x1[18]}}, x1};
  wire signed [21:0] y1_narrow = {{3{y1[18]}}, y1};

  assign x_high_next = diagonal1 ? (x1_wide <<< 8) - (x1_wide <<< 6) - (x1_wide <<< 4) + (x1_wide <<< 2) + x1_wide : x1_wide <<< 8;
  assign y_high_next = diagonal1 ? (y1_wide <<< 8) - (y1_wide <<< 6) - (y1_wide <<< 4) + (y1_wide <<< 2) + y1_wide : y1_wide <<< 8;
  assign x_low_next = diagonal1 ? (x1_narrow <<< 2) + x1_narrow : 22'sd0;
  assign y_low_next = diagonal1 ? (y1_narrow <<< 2) + y1_narrow : 22'sd0;

endmodule
