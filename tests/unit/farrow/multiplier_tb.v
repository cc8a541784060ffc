// Fraction multiplier testbench

`timescale 1ns/1ps

module multiplier_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  // Stimulus, one line a cycle
  reg [63:0] stimulus [0:65535];
  reg [63:0] line;
  integer cycles;
  integer cycle;
  integer log;
  reg [1023:0] stimulus_path;
  reg [1023:0] log_path;

  wire [19:0] quotient;
  wire        increment;

  fraction_multiplier u_multiply (
    .clk(clk),
    .value(line[19:0]),
    .value_increment(line[20]),
    .fraction(line[40:21]),
    .addend(line[60:41]),
    .quotient(quotient),
    .increment(increment)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("multiplier_tb: needs +stimulus=, +log= and +cycles=");
      $finish;
    end
    $readmemh(stimulus_path, stimulus);
    log = $fopen(log_path, "w");
    cycle = 0;
    line = stimulus[0];
  end

  // Log the result of every cycle and apply the next line
  always @(posedge clk) begin
    $fwrite(log, "%0d %h %0d\n", cycle, quotient, increment);
    if (cycle + 1 == cycles) begin
      $fclose(log);
      $finish;
    end
    cycle <= cycle + 1;
    line <= stimulus[cycle + 1];
  end

endmodule
