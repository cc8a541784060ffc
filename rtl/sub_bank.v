// Sub-bank

module sub_bank (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        sub_valid,
  input  wire        sub_slot,
  input  wire [3:0]  sub_channel,
  input  wire [31:0] sub_data,
  input  wire        sub_fresh,
  input  wire [11:0] sub_gain,
  output wire        sub_out_valid,
  output wire [7:0]  sub_out_tag,
  output wire [17:0] sub_out_i,
  output wire [17:0] sub_out_q,
  output wire [11:0] sub_out_gain
);

  // rc(value, 14) into 18 bits
  function [17:0] round14;
    input [31:0] value;
    begin
      round14 = value[31:14] + {17'd0, value[13] && (value[14] || value[12:0] != 13'd0)};
    end
  endfunction

  // Slot filters and their macros
  wire [1:0]   job_ready;
  wire [7:0]   job_channel;
  wire [23:0]  job_gain;
  wire [1:0]   drain_enable;
  wire [127:0] read_word;
  wire [1:0]   read_enable;
  wire [11:0]  read_address;
  wire [127:0] read_data;
  wire [1:0]   write_enable;
  wire [11:0]  write_address;
  wire [127:0] write_data;
  reg  [2:0]   drain_index;

  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : slot
      sub_filter u_filter (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .sample_valid(sub_valid && sub_slot == slot_index),
        .sample_data(sub_data),
        .sample_fresh(sub_fresh),
        .sample_channel(sub_channel),
        .sample_gain(sub_gain),
        .job_ready(job_ready[slot_index]),
        .job_channel(job_channel[4*slot_index +: 4]),
        .job_gain(job_gain[12*slot_index +: 12]),
        .drain_enable(drain_enable[slot_index]),
        .drain_index(drain_index),
        .read_word(read_word[64*slot_index +: 64]),
        .read_enable(read_enable[slot_index]),
        .read_address(read_address[6*slot_index +: 6]),
        .read_data(read_data[64*slot_index +: 64]),
        .write_enable(write_enable[slot_index]),
        .write_address(write_address[6*slot_index +: 6]),
        .write_data(write_data[64*slot_index +: 64])
      );
    end

    for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : sub_ram
      sub_ram u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(read_enable[slot_index]),
        .read_address(read_address[6*slot_index +: 6]),
        .read_data(read_data[64*slot_index +: 64]),
        .write_enable(write_enable[slot_index]),
        .write_address(write_address[6*slot_index +: 6]),
        .write_data(write_data[64*slot_index +: 64])
      );
    end
  endgenerate

  // Grant the FFT to a waiting slot
  // A grant at phase 3 puts V[0] into the FFT input register at phase 0,
  // five cycles later. Grants are eight cycles apart, so drains never
  // overlap. A slot's job is ready 70 cycles after its completing sample,
  // waits at most 15 cycles for a grant and has issued its last drain read
  // 9 cycles after the grant, by cycle 94. A slot completes its next
  // sub-frame 98 cycles later at the earliest (a re-pointed slot gets its
  // fresh sample 2 cycles later and three more one frame apart), so the
  // filter's job registers and read port are free again by then.
  wire [2:0] fft_phase;
  wire       grant = fft_phase == 3'd3 && job_ready != 2'b00;
  wire       grant_slot = !job_ready[0];
  reg        draining;
  reg        drain_slot;

  always @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_slot <= 1'b0;
      drain_index <= 3'd0;
    end else if (grant) begin
      draining <= 1'b1;
      drain_slot <= grant_slot;
      drain_index <= 3'd0;
    end else if (draining) begin
      drain_index <= drain_index + 3'd1;
      if (drain_index == 3'd7) begin
        draining <= 1'b0;
      end
    end
  end

  assign drain_enable = {draining && drain_slot, draining && !drain_slot};

  // Hold tag and gain of each slot while its frame is in the FFT
  wire [7:0]  held_channel;
  wire [23:0] held_gain;

  generate
    for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : output_job
      wire       job_clock;
      reg [3:0]  channel;
      reg [11:0] gain;

      clock_gate u_cg (
        .clk(clk),
        .enable((grant && grant_slot == slot_index) || reset),
        .scan_en(scan_en),
        .gated_clock(job_clock)
      );

      always @(posedge job_clock) begin
        channel <= job_channel[4*slot_index +: 4];
        gain <= job_gain[12*slot_index +: 12];
      end

      assign held_channel[4*slot_index +: 4] = channel;
      assign held_gain[12*slot_index +: 12] = gain;
    end
  endgenerate

  // Round the drained branch sums into the FFT
  // Read data is registered in the filter three cycles after the drain
  // starts reading.
  reg  [2:0]  word_valid;
  reg  [2:0]  word_slot;
  reg         fft_valid;
  reg         fft_slot;
  reg  [17:0] fft_i;
  reg  [17:0] fft_q;
  wire [63:0] word = word_slot[2] ? read_word[127:64] : read_word[63:0];
  wire        input_clock;

  always @(posedge clk) begin
    if (reset) begin
      word_valid <= 3'd0;
      fft_valid <= 1'b0;
    end else begin
      word_valid <= {word_valid[1:0], draining};
      fft_valid <= word_valid[2];
    end
    word_slot <= {word_slot[1:0], drain_slot};
    fft_slot <= word_slot[2];
  end

  clock_gate u_cg (
    .clk(clk),
    .enable(word_valid[2] || reset),
    .scan_en(scan_en),
    .gated_clock(input_clock)
  );

  always @(posedge input_clock) begin
    fft_i <= round14(word[31:0]);
    fft_q <= round14(word[63:32]);
  end

  // Shared eight-point FFT
  wire       fft_out_slot;
  wire [2:0] fft_out_index;

  fft8 u_fft8 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(fft_valid),
    .in_slot(fft_slot),
    .in_i(fft_i),
    .in_q(fft_q),
    .phase(fft_phase),
    .out_valid(sub_out_valid),
    .out_slot(fft_out_slot),
    .out_index(fft_out_index),
    .out_i(sub_out_i),
    .out_q(sub_out_q)
  );

  // Tag the sub-channels
  assign sub_out_tag = {1'b1, fft_out_slot ? held_channel[7:4] : held_channel[3:0], fft_out_index};
  assign sub_out_gain = fft_out_slot ? held_gain[23:12] : held_gain[11:0];

endmodule
