// Front-end testbench

`timescale 1ns/1ps

module front_tb;

  // The router pops a frame POP_DELAY edges after its frame_start, and 128
  // is the latest that four entries cover at one frame every 32 cycles. The
  // FFT reads word n at FFT_OFFSET + 2n, and 22 is the earliest.
  parameter TAPS = 6;
  parameter DEPTH = 4;
  parameter POP_DELAY = 128;
  parameter FFT_OFFSET = 22;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  // Ports
  reg         rst_n;
  reg         s_axis_tvalid;
  reg  [31:0] s_axis_tdata;
  reg         s_axis_tuser;
  reg         s_axis_tlast;
  reg         scan_en = 1'b0;

  // Front end, wired as in pasilla_chz
  wire [7:0]  reset;
  wire        config_write;
  wire [7:0]  config_address;
  wire [23:0] config_data;
  wire        config_last;
  wire        sample_valid;
  wire [31:0] sample_data;
  wire        frame_done;
  reg         config_pop;
  wire [383:0] head_rate;
  wire [15:0] head_enable;
  wire [12:0] head_slots;
  wire [11:0] head_gain;
  wire        head_valid;

  wire [TAPS:0]        chain_valid;
  wire [4*TAPS+3:0]    chain_branch;
  wire [TAPS:0]        chain_quadrature;
  wire [TAPS:0]        chain_parity;
  wire [TAPS:0]        chain_fill;
  wire [16*TAPS+15:0]  chain_sample;
  wire [TAPS:0]        ram_read_enable;
  wire [5*TAPS+4:0]    ram_read_address;
  wire [46*TAPS+45:0]  ram_read_data;
  wire [TAPS-1:0]      ram_write_enable;
  wire [5*TAPS-1:0]    ram_write_address;
  wire [46*TAPS-1:0]   ram_write_data;
  wire                 frame_start;
  reg                  fft_read_enable;
  reg  [4:0]           fft_read_address;

  reset_tree u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_out(reset)
  );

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

  config_regs #(
    .DEPTH(DEPTH)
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

  assign ram_read_data[46*TAPS +: 46] = 46'd0;
  assign ram_read_enable[0] = fft_read_enable;
  assign ram_read_address[4:0] = fft_read_address;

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

  // Check the slot rule at the input of every tap stage
  // slot_valid is low in the cycle after a reset, a run that starts without
  // reset lasts at least two cycles, and a Q slot directly follows an I slot.
  // The proof in tap_gate.sby assumes this rule for the tap stage clock gate.
  reg [TAPS-1:0] rule_valid_1 = {TAPS{1'b0}};
  reg [TAPS-1:0] rule_valid_2 = {TAPS{1'b0}};
  reg [TAPS-1:0] rule_quadrature_1 = {TAPS{1'b0}};
  reg            rule_reset_1 = 1'b0;
  integer        rule_stage;
  integer        rule_slots = 0;
  integer        rule_cycle = 0;

  always @(negedge clk) begin
    for (rule_stage = 0; rule_stage < TAPS; rule_stage = rule_stage + 1) begin
      if ((rule_reset_1 && chain_valid[rule_stage] === 1'b1)
          || (rule_valid_1[rule_stage] && !rule_valid_2[rule_stage] && !rule_reset_1 && chain_valid[rule_stage] !== 1'b1)
          || (chain_valid[rule_stage] === 1'b1 && chain_quadrature[rule_stage] === 1'b1
              && !(rule_valid_1[rule_stage] && !rule_quadrature_1[rule_stage]))) begin
        $display("FAIL cycle %0d: stage %0d slot sequence breaks the slot rule", rule_cycle, rule_stage);
        $fatal(1, "front_tb: slot rule broken");
      end
      if (chain_valid[rule_stage] === 1'b1) rule_slots = rule_slots + 1;
    end
    rule_valid_2 <= rule_valid_1;
    rule_valid_1 <= chain_valid[TAPS-1:0];
    rule_quadrature_1 <= chain_quadrature[TAPS-1:0];
    rule_reset_1 <= reset[2] === 1'b1;
    rule_cycle = rule_cycle + 1;
  end

  // Check the word that each slot of a stage reads
  // Stage t reads tap_ram[t+1] on its I slot alone, and its Q slot takes the
  // upper half of the word that the macro still holds. At each Q edge the
  // macro must have been read one edge before at the same address, with no
  // write to that address at that edge. At the edge after any slot, the read
  // data must equal the word that the slot's address held before the slot's
  // edge, which is what a read on every slot would return.
  integer pair_slots = 0;
  integer pair_cycle = 0;

  always @(posedge clk) begin
    pair_cycle = pair_cycle + 1;
  end

  generate
    for (t = 0; t < TAPS - 1; t = t + 1) begin : pair_check
      wire [4:0]  address = ram_read_address[5*(t+1) +: 5];
      wire [45:0] word = tap_ram[t+1].u_ram.u_macro.memory[address];
      reg         read_1 = 1'b0;
      reg  [4:0]  address_1 = 5'd0;
      reg         written_1 = 1'b0;
      reg         due = 1'b0;
      reg  [45:0] expected = 46'd0;

      // Check the Q slot against its I slot's edge
      always @(posedge clk) begin
        if (chain_valid[t] === 1'b1 && chain_quadrature[t] === 1'b1) begin
          if (read_1 !== 1'b1 || address_1 !== address) begin
            $display("FAIL cycle %0d: stage %0d Q slot at address %h, the I slot's edge read %0d at %h",
                     pair_cycle, t, address, read_1, address_1);
            $fatal(1, "front_tb: Q slot word not read on its I slot");
          end
          if (written_1) begin
            $display("FAIL cycle %0d: stage %0d Q slot at address %h, written at the I slot's edge",
                     pair_cycle, t, address);
            $fatal(1, "front_tb: Q slot word written after its read");
          end
          pair_slots = pair_slots + 1;
        end

        // Compare the data that the last slot takes now
        if (due && ram_read_data[46*(t+1) +: 46] !== expected) begin
          $display("FAIL cycle %0d: stage %0d read %h, its slot's word was %h",
                   pair_cycle, t, ram_read_data[46*(t+1) +: 46], expected);
          $fatal(1, "front_tb: slot read data differs from its word");
        end

        // Record this edge before its writes land
        read_1 <= ram_read_enable[t+1] === 1'b1;
        address_1 <= address;
        written_1 <= ram_write_enable[t+1] === 1'b1 && ram_write_address[5*(t+1) +: 5] === address;
        due <= chain_valid[t] === 1'b1;
        expected <= word;
      end
    end
  endgenerate

  // Stimulus
  // Every input changes just after a rising edge, as if driven by a flop,
  // because clock-gate enables are latched during the low phase.
  reg [35:0] stimulus [0:262143];
  reg [1023:0] stimulus_file;
  reg [1023:0] log_file;
  integer log;
  integer cycles;
  integer label;
  integer index;

  // Schedules of the emulated FFT reads and router pops
  integer read_base [0:1];
  reg     read_armed [0:1];
  integer pop_time [0:15];
  integer pop_head;
  integer pop_tail;
  integer offset;
  integer parity;

  // Values for the edge after next, and what the last edge sampled
  reg [35:0] next_row;
  reg        next_pop;
  reg        next_read;
  reg [4:0]  next_address;
  integer    next_number;
  reg        sampled_read;
  reg [4:0]  sampled_address;
  integer    sampled_number;
  integer    read_number;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "front_tb: no +stimulus=FILE");
    if (!$value$plusargs("log=%s", log_file)) $fatal(1, "front_tb: no +log=FILE");
    $readmemh(stimulus_file, stimulus);
    cycles = stimulus[0][31:0];
    if (cycles < 2 || cycles > 262142) $fatal(1, "front_tb: bad cycle count %0d", cycles);
    log = $fopen(log_file, "w");
    if (log == 0) $fatal(1, "front_tb: cannot open the log");
    $display("front_tb: TAPS %0d, %0d cycles", TAPS, cycles);
    read_armed[0] = 1'b0;
    read_armed[1] = 1'b0;
    pop_head = 0;
    pop_tail = 0;
    config_pop = 1'b0;
    fft_read_enable = 1'b0;
    fft_read_address = 5'd0;
    sampled_read = 1'b0;
    next_pop = 1'b0;
    next_read = 1'b0;
    next_row = stimulus[2];
    label = 0;
    {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[1];
  end

  // Apply the values for the next edge
  always @(posedge clk) begin
    {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata} <= next_row;
    config_pop <= next_pop;
    fft_read_enable <= next_read;
    fft_read_address <= next_address;
    read_number <= next_number;
    sampled_read <= fft_read_enable;
    sampled_address <= fft_read_address;
    sampled_number <= read_number;
  end

  // Log what the edge labelled `label` loaded, then plan the edge after next
  always @(negedge clk) begin
    if (sample_valid) $fwrite(log, "A %0d %h %0d\n", label, sample_data, frame_done);
    if (frame_done && !sample_valid) $fwrite(log, "E %0d frame_done without sample_valid\n", label);
    if (config_write) $fwrite(log, "C %0d %h %h %0d\n", label, config_address, config_data, config_last);
    if (chain_valid[0]) begin
      $fwrite(log, "S %0d %0d %0d %0d %0d %h %0d\n", label, chain_branch[3:0], chain_quadrature[0],
              chain_parity[0], chain_fill[0], chain_sample[15:0], frame_start);
    end
    if (frame_start && !chain_valid[0]) $fwrite(log, "E %0d frame_start without slot_valid\n", label);
    for (index = 0; index < TAPS; index = index + 1) begin
      if (ram_write_enable[index]) begin
        $fwrite(log, "W %0d %0d %h %h\n", label, index, ram_write_address[5*index +: 5],
                ram_write_data[46*index +: 46]);
      end
    end
    if (sampled_read) $fwrite(log, "R %0d %0d %h %h\n", label, sampled_number, sampled_address, ram_read_data[45:0]);
    if (config_pop) begin
      $fwrite(log, "P %0d %h %h %h %h %0d\n", label + 1, head_rate, head_enable, head_slots, head_gain, head_valid);
    end

    // Arm the reads and the pop of a new frame
    if (frame_start) begin
      parity = {31'd0, chain_parity[0]};
      read_base[parity] = label;
      read_armed[parity] = 1'b1;
      pop_time[pop_tail] = label + POP_DELAY;
      pop_tail = (pop_tail + 1) % 16;
    end

    // Drop schedules under reset
    if (reset[1]) begin
      pop_head = pop_tail;
    end
    if (reset[2]) begin
      read_armed[0] = 1'b0;
      read_armed[1] = 1'b0;
    end

    label = label + 1;
    if (label >= cycles) begin
      $fclose(log);
      $display("front_tb: done, %0d stage slots checked against the slot rule, %0d Q slots against their I slots",
               rule_slots, pair_slots);
      if (rule_slots == 0) $fatal(1, "front_tb: no slot reached the slot rule check");
      if (pair_slots == 0) $fatal(1, "front_tb: no Q slot reached the read check");
      $finish;
    end

    // Plan edge label + 1
    next_row = stimulus[label + 2];
    next_read = 1'b0;
    for (parity = 0; parity < 2; parity = parity + 1) begin
      offset = label + 1 - read_base[parity] - FFT_OFFSET;
      if (read_armed[parity] && offset >= 0 && offset < 32 && offset % 2 == 0) begin
        next_read = 1'b1;
        next_number = offset / 2;
        next_address = {parity[0], next_number[3:0] ^ {parity[0], 3'b000}};
      end
    end
    next_pop = 1'b0;
    if (pop_head != pop_tail && pop_time[pop_head] == label + 1) begin
      next_pop = 1'b1;
      pop_head = (pop_head + 1) % 16;
    end
  end

endmodule
