// FFT frame position counter

module fft16_position (
  input            clk,
  input            reset,
  input            start,
  output reg       active,
  output reg [4:0] position
);

  // Count one frame
  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      position <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      position <= 5'd0;
    end else if (active) begin
      active <= (position != 5'd31);
      position <= position + 5'd1;
    end
  end

endmodule
