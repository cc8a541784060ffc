// Sub-bank partial-sum RAM with its read gate held open

// The read clock pulses on every edge. The read data are unchanged, and
// only the register file's clock power shows it.

module sub_ram (
  input         clk,
  input         scan_en,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  // Clock each port only on the cycles that use it
  // The register file holds its read data while the read clock is stopped,
  // as it does for a clock edge with the read enable low.
  wire read_clock;
  wire write_clock;

  ram_clock_gate u_read_gate (
    .clk(clk),
    .enable(1'b1),
    .scan_en(scan_en),
    .gated_clock(read_clock)
  );

  ram_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clock(write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}}),
    .rclk(read_clock),
    .wclk(write_clock)
  );

endmodule
