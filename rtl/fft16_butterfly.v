// FFT SDF butterfly

module fft16_butterfly #(
  parameter DELAY = 16
) (
  input             clk,
  input             butterfly,
  input             exchange,
  input      [17:0] data_in,
  output reg [17:0] data_out
);

  // Feedback line
  // The add and the rounding take one register each, so the line holds
  // DELAY - 1 words to close a loop of DELAY cycles.
  reg  [18*DELAY-19:0] line;
  wire [17:0]          line_out = line[18*DELAY-19 -: 18];

  // Add and subtract, or pass
  wire signed [18:0] sum = $signed(line_out) + $signed(data_in);
  wire signed [18:0] difference = $signed(line_out) - $signed(data_in);
  reg         [18:0] forward;
  reg         [18:0] feedback;
  reg                exchanged;

  always @(posedge clk) begin
    forward <= butterfly ? sum : {line_out, 1'b0};
    feedback <= butterfly ? difference : {data_in, 1'b0};
    exchanged <= exchange;
  end

  // Round by one bit
  // A passed word was doubled above, so the rounding returns it unchanged.
  function [17:0] round_half;
    input [18:0] value;
    begin
      round_half = value[18:1] + {17'd0, value[1] & value[0]};
    end
  endfunction

  wire [17:0] forward_rounded = round_half(exchanged ? feedback : forward);
  wire [17:0] feedback_rounded = round_half(exchanged ? forward : feedback);

  always @(posedge clk) begin
    data_out <= forward_rounded;
  end

  generate
    if (DELAY > 2) begin : long_line
      always @(posedge clk) begin
        line <= {line[18*DELAY-37:0], feedback_rounded};
      end
    end else begin : short_line
      always @(posedge clk) begin
        line <= feedback_rounded;
      end
    end
  endgenerate

endmodule
