// Register file model fakeregfile_32x46

// Read and write of one address at the same edge return the old word,
// because the read samples the array before the nonblocking write lands.
// The array is not cleared, so an unwritten word is unknown.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] memory [0:31];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read on an enabled edge, hold otherwise
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
