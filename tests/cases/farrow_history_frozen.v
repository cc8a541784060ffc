// Farrow history register file as frozen at RTL freeze
// Taken from commit f6f9662, the commit before the one-hot read select

module farrow_history_frozen (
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
  reg [5:0]  read_address0_q;
  reg [5:0]  read_address1_q;
  reg [5:0]  read_address2_q;

  integer index;

  // Register the read addresses
  always @(posedge clk) begin
    read_address0_q <= read_address0;
    read_address1_q <= read_address1;
    read_address2_q <= read_address2;
  end

  // Read the addressed words
  always @(posedge clk) begin
    read_data0 <= word[read_address0_q];
    read_data1 <= word[read_address1_q];
    read_data2 <= word[read_address2_q];
  end

  // Write the words, port 0 first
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
