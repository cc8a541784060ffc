// Eight-point FFT

module fft8 (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_slot,
  input  wire [17:0] in_i,
  input  wire [17:0] in_q,
  output reg  [2:0]  phase,
  output wire        out_valid,
  output wire        out_slot,
  output wire [2:0]  out_index,
  output reg  [17:0] out_i,
  output reg  [17:0] out_q
);

  // Single-path delay feedback stages of span 4, 2 and 1 with the twiddle
  // between the last two. A frame is eight consecutive inputs and must begin
  // at phase 0, so every stage decodes its position from the free-running
  // phase. Frames may follow each other back to back.

  // verilator lint_off UNUSEDSIGNAL
  // The halving drops bit 0 of each total.

  // rc(left + right, 1) with the rounding carry taken from the two low bits
  function [17:0] half_sum;
    input [17:0] left;
    input [17:0] right;
    reg   [18:0] total;
    begin
      total = {left[17], left} + {right[17], right} + {18'd0, left[1] ^ right[1] ^ (left[0] & right[0])};
      half_sum = total[18:1];
    end
  endfunction

  // rc(left - right, 1) likewise
  function [17:0] half_difference;
    input [17:0] left;
    input [17:0] right;
    reg   [18:0] total;
    begin
      total = {left[17], left} - {right[17], right} + {18'd0, left[1] ^ right[1] ^ (!left[0] & right[0])};
      half_difference = total[18:1];
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Count the frame phase
  always @(posedge clk) begin
    if (reset) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Delay valid and slot to the output
  reg [13:0] valid_line;
  reg [13:0] slot_line;

  always @(posedge clk) begin
    if (reset) begin
      valid_line <= 14'd0;
    end else begin
      valid_line <= {valid_line[12:0], in_valid};
    end
    slot_line <= {slot_line[12:0], in_slot};
  end

  assign out_valid = valid_line[13];
  assign out_slot = slot_line[13];

  // Outputs leave at phases 6, 7, 0 .. 5 in the order 0, 4, 2, 6, 1, 5, 3, 7
  wire [2:0] out_position = phase + 3'd2;

  assign out_index = {out_position[0], out_position[1], out_position[2]};

  // Gate the datapath while no frame is in flight
  wire data_clock;

  clock_gate u_cg (
    .clk(clk),
    .enable(in_valid || valid_line != 14'd0 || reset),
    .scan_en(scan_en),
    .gated_clock(data_clock)
  );

  // Decode the stage controls one cycle ahead
  // Each stage's butterfly and rotate controls are registered from the phase
  // that the counter is about to take, so that they equal the decode of the
  // present phase in every cycle after the first reset edge, and each half
  // (I and Q) has its own copy. In runs hist-220 and sbox-220 the decode
  // from the shared phase counter, with its buffer tree, began the worst
  // paths of this FFT. Each copy sits in its own always block with a keep
  // attribute, so that synthesis does not merge the copies.
  wire [2:0]  next_phase = reset ? 3'd0 : phase + 3'd1;
  // verilator lint_off UNUSEDSIGNAL
  wire [2:0]  next_position2 = next_phase + 3'd3;
  // verilator lint_on UNUSEDSIGNAL
  reg         butterfly4_i;
  reg         butterfly4_q;
  reg         butterfly2_i;
  reg         butterfly2_q;
  reg         rotate2_i;
  reg         rotate2_q;

  (* keep *)
  always @(posedge clk) begin
    butterfly4_i <= next_phase[2];
    butterfly2_i <= next_position2[1];
    rotate2_i <= next_position2[2];
  end

  (* keep *)
  always @(posedge clk) begin
    butterfly4_q <= next_phase[2];
    butterfly2_q <= next_position2[1];
    rotate2_q <= next_position2[2];
  end

  // Stage A, span 4, inputs n at phase n
  reg  [71:0] span4_i;
  reg  [71:0] span4_q;
  reg  [17:0] a_i;
  reg  [17:0] a_q;
  wire [17:0] head4_i = span4_i[71:54];
  wire [17:0] head4_q = span4_q[71:54];

  always @(posedge data_clock) begin
    span4_i <= {span4_i[53:0], butterfly4_i ? half_difference(head4_i, in_i) : in_i};
    span4_q <= {span4_q[53:0], butterfly4_q ? half_difference(head4_q, in_q) : in_q};
    a_i <= butterfly4_i ? half_sum(head4_i, in_i) : head4_i;
    a_q <= butterfly4_q ? half_sum(head4_q, in_q) : head4_q;
  end

  // Stage B, span 2, input {k1, n2, n3} at phase 5 + that index
  // For k1 = 1 the lower input is multiplied by j, so I pairs with Q and the
  // I sum and difference swap roles.
  reg  [35:0] span2_i;
  reg  [35:0] span2_q;
  reg  [17:0] b_i;
  reg  [17:0] b_q;
  // The controls decode position2 = phase + 3: butterfly at its bit 1,
  // rotate at its bit 2.
  wire [17:0] head2_i = span2_i[35:18];
  wire [17:0] head2_q = span2_q[35:18];
  wire [17:0] partner_i = rotate2_i ? a_q : a_i;
  wire [17:0] partner_q = rotate2_q ? a_i : a_q;
  wire [17:0] plus2_i = half_sum(head2_i, partner_i);
  wire [17:0] minus2_i = half_difference(head2_i, partner_i);
  wire [17:0] plus2_q = half_sum(head2_q, partner_q);
  wire [17:0] minus2_q = half_difference(head2_q, partner_q);

  always @(posedge data_clock) begin
    span2_i <= {span2_i[17:0], butterfly2_i ? (rotate2_i ? plus2_i : minus2_i) : a_i};
    span2_q <= {span2_q[17:0], butterfly2_q ? minus2_q : a_q};
    b_i <= butterfly2_i ? (rotate2_i ? minus2_i : plus2_i) : head2_i;
    b_q <= butterfly2_q ? plus2_q : head2_q;
  end

  // Twiddle, input {k1, k2, n3} at phase equal to that index
  // T8[1] and T8[3] have equal parts of 46341, so their products need only
  // the sum and difference of the input parts times that one constant.
  // T8[0] is taken as 65536, which leaves the value unchanged through the
  // same rounding, and T8[2] and T8[3] are j times T8[0] and T8[1], an exact
  // swap and negation after rounding. The products are kept modulo 2^34,
  // which is enough for the 18-bit result.
  // The product terms x_high and x_low (x1 * 181 and x1 * 5) are computed
  // in fft8_twiddle, a module of its own, which synthesis keeps
  // (SYNTH_MINIMUM_KEEP_SIZE 0) and maps apart from the rest of this module.
  // Mapped inside fft8, their delay changed by tens of picoseconds with
  // edits elsewhere in the module.
  wire        diagonal = phase[0] && phase[2];
  wire        swap = phase[0] && phase[1];
  reg  [18:0] x1;
  reg  [18:0] y1;
  reg         diagonal1;
  reg         swap1;
  reg  [25:0] x_high;
  reg  [25:0] y_high;
  reg  [21:0] x_low;
  reg  [21:0] y_low;
  reg         swap2;
  reg  [17:0] x_round;
  reg  [17:0] y_round;
  reg         x_up;
  reg         y_up;
  reg         swap3;
  reg  [17:0] c_i;
  reg  [17:0] c_q;

  wire [25:0] x_high_next;
  wire [25:0] y_high_next;
  wire [21:0] x_low_next;
  wire [21:0] y_low_next;
  wire [33:0] x_total = {x_high, 8'd0} + {{12{x_low[21]}}, x_low};
  wire [33:0] y_total = {y_high, 8'd0} + {{12{y_low[21]}}, y_low};

  fft8_twiddle u_twiddle (
    .x1(x1),
    .y1(y1),
    .diagonal1(diagonal1),
    .x_high_next(x_high_next),
    .y_high_next(y_high_next),
    .x_low_next(x_low_next),
    .y_low_next(y_low_next)
  );

  always @(posedge data_clock) begin
    x1 <= diagonal ? {b_i[17], b_i} - {b_q[17], b_q} : {b_i[17], b_i};
    y1 <= diagonal ? {b_i[17], b_i} + {b_q[17], b_q} : {b_q[17], b_q};
    diagonal1 <= diagonal;
    swap1 <= swap;
    x_high <= x_high_next;
    y_high <= y_high_next;
    x_low <= x_low_next;
    y_low <= y_low_next;
    swap2 <= swap1;
    x_round <= x_total[33:16];
    y_round <= y_total[33:16];
    x_up <= x_total[15] && (x_total[16] || x_total[14:0] != 15'd0);
    y_up <= y_total[15] && (y_total[16] || y_total[14:0] != 15'd0);
    swap3 <= swap2;
    c_i <= swap3 ? ~y_round + {17'd0, !y_up} : x_round + {17'd0, x_up};
    c_q <= swap3 ? x_round + {17'd0, x_up} : y_round + {17'd0, y_up};
  end

  // Stage Y, span 1, input {k1, k2, n3} at phase 4 + that index
  reg  [17:0] span1_i;
  reg  [17:0] span1_q;
  wire        butterfly1 = phase[0];

  always @(posedge data_clock) begin
    span1_i <= butterfly1 ? half_difference(span1_i, c_i) : c_i;
    span1_q <= butterfly1 ? half_difference(span1_q, c_q) : c_q;
    out_i <= butterfly1 ? half_sum(span1_i, c_i) : span1_i;
    out_q <= butterfly1 ? half_sum(span1_q, c_q) : span1_q;
  end

endmodule
