// Clock gate model ICGx4_ASAP7_75t_R

// Same function as ICGx1_ASAP7_75t_R, a stronger output
module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_model (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
