// Farrow history read select

module farrow_history_select (
  input  wire        clk,
  input  wire [47:0] select_next0,
  input  wire [47:0] select_next1,
  input  wire [47:0] select_next2,
  output reg  [47:0] select0,
  output reg  [47:0] select1,
  output reg  [47:0] select2
);

  always @(posedge clk) begin
    select0 <= select_next0;
    select1 <= select_next1;
    select2 <= select_next2;
  end

endmodule
