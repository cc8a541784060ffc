// Channel router

module channel_router (
  input  wire         clk,
  input  wire         reset,
  input  wire         channel_valid,
  input  wire [3:0]   channel_index,
  input  wire [31:0]  channel_data,
  // verilator lint_off UNUSEDSIGNAL
  // The frame is closed by channel_last alone, and every frame that reaches
  // the router has its configuration at the head, so channel_first,
  // head_valid and the slot bits that the format leaves unnamed go unused.
  input  wire         channel_first,
  input  wire         channel_last,
  input  wire [383:0] head_rate,
  input  wire [15:0]  head_enable,
  input  wire [12:0]  head_slots,
  input  wire [11:0]  head_gain,
  input  wire         head_valid,
  // verilator lint_on UNUSEDSIGNAL
  output reg          config_pop,
  output reg          farrow_valid,
  output wire [3:0]   farrow_channel,
  output wire [31:0]  farrow_data,
  output wire         farrow_fresh,
  output reg  [23:0]  farrow_rate,
  output wire [11:0]  farrow_gain,
  output reg          sub_valid,
  output reg          sub_slot,
  output wire [3:0]   sub_channel,
  output wire [31:0]  sub_data,
  output wire         sub_fresh,
  output wire [11:0]  sub_gain
);

  reg [3:0]  route_channel;
  reg [31:0] route_data;
  reg [11:0] route_gain;
  reg        route_fresh;

  reg [15:0] farrow_sent;
  reg        slot_a_held;
  reg [3:0]  slot_a_last;
  reg        slot_b_held;
  reg [3:0]  slot_b_last;

  // Decode the slots of the head configuration
  wire       slot_a_enable = head_slots[4];
  wire [3:0] slot_a_channel = head_slots[3:0];
  wire       slot_b_enable = head_slots[12];
  wire [3:0] slot_b_channel = head_slots[11:8];
  wire       slot_b_ignored = slot_a_enable && slot_a_channel == slot_b_channel;
  wire       slot_a_receives = slot_a_enable && head_enable[slot_a_channel];
  wire       slot_b_receives = slot_b_enable && head_enable[slot_b_channel] && !slot_b_ignored;

  // Route the channel
  wire to_slot_a = slot_a_receives && slot_a_channel == channel_index;
  wire to_slot_b = slot_b_receives && slot_b_channel == channel_index;
  wire to_farrow = head_enable[channel_index] && !to_slot_a && !to_slot_b;

  // Judge freshness against the previous frame
  wire farrow_fresh_now = !farrow_sent[channel_index];
  wire slot_a_fresh_now = !(slot_a_held && slot_a_last == channel_index);
  wire slot_b_fresh_now = !(slot_b_held && slot_b_last == channel_index);

  // Track the valids and the frame state
  always @(posedge clk) begin
    if (reset) begin
      config_pop <= 1'b0;
      farrow_valid <= 1'b0;
      sub_valid <= 1'b0;
      farrow_sent <= 16'd0;
      slot_a_held <= 1'b0;
      slot_a_last <= 4'd0;
      slot_b_held <= 1'b0;
      slot_b_last <= 4'd0;
    end else begin
      // The pop lands one cycle after channel_last, so the new head is ready
      // two cycles after it, when the next frame can start at the earliest.
      config_pop <= channel_valid && channel_last;
      farrow_valid <= channel_valid && to_farrow;
      sub_valid <= channel_valid && (to_slot_a || to_slot_b);
      if (channel_valid) begin
        farrow_sent[channel_index] <= to_farrow;
      end
      if (channel_valid && channel_last) begin
        slot_a_held <= slot_a_receives;
        slot_a_last <= slot_a_channel;
        slot_b_held <= slot_b_receives;
        slot_b_last <= slot_b_channel;
      end
    end
  end

  // Register the beat for both destinations
  always @(posedge clk) begin
    route_channel <= channel_index;
    route_data <= channel_data;
    route_gain <= head_gain;
    route_fresh <= to_farrow ? farrow_fresh_now : to_slot_b ? slot_b_fresh_now : slot_a_fresh_now;
    farrow_rate <= head_rate[24 * channel_index +: 24];
    sub_slot <= to_slot_b;
  end

  assign farrow_channel = route_channel;
  assign farrow_data = route_data;
  assign farrow_fresh = route_fresh;
  assign farrow_gain = route_gain;
  assign sub_channel = route_channel;
  assign sub_data = route_data;
  assign sub_fresh = route_fresh;
  assign sub_gain = route_gain;

endmodule
