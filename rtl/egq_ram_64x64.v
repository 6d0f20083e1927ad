// Header memory

module egq_ram_64x64 (
  input           clk,
  input           wen,
  input  [5:0]    waddr,
  input  [191:0]  wdata,
  input           ren,
  input  [5:0]    raddr,
  output [191:0]  rdata
);

  // Bank 0 holds bits 63:0
  fakeregfile_64x64 u_bank0 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[63:0]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 1 holds bits 127:64
  fakeregfile_64x64 u_bank1 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[127:64]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 2 holds bits 191:128
  fakeregfile_64x64 u_bank2 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[191:128]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[191:128]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
