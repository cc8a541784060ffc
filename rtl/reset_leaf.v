// Reset tree leaf

module reset_leaf (
  input      clk,
  input      reset_in,
  output reg reset_out
);

  // Register one leaf
  always @(posedge clk) begin
    reset_out <= reset_in;
  end

endmodule
