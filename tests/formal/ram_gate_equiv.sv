// Register-file clock gate equivalence

// Tap RAM with its gates against release 1.0's
// WORDS asserts every word equal as well, which makes the read-data claim
// inductive. GATES adds the check of the gated clocks. The faulty copies
// clear both, so that they fail at the read data.
module tap_ram_equiv #(
  parameter WORDS = 1,
  parameter GATES = 1
) (
  input        clk,
  input        scan_en,
  input        read_enable,
  input [4:0]  read_address,
  input        write_enable,
  input [4:0]  write_address,
  input [45:0] write_data
);

  wire        started;
  wire [79:0] previous;

  ram_clock_rule u_clock (
    .clk(clk),
    .inputs({21'd0, scan_en, read_enable, read_address, write_enable, write_address, write_data}),
    .started(started),
    .previous(previous)
  );

  wire [45:0] frozen_data;
  wire [45:0] gated_data;

  tap_ram_frozen frozen (
    .clk(clk),
    .read_enable(read_enable), .read_address(read_address), .read_data(frozen_data),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data)
  );

  tap_ram gated (
    .clk(clk), .scan_en(scan_en),
    .read_enable(read_enable), .read_address(read_address), .read_data(gated_data),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data)
  );

  // Start both register files with the same arbitrary words and read data
  // The gate latches start free as well.
  always @(*) begin
    if (!started) assume (frozen_data == gated_data);
  end

  for (genvar word = 0; word < 32; word = word + 1) begin : same_words
    always @(*) begin
      if (!started) begin
        assume (frozen.u_macro.memory[word] == gated.u_macro.memory[word]);
      end else if (WORDS) begin
        word_equal: assert (frozen.u_macro.memory[word] == gated.u_macro.memory[word]);
      end
    end
  end

  // Compare the read data in every step
  always @(*) begin
    read_data_equal: assert (frozen_data == gated_data);
  end

  // Pulse each register-file clock only on edges that its enable or scan_en opens
  // The inputs of the step before a rising edge are those that the edge
  // samples and that the gate's latch holds.
  wire opened_read = previous[58] | previous[57];
  wire opened_write = previous[58] | previous[51];

  always @(*) begin
    if (started && GATES) begin
      read_clock_gated: assert (gated.read_clock == (clk && opened_read));
      write_clock_gated: assert (gated.write_clock == (clk && opened_write));
    end
  end

endmodule

// Sub-bank RAM with its gates against release 1.0's
module sub_ram_equiv #(
  parameter WORDS = 1,
  parameter GATES = 1
) (
  input        clk,
  input        scan_en,
  input        read_enable,
  input [5:0]  read_address,
  input        write_enable,
  input [5:0]  write_address,
  input [63:0] write_data
);

  wire        started;
  wire [79:0] previous;

  ram_clock_rule u_clock (
    .clk(clk),
    .inputs({1'b0, scan_en, read_enable, read_address, write_enable, write_address, write_data}),
    .started(started),
    .previous(previous)
  );

  wire [63:0] frozen_data;
  wire [63:0] gated_data;

  sub_ram_frozen frozen (
    .clk(clk),
    .read_enable(read_enable), .read_address(read_address), .read_data(frozen_data),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data)
  );

  sub_ram gated (
    .clk(clk), .scan_en(scan_en),
    .read_enable(read_enable), .read_address(read_address), .read_data(gated_data),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data)
  );

  // Start both register files with the same arbitrary words and read data
  always @(*) begin
    if (!started) assume (frozen_data == gated_data);
  end

  for (genvar word = 0; word < 64; word = word + 1) begin : same_words
    always @(*) begin
      if (!started) begin
        assume (frozen.u_macro.memory[word] == gated.u_macro.memory[word]);
      end else if (WORDS) begin
        word_equal: assert (frozen.u_macro.memory[word] == gated.u_macro.memory[word]);
      end
    end
  end

  // Compare the read data in every step
  always @(*) begin
    read_data_equal: assert (frozen_data == gated_data);
  end

  // Pulse each register-file clock only on edges that its enable or scan_en opens
  wire opened_read = previous[78] | previous[77];
  wire opened_write = previous[78] | previous[70];

  always @(*) begin
    if (started && GATES) begin
      read_clock_gated: assert (gated.read_clock == (clk && opened_read));
      write_clock_gated: assert (gated.write_clock == (clk && opened_write));
    end
  end

endmodule
