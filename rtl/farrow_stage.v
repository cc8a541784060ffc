// Farrow stage

module farrow_stage (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        farrow_valid,
  input  wire [3:0]  farrow_channel,
  input  wire [31:0] farrow_data,
  input  wire        farrow_fresh,
  input  wire [23:0] farrow_rate,
  input  wire [11:0] farrow_gain,
  output reg         farrow_out_valid,
  output wire [7:0]  farrow_out_tag,
  output reg  [17:0] farrow_out_i,
  output reg  [17:0] farrow_out_q,
  output reg  [11:0] farrow_out_gain
);

  // Beats come at most every second cycle. A beat holds the slot registers
  // for two cycles and the history registers for the next two, which work the
  // I part and then the Q part.
  reg        slot_first;
  reg        slot_second;
  reg        history_first;
  reg        history_second;
  reg [12:0] stage_valid;
  reg [12:0] stage_quadrature;

  // Gate the datapath while nothing is in flight
  wire gated_clock;
  wire busy = farrow_valid || slot_first || slot_second || history_first || history_second || stage_valid != 13'd0 || reset;

  clock_gate u_cg (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gated_clock(gated_clock)
  );

  // Keep the channel state
  // The accumulators and pointers have no reset because the router marks
  // every channel fresh after reset, and a fresh beat loads both before use.
  wire [23:0] accumulator [0:15];
  reg [1:0]  oldest [0:15];

  // Place the three history words of the channel
  wire [5:0] base = {1'b0, farrow_channel, 1'b0} + {2'b00, farrow_channel};
  wire [1:0] start = farrow_fresh ? 2'd0 : oldest[farrow_channel];
  reg  [1:0] offset1;
  reg  [1:0] offset2;

  always @(*) begin
    case (start)
      2'd1: begin
        offset1 = 2'd2;
        offset2 = 2'd0;
      end
      2'd2: begin
        offset1 = 2'd0;
        offset2 = 2'd1;
      end
      default: begin
        offset1 = 2'd1;
        offset2 = 2'd2;
      end
    endcase
  end

  // Take the step D - 1.0 with D at least 1.0
  wire [23:0] step = farrow_rate[23:20] == 4'd0 ? 24'd0 : {farrow_rate[23:20] - 4'd1, farrow_rate[19:0]};

  // Register the beat for its slot
  reg [3:0]  beat_channel;
  reg        beat_fresh;
  reg [31:0] beat_data;
  reg [11:0] beat_gain;
  reg [5:0]  beat_address0;
  reg [5:0]  beat_address1;
  reg [5:0]  beat_address2;
  reg [1:0]  beat_oldest;
  reg [23:0] beat_phase;
  reg [23:0] beat_step;

  always @(posedge gated_clock) begin
    if (farrow_valid) begin
      beat_channel <= farrow_channel;
      beat_fresh <= farrow_fresh;
      beat_data <= farrow_data;
      beat_gain <= farrow_gain;
      beat_address0 <= base + {4'd0, start};
      beat_address1 <= base + {4'd0, offset1};
      beat_address2 <= base + {4'd0, offset2};
      beat_oldest <= offset1;
      beat_phase <= farrow_fresh ? 24'd0 : accumulator[farrow_channel];
      beat_step <= step;
    end
  end

  // Advance the accumulator and the pointer
  // The accumulator add is registered and written in the second slot cycle,
  // so it does not share a cycle with the write multiplexer.
  wire        beat_produce = beat_phase[23:20] == 4'd0;
  wire [23:0] phase_next = beat_produce ? {4'd0, beat_phase[19:0]} + beat_step : {beat_phase[23:20] - 4'd1, beat_phase[19:0]};
  reg  [23:0] beat_phase_next;

  always @(posedge gated_clock) begin
    if (slot_first) begin
      beat_phase_next <= phase_next;
      oldest[beat_channel] <= beat_oldest;
    end
  end

  // Clock each channel's accumulator only when it is written
  // A channel's accumulator is written once per beat of that channel, while
  // the stage's own gate is open on nearly every cycle. The hold
  // multiplexer stays, so a gate opened by the reset changes nothing.
  genvar channel;

  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : channel_phase
      wire write_phase = slot_second && beat_channel == channel;
      wire phase_clock;
      reg  [23:0] stored;

      clock_gate u_cg (
        .clk(clk),
        .enable(write_phase | reset),
        .scan_en(scan_en),
        .gated_clock(phase_clock)
      );

      always @(posedge phase_clock) begin
        if (write_phase) begin
          stored <= beat_phase_next;
        end
      end

      assign accumulator[channel] = stored;
    end
  endgenerate

  // Hold the beat for its history cycles
  reg [3:0]  history_channel;
  reg        history_fresh;
  reg [31:0] history_data;
  reg [11:0] history_gain;
  reg [5:0]  history_address;
  reg [5:0]  history_zero_address;
  reg [19:0] history_mu;
  reg        history_produce;

  always @(posedge gated_clock) begin
    if (slot_second) begin
      history_channel <= beat_channel;
      history_fresh <= beat_fresh;
      history_data <= beat_data;
      history_gain <= beat_gain;
      history_address <= beat_address0;
      history_zero_address <= beat_address1;
      history_mu <= beat_phase[19:0];
      history_produce <= beat_produce;
    end
    if (history_first) begin
      history_zero_address <= history_zero_address + 6'd1;
    end
  end

  // Read the three words during the slot and write them after it
  // The reads of a beat finish when its writes start, and the next beat
  // belongs to another channel, so no read sees a word written by this one.
  // A fresh beat reads words 3k to 3k+2 in order, so port 1 zeroes the words
  // of its second and third reads.
  wire [31:0] read_data0;
  wire [31:0] read_data1;
  wire [31:0] read_data2;

  // Clock the history from the free-running clock
  // Its word gates open only on writes, which come while the stage is busy.
  // Behind the stage's gate they nested a second gate level, and the tree
  // then clocked the stage's own gate 447 ps ahead of the stage's registers
  // (run gate-220 after the tree: -53 ps on its enable).
  farrow_history u_history (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_address0(beat_address0),
    .read_address1(beat_address1),
    .read_address2(beat_address2),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .read_data2(read_data2),
    .write_enable0(history_first),
    .write_address0(history_address),
    .write_data0(history_data),
    .write_enable1((history_first || history_second) && history_fresh),
    .write_address1(history_zero_address),
    .write_data1(32'd0)
  );

  // Advance the control pipeline
  always @(posedge clk) begin
    if (reset) begin
      slot_first <= 1'b0;
      slot_second <= 1'b0;
      history_first <= 1'b0;
      history_second <= 1'b0;
      stage_valid <= 13'd0;
      stage_quadrature <= 13'd0;
      farrow_out_valid <= 1'b0;
    end else begin
      slot_first <= farrow_valid;
      slot_second <= slot_first;
      history_first <= slot_second;
      history_second <= history_first;
      stage_valid <= {stage_valid[11:0], (history_first || history_second) && history_produce};
      stage_quadrature <= {stage_quadrature[11:0], history_second};
      farrow_out_valid <= stage_valid[12] && stage_quadrature[12];
    end
  end

  // Pick the part
  wire [15:0] part_a = history_second ? read_data0[31:16] : read_data0[15:0];
  wire [15:0] part_b = history_second ? read_data1[31:16] : read_data1[15:0];
  wire [15:0] part_c = history_second ? read_data2[31:16] : read_data2[15:0];
  wire [15:0] part_d = history_second ? history_data[31:16] : history_data[15:0];

  wire [16:0] a = {part_a[15], part_a};
  wire [16:0] b = {part_b[15], part_b};
  wire [16:0] c = {part_c[15], part_c};
  wire [16:0] d = {part_d[15], part_d};

  // A fresh beat always has mu = 0, where every product is zero and y = b,
  // so only the copy of b that reaches 6b is replaced by zero.
  wire [15:0] b_kept = history_fresh ? 16'd0 : part_b;

  // Form S1, S2 and S3 from differences, one carry chain a stage
  // With g = a - d, r = b - c and h = a - b, S3 = 3r - g, S2 = 3(h - r) and
  // S1 = g - 3(h + 2r).
  reg [16:0] difference_g;
  reg [16:0] difference_r;
  reg [16:0] difference_h;
  reg [17:0] sum_t;
  reg [18:0] sum_v;
  reg [17:0] sum_e;
  reg [16:0] carried_r;
  reg [16:0] carried_g;
  reg [18:0] s3;
  reg [19:0] s2;
  reg [19:0] triple_v;
  reg [16:0] late_g;
  reg [19:0] s1;

  wire [17:0] difference_r_wide = {difference_r[16], difference_r};
  wire [17:0] carried_r_wide = {carried_r[16], carried_r};
  wire [19:0] sum_e_wide = {{2{sum_e[17]}}, sum_e};
  wire [19:0] sum_v_wide = {sum_v[18], sum_v};
  wire [19:0] late_g_wide = {{3{late_g[16]}}, late_g};

  always @(posedge gated_clock) begin
    difference_g <= a - d;
    difference_r <= b - c;
    difference_h <= a - b;
    sum_t <= difference_r_wide - {difference_g[16], difference_g};
    sum_v <= {{2{difference_h[16]}}, difference_h} + {difference_r_wide, 1'b0};
    sum_e <= {difference_h[16], difference_h} - difference_r_wide;
    carried_r <= difference_r;
    carried_g <= difference_g;
    s3 <= {sum_t[17], sum_t} + {carried_r_wide, 1'b0};
    s2 <= sum_e_wide + {sum_e_wide[18:0], 1'b0};
    triple_v <= sum_v_wide + {sum_v_wide[18:0], 1'b0};
    late_g <= carried_g;
    s1 <= late_g_wide - triple_v;
  end

  // Carry the operands along
  reg [20*9-1:0]  mu_chain;
  reg [16*9-1:0]  b_chain;
  reg [20*2-1:0]  s1_chain;
  reg [16*13-1:0] side_chain;

  always @(posedge gated_clock) begin
    mu_chain <= {mu_chain[20*8-1:0], history_mu};
    b_chain <= {b_chain[16*8-1:0], b_kept};
    side_chain <= {side_chain[16*12-1:0], history_channel, history_gain};
    s1_chain <= {s1_chain[19:0], s1};
  end

  wire [19:0] mu_h2 = mu_chain[20*2 +: 20];
  wire [19:0] mu_h1 = mu_chain[20*5 +: 20];
  wire [19:0] mu_h0 = mu_chain[20*8 +: 20];
  wire [15:0] b_late = b_chain[16*8 +: 16];
  wire [19:0] s1_late = s1_chain[20 +: 20];

  // H2 = S2 + rc(S3 * mu, 20)
  wire [19:0] h2_quotient;
  wire        h2_increment;

  fraction_multiplier u_multiply_h2 (
    .clk(gated_clock),
    .value({s3[18], s3}),
    .value_increment(1'b0),
    .fraction(mu_h2),
    .addend(s2),
    .quotient(h2_quotient),
    .increment(h2_increment)
  );

  // H1 = S1 + rc(H2 * mu, 20)
  wire [19:0] h1_quotient;
  wire        h1_increment;

  fraction_multiplier u_multiply_h1 (
    .clk(gated_clock),
    .value(h2_quotient),
    .value_increment(h2_increment),
    .fraction(mu_h1),
    .addend(s1_late),
    .quotient(h1_quotient),
    .increment(h1_increment)
  );

  // 6b + H0 = 6b + rc(H1 * mu, 20)
  wire [19:0] x_quotient;
  wire        x_increment;
  wire [18:0] six_b = {b_late[15], b_late, 2'd0} + {{2{b_late[15]}}, b_late, 1'd0};

  fraction_multiplier u_multiply_h0 (
    .clk(gated_clock),
    .value(h1_quotient),
    .value_increment(h1_increment),
    .fraction(mu_h0),
    .addend({six_b[18], six_b}),
    .quotient(x_quotient),
    .increment(x_increment)
  );

  // y = rc((6b + H0) * 174763, 20)
  // With 6b + H0 = x_quotient + x_increment, the product is the quotient
  // shifted by the ten set bits of 174763 plus 174763 for the increment. A
  // tie needs 6b + H0 = 2^19 modulo 2^20, out of reach for |6b + H0| <=
  // 245760, so adding half before the shift is exact here.
  function [73:0] compress;
    input [36:0] x;
    input [36:0] y;
    input [36:0] z;
    begin
      compress[36:0] = x ^ y ^ z;
      compress[73:37] = {(x[35:0] & y[35:0]) | (x[35:0] & z[35:0]) | (y[35:0] & z[35:0]), 1'b0};
    end
  endfunction

  wire [36:0] x_wide = {{17{x_quotient[19]}}, x_quotient};
  wire [36:0] constant_row = x_increment ? 37'd174763 + 37'h80000 : 37'h80000;
  wire [73:0] first0 = compress(x_wide << 17, x_wide << 15, x_wide << 13);
  wire [73:0] first1 = compress(x_wide << 11, x_wide << 9, x_wide << 7);
  wire [73:0] first2 = compress(x_wide << 5, x_wide << 3, x_wide << 1);
  wire [73:0] second0 = compress(first0[36:0], first0[73:37], first1[36:0]);
  wire [73:0] second1 = compress(first1[73:37], first2[36:0], first2[73:37]);
  wire [73:0] third0 = compress(second0[36:0], second0[73:37], second1[36:0]);
  wire [73:0] third1 = compress(second1[73:37], x_wide, constant_row);
  wire [73:0] fourth = compress(third0[36:0], third0[73:37], third1[36:0]);
  wire [73:0] fifth = compress(fourth[36:0], fourth[73:37], third1[73:37]);

  reg [36:0] y_sum_row;
  reg [36:0] y_carry_row;

  always @(posedge gated_clock) begin
    y_sum_row <= fifth[36:0];
    y_carry_row <= fifth[73:37];
  end

  // verilator lint_off UNUSEDSIGNAL
  // The low 20 bits of the sum only carry into y.
  wire [36:0] y_total = y_sum_row + y_carry_row;
  // verilator lint_on UNUSEDSIGNAL
  wire [17:0] y = {y_total[36], y_total[36:20]};

  // Pair I with Q at the output
  reg [3:0] out_channel;

  always @(posedge gated_clock) begin
    if (!stage_quadrature[12]) begin
      farrow_out_i <= y;
    end
    farrow_out_q <= y;
    out_channel <= side_chain[16*12+12 +: 4];
    farrow_out_gain <= side_chain[16*12 +: 12];
  end

  assign farrow_out_tag = {4'b0000, out_channel};

endmodule
