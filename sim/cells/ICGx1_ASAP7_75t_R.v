// Clock gate model ICGx1_ASAP7_75t_R

// The enable latch is modelled as a flop on the falling edge, which equals a
// latch transparent while CLK is low as long as ENA and SE settle before the
// rising edge. This keeps GCLK free of races with the flops it clocks.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Capture the enable while the clock is low
  always @(negedge CLK) begin
    enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
