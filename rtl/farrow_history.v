// Farrow history register file

module farrow_history (
  input  wire        clk,
  input  wire [5:0]  read_address0,
  input  wire [5:0]  read_address1,
  input  wire [5:0]  read_address2,
  output reg  [31:0] read_data0,
  output reg  [31:0] read_data1,
  output reg  [31:0] read_data2,
  input  wire        write_enable0,
  input  wire [5:0]  write_address0,
  input  wire [31:0] write_data0,
  input  wire        write_enable1,
  input  wire [5:0]  write_address1,
  input  wire [31:0] write_data1
);

  reg [31:0] word [0:47];

  // Register each read address as a one-hot word select
  // A registered binary address drove the selects of all 48 x 32 bits through
  // one buffer tree per address bit, and that tree set the one-cycle read's
  // slack. A select bit drives only the 32 bits of its own word, so the read
  // is an AND-OR of the words. Addresses 48 to 63 select no word and read 0;
  // the Farrow stage never issues them.
  reg [47:0] read_select0_q;
  reg [47:0] read_select1_q;
  reg [47:0] read_select2_q;

  function [47:0] one_hot;
    input [5:0] address;
    integer position;
    begin
      for (position = 0; position < 48; position = position + 1) begin
        one_hot[position] = address == position[5:0];
      end
    end
  endfunction

  always @(posedge clk) begin
    read_select0_q <= one_hot(read_address0);
    read_select1_q <= one_hot(read_address1);
    read_select2_q <= one_hot(read_address2);
  end

  // Read the selected words
  reg [31:0] read_word0;
  reg [31:0] read_word1;
  reg [31:0] read_word2;
  integer read_index;

  always @(*) begin
    read_word0 = 32'd0;
    read_word1 = 32'd0;
    read_word2 = 32'd0;
    for (read_index = 0; read_index < 48; read_index = read_index + 1) begin
      read_word0 = read_word0 | ({32{read_select0_q[read_index]}} & word[read_index]);
      read_word1 = read_word1 | ({32{read_select1_q[read_index]}} & word[read_index]);
      read_word2 = read_word2 | ({32{read_select2_q[read_index]}} & word[read_index]);
    end
  end

  always @(posedge clk) begin
    read_data0 <= read_word0;
    read_data1 <= read_word1;
    read_data2 <= read_word2;
  end

  // Write the words, port 0 first
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 48; index = index + 1) begin
      if (write_enable0 && write_address0 == index[5:0]) begin
        word[index] <= write_data0;
      end else if (write_enable1 && write_address1 == index[5:0]) begin
        word[index] <= write_data1;
      end
    end
  end

endmodule
