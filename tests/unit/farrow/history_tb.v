// Farrow history testbench

`timescale 1ns/1ps

module history_tb;

  // Start high, so that the word gates take their first enables on a
  // falling edge before the first rising edge, as in the stage
  reg clk = 1'b1;
  always #0.5 clk = ~clk;

  // Stimulus, one line a cycle
  reg [96:0] stimulus [0:65535];
  reg [96:0] line;
  integer cycles;
  integer cycle;
  integer log;
  reg [1023:0] stimulus_path;
  reg [1023:0] log_path;

  wire [31:0] read_data0;
  wire [31:0] read_data1;
  wire [31:0] read_data2;

  farrow_history u_history (
    .clk(clk),
    .reset(line[96]),
    .scan_en(1'b0),
    .read_address0(line[5:0]),
    .read_address1(line[11:6]),
    .read_address2(line[17:12]),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .read_data2(read_data2),
    .write_enable0(line[56]),
    .write_address0(line[55:50]),
    .write_data0(line[49:18]),
    .write_enable1(line[95]),
    .write_address1(line[94:89]),
    .write_data1(line[88:57])
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("history_tb: needs +stimulus=, +log= and +cycles=");
      $finish;
    end
    $readmemh(stimulus_path, stimulus);
    log = $fopen(log_path, "w");
    cycle = 0;
    line = stimulus[0];
  end

  // Log the read data of every cycle and apply the next line
  always @(posedge clk) begin
    $fwrite(log, "%0d %h %h %h\n", cycle, read_data0, read_data1, read_data2);
    if (cycle + 1 == cycles) begin
      $fclose(log);
      $finish;
    end
    cycle <= cycle + 1;
    line <= stimulus[cycle + 1];
  end

endmodule
