// FTQ register file simulation model

module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input             rclk;
  input             wclk;
  input             ren_in;
  input             wen_in;
  input      [5:0]  raddr_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:63];
  integer    row;

  // Pick the written value; an unknown enable leaves the masked bits unknown
  wire [63:0] write_value = (wen_in === 1'b1) ? wdata_in : {64{1'bx}};

  // Write the masked bits, or corrupt every row an unknown address could reach
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (row = 0; row < 64; row = row + 1) begin
          mem[row] <= (mem[row] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (write_value & wmask_in);
      end
    end
  end

  // Read the old word, holding the output while disabled
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
