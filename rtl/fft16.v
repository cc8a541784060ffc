// 16-point SDF FFT

module fft16 #(
  // Cycles from frame_start to the first read. Tap stage 0 writes branch p
  // 2p + 5 cycles after frame_start and odd frames read branch 8 first, so
  // READ_DELAY must be at least 22. It must not exceed 32, because only one
  // frame can wait at a time.
  parameter READ_DELAY = 22
) (
  input             clk,
  input             reset,
  input             scan_en,
  input             frame_start,
  input             frame_parity,
  output reg        read_enable,
  output reg [4:0]  read_address,
  input      [45:0] read_data,
  output reg        channel_valid,
  output reg [3:0]  channel_index,
  output reg [31:0] channel_data,
  output reg        channel_first,
  output reg        channel_last
);

  // Latency: channel_first comes READ_DELAY + 52 cycles after frame_start (74 with the default).

  // Run the clock while busy
  wire unit_clock;
  wire busy;

  clock_gate u_cg (
    .clk(clk),
    .enable(reset | frame_start | busy),
    .scan_en(scan_en),
    .gated_clock(unit_clock)
  );

  // Wait for tap stage 0
  localparam integer WAIT_CYCLES = READ_DELAY - 3;

  reg       waiting;
  reg [4:0] wait_count;
  reg       wait_parity;
  wire      read_start = waiting & (wait_count == 5'd0);

  always @(posedge unit_clock) begin
    if (reset) begin
      waiting <= 1'b0;
      wait_count <= 5'd0;
      wait_parity <= 1'b0;
    end else if (frame_start) begin
      waiting <= 1'b1;
      wait_count <= WAIT_CYCLES[4:0];
      wait_parity <= frame_parity;
    end else if (read_start) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // Read every other cycle
  wire       read_active;
  wire [4:0] read_position;
  reg        read_parity;

  fft16_position u_read_position (
    .clk(unit_clock),
    .reset(reset),
    .start(read_start),
    .active(read_active),
    .position(read_position)
  );

  always @(posedge unit_clock) begin
    if (reset) begin
      read_parity <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      if (read_start) begin
        read_parity <= wait_parity;
      end
      read_enable <= read_active & ~read_position[0];
    end
  end

  always @(posedge unit_clock) begin
    read_address <= {read_parity, read_position[4] ^ read_parity, read_position[3:1]};
  end

  // Register the read word
  reg        word_ready;
  reg [45:0] word;

  always @(posedge unit_clock) begin
    if (reset) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= read_enable;
    end
  end

  always @(posedge unit_clock) begin
    if (word_ready) begin
      word <= read_data;
    end
  end

  // Round each part
  wire       round_active;
  wire [4:0] round_position;

  fft16_position u_round_position (
    .clk(unit_clock),
    .reset(reset),
    .start(read_active & (read_position == 5'd2)),
    .active(round_active),
    .position(round_position)
  );

  function [17:0] round_branch_sum;
    input [22:0] value;
    begin
      round_branch_sum = value[22:5] + {17'd0, value[4] & (value[5] | (value[3:0] != 4'd0))};
    end
  endfunction

  wire [22:0] part = round_position[0] ? word[45:23] : word[22:0];
  reg  [17:0] rounded;
  reg         first_butterfly;

  always @(posedge unit_clock) begin
    rounded <= round_branch_sum(part);
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      first_butterfly <= 1'b0;
    end else begin
      first_butterfly <= round_active & round_position[4];
    end
  end

  // First butterfly
  wire [17:0] first_out;

  fft16_butterfly #(
    .DELAY(16)
  ) u_first (
    .clk(unit_clock),
    .butterfly(first_butterfly),
    .exchange(1'b0),
    .data_in(rounded),
    .data_out(first_out)
  );

  // Second butterfly with rotation
  wire       second_active;
  wire [4:0] second_position;

  fft16_position u_second_position (
    .clk(unit_clock),
    .reset(reset),
    .start(round_active & (round_position == 5'd19)),
    .active(second_active),
    .position(second_position)
  );

  // The position runs one cycle ahead of the butterfly input.
  wire        second_rotate = second_active & second_position[3] & second_position[4];
  reg         second_butterfly;
  reg         second_exchange;
  wire [17:0] second_in;
  wire [17:0] second_out;

  always @(posedge unit_clock) begin
    if (reset) begin
      second_butterfly <= 1'b0;
      second_exchange <= 1'b0;
    end else begin
      second_butterfly <= second_active & second_position[3];
      second_exchange <= second_rotate & ~second_position[0];
    end
  end

  fft16_rotator u_second_rotator (
    .clk(unit_clock),
    .rotate(second_rotate),
    .quadrature(second_position[0]),
    .data_in(first_out),
    .data_out(second_in)
  );

  fft16_butterfly #(
    .DELAY(8)
  ) u_second (
    .clk(unit_clock),
    .butterfly(second_butterfly),
    .exchange(second_exchange),
    .data_in(second_in),
    .data_out(second_out)
  );

  // Twiddle multiply
  // The twiddle position runs one cycle ahead of the data, the product
  // position two cycles behind it and the result position four.
  wire       twiddle_active;
  wire [4:0] twiddle_position;
  wire       product_active;
  wire [4:0] product_position;
  wire       result_active;
  wire [4:0] result_position;

  fft16_position u_twiddle_position (
    .clk(unit_clock),
    .reset(reset),
    .start(second_active & (second_position == 5'd9)),
    .active(twiddle_active),
    .position(twiddle_position)
  );

  fft16_position u_product_position (
    .clk(unit_clock),
    .reset(reset),
    .start(twiddle_active & (twiddle_position == 5'd2)),
    .active(product_active),
    .position(product_position)
  );

  fft16_position u_result_position (
    .clk(unit_clock),
    .reset(reset),
    .start(product_active & (product_position == 5'd1)),
    .active(result_active),
    .position(result_position)
  );

  wire [17:0] twiddled;

  fft16_twiddle u_twiddle (
    .clk(unit_clock),
    .sample(twiddle_position[4:1]),
    .load(product_active & product_position[0]),
    .select(result_position[0]),
    .data_in(second_out),
    .data_out(twiddled)
  );

  // Third butterfly
  reg         third_butterfly;
  wire [17:0] third_out;

  always @(posedge unit_clock) begin
    if (reset) begin
      third_butterfly <= 1'b0;
    end else begin
      third_butterfly <= result_active & result_position[2];
    end
  end

  fft16_butterfly #(
    .DELAY(4)
  ) u_third (
    .clk(unit_clock),
    .butterfly(third_butterfly),
    .exchange(1'b0),
    .data_in(twiddled),
    .data_out(third_out)
  );

  // Fourth butterfly with rotation
  wire       fourth_active;
  wire [4:0] fourth_position;

  fft16_position u_fourth_position (
    .clk(unit_clock),
    .reset(reset),
    .start(result_active & (result_position == 5'd7)),
    .active(fourth_active),
    .position(fourth_position)
  );

  // The position runs one cycle ahead of the butterfly input.
  wire        fourth_rotate = fourth_active & fourth_position[1] & fourth_position[2];
  reg         fourth_butterfly;
  reg         fourth_exchange;
  wire [17:0] fourth_in;
  wire [17:0] fourth_out;

  always @(posedge unit_clock) begin
    if (reset) begin
      fourth_butterfly <= 1'b0;
      fourth_exchange <= 1'b0;
    end else begin
      fourth_butterfly <= fourth_active & fourth_position[1];
      fourth_exchange <= fourth_rotate & ~fourth_position[0];
    end
  end

  fft16_rotator u_fourth_rotator (
    .clk(unit_clock),
    .rotate(fourth_rotate),
    .quadrature(fourth_position[0]),
    .data_in(third_out),
    .data_out(fourth_in)
  );

  fft16_butterfly #(
    .DELAY(2)
  ) u_fourth (
    .clk(unit_clock),
    .butterfly(fourth_butterfly),
    .exchange(fourth_exchange),
    .data_in(fourth_in),
    .data_out(fourth_out)
  );

  // Saturate and pair parts
  wire       output_active;
  wire [4:0] output_position;

  fft16_position u_output_position (
    .clk(unit_clock),
    .reset(reset),
    .start(fourth_active & (fourth_position == 5'd4)),
    .active(output_active),
    .position(output_position)
  );

  function [15:0] saturate;
    input [17:0] value;
    begin
      if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
        saturate = value[15:0];
      end else begin
        saturate = {value[17], {15{~value[17]}}};
      end
    end
  endfunction

  wire [15:0] saturated = saturate(fourth_out);
  reg  [15:0] in_phase;

  always @(posedge unit_clock) begin
    if (!output_position[0]) begin
      in_phase <= saturated;
    end
  end

  // Emit in bit-reversed order
  always @(posedge unit_clock) begin
    if (reset) begin
      channel_valid <= 1'b0;
      channel_first <= 1'b0;
      channel_last <= 1'b0;
    end else begin
      channel_valid <= output_active & output_position[0];
      channel_first <= output_active & (output_position == 5'd1);
      channel_last <= output_active & (output_position == 5'd31);
    end
  end

  always @(posedge unit_clock) begin
    channel_index <= {output_position[1], output_position[2], output_position[3], output_position[4]};
    channel_data <= {saturated, in_phase};
  end

  assign busy = waiting | read_active | round_active | second_active | twiddle_active | product_active | result_active | fourth_active | output_active | channel_valid;

endmodule
