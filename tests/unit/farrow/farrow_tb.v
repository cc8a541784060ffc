// Router and Farrow stage testbench

`timescale 1ns/1ps

module farrow_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  // Stimulus, one line a cycle, and one configuration a frame
  reg [63:0]  stimulus [0:262143];
  reg [424:0] frame_config [0:65535];
  reg [63:0]  line;
  reg [15:0]  head_index;
  integer cycles;
  integer cycle;
  integer log;
  reg [1023:0] stimulus_path;
  reg [1023:0] config_path;
  reg [1023:0] log_path;

  wire        reset = line[0];
  wire        channel_valid = line[1];
  wire        channel_first = line[2];
  wire        channel_last = line[3];
  wire [3:0]  channel_index = line[7:4];
  wire [31:0] channel_data = line[39:8];
  wire        head_reload = line[40];
  wire [15:0] head_reload_index = line[56:41];

  wire [424:0] head = frame_config[head_index];

  wire        config_pop;
  wire        farrow_valid;
  wire [3:0]  farrow_channel;
  wire [31:0] farrow_data;
  wire        farrow_fresh;
  wire [23:0] farrow_rate;
  wire [11:0] farrow_gain;
  wire        sub_valid;
  wire        sub_slot;
  wire [3:0]  sub_channel;
  wire [31:0] sub_data;
  wire        sub_fresh;
  wire [11:0] sub_gain;
  wire        farrow_out_valid;
  wire [7:0]  farrow_out_tag;
  wire [17:0] farrow_out_i;
  wire [17:0] farrow_out_q;
  wire [11:0] farrow_out_gain;

  channel_router u_router (
    .clk(clk),
    .reset(reset),
    .channel_valid(channel_valid),
    .channel_index(channel_index),
    .channel_data(channel_data),
    .channel_first(channel_first),
    .channel_last(channel_last),
    .head_rate(head[383:0]),
    .head_enable(head[399:384]),
    .head_slots(head[412:400]),
    .head_gain(head[424:413]),
    .head_valid(1'b1),
    .config_pop(config_pop),
    .farrow_valid(farrow_valid),
    .farrow_channel(farrow_channel),
    .farrow_data(farrow_data),
    .farrow_fresh(farrow_fresh),
    .farrow_rate(farrow_rate),
    .farrow_gain(farrow_gain),
    .sub_valid(sub_valid),
    .sub_slot(sub_slot),
    .sub_channel(sub_channel),
    .sub_data(sub_data),
    .sub_fresh(sub_fresh),
    .sub_gain(sub_gain)
  );

  farrow_stage u_farrow (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .farrow_valid(farrow_valid),
    .farrow_channel(farrow_channel),
    .farrow_data(farrow_data),
    .farrow_fresh(farrow_fresh),
    .farrow_rate(farrow_rate),
    .farrow_gain(farrow_gain),
    .farrow_out_valid(farrow_out_valid),
    .farrow_out_tag(farrow_out_tag),
    .farrow_out_i(farrow_out_i),
    .farrow_out_q(farrow_out_q),
    .farrow_out_gain(farrow_out_gain)
  );

  // Check the Lagrange bound |6b + H0| <= 245760 in every cycle
  // The y rounding and its constant-multiplier rows rely on bits 18 and 19
  // of the sum being copies of its sign.
  wire signed [31:0] lagrange_sum = $signed({{12{u_farrow.x_quotient[19]}}, u_farrow.x_quotient})
                                  + $signed({31'd0, u_farrow.x_increment});
  wire signed [31:0] lagrange_magnitude = lagrange_sum < 0 ? -lagrange_sum : lagrange_sum;
  integer lagrange_peak = 0;

  always @(posedge clk) begin
    if (lagrange_magnitude > 245760) begin
      $display("FAIL cycle %0d: Lagrange sum 6b + H0 = %0d, beyond 245760", cycle, lagrange_sum);
      $fatal(1, "farrow_tb: Lagrange bound broken");
    end
    if (lagrange_magnitude > lagrange_peak) lagrange_peak = lagrange_magnitude;
  end

  // Check that a beat that is not fresh reads only words written since reset
  // A reset leaves the history words as they were, so the words that the
  // first beats after it read must have been rewritten by their fresh beats.
  reg [47:0] written_since_reset = 48'd0;
  integer history_reads = 0;

  always @(posedge clk) begin
    if (reset) begin
      written_since_reset <= 48'd0;
    end else begin
      if (u_farrow.u_history.write_enable0) written_since_reset[u_farrow.u_history.write_address0] <= 1'b1;
      if (u_farrow.u_history.write_enable1) written_since_reset[u_farrow.u_history.write_address1] <= 1'b1;
    end
    if (!reset && u_farrow.slot_first && !u_farrow.beat_fresh) begin
      history_reads = history_reads + 1;
      if (!written_since_reset[u_farrow.beat_address0] || !written_since_reset[u_farrow.beat_address1]
          || !written_since_reset[u_farrow.beat_address2]) begin
        $display("FAIL cycle %0d: channel %0d reads history words %0d, %0d, %0d, not all written since reset",
                 cycle, u_farrow.beat_channel, u_farrow.beat_address0, u_farrow.beat_address1,
                 u_farrow.beat_address2);
        $fatal(1, "farrow_tb: history word read before it was written");
      end
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("config=%s", config_path) || !$value$plusargs("log=%s", log_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("farrow_tb: needs +stimulus=, +config=, +log= and +cycles=");
      $finish;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(config_path, frame_config);
    log = $fopen(log_path, "w");
    cycle = 0;
    head_index = 16'd0;
    line = stimulus[0];
  end

  // Log every beat of the cycle, pop the configuration and apply the next line
  always @(posedge clk) begin
    if (config_pop) begin
      $fwrite(log, "P %0d\n", cycle);
    end
    if (farrow_valid) begin
      $fwrite(log, "F %0d %0d %h %0d %h %h\n", cycle, farrow_channel, farrow_data, farrow_fresh, farrow_rate, farrow_gain);
    end
    if (sub_valid) begin
      $fwrite(log, "S %0d %0d %0d %h %0d %h\n", cycle, sub_slot, sub_channel, sub_data, sub_fresh, sub_gain);
    end
    if (farrow_out_valid) begin
      $fwrite(log, "O %0d %h %h %h %h\n", cycle, farrow_out_tag, farrow_out_i, farrow_out_q, farrow_out_gain);
    end
    if (cycle + 1 == cycles) begin
      $fwrite(log, "L %0d %0d %0d\n", cycle, lagrange_peak, history_reads);
      $fclose(log);
      $finish;
    end
    if (head_reload) begin
      head_index <= head_reload_index;
    end else if (config_pop) begin
      head_index <= head_index + 16'd1;
    end
    cycle <= cycle + 1;
    line <= stimulus[cycle + 1];
  end

endmodule
