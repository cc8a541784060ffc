// Tap stage clock-gate miters

// Slot rule of the sample buffer
// slot_valid is low in the cycle after a reset, a run of slot_valid that
// starts in a cycle without reset lasts at least two cycles, and a Q slot
// directly follows an I slot. The sample buffer registers slot_valid under
// reset and sends 32-cycle frames of I and Q slots. CHECK set asserts the
// rule on the sample buffer instead of assuming it.
module tap_slot_rule #(
  parameter ENABLED = 1,
  parameter CHECK = 0
) (
  input clk,
  input reset,
  input slot_valid,
  input slot_quadrature
);

  reg valid_1 = 1'b0;
  reg valid_2 = 1'b0;
  reg reset_1 = 1'b0;
  reg quadrature_1 = 1'b0;

  always @(posedge clk) begin
    valid_1 <= slot_valid;
    valid_2 <= valid_1;
    reset_1 <= reset;
    quadrature_1 <= slot_quadrature;
  end

  wire broken = (reset_1 && slot_valid)
              || (valid_1 && !valid_2 && !reset_1 && !slot_valid)
              || (slot_valid && slot_quadrature && !(valid_1 && !quadrature_1));

  always @(*) begin
    if (CHECK) assert (!broken);
    else if (ENABLED) assume (!broken);
  end

endmodule

// Pair rule of the sample buffer
// A Q slot has the branch and parity of the I slot before it. CHECK set
// asserts the rule on the sample buffer instead of assuming it.
module tap_pair_rule #(
  parameter CHECK = 0
) (
  input       clk,
  input       slot_valid,
  input       slot_quadrature,
  input [4:0] slot_address
);

  reg [4:0] address_1 = 5'd0;

  always @(posedge clk) begin
    address_1 <= slot_address;
  end

  wire broken = slot_valid && slot_quadrature && slot_address != address_1;

  always @(*) begin
    if (CHECK) assert (!broken);
    else assume (!broken);
  end

endmodule

// Sample buffer against the slot rule, for any input
module tap_slot_rule_check (
  input        clk,
  input        reset,
  input        sample_valid,
  input [31:0] sample_data,
  input        frame_done
);

  tap_clock_rule #(.WIDTH(35)) u_clock (
    .clk(clk),
    .inputs({reset, sample_valid, sample_data, frame_done})
  );

  wire       slot_valid;
  wire       slot_quadrature;
  wire [3:0] slot_branch;
  wire       slot_parity;

  sample_buffer u_samples (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .sample_valid(sample_valid), .sample_data(sample_data), .frame_done(frame_done),
    .slot_valid(slot_valid), .slot_branch(slot_branch), .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity), .slot_fill(), .slot_sample(), .frame_start()
  );

  tap_pair_rule #(.CHECK(1)) u_pair (
    .clk(clk),
    .slot_valid(slot_valid),
    .slot_quadrature(slot_quadrature),
    .slot_address({slot_parity, slot_branch})
  );

  tap_slot_rule #(.CHECK(1)) u_rule (
    .clk(clk),
    .reset(reset),
    .slot_valid(slot_valid),
    .slot_quadrature(slot_quadrature)
  );

endmodule

// Free-running clock, and inputs that change only after a rising edge
module tap_clock_rule #(
  parameter WIDTH = 1
) (
  input             clk,
  input [WIDTH-1:0] inputs
);

  always @($global_clock) begin
    assume (clk == !$past(clk));
    if (!$rose(clk)) assume ($stable(inputs));
  end

endmodule

// Compare two stages
// The valid strobes must agree in every cycle, and the fields that they
// qualify whenever they are high. READS cleared lets stage a read on a
// subset of stage b's cycles, at the same address.
module tap_compare #(
  parameter READS = 1
) (
  input        next_valid_a,
  input        next_valid_b,
  input [22:0] next_fields_a,
  input [22:0] next_fields_b,
  input        read_enable_a,
  input        read_enable_b,
  input [4:0]  read_address_a,
  input [4:0]  read_address_b,
  input        write_enable_a,
  input        write_enable_b,
  input [50:0] write_fields_a,
  input [50:0] write_fields_b
);

  always @(*) begin
    assert (next_valid_a == next_valid_b);
    if (READS) assert (read_enable_a == read_enable_b);
    else if (read_enable_a) assert (read_enable_b);
    assert (write_enable_a == write_enable_b);
    if (next_valid_a) assert (next_fields_a == next_fields_b);
    if (read_enable_a) assert (read_address_a == read_address_b);
    if (write_enable_a) assert (write_fields_a == write_fields_b);
  end

endmodule

// Stage 0 against the copy with valid_products inverted in its gate enable
module tap_gate_mutant_miter #(
  parameter RULE = 1
) (
  input        clk,
  input        reset,
  input        slot_valid,
  input [3:0]  slot_branch,
  input        slot_quadrature,
  input        slot_parity,
  input        slot_fill,
  input [15:0] slot_sample,
  input [45:0] read_data
);

  tap_clock_rule #(.WIDTH(71)) u_clock (
    .clk(clk),
    .inputs({reset, slot_valid, slot_branch, slot_quadrature, slot_parity, slot_fill, slot_sample, read_data})
  );

  tap_slot_rule #(.ENABLED(RULE)) u_rule (
    .clk(clk),
    .reset(reset),
    .slot_valid(slot_valid),
    .slot_quadrature(slot_quadrature)
  );

  wire        next_valid_a, next_valid_b;
  wire [22:0] next_fields_a, next_fields_b;
  wire        read_enable_a, read_enable_b;
  wire [4:0]  read_address_a, read_address_b;
  wire        write_enable_a, write_enable_b;
  wire [50:0] write_fields_a, write_fields_b;

  tap_stage #(.TAP(0), .TAPS(6)) u_gold (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .slot_valid(slot_valid), .slot_branch(slot_branch), .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity), .slot_fill(slot_fill), .slot_sample(slot_sample),
    .next_valid(next_valid_a),
    .next_branch(next_fields_a[3:0]), .next_quadrature(next_fields_a[4]), .next_parity(next_fields_a[5]),
    .next_fill(next_fields_a[6]), .next_sample(next_fields_a[22:7]),
    .read_enable(read_enable_a), .read_address(read_address_a), .read_data(read_data),
    .write_enable(write_enable_a), .write_address(write_fields_a[50:46]), .write_data(write_fields_a[45:0])
  );

  tap_stage_mutant #(.TAP(0), .TAPS(6)) u_mutant (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .slot_valid(slot_valid), .slot_branch(slot_branch), .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity), .slot_fill(slot_fill), .slot_sample(slot_sample),
    .next_valid(next_valid_b),
    .next_branch(next_fields_b[3:0]), .next_quadrature(next_fields_b[4]), .next_parity(next_fields_b[5]),
    .next_fill(next_fields_b[6]), .next_sample(next_fields_b[22:7]),
    .read_enable(read_enable_b), .read_address(read_address_b), .read_data(read_data),
    .write_enable(write_enable_b), .write_address(write_fields_b[50:46]), .write_data(write_fields_b[45:0])
  );

  tap_compare u_compare (
    .next_valid_a(next_valid_a), .next_valid_b(next_valid_b),
    .next_fields_a(next_fields_a), .next_fields_b(next_fields_b),
    .read_enable_a(read_enable_a), .read_enable_b(read_enable_b),
    .read_address_a(read_address_a), .read_address_b(read_address_b),
    .write_enable_a(write_enable_a), .write_enable_b(write_enable_b),
    .write_fields_a(write_fields_a), .write_fields_b(write_fields_b)
  );

endmodule

// Stage 3 against release 1.0's, which reads its RAM on every slot
// memory_word stands for the addressed word of tap_ram[4] at each edge,
// which stage 4 may rewrite at any edge but the I slot's edge of a pair.
// Stage 3 reads on the I slot alone and takes the Q half from the word that
// the RAM still holds; the frozen stage reads on both slots. HELD cleared
// lets stage 4 write at the I slot's edge too.
module tap_read_enable_miter #(
  parameter HELD = 1
) (
  input        clk,
  input        reset,
  input        slot_valid,
  input [3:0]  slot_branch,
  input        slot_quadrature,
  input        slot_parity,
  input        slot_fill,
  input [15:0] slot_sample,
  input [45:0] memory_word
);

  tap_clock_rule #(.WIDTH(71)) u_clock (
    .clk(clk),
    .inputs({reset, slot_valid, slot_branch, slot_quadrature, slot_parity, slot_fill, slot_sample, memory_word})
  );

  tap_slot_rule u_rule (
    .clk(clk),
    .reset(reset),
    .slot_valid(slot_valid),
    .slot_quadrature(slot_quadrature)
  );

  tap_pair_rule u_pair (
    .clk(clk),
    .slot_valid(slot_valid),
    .slot_quadrature(slot_quadrature),
    .slot_address({slot_parity, slot_branch})
  );

  // Hold the word over the edge that reads a pair's I slot
  reg [45:0] word_1 = 46'd0;

  always @(posedge clk) begin
    word_1 <= memory_word;
  end

  always @(*) begin
    if (HELD && slot_valid && slot_quadrature) assume (memory_word == word_1);
  end

  wire        next_valid_a, next_valid_b;
  wire [22:0] next_fields_a, next_fields_b;
  wire        read_enable_a, read_enable_b;
  wire [4:0]  read_address_a, read_address_b;
  wire        write_enable_a, write_enable_b;
  wire [50:0] write_fields_a, write_fields_b;
  reg  [45:0] read_data_a = 46'd0;
  reg  [45:0] read_data_b = 46'd0;

  // Read on each stage's enabled edges
  always @(posedge clk) begin
    if (read_enable_a) read_data_a <= memory_word;
    if (read_enable_b) read_data_b <= memory_word;
  end

  tap_stage #(.TAP(3), .TAPS(6)) u_gold (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .slot_valid(slot_valid), .slot_branch(slot_branch), .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity), .slot_fill(slot_fill), .slot_sample(slot_sample),
    .next_valid(next_valid_a),
    .next_branch(next_fields_a[3:0]), .next_quadrature(next_fields_a[4]), .next_parity(next_fields_a[5]),
    .next_fill(next_fields_a[6]), .next_sample(next_fields_a[22:7]),
    .read_enable(read_enable_a), .read_address(read_address_a), .read_data(read_data_a),
    .write_enable(write_enable_a), .write_address(write_fields_a[50:46]), .write_data(write_fields_a[45:0])
  );

  tap_stage_frozen #(.TAP(3), .TAPS(6)) u_frozen (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .slot_valid(slot_valid), .slot_branch(slot_branch), .slot_quadrature(slot_quadrature),
    .slot_parity(slot_parity), .slot_fill(slot_fill), .slot_sample(slot_sample),
    .next_valid(next_valid_b),
    .next_branch(next_fields_b[3:0]), .next_quadrature(next_fields_b[4]), .next_parity(next_fields_b[5]),
    .next_fill(next_fields_b[6]), .next_sample(next_fields_b[22:7]),
    .read_enable(read_enable_b), .read_address(read_address_b), .read_data(read_data_b),
    .write_enable(write_enable_b), .write_address(write_fields_b[50:46]), .write_data(write_fields_b[45:0])
  );

  tap_compare #(.READS(0)) u_compare (
    .next_valid_a(next_valid_a), .next_valid_b(next_valid_b),
    .next_fields_a(next_fields_a), .next_fields_b(next_fields_b),
    .read_enable_a(read_enable_a), .read_enable_b(read_enable_b),
    .read_address_a(read_address_a), .read_address_b(read_address_b),
    .write_enable_a(write_enable_a), .write_enable_b(write_enable_b),
    .write_fields_a(write_fields_a), .write_fields_b(write_fields_b)
  );

endmodule
