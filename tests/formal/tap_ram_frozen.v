// Tap partial-sum RAM as released in 1.0
// Taken from the release commit 3f457f7 (tag v1.0), module renamed, before
// the register-file clock gates

module tap_ram_frozen (
  input         clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
