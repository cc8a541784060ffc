// Input stream capture

module input_capture (
  input             clk,
  input             reset,
  input             s_axis_tvalid,
  input      [31:0] s_axis_tdata,
  input             s_axis_tuser,
  input             s_axis_tlast,
  output reg        config_write,
  output     [7:0]  config_address,
  output     [23:0] config_data,
  output reg        config_last,
  output reg        sample_valid,
  output     [31:0] sample_data,
  output reg        frame_done
);

  // Delay the beat as far as the reset tree delays rst_n, so that a beat is
  // judged with the reset of its own cycle. The delay line has no reset for
  // the same reason.
  reg        beat_valid [0:3];
  reg [31:0] beat_data [0:3];
  reg        beat_user [0:3];
  reg        beat_last [0:3];

  // Register the port at the west edge
  always @(posedge clk) begin
    beat_valid[0] <= s_axis_tvalid;
    beat_data[0] <= s_axis_tdata;
    beat_user[0] <= s_axis_tuser;
    beat_last[0] <= s_axis_tlast;
  end

  // Delay by three more stages
  always @(posedge clk) begin
    beat_valid[1] <= beat_valid[0];
    beat_data[1] <= beat_data[0];
    beat_user[1] <= beat_user[0];
    beat_last[1] <= beat_last[0];
    beat_valid[2] <= beat_valid[1];
    beat_data[2] <= beat_data[1];
    beat_user[2] <= beat_user[1];
    beat_last[2] <= beat_last[1];
    beat_valid[3] <= beat_valid[2];
    beat_data[3] <= beat_data[2];
    beat_user[3] <= beat_user[2];
    beat_last[3] <= beat_last[2];
  end

  // Apply the sample spacing rule
  reg  [2:0] recent_accept;
  reg  [2:0] sample_count;
  wire       sample_beat = beat_valid[3] & ~beat_user[3];
  wire       config_beat = beat_valid[3] & beat_user[3];
  wire       accept = sample_beat & ~(|recent_accept);

  always @(posedge clk) begin
    if (reset) begin
      recent_accept <= 3'b000;
      sample_count <= 3'd0;
    end else begin
      recent_accept <= {recent_accept[1:0], accept};
      if (accept) begin
        sample_count <= sample_count + 3'd1;
      end
    end
  end

  // Register the accepted beats
  always @(posedge clk) begin
    if (reset) begin
      config_write <= 1'b0;
      sample_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      config_write <= config_beat;
      sample_valid <= accept;
      frame_done <= accept & (sample_count == 3'd7);
    end
  end

  // Share one data register between sample and configuration beats
  reg [31:0] beat_word;

  always @(posedge clk) begin
    beat_word <= beat_data[3];
    config_last <= beat_last[3];
  end

  assign sample_data = beat_word;
  assign config_address = beat_word[31:24];
  assign config_data = beat_word[23:0];

endmodule
