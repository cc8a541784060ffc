// FFT unit testbench

module fft16_tb;

  parameter READ_DELAY = 22;
  parameter WRITE_OFFSET = 5;
  parameter MAX_FRAMES = 4096;
  parameter MAX_RESETS = 64;

  // Load the schedule
  // Lines of the stimulus file:
  //   frame <start cycle> <parity> <16 words {Q[22:0], I[22:0]} in hex>
  //   reset <first cycle> <last cycle>
  //   end <cycle>
  integer    frame_cycle [0:MAX_FRAMES-1];
  reg        frame_parity_of [0:MAX_FRAMES-1];
  reg [45:0] frame_word [0:16*MAX_FRAMES-1];
  integer    reset_first [0:MAX_RESETS-1];
  integer    reset_last [0:MAX_RESETS-1];
  integer    frames;
  integer    resets;
  integer    end_cycle;
  integer    stimulus;
  integer    log;
  integer    status;
  integer    index;
  integer    value;
  reg [8*16-1:0] keyword;
  reg [8*256-1:0] stimulus_name;
  reg [8*256-1:0] log_name;

  initial begin
    frames = 0;
    resets = 0;
    end_cycle = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $display("FAILED: no +stimulus file");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $display("FAILED: no +log file");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("FAILED: cannot open %0s", stimulus_name);
      $finish;
    end
    log = $fopen(log_name, "w");
    status = $fscanf(stimulus, "%s", keyword);
    while (status == 1) begin
      if (keyword == "frame") begin
        status = $fscanf(stimulus, "%d %d", frame_cycle[frames], value);
        frame_parity_of[frames] = value[0];
        for (index = 0; index < 16; index = index + 1) begin
          status = $fscanf(stimulus, "%h", frame_word[16*frames+index]);
        end
        frames = frames + 1;
      end else if (keyword == "reset") begin
        status = $fscanf(stimulus, "%d %d", reset_first[resets], reset_last[resets]);
        resets = resets + 1;
      end else if (keyword == "end") begin
        status = $fscanf(stimulus, "%d", end_cycle);
      end else begin
        $display("FAILED: unknown stimulus line %0s", keyword);
        $finish;
      end
      status = $fscanf(stimulus, "%s", keyword);
    end
    $fclose(stimulus);
    $display("fft16_tb: %0d frames, %0d resets, %0d cycles, READ_DELAY %0d", frames, resets, end_cycle, READ_DELAY);
  end

  // Clock and unit
  reg         clk = 1'b0;
  reg         reset = 1'b1;
  reg         frame_start = 1'b0;
  reg         frame_parity = 1'b0;
  wire        read_enable;
  wire [4:0]  read_address;
  reg  [45:0] read_data;
  wire        channel_valid;
  wire [3:0]  channel_index;
  wire [31:0] channel_data;
  wire        channel_first;
  wire        channel_last;

  always #1 clk = ~clk;

  fft16 #(
    .READ_DELAY(READ_DELAY)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .frame_start(frame_start),
    .frame_parity(frame_parity),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .channel_valid(channel_valid),
    .channel_index(channel_index),
    .channel_data(channel_data),
    .channel_first(channel_first),
    .channel_last(channel_last)
  );

  // Stand-in for tap_ram[0] and the writes of tap stage 0
  // Branch p of a frame is written in cycle start + 2p + WRITE_OFFSET. A read
  // returns the word held before the edge, and garbage when the previous
  // cycle had no read. Each word keeps the number of the frame that wrote it.
  reg [45:0] memory [0:31];
  integer    memory_frame [0:31];
  integer    cycle;
  integer    next_frame;
  integer    writer;
  integer    next_reset;
  integer    offset;
  reg [63:0] noise;

  initial begin
    for (index = 0; index < 32; index = index + 1) begin
      noise = {$random, $random};
      memory[index] = noise[45:0];
      memory_frame[index] = -1;
    end
    cycle = 0;
    next_frame = 0;
    writer = -1;
    next_reset = 0;
  end

  // Each edge ends cycle - 1 and starts cycle
  always @(posedge clk) begin
    // Log what the unit showed in the cycle that ends
    if (cycle > 0) begin
      if (read_enable) begin
        $fwrite(log, "read %0d %0d %0d\n", cycle - 1, read_address, memory_frame[read_address]);
      end
      if (channel_valid) begin
        $fwrite(log, "beat %0d %0d %0d %0d %h\n", cycle - 1, channel_index, channel_first, channel_last, channel_data);
      end
    end

    // Serve the read sampled at this edge
    noise = {$random, $random};
    if (read_enable) begin
      read_data <= memory[read_address];
    end else begin
      read_data <= noise[45:0];
    end

    // Land the write presented in the cycle that ends
    if (writer + 1 < frames && cycle - 1 >= frame_cycle[writer+1] + WRITE_OFFSET) begin
      writer = writer + 1;
    end
    if (writer >= 0) begin
      offset = cycle - 1 - frame_cycle[writer] - WRITE_OFFSET;
      if (offset >= 0 && offset <= 30 && offset % 2 == 0) begin
        memory[{frame_parity_of[writer], offset[4:1]}] <= frame_word[16*writer+offset/2];
        memory_frame[{frame_parity_of[writer], offset[4:1]}] <= writer;
      end
    end

    // Drive the inputs of the cycle that starts
    if (next_reset < resets && cycle > reset_last[next_reset]) begin
      next_reset = next_reset + 1;
    end
    reset <= (next_reset < resets) && cycle >= reset_first[next_reset] && cycle <= reset_last[next_reset];
    if (next_frame < frames && cycle == frame_cycle[next_frame]) begin
      frame_start <= 1'b1;
      frame_parity <= frame_parity_of[next_frame];
      $fwrite(log, "start %0d %0d\n", cycle, next_frame);
      next_frame = next_frame + 1;
    end else begin
      frame_start <= 1'b0;
      frame_parity <= noise[63];
    end

    if (cycle == end_cycle) begin
      $fclose(log);
      $display("fft16_tb: ran %0d cycles", cycle);
      $finish;
    end
    cycle = cycle + 1;
  end

endmodule
