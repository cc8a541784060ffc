// Tap stage testbench

`timescale 1ns/1ps

module tap_tb;

  parameter TAP = 0;
  parameter TAPS = 6;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg         reset;
  reg         slot_valid;
  reg  [3:0]  slot_branch;
  reg         slot_quadrature;
  reg         slot_parity;
  reg         slot_fill;
  reg  [15:0] slot_sample;
  reg  [45:0] read_data;
  wire        read_enable;
  wire [4:0]  read_address;
  wire        write_enable;
  wire [4:0]  write_address;
  wire [45:0] write_data;
  wire        next_valid;
  wire [3:0]  next_branch;
  wire        next_quadrature;
  wire        next_parity;
  wire        next_fill;
  wire [15:0] next_sample;

  tap_stage #(
    .TAP(TAP),
    .TAPS(TAPS)
  ) u_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .slot_valid(slot_valid),
    .slot_branch(slot_branch),
    .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity),
    .slot_fill(slot_fill),
    .slot_sample(slot_sample),
    .next_valid(next_valid),
    .next_branch(next_branch),
    .next_quadrature(next_quadrature),
    .next_parity(next_parity),
    .next_fill(next_fill),
    .next_sample(next_sample),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  wire signed [17:0] coefficient;

  tap_coefficients #(
    .TAPS(TAPS)
  ) u_table (
    .tap(TAP[2:0]),
    .branch(slot_branch),
    .coefficient(coefficient)
  );

  // Expected writes
  reg  [50:0] expected [0:15];
  integer     expected_head = 0;
  integer     expected_tail = 0;
  reg  [22:0] in_phase;
  reg  [45:0] word;
  reg  [22:0] above;
  reg  signed [33:0] product;
  reg  signed [22:0] total;
  integer     errors = 0;
  integer     writes = 0;
  integer     forwarded = 0;
  integer     sample;
  integer     branch;
  integer     part;
  integer     gap;
  reg  [15:0] value;

  // Answer reads one cycle later and hold the word otherwise, as the macro does
  // Each slot expects the word that its address holds at its edge. The stage
  // above rewrites a word after the Q slot of its pair, so a slot that takes
  // a word not read at its own pair's I edge fails.
  reg  [45:0] memory [0:31];
  integer     address;

  initial begin
    for (address = 0; address < 32; address = address + 1) begin
      memory[address] = {$random, $random};
    end
  end

  always @(posedge clk) begin
    if (read_enable) begin
      read_data <= memory[read_address];
    end
    if (slot_valid) begin
      word = memory[{slot_parity, slot_branch}];
      if (slot_quadrature) memory[{slot_parity, slot_branch}] = {$random, $random};
      above = (TAP == TAPS - 1 || !slot_fill) ? 23'd0 : (slot_quadrature ? word[45:23] : word[22:0]);
      product = coefficient * $signed(slot_sample);
      total = (product >>> 11) + $signed(above);
      if (!slot_quadrature) begin
        in_phase = total;
      end else begin
        expected[expected_tail % 16] = {slot_parity, slot_branch, total, in_phase};
        expected_tail = expected_tail + 1;
      end
    end
  end

  // Compare writes and the forwarded slot
  reg [22:0] forwarded_check;
  always @(negedge clk) begin
    if (write_enable) begin
      writes = writes + 1;
      if (expected_head == expected_tail) begin
        errors = errors + 1;
        $display("FAIL tap %0d: unexpected write", TAP);
      end else begin
        if ({write_address, write_data} !== expected[expected_head % 16]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("FAIL tap %0d: wrote %h at %h, expected %h", TAP, write_data, write_address,
                     expected[expected_head % 16]);
          end
        end
        expected_head = expected_head + 1;
      end
    end
    if (next_valid) forwarded = forwarded + 1;
  end

  task slot(input [3:0] slot_branch_value, input [15:0] in_phase_value, input [15:0] quadrature_value,
            input parity_value, input fill_value);
    begin
      slot_valid = 1'b1;
      slot_branch = slot_branch_value;
      slot_parity = parity_value;
      slot_fill = fill_value;
      slot_quadrature = 1'b0;
      slot_sample = in_phase_value;
      @(negedge clk);
      slot_quadrature = 1'b1;
      slot_sample = quadrature_value;
      @(negedge clk);
    end
  endtask

  initial begin
    $display("tap_tb: TAP %0d of %0d", TAP, TAPS);
    reset = 1'b1;
    slot_valid = 1'b0;
    slot_fill = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Every sample value on every branch
    for (branch = 0; branch < 16; branch = branch + 1) begin
      for (sample = 0; sample < 65536; sample = sample + 1) begin
        value = sample;
        slot(branch[3:0], value, ~value, sample[0], sample[1] | sample[2]);
      end
    end
    $display("tap_tb: exhaustive pass done");

    // Extremes with gaps between slots
    for (part = 0; part < 4000; part = part + 1) begin
      case (part % 4)
        0: value = 16'h8000;
        1: value = 16'h7fff;
        2: value = 16'hffff;
        default: value = $random;
      endcase
      slot($random, value, (part % 8 < 4) ? 16'h8000 : 16'h7fff, $random, $random);
      slot_valid = 1'b0;
      for (gap = 0; gap < part % 3; gap = gap + 1) @(negedge clk);
    end
    slot_valid = 1'b0;
    repeat (8) @(negedge clk);

    if (writes != expected_tail) begin
      errors = errors + 1;
      $display("FAIL tap %0d: %0d writes for %0d slot pairs", TAP, writes, expected_tail);
    end
    if (forwarded != 2 * expected_tail) begin
      errors = errors + 1;
      $display("FAIL tap %0d: %0d slots forwarded for %0d", TAP, forwarded, 2 * expected_tail);
    end
    $display("tap_tb: %0d writes checked, %0d errors", writes, errors);
    if (errors != 0) $fatal(1, "tap_tb: FAILED");
    $display("tap_tb: PASSED");
    $finish;
  end

endmodule
