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

  // Check the register-file schedule of both slots
  // The macro returns the old word when a read meets a write of its address,
  // so the schedule must never make that pair, or the result would hang on
  // the write edge.
  integer macro_cycles = 0;

  always @(posedge clk) begin
    if (dut.read_enable[0] && dut.write_enable[0] && dut.read_address[5:0] == dut.write_address[5:0]) begin
      $display("FAIL cycle %0d: slot 0 reads and writes word %h in one cycle", cycle, dut.read_address[5:0]);
      $fatal(1, "subbank_tb: read and write of one address in one cycle");
    end
    if (dut.read_enable[1] && dut.write_enable[1] && dut.read_address[11:6] == dut.write_address[11:6]) begin
      $display("FAIL cycle %0d: slot 1 reads and writes word %h in one cycle", cycle, dut.read_address[11:6]);
      $fatal(1, "subbank_tb: read and write of one address in one cycle");
    end
    if (dut.read_enable != 2'b00 && dut.write_enable != 2'b00) macro_cycles = macro_cycles + 1;
  end

  // Check that a filter multiplies only sample entries written since reset
  // The entries keep their words through a reset, and a masked branch stands
  // for every entry that the stream has not written yet.
  reg [7:0] written_since_reset [0:1];
  integer   operand_loads = 0;

  initial begin
    written_since_reset[0] = 8'd0;
    written_since_reset[1] = 8'd0;
  end

  always @(posedge clk) begin
    if (reset) begin
      written_since_reset[0] <= 8'd0;
      written_since_reset[1] <= 8'd0;
    end else begin
      if (dut.slot[0].u_filter.sample_valid) written_since_reset[0][dut.slot[0].u_filter.pointer] <= 1'b1;
      if (dut.slot[1].u_filter.sample_valid) written_since_reset[1][dut.slot[1].u_filter.pointer] <= 1'b1;
    end
    if (!reset && (dut.slot[0].u_filter.complete || (dut.slot[0].u_filter.running && dut.slot[0].u_filter.cycle[2:0] == 3'd7))
        && !dut.slot[0].u_filter.masked) begin
      operand_loads = operand_loads + 1;
      if (!written_since_reset[0][dut.slot[0].u_filter.index]) begin
        $display("FAIL cycle %0d: slot 0 multiplies entry %0d, not written since reset", cycle, dut.slot[0].u_filter.index);
        $fatal(1, "subbank_tb: sample entry used before it was written");
      end
    end
    if (!reset && (dut.slot[1].u_filter.complete || (dut.slot[1].u_filter.running && dut.slot[1].u_filter.cycle[2:0] == 3'd7))
        && !dut.slot[1].u_filter.masked) begin
      operand_loads = operand_loads + 1;
      if (!written_since_reset[1][dut.slot[1].u_filter.index]) begin
        $display("FAIL cycle %0d: slot 1 multiplies entry %0d, not written since reset", cycle, dut.slot[1].u_filter.index);
        $fatal(1, "subbank_tb: sample entry used before it was written");
      end
    end
  end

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
    $display("subbank_tb: %0d cycles with a read and a write, %0d sample entries checked", macro_cycles, operand_loads);
    if (macro_cycles == 0 || operand_loads == 0) $fatal(1, "subbank_tb: the schedule checks saw nothing");
    $finish;
  end

endmodule
