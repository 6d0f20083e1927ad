// Payload memory

module egq_ram_128x64 (
  input           clk,
  input           wen,
  input  [6:0]    waddr,
  input  [575:0]  wdata,
  input           ren,
  input  [6:0]    raddr,
  output [575:0]  rdata
);

  // Bank 0 holds bits 63:0
  fakeregfile_128x64 u_bank0 (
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
  fakeregfile_128x64 u_bank1 (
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
  fakeregfile_128x64 u_bank2 (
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

  // Bank 3 holds bits 255:192
  fakeregfile_128x64 u_bank3 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[255:192]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[255:192]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 4 holds bits 319:256
  fakeregfile_128x64 u_bank4 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[319:256]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[319:256]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 5 holds bits 383:320
  fakeregfile_128x64 u_bank5 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[383:320]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[383:320]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 6 holds bits 447:384
  fakeregfile_128x64 u_bank6 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[447:384]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[447:384]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 7 holds bits 511:448
  fakeregfile_128x64 u_bank7 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[511:448]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[511:448]),
    .wmask_in  ({64{1'b1}})
  );

  // Bank 8 holds bits 575:512
  fakeregfile_128x64 u_bank8 (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[575:512]),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[575:512]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
