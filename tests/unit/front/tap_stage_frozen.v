// First-bank tap stage as released in 1.0
// Taken from the release commit 3f457f7 (tag v1.0), module renamed, before
// the read once per slot pair

module tap_stage_frozen #(
  parameter TAP = 0,
  parameter TAPS = 6
) (
  input             clk,
  input             reset,
  input             scan_en,
  input             slot_valid,
  input      [3:0]  slot_branch,
  input             slot_quadrature,
  input             slot_parity,
  input             slot_fill,
  input      [15:0] slot_sample,
  output reg        next_valid,
  output reg [3:0]  next_branch,
  output reg        next_quadrature,
  output reg        next_parity,
  output reg        next_fill,
  output reg [15:0] next_sample,
  output            read_enable,
  output     [4:0]  read_address,
  // The last stage reads nothing, so it leaves read_data unused.
  // verilator lint_off UNUSEDSIGNAL
  input      [45:0] read_data,
  // verilator lint_on UNUSEDSIGNAL
  output            write_enable,
  output     [4:0]  write_address,
  output     [45:0] write_data
);

  // The slot sequence passes from stage to stage through the input
  // registers, so stage t+1 runs one cycle after stage t. Stage t reads
  // branch p of frame m-2 from tap_ram[t+1] at the edge that takes the slot,
  // and stage t+1 writes branch p of frame m five edges after that, so the
  // read always comes first.

  // Hold the pipeline clock while no slot is in flight
  wire stage_clock;
  reg  valid_products;
  reg  valid_sum;

  clock_gate u_cg (
    .clk(clk),
    .enable(reset | slot_valid | next_valid | valid_products | valid_sum),
    .scan_en(scan_en),
    .gated_clock(stage_clock)
  );

  // Look up the coefficient
  wire [17:0] coefficient;

  tap_coefficients #(
    .TAPS(TAPS)
  ) u_coefficients (
    .tap(TAP[2:0]),
    .branch(slot_branch),
    .coefficient(coefficient)
  );

  // Encode radix-4 Booth digits of the sample
  // Each digit selects +h, +2h, -h or -2h, or nothing for a zero digit.
  wire [16:0] booth_bits = {slot_sample, 1'b0};
  wire [7:0]  digit_plus_single;
  wire [7:0]  digit_plus_double;
  wire [7:0]  digit_minus_single;
  wire [7:0]  digit_minus_double;

  genvar digit;
  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : encode
      wire [2:0] bits = booth_bits[2*digit +: 3];

      assign digit_plus_single[digit] = (bits == 3'b001) | (bits == 3'b010);
      assign digit_plus_double[digit] = (bits == 3'b011);
      assign digit_minus_single[digit] = (bits == 3'b101) | (bits == 3'b110);
      assign digit_minus_double[digit] = (bits == 3'b100);
    end
  endgenerate

  // Negate the coefficient beside the table
  // The table depends on the branch alone, so synthesis can fold the
  // negation into it when the table is flattened into the stage.
  wire [17:0] negated_coefficient = 18'd0 - coefficient;

  // Take the slot
  reg [17:0] coefficient_taken;
  reg [17:0] negated_taken;
  reg [7:0]  plus_single;
  reg [7:0]  plus_double;
  reg [7:0]  minus_single;
  reg [7:0]  minus_double;

  always @(posedge stage_clock) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= slot_valid;
    end
  end

  always @(posedge stage_clock) begin
    next_branch <= slot_branch;
    next_quadrature <= slot_quadrature;
    next_parity <= slot_parity;
    next_fill <= slot_fill;
    next_sample <= slot_sample;
    coefficient_taken <= coefficient;
    negated_taken <= negated_coefficient;
    plus_single <= digit_plus_single;
    plus_double <= digit_plus_double;
    minus_single <= digit_minus_single;
    minus_double <= digit_minus_double;
  end

  // Form the Booth rows of coefficient times sample
  // The specification's bound keeps |h| below 2^17, so every row fits 19
  // bits. The sign extension of the eight rows is replaced by the usual
  // constant prefixes: s s ~s on row 0 and 1 ~s on the others.
  wire [18:0] plus_one = {coefficient_taken[17], coefficient_taken};
  wire [18:0] plus_two = {coefficient_taken, 1'b0};
  wire [18:0] minus_one = {negated_taken[17], negated_taken};
  wire [18:0] minus_two = {negated_taken, 1'b0};
  wire [33:0] row [0:7];

  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : booth
      wire [18:0] selected = ({19{plus_single[digit]}} & plus_one)
                           | ({19{plus_double[digit]}} & plus_two)
                           | ({19{minus_single[digit]}} & minus_one)
                           | ({19{minus_double[digit]}} & minus_two);

      if (digit == 0) begin : first
        assign row[digit] = {13'd0, ~selected[18], selected[18], selected};
      end else begin : other
        assign row[digit] = {14'd0, 1'b1, ~selected[18], selected[17:0]} << (2 * digit);
      end
    end
  endgenerate

  // Compress four rows to two
  // This 4:2 compressor takes three XOR delays. Its horizontal carry comes
  // from a multiplexer that settles before the third XOR. The carries out of
  // bit 33 are dropped, because the sum is taken modulo 2^34.
  // verilator lint_off UNUSEDSIGNAL
  function [67:0] compress;
    input [33:0] first;
    input [33:0] second;
    input [33:0] third;
    input [33:0] fourth;
    reg   [33:0] low_pair;
    reg   [33:0] parity;
    reg   [33:0] carry_out;
    reg   [33:0] carry_in;
    reg   [33:0] carry;
    begin
      low_pair = first ^ second;
      parity = low_pair ^ third ^ fourth;
      carry_out = (low_pair & third) | (~low_pair & first);
      carry_in = {carry_out[32:0], 1'b0};
      carry = (parity & carry_in) | (~parity & fourth);
      compress = {carry[32:0], 1'b0, parity ^ carry_in};
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  wire [67:0] low_rows = compress(row[0], row[1], row[2], row[3]);
  wire [67:0] high_rows = compress(row[4], row[5], row[6], row[7]);
  wire [67:0] product = compress(low_rows[33:0], low_rows[67:34], high_rows[33:0], high_rows[67:34]);

  // Register the product in carry-save form
  reg [33:0] product_sum;
  reg [33:0] product_carry;
  reg        quadrature_products;
  reg [4:0]  address_products;

  always @(posedge stage_clock) begin
    if (reset) begin
      valid_products <= 1'b0;
    end else begin
      valid_products <= next_valid;
    end
  end

  always @(posedge stage_clock) begin
    product_sum <= product[33:0];
    product_carry <= product[67:34];
    quadrature_products <= next_quadrature;
    address_products <= {next_parity, next_branch};
  end

  // Register the partial sum from the stage above
  // The read was issued with the slot, so its data arrives with the products.
  wire [22:0] partial;

  generate
    if (TAP == TAPS - 1) begin : last
      assign read_enable = 1'b0;
      assign read_address = 5'd0;
      assign partial = 23'd0;
    end else begin : inner
      reg [22:0] partial_read;

      assign read_enable = slot_valid;
      assign read_address = {slot_parity, slot_branch};

      always @(posedge stage_clock) begin
        if (!next_fill) begin
          partial_read <= 23'd0;
        end else if (next_quadrature) begin
          partial_read <= read_data[45:23];
        end else begin
          partial_read <= read_data[22:0];
        end
      end

      assign partial = partial_read;
    end
  endgenerate

  // Add the partial sum and take floor(h * u / 2^11)
  // The partial sum enters at weight 2^11, so the floor of the total is the
  // floored product plus the partial sum. The product bits below 2^11 only
  // pass a carry, which is formed beside the carry-save step to keep the
  // final adder at 23 bits.
  wire [22:0] high_sum = product_sum[33:11] ^ product_carry[33:11] ^ partial;
  // verilator lint_off UNUSEDSIGNAL
  wire [11:0] low_total = {1'b0, product_sum[10:0]} + {1'b0, product_carry[10:0]};
  wire [22:0] high_majority = (product_sum[33:11] & product_carry[33:11]) | (product_sum[33:11] & partial) | (product_carry[33:11] & partial);
  // verilator lint_on UNUSEDSIGNAL
  wire [22:0] total = high_sum + {high_majority[21:0], 1'b0} + {22'd0, low_total[11]};

  // Write {Q, I} after the Q part
  reg [22:0] sum;
  reg [22:0] sum_in_phase;
  reg        quadrature_sum;
  reg [4:0]  address_sum;

  always @(posedge stage_clock) begin
    if (reset) begin
      valid_sum <= 1'b0;
    end else begin
      valid_sum <= valid_products;
    end
  end

  always @(posedge stage_clock) begin
    sum <= total;
    sum_in_phase <= sum;
    quadrature_sum <= quadrature_products;
    address_sum <= address_products;
  end

  assign write_enable = valid_sum & quadrature_sum;
  assign write_address = address_sum;
  assign write_data = {sum, sum_in_phase};

endmodule
