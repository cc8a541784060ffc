// Sub-bank partial-sum RAM as released in 1.0
// Taken from the release commit 3f457f7 (tag v1.0), module renamed, before
// the register-file clock gates

module sub_ram_frozen (
  input         clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
