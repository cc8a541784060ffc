// Clock rule of the register-file proofs

// Read this file with the Yosys front end, which has $global_clock and which
// read_slang lacks. Its width is fixed because read_slang cannot set the
// parameters of a module that another front end has read.
// Free-running clock, and inputs that change only after a rising edge
// The first step has the clock high, so the first rising edge comes after a
// low phase in which the gate's latch has taken its enable.
module ram_clock_rule (
  input        clk,
  input [79:0]      inputs,
  output reg        started,
  output reg [79:0] previous
);

  initial started = 1'b0;

  // Keep the inputs of the step before
  always @($global_clock) begin
    started <= 1'b1;
    previous <= inputs;
  end

  always @($global_clock) begin
    if (!started) begin
      assume (clk);
    end else begin
      assume (clk == !$past(clk));
      if (!$rose(clk)) assume ($stable(inputs));
    end
  end

endmodule
