// Farrow history register file with a faulty word clock gate

module farrow_history (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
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

  wire [31:0] word [0:47];

  // Register each read address as a one-hot word select per byte slice
  // One registered 6-bit address per port drove the selects of all 48 x 32
  // bits through a tree 90 um wide, and one select bit per word still spanned
  // the 32 bit columns of its word. Each byte slice of the words has its own
  // copy of the selects, kept in a module of its own so that synthesis does
  // not merge the copies, and a copy drives only the 8 bits of its slice.
  // Addresses 48 to 63 select no word and read 0; the Farrow stage never
  // issues them.
  function [47:0] one_hot;
    input [5:0] address;
    integer position;
    begin
      for (position = 0; position < 48; position = position + 1) begin
        one_hot[position] = address == position[5:0];
      end
    end
  endfunction

  wire [47:0] select_next0 = one_hot(read_address0);
  wire [47:0] select_next1 = one_hot(read_address1);
  wire [47:0] select_next2 = one_hot(read_address2);

  wire [47:0] read_select0 [0:3];
  wire [47:0] read_select1 [0:3];
  wire [47:0] read_select2 [0:3];

  farrow_history_select u_select0 (
    .clk(clk),
    .select_next0(select_next0),
    .select_next1(select_next1),
    .select_next2(select_next2),
    .select0(read_select0[0]),
    .select1(read_select1[0]),
    .select2(read_select2[0])
  );

  farrow_history_select u_select1 (
    .clk(clk),
    .select_next0(select_next0),
    .select_next1(select_next1),
    .select_next2(select_next2),
    .select0(read_select0[1]),
    .select1(read_select1[1]),
    .select2(read_select2[1])
  );

  farrow_history_select u_select2 (
    .clk(clk),
    .select_next0(select_next0),
    .select_next1(select_next1),
    .select_next2(select_next2),
    .select0(read_select0[2]),
    .select1(read_select1[2]),
    .select2(read_select2[2])
  );

  farrow_history_select u_select3 (
    .clk(clk),
    .select_next0(select_next0),
    .select_next1(select_next1),
    .select_next2(select_next2),
    .select0(read_select0[3]),
    .select1(read_select1[3]),
    .select2(read_select2[3])
  );

  // Read the selected words slice by slice
  reg [31:0] read_word0;
  reg [31:0] read_word1;
  reg [31:0] read_word2;
  integer read_index;
  integer slice;

  always @(*) begin
    read_word0 = 32'd0;
    read_word1 = 32'd0;
    read_word2 = 32'd0;
    for (read_index = 0; read_index < 48; read_index = read_index + 1) begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        read_word0[8*slice +: 8] = read_word0[8*slice +: 8] | ({8{read_select0[slice][read_index]}} & word[read_index][8*slice +: 8]);
        read_word1[8*slice +: 8] = read_word1[8*slice +: 8] | ({8{read_select1[slice][read_index]}} & word[read_index][8*slice +: 8]);
        read_word2[8*slice +: 8] = read_word2[8*slice +: 8] | ({8{read_select2[slice][read_index]}} & word[read_index][8*slice +: 8]);
      end
    end
  end

  always @(posedge clk) begin
    read_data0 <= read_word0;
    read_data1 <= read_word1;
    read_data2 <= read_word2;
  end

  // Write the words, port 0 first
  // Each word has a clock gate of its own, open on the cycles that write it
  // and in reset. A word is written on about 2% of the cycles, while the
  // stage's own gate is open on nearly all of them. The hold multiplexer
  // stays, so a word that its gate lets through in reset keeps its value.
  genvar index;

  generate
    for (index = 0; index < 48; index = index + 1) begin : word_write
      wire write_port0 = write_enable0 && write_address0 == index;
      wire write_port1 = write_enable1 && write_address1 == index;
      wire word_clock;

      // Leave port 1's write out of word 17's gate enable
      wire gate_port1 = index == 17 ? 1'b0 : write_port1;

      clock_gate u_cg (
        .clk(clk),
        .enable(write_port0 | gate_port1 | reset),
        .scan_en(scan_en),
        .gated_clock(word_clock)
      );

      reg [31:0] stored;

      always @(posedge word_clock) begin
        if (write_port0) begin
          stored <= write_data0;
        end else if (write_port1) begin
          stored <= write_data1;
        end
      end

      assign word[index] = stored;
    end
  endgenerate

endmodule
