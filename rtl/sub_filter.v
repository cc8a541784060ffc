// Sub-bank slot filter

module sub_filter (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire [31:0] sample_data,
  input  wire        sample_fresh,
  input  wire [3:0]  sample_channel,
  input  wire [11:0] sample_gain,
  output reg         job_ready,
  output reg  [3:0]  job_channel,
  output reg  [11:0] job_gain,
  input  wire        drain_enable,
  input  wire [2:0]  drain_index,
  output wire [63:0] read_word,
  output reg         read_enable,
  output reg  [5:0]  read_address,
  input  wire [63:0] read_data,
  output reg         write_enable,
  output reg  [5:0]  write_address,
  output wire [63:0] write_data
);

  // Macro words are addressed {stage, parity, branch}. The parity is a
  // free-running sub-frame toggle rather than r mod 2, so a slot that is
  // re-pointed writes its first sub-frame beside the last one of the old
  // stream, whose branch sums may still be waiting for the FFT.
  reg  [2:0] pointer;
  reg  [1:0] phase;
  reg  [1:0] fill;
  reg        parity;
  reg        odd;

  wire complete = sample_valid && !sample_fresh && phase == 2'd3;

  // Track the stream since its fresh frame
  always @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
      phase <= 2'd0;
      fill <= 2'b00;
      parity <= 1'b0;
      odd <= 1'b0;
    end else if (sample_valid) begin
      pointer <= pointer + 3'd1;
      if (sample_fresh) begin
        phase <= 2'd1;
        fill <= 2'b00;
        odd <= 1'b0;
      end else begin
        phase <= phase + 2'd1;
        if (complete) begin
          fill[parity] <= 1'b1;
          parity <= !parity;
          odd <= !odd;
        end
      end
    end
  end

  // Keep the newest eight samples
  // The buffer is not cleared on a fresh frame, because a run of the old
  // stream may still read it. The first sub-frame masks branches 4 to 7
  // instead, which gives y[i] = 0 for i < 0.
  wire [255:0] buffer;

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : entry
      localparam [2:0] SLOT = position;
      wire       entry_clock;
      reg [31:0] word;

      clock_gate u_cg (
        .clk(clk),
        .enable((sample_valid && pointer == SLOT) || reset),
        .scan_en(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= sample_data;
      end

      assign buffer[32*position +: 32] = word;
    end
  endgenerate

  // Sequence a run of 64 multiplies
  // Cycle c issues branch 7 - c[5:3], tap c[2:1], I when c[0] is 0 and Q
  // when it is 1. Branches go from 7 down to 0 because the next sample
  // overwrites the entry of branch 7 first, at the earliest two cycles after
  // the completing sample when the slot is re-pointed.
  reg       running;
  reg [6:0] cycle;

  wire [2:0] branch = ~cycle[5:3];
  wire [1:0] tap = cycle[2:1];
  wire       quadrature = cycle[0];
  wire       run_end = cycle == 7'd68;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      cycle <= 7'd0;
      job_ready <= 1'b0;
    end else begin
      if (complete) begin
        running <= 1'b1;
        cycle <= 7'd0;
      end else if (running) begin
        cycle <= cycle + 7'd1;
        if (run_end) begin
          running <= 1'b0;
        end
      end
      if (running && run_end) begin
        job_ready <= 1'b1;
      end else if (drain_enable) begin
        job_ready <= 1'b0;
      end
    end
  end

  // Capture the sub-frame
  reg [2:0] last;
  reg       run_parity;
  reg       run_odd;
  reg       run_first;
  reg       run_previous;
  wire      job_clock;

  clock_gate u_cg_job (
    .clk(clk),
    .enable(complete || reset),
    .scan_en(scan_en),
    .gated_clock(job_clock)
  );

  always @(posedge job_clock) begin
    last <= pointer;
    run_parity <= parity;
    run_odd <= odd;
    run_first <= fill == 2'b00;
    run_previous <= fill[parity];
    job_channel <= sample_channel;
    job_gain <= sample_gain;
  end

  // Select the sample of the next branch
  wire [2:0] next_branch = complete ? 3'd7 : branch - 3'd1;
  wire [2:0] newest = complete ? pointer : last;
  wire [2:0] index = newest - next_branch;
  wire       first = complete ? fill == 2'b00 : run_first;
  wire       masked = first && next_branch[2];

  // Look up g[p + 8t]
  wire [17:0] coefficient;

  sub_coefficients u_coefficients (
    .tap(tap),
    .branch(branch),
    .coefficient(coefficient)
  );

  // Multiply, accumulate and write back
  // The multiplier takes three stages: four 8x9 products of the sample and
  // coefficient halves, then g[8:0] * u and g[17:9] * u, then their sum.
  reg  [31:0] operand;
  // Two copies of each operand register, one per product pair, so each
  // bit drives one product. With one copy, each bit drove two products of
  // 8 or 9 partial-product gates through a buffer tree that took about
  // 130 ps of the worst sub-bank paths after the clock tree (runs slice-220
  // and hist-220); a synthesis of this module alone read the product paths
  // 49 ps shorter at SS with the copies, for the same area.
  reg  [15:0] multiplicand;
  reg  [15:0] multiplicand_dup;
  reg  [17:0] tap_coefficient;
  reg  [17:0] tap_coefficient_dup;
  reg  [16:0] product_low_low;
  reg  [16:0] product_low_high;
  reg  [16:0] product_high_low;
  reg  [16:0] product_high_high;
  reg  [24:0] partial_low;
  reg  [24:0] partial_high;
  reg  [31:0] term;
  reg  [31:0] addend;
  reg  [31:0] sum;
  reg  [31:0] sum_previous;
  wire        run_clock;

  // multiplicand feeds the products with coefficient_low*, multiplicand_dup
  // those with coefficient_high*; tap_coefficient feeds the products with
  // sample_low*, tap_coefficient_dup those with sample_high*.
  wire signed [16:0] sample_low_a = {9'd0, multiplicand[7:0]};
  wire signed [16:0] sample_high_a = {{9{multiplicand[15]}}, multiplicand[15:8]};
  wire signed [16:0] sample_low_b = {9'd0, multiplicand_dup[7:0]};
  wire signed [16:0] sample_high_b = {{9{multiplicand_dup[15]}}, multiplicand_dup[15:8]};
  wire signed [16:0] coefficient_low_a = {8'd0, tap_coefficient[8:0]};
  wire signed [16:0] coefficient_high_a = {{8{tap_coefficient[17]}}, tap_coefficient[17:9]};
  wire signed [16:0] coefficient_low_b = {8'd0, tap_coefficient_dup[8:0]};
  wire signed [16:0] coefficient_high_b = {{8{tap_coefficient_dup[17]}}, tap_coefficient_dup[17:9]};
  // verilator lint_off UNUSEDSIGNAL
  // The floor of g * u / 4 drops the two low product bits.
  wire [33:0] product = {partial_high, 9'd0} + {{9{partial_low[24]}}, partial_low};
  // verilator lint_on UNUSEDSIGNAL

  clock_gate u_cg_run (
    .clk(clk),
    .enable(complete || running || reset),
    .scan_en(scan_en),
    .gated_clock(run_clock)
  );

  // Each operand copy is in its own always block with a keep attribute,
  // which Yosys puts on the flops, so opt_merge cannot merge the copies.
  (* keep *)
  always @(posedge run_clock) begin
    multiplicand <= quadrature ? operand[31:16] : operand[15:0];
    tap_coefficient <= coefficient;
  end

  (* keep *)
  always @(posedge run_clock) begin
    multiplicand_dup <= quadrature ? operand[31:16] : operand[15:0];
    tap_coefficient_dup <= coefficient;
  end

  always @(posedge run_clock) begin
    if (complete || cycle[2:0] == 3'd7) begin
      operand <= masked ? 32'd0 : buffer[32*index +: 32];
    end
    product_low_low <= sample_low_a * coefficient_low_a;
    product_low_high <= sample_low_b * coefficient_high_a;
    product_high_low <= sample_high_a * coefficient_low_b;
    product_high_high <= sample_high_b * coefficient_high_b;
    partial_low <= {product_high_low, 8'd0} + {8'd0, product_low_low};
    partial_high <= {product_high_high, 8'd0} + {{8{product_low_high[16]}}, product_low_high};
    term <= product[33:2];
    sum <= term + addend;
    sum_previous <= sum;
  end

  // The I sum of a step is one cycle older than its Q sum
  assign write_data = {sum, sum_previous};

  // Drive the macro ports
  // Step k reads stage t + 1 in cycle 2k + 2 and writes stage t in cycle
  // 2k + 6, so a word is always read before the next tap overwrites it.
  // The drain reads stage 0 only after the run has ended.
  reg        capture;
  reg        captured;
  wire [6:0] write_cycle = cycle - 7'd5;
  wire       engine_read = running && !cycle[6] && quadrature && run_previous && tap != 2'd3;
  wire [5:0] engine_address = {tap + 2'd1, run_parity, branch};
  wire [5:0] drain_address = {2'b00, run_parity, drain_index[2] ^ run_odd, drain_index[1:0]};

  always @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      capture <= 1'b0;
      captured <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= engine_read || drain_enable;
      capture <= read_enable;
      captured <= capture;
      write_enable <= running && !write_cycle[6] && !write_cycle[0];
    end
    read_address <= drain_enable ? drain_address : engine_address;
    write_address <= {write_cycle[2:1], run_parity, ~write_cycle[5:3]};
  end

  // Register the read data as the next addend
  // The I half is added in the cycle after the read data arrives and the Q
  // half one cycle later. A step without a read adds zero, which is also
  // what a stage without a written word must add.
  reg  [31:0] read_high;
  wire        read_clock;

  clock_gate u_cg_read (
    .clk(clk),
    .enable(capture || running || reset),
    .scan_en(scan_en),
    .gated_clock(read_clock)
  );

  always @(posedge read_clock) begin
    if (capture) begin
      addend <= read_data[31:0];
      read_high <= read_data[63:32];
    end else begin
      addend <= captured ? read_high : 32'd0;
    end
  end

  assign read_word = {read_high, addend};

endmodule
