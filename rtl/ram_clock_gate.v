// Register-file clock gate

module ram_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clock
);

  // Drive the register file's 25 fF clock pin from a strong gate
  ICGx4_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock)
  );

endmodule
