// Farrow history register file equivalence

module history_equiv (
  input wire        clk,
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

  // Count the first two cycles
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

  // Start both copies with the same words
  // Neither copy has a reset, so each word starts at an arbitrary value that
  // is only required to be the same in both. The address and select registers
  // start unrelated, which leaves the read data of the first two cycles free.
  for (genvar position = 0; position < 48; position = position + 1) begin : same_words
    always @(*) begin
      if (cycle == 2'd0) begin
        assume (frozen.word[position] == restructured.word[position]);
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
