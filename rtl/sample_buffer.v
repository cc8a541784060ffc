// Sample buffer and frame sequencer

module sample_buffer (
  input             clk,
  input             reset,
  input             scan_en,
  input             sample_valid,
  input      [31:0] sample_data,
  input             frame_done,
  output reg        slot_valid,
  output reg [3:0]  slot_branch,
  output reg        slot_quadrature,
  output reg        slot_parity,
  output reg        slot_fill,
  output reg [15:0] slot_sample,
  output reg        frame_start
);

  // Frame m is broadcast in the 32 cycles after the edge that shifts in its
  // last sample x[8m+7], and frame_start leaves one cycle after that edge.
  // Up to seven samples of frame m+1 arrive meanwhile, so the buffer holds
  // 23 samples. Its own reset is not needed, because only frame 0 reaches
  // samples before x[0] and those slots are forced to zero.
  localparam DEPTH = 23;

  // Shift in accepted samples
  wire       buffer_clock;
  reg [31:0] buffer [0:DEPTH-1];

  clock_gate u_cg (
    .clk(clk),
    .enable(sample_valid | reset),
    .scan_en(scan_en),
    .gated_clock(buffer_clock)
  );

  integer position;

  always @(posedge buffer_clock) begin
    buffer[0] <= sample_data;
    for (position = 1; position < DEPTH; position = position + 1) begin
      buffer[position] <= buffer[position - 1];
    end
  end

  // Count frames since reset
  reg       frame_parity;
  reg [1:0] frames_seen;

  always @(posedge clk) begin
    if (reset) begin
      frame_parity <= 1'b0;
      frames_seen <= 2'd0;
    end else if (frame_done) begin
      frame_parity <= ~frame_parity;
      if (frames_seen != 2'd2) begin
        frames_seen <= frames_seen + 2'd1;
      end
    end
  end

  // Sequence the slots of a frame
  // The one-hot read_select marks entry p plus the samples shifted in since
  // the frame's last sample, which is where u_p sits in the buffer. One-hot
  // keeps the wide read multiplexer to an AND-OR.
  reg             active;
  reg [4:0]       slot;
  reg [DEPTH-1:0] read_select;
  reg             broadcast_parity;
  reg             broadcast_fill;
  reg             broadcast_first;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (frame_done) begin
      active <= 1'b1;
    end else if (slot == 5'd31) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset || frame_done) begin
      slot <= 5'd0;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (active) begin
      slot <= slot + 5'd1;
      read_select <= read_select << ({1'b0, slot[0]} + {1'b0, sample_valid});
    end
  end

  always @(posedge clk) begin
    if (frame_done) begin
      broadcast_parity <= frame_parity;
      broadcast_fill <= frames_seen[1];
      broadcast_first <= (frames_seen == 2'd0);
    end
  end

  // Read one sample part per slot
  reg [31:0] word;
  integer    entry;

  always @(*) begin
    word = 32'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      word = word | (buffer[entry] & {32{read_select[entry]}});
    end
  end

  wire        before_first_sample = broadcast_first & slot[4];

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      slot_valid <= active;
      frame_start <= active & (slot == 5'd0);
    end
  end

  always @(posedge clk) begin
    slot_branch <= slot[4:1];
    slot_quadrature <= slot[0];
    slot_parity <= broadcast_parity;
    slot_fill <= broadcast_fill;
    if (before_first_sample) begin
      slot_sample <= 16'd0;
    end else if (slot[0]) begin
      slot_sample <= word[31:16];
    end else begin
      slot_sample <= word[15:0];
    end
  end

endmodule
