// Output merge testbench

`timescale 1ns / 1ps

module merge_tb;

  reg         clk = 1'b0;
  reg         reset = 1'b1;
  reg         farrow_out_valid = 1'b0;
  reg  [7:0]  farrow_out_tag = 8'd0;
  reg  [17:0] farrow_out_i = 18'd0;
  reg  [17:0] farrow_out_q = 18'd0;
  reg  [11:0] farrow_out_gain = 12'd0;
  reg         sub_out_valid = 1'b0;
  reg  [7:0]  sub_out_tag = 8'd0;
  reg  [17:0] sub_out_i = 18'd0;
  reg  [17:0] sub_out_q = 18'd0;
  reg  [11:0] sub_out_gain = 12'd0;
  wire        m_axis_tvalid;
  wire [39:0] m_axis_tdata;

  output_merge dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .farrow_out_valid(farrow_out_valid),
    .farrow_out_tag(farrow_out_tag),
    .farrow_out_i(farrow_out_i),
    .farrow_out_q(farrow_out_q),
    .farrow_out_gain(farrow_out_gain),
    .sub_out_valid(sub_out_valid),
    .sub_out_tag(sub_out_tag),
    .sub_out_i(sub_out_i),
    .sub_out_q(sub_out_q),
    .sub_out_gain(sub_out_gain),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata)
  );

  always #1 clk = !clk;

  // Check that the queue pops only entries written since reset
  // The entries keep their words through a reset.
  reg [15:0] written_since_reset = 16'd0;
  integer    pops = 0;

  always @(posedge clk) begin
    if (reset) begin
      written_since_reset <= 16'd0;
    end else if (sub_out_valid) begin
      written_since_reset[dut.write_pointer[3:0]] <= 1'b1;
    end
    if (!reset && dut.pop) begin
      pops = pops + 1;
      if (!written_since_reset[dut.read_pointer[3:0]]) begin
        $display("FAIL cycle %0d: the queue pops entry %0d, not written since reset", cycle, dut.read_pointer[3:0]);
        $fatal(1, "merge_tb: queue entry popped before it was written");
      end
    end
  end

  // One stimulus line per cycle: reset, then valid tag i q gain for Farrow and for the sub-bank
  reg [1023:0] stimulus_name;
  reg [1023:0] log_name;
  integer      stimulus;
  integer      log;
  integer      status;
  integer      cycle;
  integer      beats;
  reg [31:0]   field [0:10];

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
      status = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h\n", field[0], field[1], field[2], field[3],
                       field[4], field[5], field[6], field[7], field[8], field[9], field[10]);
      if (status != 11) begin
        $display("ERROR: stimulus line %0d has %0d fields", cycle, status);
        $fatal(1);
      end
      @(negedge clk);
      if (m_axis_tvalid) begin
        $fwrite(log, "%0d %010x\n", cycle, m_axis_tdata);
        beats = beats + 1;
      end
      reset = field[0][0];
      farrow_out_valid = field[1][0];
      farrow_out_tag = field[2][7:0];
      farrow_out_i = field[3][17:0];
      farrow_out_q = field[4][17:0];
      farrow_out_gain = field[5][11:0];
      sub_out_valid = field[6][0];
      sub_out_tag = field[7][7:0];
      sub_out_i = field[8][17:0];
      sub_out_q = field[9][17:0];
      sub_out_gain = field[10][11:0];
      cycle = cycle + 1;
    end
    $fwrite(log, "end %0d\n", cycle);
    $fclose(log);
    $display("merge_tb: %0d cycles, %0d beats, %0d pops checked", cycle, beats, pops);
    if (pops == 0) $fatal(1, "merge_tb: no pop was checked");
    $finish;
  end

endmodule
