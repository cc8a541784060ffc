// Reset check testbench

`timescale 1ps/1ps

module reset_check_tb;

  localparam integer HALF_PERIOD = 407;
  localparam integer RESET_CYCLES = 64;
  localparam integer TREE_CYCLES = 8;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg         s_axis_tuser = 1'b0;
  reg         s_axis_tlast = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire        m_axis_tvalid;
  wire [39:0] m_axis_tdata;
  wire [7:0]  scan_out;

  integer idle_cycles;
  integer cycle;
  integer errors = 0;
  integer checked = 0;
  integer gates_open = 0;
  integer gate_count = 0;
  reg     in_reset;

  pasilla_chz dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // Report a control signal that is not low
  task check_low(input [511:0] value, input integer width, input [8*64-1:0] name);
    integer bit_index;
    reg bad;
    begin
      bad = 1'b0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0) begin
          bad = 1'b1;
        end
      end
      checked = checked + 1;
      if (bad) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("FAIL: cycle %0d: %0s is %0b, not 0", cycle, name, value);
        end
      end
    end
  endtask

  // Report a clock-gate enable that is unknown, or closed during reset
  task check_gate(input enable, input [8*96-1:0] name);
    begin
      checked = checked + 1;
      if (in_reset && enable !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("FAIL: cycle %0d: clock gate %0s has enable %b during reset", cycle, name, enable);
        end
      end else if (!in_reset && enable !== 1'b0 && enable !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("FAIL: cycle %0d: clock gate %0s has enable %b after reset", cycle, name, enable);
        end
      end
      if (in_reset && enable === 1'b1 && cycle == RESET_CYCLES - 1) begin
        gates_open = gates_open + 1;
      end
    end
  endtask

  task check_gates;
    begin
      gate_count = 0;
`include "reset_check_gates.vh"
    end
  endtask

  // Check the control outputs of the block and its units
  task check_controls;
    begin
      check_low(m_axis_tvalid, 1, "m_axis_tvalid");
      check_low(scan_out, 8, "scan_out");
      check_low(dut.config_write, 1, "config_write");
      check_low(dut.config_last, 1, "config_last");
      check_low(dut.sample_valid, 1, "sample_valid");
      check_low(dut.frame_done, 1, "frame_done");
      check_low(dut.head_valid, 1, "head_valid");
      check_low(dut.config_pop, 1, "config_pop");
      check_low(dut.frame_start, 1, "frame_start");
      check_low(dut.chain_valid, $bits(dut.chain_valid), "chain_valid");
      check_low(dut.ram_read_enable, $bits(dut.ram_read_enable), "ram_read_enable");
      check_low(dut.ram_write_enable, $bits(dut.ram_write_enable), "ram_write_enable");
      check_low(dut.channel_valid, 1, "channel_valid");
      check_low(dut.channel_first, 1, "channel_first");
      check_low(dut.channel_last, 1, "channel_last");
      check_low(dut.farrow_valid, 1, "farrow_valid");
      check_low(dut.sub_valid, 1, "sub_valid");
      check_low(dut.farrow_out_valid, 1, "farrow_out_valid");
      check_low(dut.sub_out_valid, 1, "sub_out_valid");
    end
  endtask

  initial begin
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 400;
    end

    // Hold rst_n low for exactly 64 rising edges
    in_reset = 1'b1;
    $display("reset_check: rst_n low for %0d cycles, no input beats", RESET_CYCLES);
    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle >= TREE_CYCLES) begin
        checked = checked + 1;
        if (dut.reset !== 8'hFF) begin
          errors = errors + 1;
          $display("FAIL: cycle %0d: internal reset is %b during reset", cycle, dut.reset);
        end
        check_gates;
      end
    end
    rst_n = 1'b1;

    // Idle after reset
    in_reset = 1'b0;
    $display("reset_check: %0d idle cycles after reset", idle_cycles);
    for (cycle = RESET_CYCLES; cycle < RESET_CYCLES + idle_cycles; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle >= RESET_CYCLES + TREE_CYCLES) begin
        check_low(dut.reset, 8, "internal reset");
      end
      check_controls;
      check_gates;
      if ((cycle - RESET_CYCLES) % 100 == 99) begin
        $display("reset_check: %0d idle cycles, %0d failed checks", cycle - RESET_CYCLES + 1, errors);
      end
    end

    $display("reset_check: result %0d failed of %0d checks; %0d of %0d clock gates open at the end of reset", errors, checked, gates_open, gate_count);
    $finish;
  end

endmodule
