// Clock gate with a transparent latch

// Stands in for sim/cells/ICGx1_ASAP7_75t_R.v, whose falling-edge flop equals
// the cell's latch only when the enable settles before the rising edge. This
// model lets the proof see the latch itself.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Follow the enable while the clock is low
  always @(*) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
