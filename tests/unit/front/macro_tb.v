// Register file and clock gate model testbench

`timescale 1ns/1ps

module macro_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  integer errors = 0;
  integer checks = 0;

  // Register files
  reg  [4:0]  small_raddr;
  reg         small_ren;
  reg  [45:0] small_wdata;
  reg  [4:0]  small_waddr;
  reg         small_wen;
  reg  [45:0] small_wmask;
  wire [45:0] small_rdata;

  reg  [5:0]  large_raddr;
  reg         large_ren;
  reg  [63:0] large_wdata;
  reg  [5:0]  large_waddr;
  reg         large_wen;
  reg  [63:0] large_wmask;
  wire [63:0] large_rdata;

  fakeregfile_32x46 u_small (
    .rdata_out(small_rdata), .raddr_in(small_raddr), .ren_in(small_ren),
    .wdata_in(small_wdata), .waddr_in(small_waddr), .wen_in(small_wen),
    .wmask_in(small_wmask), .rclk(clk), .wclk(clk)
  );

  fakeregfile_64x64 u_large (
    .rdata_out(large_rdata), .raddr_in(large_raddr), .ren_in(large_ren),
    .wdata_in(large_wdata), .waddr_in(large_waddr), .wen_in(large_wen),
    .wmask_in(large_wmask), .rclk(clk), .wclk(clk)
  );

  // Clock gate
  reg  gate_enable;
  reg  gate_scan;
  wire gated_clock;
  reg  [7:0] free_count;
  reg  [7:0] gated_copy;
  reg  [7:0] gated_count;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(gate_scan),
    .gated_clock(gated_clock)
  );

  always @(posedge clk) begin
    free_count <= free_count + 8'd1;
  end

  always @(posedge gated_clock) begin
    gated_copy <= free_count;
    gated_count <= gated_count + 8'd1;
  end

  reg [45:0] small_model [0:31];
  reg [63:0] large_model [0:63];
  reg [45:0] small_expect;
  reg [63:0] large_expect;
  reg [7:0]  count_before;
  integer index;
  integer cycle;

  task check_small(input [45:0] expected, input [255:0] label);
    begin
      checks = checks + 1;
      if (small_rdata !== expected) begin
        errors = errors + 1;
        $display("FAIL 32x46 %0s: read %h, expected %h", label, small_rdata, expected);
      end
    end
  endtask

  task check_large(input [63:0] expected, input [255:0] label);
    begin
      checks = checks + 1;
      if (large_rdata !== expected) begin
        errors = errors + 1;
        $display("FAIL 64x64 %0s: read %h, expected %h", label, large_rdata, expected);
      end
    end
  endtask

  task idle;
    begin
      small_ren = 1'b0;
      small_wen = 1'b0;
      large_ren = 1'b0;
      large_wen = 1'b0;
    end
  endtask

  initial begin
    idle();
    small_wmask = {46{1'b1}};
    large_wmask = {64{1'b1}};
    gate_enable = 1'b1;
    gate_scan = 1'b0;
    free_count = 8'd0;
    gated_count = 8'd0;
    @(negedge clk);

    // Overwrite a word twice
    $display("macro: overwrite");
    small_wen = 1'b1;
    small_waddr = 5'd3;
    small_wdata = 46'h0f0f_0f0f_0f0f;
    large_wen = 1'b1;
    large_waddr = 6'd40;
    large_wdata = 64'h0f0f_0f0f_0f0f_0f0f;
    @(negedge clk);
    small_wdata = 46'h30f0_f0f0_f0f0;
    large_wdata = 64'hf0f0_f0f0_f0f0_f0f0;
    @(negedge clk);
    idle();
    small_ren = 1'b1;
    small_raddr = 5'd3;
    large_ren = 1'b1;
    large_raddr = 6'd40;
    @(negedge clk);
    check_small(46'h30f0_f0f0_f0f0, "second write");
    check_large(64'hf0f0_f0f0_f0f0_f0f0, "second write");

    // Hold read data while the read is disabled
    $display("macro: hold");
    idle();
    small_raddr = 5'd0;
    large_raddr = 6'd0;
    @(negedge clk);
    @(negedge clk);
    check_small(46'h30f0_f0f0_f0f0, "hold");
    check_large(64'hf0f0_f0f0_f0f0_f0f0, "hold");

    // Write under a mask
    $display("macro: mask");
    small_wen = 1'b1;
    small_waddr = 5'd3;
    small_wdata = {46{1'b1}};
    small_wmask = 46'h0000_ffff_0001;
    large_wen = 1'b1;
    large_waddr = 6'd40;
    large_wdata = 64'h0;
    large_wmask = 64'hff00_0000_0000_00ff;
    @(negedge clk);
    idle();
    small_ren = 1'b1;
    large_ren = 1'b1;
    small_raddr = 5'd3;
    large_raddr = 6'd40;
    @(negedge clk);
    check_small(46'h30f0_ffff_f0f1, "mask");
    check_large(64'h00f0_f0f0_f0f0_f000, "mask");

    // Read and write one address at the same edge
    $display("macro: read during write");
    small_wen = 1'b1;
    small_wmask = {46{1'b1}};
    small_waddr = 5'd3;
    small_wdata = 46'h1234_5678_9abc;
    large_wen = 1'b1;
    large_wmask = {64{1'b1}};
    large_waddr = 6'd40;
    large_wdata = 64'h1234_5678_9abc_def0;
    @(negedge clk);
    check_small(46'h30f0_ffff_f0f1, "old word");
    check_large(64'h00f0_f0f0_f0f0_f000, "old word");
    idle();
    small_ren = 1'b1;
    large_ren = 1'b1;
    @(negedge clk);
    check_small(46'h1234_5678_9abc, "new word");
    check_large(64'h1234_5678_9abc_def0, "new word");

    // Fill every word
    $display("macro: random traffic");
    idle();
    small_wmask = {46{1'b1}};
    large_wmask = {64{1'b1}};
    for (index = 0; index < 64; index = index + 1) begin
      small_wen = index < 32;
      small_waddr = index[4:0];
      small_wdata = {$random, $random};
      large_wen = 1'b1;
      large_waddr = index[5:0];
      large_wdata = {$random, $random};
      if (index < 32) small_model[index] = small_wdata;
      large_model[index] = large_wdata;
      @(negedge clk);
    end

    // Random reads and masked writes
    small_expect = 46'h1234_5678_9abc;
    large_expect = 64'h1234_5678_9abc_def0;
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      small_ren = $random;
      small_raddr = $random;
      small_wen = $random;
      small_waddr = $random;
      small_wdata = {$random, $random};
      small_wmask = {$random, $random};
      large_ren = $random;
      large_raddr = $random;
      large_wen = $random;
      large_waddr = $random;
      large_wdata = {$random, $random};
      large_wmask = {$random, $random};
      if (small_ren) small_expect = small_model[small_raddr];
      if (large_ren) large_expect = large_model[large_raddr];
      if (small_wen) small_model[small_waddr] = (small_wdata & small_wmask) | (small_model[small_waddr] & ~small_wmask);
      if (large_wen) large_model[large_waddr] = (large_wdata & large_wmask) | (large_model[large_waddr] & ~large_wmask);
      @(negedge clk);
      check_small(small_expect, "random");
      check_large(large_expect, "random");
    end
    idle();

    // Clock gate passes edges while enabled
    $display("icg: enable");
    gate_enable = 1'b1;
    count_before = gated_count;
    repeat (10) @(negedge clk);
    checks = checks + 1;
    if (gated_count !== count_before + 8'd10) begin
      errors = errors + 1;
      $display("FAIL icg: %0d edges while enabled, expected 10", gated_count - count_before);
    end
    checks = checks + 1;
    if (gated_copy !== free_count - 8'd1) begin
      errors = errors + 1;
      $display("FAIL icg: gated flop captured %0d, expected %0d", gated_copy, free_count - 8'd1);
    end

    // Clock gate blocks edges while disabled
    $display("icg: disable");
    gate_enable = 1'b0;
    count_before = gated_count;
    repeat (10) @(negedge clk);
    checks = checks + 1;
    if (gated_count !== count_before) begin
      errors = errors + 1;
      $display("FAIL icg: %0d edges while disabled, expected 0", gated_count - count_before);
    end

    // Scan enable opens the gate
    $display("icg: scan enable");
    gate_scan = 1'b1;
    count_before = gated_count;
    repeat (7) @(negedge clk);
    checks = checks + 1;
    if (gated_count !== count_before + 8'd7) begin
      errors = errors + 1;
      $display("FAIL icg: %0d edges with scan_en, expected 7", gated_count - count_before);
    end

    // Enable change while the clock is high waits for the low phase
    $display("icg: glitch");
    gate_scan = 1'b0;
    gate_enable = 1'b0;
    @(negedge clk);
    @(posedge clk);
    #0.1;
    count_before = gated_count;
    gate_enable = 1'b1;
    #0.2;
    checks = checks + 1;
    if (gated_clock !== 1'b0 || gated_count !== count_before) begin
      errors = errors + 1;
      $display("FAIL icg: gated clock rose while the clock was high");
    end

    $display("macro_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "macro_tb: FAILED");
    $display("macro_tb: PASSED");
    $finish;
  end

endmodule
