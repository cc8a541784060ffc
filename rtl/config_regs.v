// Configuration registers

module config_regs #(
  parameter DEPTH = 4
) (
  input              clk,
  input              reset,
  input              scan_en,
  input              config_write,
  input      [7:0]   config_address,
  input      [23:0]  config_data,
  input              config_last,
  input              frame_done,
  input              config_pop,
  output     [383:0] head_rate,
  output     [15:0]  head_enable,
  output     [12:0]  head_slots,
  output     [11:0]  head_gain,
  output             head_valid
);

  // Register map
  // A copy is one 422-bit word: rate[n] at 24n, enable at 384, the ten named
  // slot bits at 400 and gain at 410. Unnamed bits are not kept, because
  // nothing can read them back.
  localparam REGISTERS = 19;
  localparam WIDTH = 422;
  localparam [WIDTH-1:0] RESET_WORD = {12'h100, 10'h000, 16'hffff, {16{24'h100000}}};

  function integer field_offset;
    input integer index;
    begin
      if (index < 16) begin
        field_offset = index * 24;
      end else if (index == 16) begin
        field_offset = 384;
      end else if (index == 17) begin
        field_offset = 400;
      end else begin
        field_offset = 410;
      end
    end
  endfunction

  function integer field_width;
    input integer index;
    begin
      if (index < 16) begin
        field_width = 24;
      end else if (index == 16) begin
        field_width = 16;
      end else if (index == 17) begin
        field_width = 10;
      end else begin
        field_width = 12;
      end
    end
  endfunction

  // Align the beat data to the register map
  wire             commit = config_write & config_last;
  wire [WIDTH-1:0] beat_word = {config_data[11:0], config_data[12:8], config_data[4:0], config_data[15:0], {16{config_data}}};

  wire [REGISTERS-1:0] write_select;
  reg  [REGISTERS-1:0] marked;
  wire [WIDTH-1:0]     pending;

  // Mark written registers
  always @(posedge clk) begin
    if (reset || commit) begin
      marked <= {REGISTERS{1'b0}};
    end else begin
      marked <= marked | write_select;
    end
  end

  genvar index;
  generate
    for (index = 0; index < REGISTERS; index = index + 1) begin : register
      localparam OFFSET = field_offset(index);
      localparam BITS = field_width(index);

      wire staging_clock;
      wire pending_clock;
      reg  [BITS-1:0] staging_value;
      reg  [BITS-1:0] pending_value;

      assign write_select[index] = config_write & (config_address == index);

      // Write the staging copy
      // Staging needs no reset value, because the marks are cleared and an
      // unmarked register never reaches the pending copy.
      clock_gate u_staging_gate (
        .clk(clk),
        .enable(write_select[index] | reset),
        .scan_en(scan_en),
        .gated_clock(staging_clock)
      );

      always @(posedge staging_clock) begin
        staging_value <= beat_word[OFFSET +: BITS];
      end

      // Commit to the pending copy
      // The tlast beat's own write goes straight to pending in the same cycle.
      clock_gate u_pending_gate (
        .clk(clk),
        .enable(reset | (commit & (marked[index] | write_select[index]))),
        .scan_en(scan_en),
        .gated_clock(pending_clock)
      );

      always @(posedge pending_clock) begin
        if (reset) begin
          pending_value <= RESET_WORD[OFFSET +: BITS];
        end else if (write_select[index]) begin
          pending_value <= beat_word[OFFSET +: BITS];
        end else begin
          pending_value <= staging_value;
        end
      end

      assign pending[OFFSET +: BITS] = pending_value;
    end
  endgenerate

  // Track the frame FIFO
  reg [3:0] count;

  always @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count + {3'd0, frame_done} - {3'd0, config_pop};
    end
  end

  // Push the active copy of each frame
  // The FIFO shifts toward entry 0 on a pop, so the head comes straight from
  // flops. A push lands behind the last valid entry.
  wire [WIDTH-1:0] active [0:DEPTH];

  assign active[DEPTH] = pending;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entry
      wire entry_clock;
      wire push_here = frame_done & (count == index);
      wire push_behind = frame_done & (count == index + 1);
      reg  [WIDTH-1:0] entry_value;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(reset | config_pop | push_here),
        .scan_en(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        if (config_pop && !push_behind) begin
          entry_value <= active[index + 1];
        end else begin
          entry_value <= pending;
        end
      end

      assign active[index] = entry_value;
    end
  endgenerate

  // Present the oldest frame
  wire [WIDTH-1:0] head = active[0];

  assign head_rate = head[383:0];
  assign head_enable = head[399:384];
  assign head_slots = {head[409:405], 3'b000, head[404:400]};
  assign head_gain = head[421:410];
  assign head_valid = (count != 4'd0);

endmodule
