// Register file macro model
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  integer    word;

  // Read on the clock edge, holding the output between reads
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && raddr_in === waddr_in)
        rdata_out <= {64{1'bx}};
      else if (^raddr_in === 1'bx)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write the masked bits, or lose the array on an unknown control
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1)
        memory[word] <= {64{1'bx}};
    end
  end

endmodule
