// Sub-bank testbench

`timescale 1ns / 1ps

module subbank_tb;

  reg         clk = 1'b0;
  reg         reset = 1'b1;
  reg         sub_valid = 1'b0;
  reg         sub_slot = 1'b0;
  reg  [3:0]  sub_channel = 4'd0;
  reg  [31:0] sub_data = 32'd0;
  reg         sub_fresh = 1'b0;
  reg  [11:0] sub_gain = 12'd0;
  wire        sub_out_valid;
  wire [7:0]  sub_out_tag;
  wire [17:0] sub_out_i;
  wire [17:0] sub_out_q;
  wire [11:0] sub_out_gain;

  sub_bank dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .sub_valid(sub_valid),
    .sub_slot(sub_slot),
    .sub_channel(sub_channel),
    .sub_data(sub_data),
    .sub_fresh(sub_fresh),
    .sub_gain(sub_gain),
    .sub_out_valid(sub_out_valid),
    .sub_out_tag(sub_out_tag),
    .sub_out_i(sub_out_i),
    .sub_out_q(sub_out_q),
    .sub_out_gain(sub_out_gain)
  );

  always #1 clk = !clk;

  // One stimulus line per cycle: reset valid slot channel fresh gain data
  reg [1023:0] stimulus_name;
  reg [1023:0] log_name;
  integer      stimulus;
  integer      log;
  integer      status;
  integer      cycle;
  integer      beats;
  reg [31:0]   line_reset;
  reg [31:0]   line_valid;
  reg [31:0]   line_slot;
  reg [31:0]   line_channel;
  reg [31:0]   line_fresh;
  reg [31:0]   line_gain;
  reg [31:0]   line_data;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("ERROR: give +stimulus=FILE and +log=FILE");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    log = $fopen(log_name, "w");
    if (stimulus == 0 || log == 0) begin
      $display("ERROR: cannot open the stimulus or the log");
      $fatal(1);
    end
    cycle = 0;
    beats = 0;
    while (!$feof(stimulus)) begin
      status = $fscanf(stimulus, "%h %h %h %h %h %h %h\n", line_reset, line_valid, line_slot,
                       line_channel, line_fresh, line_gain, line_data);
      if (status != 7) begin
        $display("ERROR: stimulus line %0d has %0d fields", cycle, status);
        $fatal(1);
      end
      @(negedge clk);
      if (sub_out_valid) begin
        $fwrite(log, "%0d %02x %05x %05x %03x\n", cycle, sub_out_tag, sub_out_i, sub_out_q, sub_out_gain);
        beats = beats + 1;
      end
      reset = line_reset[0];
      sub_valid = line_valid[0];
      sub_slot = line_slot[0];
      sub_channel = line_channel[3:0];
      sub_fresh = line_fresh[0];
      sub_gain = line_gain[11:0];
      sub_data = line_data;
      cycle = cycle + 1;
    end
    $fwrite(log, "end %0d\n", cycle);
    $fclose(log);
    $display("subbank_tb: %0d cycles, %0d beats", cycle, beats);
    $finish;
  end

endmodule
