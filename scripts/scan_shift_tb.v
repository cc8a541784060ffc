// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 5.0;

  reg        clk = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire       m_axis_tvalid;
  wire [39:0] m_axis_tdata;

  reg  [7:0] pattern [0:65535];
  reg  [1023:0] pattern_file;
  reg  [1023:0] output_file;
  integer cycles;
  integer cycle;
  integer output_handle;

  pasilla_chz dut (
    .clk(clk),
    .rst_n(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the 200 MHz shift clock
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("output=%s", output_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: FAIL: +pattern, +output and +cycles are required");
      $finish;
    end
    if (cycles > 65536) begin
      $display("scan_shift_tb: FAIL: %0d cycles exceed the pattern memory", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");

    // Change scan_in after the falling edge and sample scan_out just before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 0.5);
      $fdisplay(output_handle, "%b", scan_out);
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $fclose(output_handle);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
