// Pasilla-CHZ channelizer

module pasilla_chz #(
  parameter TAPS = 6
) (
  input         clk,
  input         rst_n,
  input         s_axis_tvalid,
  input  [31:0] s_axis_tdata,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output        m_axis_tvalid,
  output [39:0] m_axis_tdata,
  input         scan_en,
  // The scan chains are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [7:0]  scan_out
);

  // Size the frame configuration FIFO
  // The router pops a frame 106 cycles after its frame_start (fft16 with its
  // default READ_DELAY of 22), and frames come at most every 32 cycles, so
  // four entries suffice. They cover pops up to 128 cycles after frame_start.
  localparam CONFIG_DEPTH = 4;

  assign scan_out = 8'b0;

  // Reset tree
  wire [7:0] reset;

  reset_tree u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_out(reset)
  );

  // Input capture
  wire        config_write;
  wire [7:0]  config_address;
  wire [23:0] config_data;
  wire        config_last;
  wire        sample_valid;
  wire [31:0] sample_data;
  wire        frame_done;

  input_capture u_capture (
    .clk(clk),
    .reset(reset[0]),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .config_last(config_last),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .frame_done(frame_done)
  );

  // Configuration
  wire         config_pop;
  wire [383:0] head_rate;
  wire [15:0]  head_enable;
  wire [12:0]  head_slots;
  wire [11:0]  head_gain;
  wire         head_valid;

  config_regs #(
    .DEPTH(CONFIG_DEPTH)
  ) u_config (
    .clk(clk),
    .reset(reset[1]),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .config_last(config_last),
    .frame_done(frame_done),
    .config_pop(config_pop),
    .head_rate(head_rate),
    .head_enable(head_enable),
    .head_slots(head_slots),
    .head_gain(head_gain),
    .head_valid(head_valid)
  );

  // Slot chain and tap RAM ports
  // Entry t of each chain feeds tap stage t. The last stage's forwarded slot
  // and its read port go nowhere.
  // verilator lint_off UNUSEDSIGNAL
  wire [TAPS:0]        chain_valid;
  wire [4*TAPS+3:0]    chain_branch;
  wire [TAPS:0]        chain_quadrature;
  wire [TAPS:0]        chain_parity;
  wire [TAPS:0]        chain_fill;
  wire [16*TAPS+15:0]  chain_sample;
  wire [TAPS:0]        ram_read_enable;
  wire [5*TAPS+4:0]    ram_read_address;
  // verilator lint_on UNUSEDSIGNAL
  wire [46*TAPS+45:0]  ram_read_data;
  wire [TAPS-1:0]      ram_write_enable;
  wire [5*TAPS-1:0]    ram_write_address;
  wire [46*TAPS-1:0]   ram_write_data;

  // Sample buffer
  wire frame_start;

  sample_buffer u_samples (
    .clk(clk),
    .reset(reset[2]),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .frame_done(frame_done),
    .slot_valid(chain_valid[0]),
    .slot_branch(chain_branch[3:0]),
    .slot_quadrature(chain_quadrature[0]),
    .slot_parity(chain_parity[0]),
    .slot_fill(chain_fill[0]),
    .slot_sample(chain_sample[15:0]),
    .frame_start(frame_start)
  );

  // Tap stages and their RAMs
  // Stage t writes tap_ram[t] and reads tap_ram[t+1]. Entry TAPS of the read
  // data stands for the zero partial sum above the last stage.
  assign ram_read_data[46*TAPS +: 46] = 46'd0;

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : stage
      tap_stage #(
        .TAP(t),
        .TAPS(TAPS)
      ) u_stage (
        .clk(clk),
        .reset(reset[2]),
        .scan_en(scan_en),
        .slot_valid(chain_valid[t]),
        .slot_branch(chain_branch[4*t +: 4]),
        .slot_quadrature(chain_quadrature[t]),
        .slot_parity(chain_parity[t]),
        .slot_fill(chain_fill[t]),
        .slot_sample(chain_sample[16*t +: 16]),
        .next_valid(chain_valid[t+1]),
        .next_branch(chain_branch[4*(t+1) +: 4]),
        .next_quadrature(chain_quadrature[t+1]),
        .next_parity(chain_parity[t+1]),
        .next_fill(chain_fill[t+1]),
        .next_sample(chain_sample[16*(t+1) +: 16]),
        .read_enable(ram_read_enable[t+1]),
        .read_address(ram_read_address[5*(t+1) +: 5]),
        .read_data(ram_read_data[46*(t+1) +: 46]),
        .write_enable(ram_write_enable[t]),
        .write_address(ram_write_address[5*t +: 5]),
        .write_data(ram_write_data[46*t +: 46])
      );
    end

    for (t = 0; t < TAPS; t = t + 1) begin : tap_ram
      tap_ram u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(ram_read_enable[t]),
        .read_address(ram_read_address[5*t +: 5]),
        .read_data(ram_read_data[46*t +: 46]),
        .write_enable(ram_write_enable[t]),
        .write_address(ram_write_address[5*t +: 5]),
        .write_data(ram_write_data[46*t +: 46])
      );
    end
  endgenerate

  // FFT
  wire        channel_valid;
  wire [3:0]  channel_index;
  wire [31:0] channel_data;
  wire        channel_first;
  wire        channel_last;

  fft16 u_fft (
    .clk(clk),
    .reset(reset[3]),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_parity(chain_parity[0]),
    .read_enable(ram_read_enable[0]),
    .read_address(ram_read_address[4:0]),
    .read_data(ram_read_data[45:0]),
    .channel_valid(channel_valid),
    .channel_index(channel_index),
    .channel_data(channel_data),
    .channel_first(channel_first),
    .channel_last(channel_last)
  );

  // Router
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

  channel_router u_router (
    .clk(clk),
    .reset(reset[4]),
    .channel_valid(channel_valid),
    .channel_index(channel_index),
    .channel_data(channel_data),
    .channel_first(channel_first),
    .channel_last(channel_last),
    .head_rate(head_rate),
    .head_enable(head_enable),
    .head_slots(head_slots),
    .head_gain(head_gain),
    .head_valid(head_valid),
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

  // Farrow stage
  wire        farrow_out_valid;
  wire [7:0]  farrow_out_tag;
  wire [17:0] farrow_out_i;
  wire [17:0] farrow_out_q;
  wire [11:0] farrow_out_gain;

  farrow_stage u_farrow (
    .clk(clk),
    .reset(reset[5]),
    .scan_en(scan_en),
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

  // Sub-bank
  wire        sub_out_valid;
  wire [7:0]  sub_out_tag;
  wire [17:0] sub_out_i;
  wire [17:0] sub_out_q;
  wire [11:0] sub_out_gain;

  sub_bank u_subbank (
    .clk(clk),
    .reset(reset[6]),
    .scan_en(scan_en),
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

  // Output merge
  output_merge u_output (
    .clk(clk),
    .reset(reset[7]),
    .scan_en(scan_en),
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

endmodule
