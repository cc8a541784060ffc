// FFT Booth multiplier

module fft16_multiplier (
  input             clk,
  input      [17:0] multiplicand,
  input      [8:0]  digit_single,
  input      [8:0]  digit_double,
  input      [8:0]  digit_negative,
  output reg [33:0] product
);

  // Form nine partial products
  // Row d is the multiplicand times Booth digit d, inverted when the digit
  // is negative. The one that completes the negation sits in row d+1, and the
  // sign extension is replaced by constant ones. The product is kept modulo
  // 2^34, which holds every bit the twiddle rounding needs.
  wire [339:0] rows;

  genvar digit;
  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : partial
      wire [18:0] magnitude = ({19{digit_single[digit]}} & {multiplicand[17], multiplicand}) | ({19{digit_double[digit]}} & {multiplicand, 1'b0});
      wire [18:0] term = magnitude ^ {19{digit_negative[digit]}};

      if (digit == 0) begin : first
        assign rows[33:0] = {13'd0, ~term[18], term[18], term[18], term[17:0]};
      end else begin : next
        assign rows[34*digit +: 34] = ({14'd0, 1'b1, ~term[18], term[17:0]} << (2 * digit)) | ({33'd0, digit_negative[digit-1]} << (2 * digit - 2));
      end
    end
  endgenerate

  assign rows[339:306] = {17'd0, digit_negative[8], 16'd0};

  // Reduce ten rows to two
  function [67:0] carry_save;
    input [33:0] a;
    input [33:0] b;
    input [33:0] c;
    begin
      carry_save = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    end
  endfunction

  wire [33:0] sum_1a;
  wire [33:0] carry_1a;
  wire [33:0] sum_1b;
  wire [33:0] carry_1b;
  wire [33:0] sum_1c;
  wire [33:0] carry_1c;
  wire [33:0] sum_2a;
  wire [33:0] carry_2a;
  wire [33:0] sum_2b;
  wire [33:0] carry_2b;
  wire [33:0] sum_3;
  wire [33:0] carry_3;
  wire [33:0] sum_4;
  wire [33:0] carry_4;
  wire [33:0] sum_5;
  wire [33:0] carry_5;

  assign {sum_1a, carry_1a} = carry_save(rows[33:0], rows[67:34], rows[101:68]);
  assign {sum_1b, carry_1b} = carry_save(rows[135:102], rows[169:136], rows[203:170]);
  assign {sum_1c, carry_1c} = carry_save(rows[237:204], rows[271:238], rows[305:272]);
  assign {sum_2a, carry_2a} = carry_save(sum_1a, carry_1a, sum_1b);
  assign {sum_2b, carry_2b} = carry_save(carry_1b, sum_1c, carry_1c);
  assign {sum_3, carry_3} = carry_save(sum_2a, carry_2a, sum_2b);
  assign {sum_4, carry_4} = carry_save(sum_3, carry_3, carry_2b);
  assign {sum_5, carry_5} = carry_save(sum_4, carry_4, rows[339:306]);

  // Add the carry-save pair
  reg [33:0] partial_sum;
  reg [33:0] partial_carry;

  always @(posedge clk) begin
    partial_sum <= sum_5;
    partial_carry <= carry_5;
  end

  always @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
