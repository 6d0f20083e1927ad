// Reset synchronizer

module egq_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n
);

  reg meta;
  reg sync;

  // Assert at once, release after two clock edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Pass the pin straight through in test mode
  assign rst_sync_n = test_mode ? rst_n : sync;

endmodule
