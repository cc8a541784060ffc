// Clock gate wrapper testbench

`timescale 1ps/1ps

module clock_gate_tb;

  parameter CYCLES = 20000;
  parameter MARGIN = 50;

  reg  clk = 1'b1;
  reg  enable = 1'b0;
  reg  scan_en = 1'b0;
  wire gated_clock;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clock(gated_clock)
  );

  integer seed;
  integer errors = 0;
  integer cycle;
  integer cycles = 0;
  integer edges = 0;
  integer pulses = 0;
  integer low_checks = 0;
  integer open_cycles = 0;
  integer shut_cycles = 0;
  integer changes = 0;
  integer late_changes = 0;
  integer high;
  integer low;
  reg     armed = 1'b0;
  reg     latched;
  reg     expected;
  time    rise_time = 0;

  // Count the errors and print the first few
  task report;
    begin
      errors = errors + 1;
      if (errors == 20) $display("clock_gate_tb: further failures not printed");
    end
  endtask

  // Every gated edge must come with a rising edge of clk
  always @(posedge gated_clock) begin
    if (armed) begin
      edges = edges + 1;
      pulses = pulses + 1;
      if ($time != rise_time || clk !== 1'b1) begin
        if (errors < 20)
          $display("FAIL gated clock rose at %0d ps, not at a rising edge of clk (clk %b, last rising edge at %0d ps)",
            $time, clk, rise_time);
        report();
      end
    end
  end

  // Check the settled level after every change, so that an output that
  // follows clk through the cell in the same time step is not flagged
  always @(clk or gated_clock) begin
    #0;
    if (armed && clk === 1'b0) begin
      low_checks = low_checks + 1;
      if (gated_clock !== 1'b0) begin
        if (errors < 20)
          $display("FAIL gated clock is %b at %0d ps while clk is low", gated_clock, $time);
        report();
      end
    end
  end

  // Draw a clock phase of 200 to 800 ps
  function integer phase_length(input integer unused);
    phase_length = 200 + {$random(seed)} % 601;
  endfunction

  task change_inputs;
    begin
      enable = $random(seed);
      scan_en = ({$random(seed)} % 4) == 0;
      changes = changes + 1;
    end
  endtask

  // Wait one phase, changing the inputs at a random time away from its edges
  task run_phase(input integer length);
    integer at;
    begin
      if ({$random(seed)} % 2) begin
        at = MARGIN + {$random(seed)} % (length - 2 * MARGIN);
        #(at) change_inputs();
        #(length - at);
      end else begin
        #(length);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("clock_gate_tb: %0d cycles, seed %0d", CYCLES, seed);

    // Start high so that the first falling edge loads the latch
    change_inputs();
    #500;
    latched = enable | scan_en;
    clk = 1'b0;
    armed = 1'b1;
    #500;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // Rising edge
      expected = latched;
      pulses = 0;
      if (expected) open_cycles = open_cycles + 1;
      else shut_cycles = shut_cycles + 1;
      rise_time = $time;
      clk = 1'b1;

      // High phase
      high = phase_length(0);
      run_phase(high);
      if (gated_clock !== expected) begin
        if (errors < 20)
          $display("FAIL cycle %0d: gated clock is %b before the falling edge at %0d ps, expected %b",
            cycle, gated_clock, $time, expected);
        report();
      end

      // Falling edge. The cell model latches here, not at the rising edge,
      // so an input change in the low phase counts one cycle later.
      latched = enable | scan_en;
      clk = 1'b0;

      // Low phase, often with a change just after the falling edge
      low = phase_length(0);
      if ({$random(seed)} % 3 == 0) begin
        #1 change_inputs();
        late_changes = late_changes + 1;
        run_phase(low - 1);
      end else begin
        run_phase(low);
      end

      // Check the pulses of this cycle
      if (pulses != expected) begin
        if (errors < 20)
          $display("FAIL cycle %0d: %0d gated edges from %0d ps, expected %0d (enable | scan_en %b at the falling edge before)",
            cycle, pulses, rise_time, expected, expected);
        report();
      end
      cycles = cycles + 1;
      if (cycles % 5000 == 0)
        $display("clock_gate_tb: %0d cycles, %0d gated edges, %0d errors", cycles, edges, errors);
    end

    // A run that checked nothing must fail
    if (edges == 0 || open_cycles == 0 || shut_cycles == 0 || late_changes == 0 || low_checks == 0) begin
      $display("FAIL nothing to check: %0d gated edges, %0d open and %0d shut cycles, %0d changes after a falling edge, %0d low-phase checks",
        edges, open_cycles, shut_cycles, late_changes, low_checks);
      report();
    end

    $display("clock_gate_tb: %0d cycles run (%0d open, %0d shut), %0d gated edges checked, %0d low-phase checks, %0d input changes (%0d just after a falling edge)",
      cycles, open_cycles, shut_cycles, edges, low_checks, changes, late_changes);
    if (errors != 0) $fatal(1, "clock_gate_tb: FAILED with %0d errors", errors);
    $display("clock_gate_tb: PASSED");
    $finish;
  end

endmodule
