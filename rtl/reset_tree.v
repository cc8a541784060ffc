// Reset tree

module reset_tree (
  input        clk,
  input        rst_n,
  output [7:0] reset_out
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

  // Give each unit a leaf of its own. The leaves are separate instances,
  // because synthesis merges equal flip-flops inside one module, which left
  // one flip-flop driving every reset and clock-gate enable of the block.
  genvar leaf;

  generate
    for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : leaves
      reset_leaf u_leaf (
        .clk(clk),
        .reset_in(branch_reset[leaf / 4]),
        .reset_out(reset_out[leaf])
      );
    end
  endgenerate

endmodule
