// Output merge

module output_merge (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        farrow_out_valid,
  input  wire [7:0]  farrow_out_tag,
  input  wire [17:0] farrow_out_i,
  input  wire [17:0] farrow_out_q,
  input  wire [11:0] farrow_out_gain,
  input  wire        sub_out_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Tag bit 7 of a sub-bank beat is always 1 and is not stored.
  input  wire [7:0]  sub_out_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [17:0] sub_out_i,
  input  wire [17:0] sub_out_q,
  input  wire [11:0] sub_out_gain,
  output reg         m_axis_tvalid,
  output reg  [39:0] m_axis_tdata
);

  // sat16(rc(value, 8))
  function [15:0] round_saturate;
    input [30:0] value;
    reg   [22:0] rounded;
    begin
      rounded = value[30:8] + {22'd0, value[7] && (value[8] || value[6:0] != 7'd0)};
      if (!rounded[22] && rounded[21:15] != 7'h00) begin
        round_saturate = 16'h7FFF;
      end else if (rounded[22] && rounded[21:15] != 7'h7F) begin
        round_saturate = 16'h8000;
      end else begin
        round_saturate = rounded[15:0];
      end
    end
  endfunction

  // Queue sub-bank beats
  // An entry holds {tag[6:0], gain, Q, I}, because tag bit 7 of a sub-bank
  // beat is always 1. The queue never overflows in legal operation. At least
  // every second cycle is free of Farrow beats and pops an entry, while the
  // sub-bank sends one burst of eight beats per slot and sub-frame, and the
  // same slot's next burst comes at least 83 cycles later. Two bursts back
  // to back leave at most nine beats waiting.
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  wire        queue_empty = write_pointer == read_pointer;
  wire        pop = !farrow_out_valid && !queue_empty;
  wire [879:0] queue;

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin : entry
      localparam [3:0] SLOT = entry_index;
      wire       entry_clock;
      reg [54:0] word;

      clock_gate u_cg (
        .clk(clk),
        .enable((sub_out_valid && write_pointer[3:0] == SLOT) || reset),
        .scan_en(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= {sub_out_tag[6:0], sub_out_gain, sub_out_q, sub_out_i};
      end

      assign queue[55*entry_index +: 55] = word;
    end
  endgenerate

  wire [54:0] head = queue[55*read_pointer[3:0] +: 55];

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      if (sub_out_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // Advance the valid pipeline
  reg beat_valid;
  reg product_valid;
  reg total_valid;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      beat_valid <= farrow_out_valid || !queue_empty;
      product_valid <= beat_valid;
      total_valid <= product_valid;
      m_axis_tvalid <= total_valid;
    end
  end

  // Gate the datapath while no beat is in flight
  wire data_clock;

  clock_gate u_cg (
    .clk(clk),
    .enable(farrow_out_valid || !queue_empty || beat_valid || product_valid || total_valid || reset),
    .scan_en(scan_en),
    .gated_clock(data_clock)
  );

  // Select the beat, Farrow first
  reg  [7:0]  beat_tag;
  reg  [11:0] beat_gain;
  reg  [17:0] beat_i;
  reg  [17:0] beat_q;

  always @(posedge data_clock) begin
    beat_tag <= farrow_out_valid ? farrow_out_tag : {1'b1, head[54:48]};
    beat_gain <= farrow_out_valid ? farrow_out_gain : head[47:36];
    beat_q <= farrow_out_valid ? farrow_out_q : head[35:18];
    beat_i <= farrow_out_valid ? farrow_out_i : head[17:0];
  end

  // Multiply by the gain in two halves of six bits
  reg  [7:0]  product_tag;
  reg  [23:0] low_i;
  reg  [23:0] low_q;
  reg  [23:0] high_i;
  reg  [23:0] high_q;
  reg  [7:0]  total_tag;
  reg  [30:0] total_i;
  reg  [30:0] total_q;

  wire signed [23:0] beat_i_wide = {{6{beat_i[17]}}, beat_i};
  wire signed [23:0] beat_q_wide = {{6{beat_q[17]}}, beat_q};
  wire signed [23:0] gain_low = {18'd0, beat_gain[5:0]};
  wire signed [23:0] gain_high = {18'd0, beat_gain[11:6]};

  always @(posedge data_clock) begin
    product_tag <= beat_tag;
    low_i <= beat_i_wide * gain_low;
    low_q <= beat_q_wide * gain_low;
    high_i <= beat_i_wide * gain_high;
    high_q <= beat_q_wide * gain_high;
    total_tag <= product_tag;
    total_i <= {high_i[23], high_i, 6'd0} + {{7{low_i[23]}}, low_i};
    total_q <= {high_q[23], high_q, 6'd0} + {{7{low_q[23]}}, low_q};
    m_axis_tdata <= {total_tag, round_saturate(total_q), round_saturate(total_i)};
  end

endmodule
