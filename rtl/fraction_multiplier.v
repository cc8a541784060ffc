// Fraction multiplier

module fraction_multiplier (
  input  wire        clk,
  input  wire [19:0] value,
  input  wire        value_increment,
  input  wire [19:0] fraction,
  input  wire [19:0] addend,
  output reg  [19:0] quotient,
  output reg         increment
);

  // The result addend + rc((value + value_increment) * fraction, 20) equals
  // quotient + increment three cycles later. The product is reduced in carry
  // save form over two cycles and added in the third, and the increment is
  // left to the consumer, so no stage holds more than one carry chain.

  // Add three rows without carry propagation
  function [79:0] compress;
    input [39:0] x;
    input [39:0] y;
    input [39:0] z;
    begin
      compress[39:0] = x ^ y ^ z;
      compress[79:40] = {(x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0]), 1'b0};
    end
  endfunction

  // Recode the fraction into radix-4 Booth digits
  wire [22:0] bits = {2'b00, fraction, 1'b0};
  wire [39:0] wide_value = {{20{value[19]}}, value};
  wire [39:0] row [0:12];
  wire [10:0] negative;

  genvar digit;
  generate
    for (digit = 0; digit < 11; digit = digit + 1) begin : recode
      wire upper = bits[2 * digit + 2];
      wire middle = bits[2 * digit + 1];
      wire lower = bits[2 * digit];
      wire single = middle ^ lower;
      wire double = (upper ^ middle) && !single;
      wire [39:0] multiple = ({40{single}} & wide_value) | ({40{double}} & {wide_value[38:0], 1'b0});

      // Invert the multiple for a negative digit, the missing one comes below
      assign row[digit] = (multiple ^ {40{upper}}) << (2 * digit);
      assign negative[digit] = upper;
    end
  endgenerate

  // Complete the negative digits and add the value increment as fraction
  assign row[11] = {19'd0, negative[10], 1'b0, negative[9], 1'b0, negative[8], 1'b0, negative[7], 1'b0,
                    negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b0, negative[3], 1'b0,
                    negative[2], 1'b0, negative[1], 1'b0, negative[0]};
  assign row[12] = {20'd0, value_increment ? fraction : 20'd0};

  // Reduce thirteen rows to four
  wire [79:0] first0 = compress(row[0], row[1], row[2]);
  wire [79:0] first1 = compress(row[3], row[4], row[5]);
  wire [79:0] first2 = compress(row[6], row[7], row[8]);
  wire [79:0] first3 = compress(row[9], row[10], row[11]);
  wire [79:0] second0 = compress(first0[39:0], first0[79:40], first1[39:0]);
  wire [79:0] second1 = compress(first1[79:40], first2[39:0], first2[79:40]);
  wire [79:0] second2 = compress(first3[39:0], first3[79:40], row[12]);
  wire [79:0] third0 = compress(second0[39:0], second0[79:40], second1[39:0]);
  wire [79:0] third1 = compress(second1[79:40], second2[39:0], second2[79:40]);

  reg [39:0] partial0;
  reg [39:0] partial1;
  reg [39:0] partial2;
  reg [39:0] partial3;
  reg [19:0] addend_late;

  always @(posedge clk) begin
    partial0 <= third0[39:0];
    partial1 <= third0[79:40];
    partial2 <= third1[39:0];
    partial3 <= third1[79:40];
    addend_late <= addend;
  end

  // Reduce the four rows and the addend to two
  wire [79:0] fourth = compress(partial0, partial1, partial2);
  wire [79:0] fifth = compress(fourth[39:0], fourth[79:40], partial3);
  wire [79:0] sixth = compress(fifth[39:0], fifth[79:40], {addend_late, 20'd0});

  reg [39:0] sum_row;
  reg [39:0] carry_row;
  reg        addend_parity;

  always @(posedge clk) begin
    sum_row <= sixth[39:0];
    carry_row <= sixth[79:40];
    addend_parity <= addend_late[0];
  end

  // Add the rows and round half to even
  // A tie leaves 2^19 in the low bits, and the parity that decides it is the
  // product's, so the addend's parity is taken back out. The low bits are
  // tested for zero from the rows, without waiting for their carries.
  // verilator lint_off UNUSEDSIGNAL
  wire [39:0] total = sum_row + carry_row;
  // verilator lint_on UNUSEDSIGNAL
  wire [18:0] propagate = sum_row[18:0] ^ carry_row[18:0];
  wire [18:0] carry_if_zero = {sum_row[17:0] | carry_row[17:0], 1'b0};
  wire        low_zero = propagate == carry_if_zero;

  always @(posedge clk) begin
    quotient <= total[39:20];
    increment <= total[19] && (!low_zero || total[20] ^ addend_parity);
  end

endmodule
