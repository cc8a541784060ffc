// FFT rotation by j

module fft16_rotator (
  input             clk,
  input             rotate,
  input             quadrature,
  input      [17:0] data_in,
  output reg [17:0] data_out
);

  // Delay two cycles
  reg [17:0] delayed;
  reg [17:0] delayed_twice;

  always @(posedge clk) begin
    delayed <= data_in;
    delayed_twice <= delayed;
  end

  // Swap rotated parts
  // Multiplying a + jb by j gives -b + ja. The part order is swapped here,
  // and the butterfly negates the new I part by exchanging its sum and
  // difference. rotate and quadrature describe the sample that leaves in
  // the next cycle.
  always @(posedge clk) begin
    data_out <= !rotate ? delayed : quadrature ? delayed_twice : data_in;
  end

endmodule
