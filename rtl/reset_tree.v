// Reset tree

module reset_tree (
  input            clk,
  input            rst_n,
  output reg [7:0] reset_out
);

  // The tree registers carry no reset of their own. Holding rst_n low for
  // four cycles flushes them.
  reg pin_reset;
  reg trunk_reset;
  reg [1:0] branch_reset;

  // Register the pin
  always @(posedge clk) begin
    pin_reset <= ~rst_n;
  end

  // Distribute through trunk, branches and leaves
  always @(posedge clk) begin
    trunk_reset <= pin_reset;
  end

  always @(posedge clk) begin
    branch_reset[0] <= trunk_reset;
    branch_reset[1] <= trunk_reset;
  end

  always @(posedge clk) begin
    reset_out[3:0] <= {4{branch_reset[0]}};
    reset_out[7:4] <= {4{branch_reset[1]}};
  end

endmodule
