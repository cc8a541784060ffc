// Farrow history register file equivalence

// Read this file twice: once with HISTORY_CLOCK_RULE defined by the Yosys
// front end, which has $global_clock, and once by read_slang, which lacks it
// but resolves the hierarchical names of the words.
`ifdef HISTORY_CLOCK_RULE

// Free-running clock, and inputs that change only at its rising edges
// The first step has the clock high, so the words' gates latch their enables
// on a falling edge before the first rising edge instead of starting with
// arbitrary latch values.
module history_clock_rule (
  input         clk,
  input [104:0] inputs
);

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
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

`else

module history_equiv #(
  parameter SCAN_FREE = 0
) (
  input wire        clk,
  input wire        reset,
  input wire        scan_en,
  input wire [5:0]  read_address0,
  input wire [5:0]  read_address1,
  input wire [5:0]  read_address2,
  input wire        write_enable0,
  input wire [5:0]  write_address0,
  input wire [31:0] write_data0,
  input wire        write_enable1,
  input wire [5:0]  write_address1,
  input wire [31:0] write_data1
);

  // Drive both copies from the same inputs
  wire [31:0] frozen_data0;
  wire [31:0] frozen_data1;
  wire [31:0] frozen_data2;
  wire [31:0] restructured_data0;
  wire [31:0] restructured_data1;
  wire [31:0] restructured_data2;

  farrow_history_frozen frozen (
    .clk(clk),
    .read_address0(read_address0),
    .read_address1(read_address1),
    .read_address2(read_address2),
    .read_data0(frozen_data0),
    .read_data1(frozen_data1),
    .read_data2(frozen_data2),
    .write_enable0(write_enable0),
    .write_address0(write_address0),
    .write_data0(write_data0),
    .write_enable1(write_enable1),
    .write_address1(write_address1),
    .write_data1(write_data1)
  );

  farrow_history restructured (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_address0(read_address0),
    .read_address1(read_address1),
    .read_address2(read_address2),
    .read_data0(restructured_data0),
    .read_data1(restructured_data1),
    .read_data2(restructured_data2),
    .write_enable0(write_enable0),
    .write_address0(write_address0),
    .write_data0(write_data0),
    .write_enable1(write_enable1),
    .write_address1(write_address1),
    .write_data1(write_data1)
  );

  // Toggle the clock and change the addresses and write data at its rises
  // reset and scan_en stay out of the rule and are free in every solver
  // step, so they may also change while the clock is high or low, as a reset
  // from the ungated clock does while the stage's gate holds this clock low.
  history_clock_rule clock_rule (
    .clk(clk),
    .inputs({read_address0, read_address1, read_address2,
             write_enable0, write_address0, write_data0,
             write_enable1, write_address1, write_data1})
  );

  // Hold scan_en low as in functional operation, unless SCAN_FREE
  always @(*) begin
    if (!SCAN_FREE) begin
      assume (!scan_en);
    end
  end

  // Count the first two clock edges
  reg [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  // Issue only the Farrow stage's read addresses
  always @(*) begin
    assume (read_address0 < 6'd48);
    assume (read_address1 < 6'd48);
    assume (read_address2 < 6'd48);
  end

  // Start both copies with the same words and keep them the same
  // Neither copy resets its words, so each word starts at an arbitrary value that
  // is only required to be the same in both. The address and select registers
  // start unrelated, which leaves the read data of the first two cycles free.
  // The words are also asserted equal in every later step, which k-induction
  // needs as a hypothesis, since a word may go unread for any number of cycles.
  for (genvar position = 0; position < 48; position = position + 1) begin : same_words
    always @(*) begin
      if (cycle == 2'd0) begin
        assume (frozen.word[position] == restructured.word_write[position].stored);
      end else begin
        word_equal: assert (frozen.word[position] == restructured.word_write[position].stored);
      end
    end
  end

  // Compare the read data from the second clock edge on
  always @(*) begin
    if (cycle == 2'd2) begin
      read_data0_equal: assert (frozen_data0 == restructured_data0);
      read_data1_equal: assert (frozen_data1 == restructured_data1);
      read_data2_equal: assert (frozen_data2 == restructured_data2);
    end
  end

endmodule

`endif
