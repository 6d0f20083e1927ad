// Configuration registers

module egq_config (
  input             clk,
  /* verilator lint_off SYNCASYNCNET */
  // The acknowledge synchronizer alone takes the core reset asynchronously
  input             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input             write_valid,
  input      [7:0]  write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // Data bits 22:19 are reserved in every register
  input      [23:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg [63:0] wrr_table,

  output reg [15:0] idle_threshold,
  output reg        threshold_req,
  input             threshold_ack,

  output reg        inject_armed,
  output reg        inject_header,
  output reg [2:0]  inject_codeword,
  output reg [6:0]  inject_first,
  output reg [6:0]  inject_second,
  output reg        inject_both,
  input             inject_done,

  output            config_busy
);

  localparam [7:0] ADDRESS_IDLE_THRESHOLD = 8'h04;
  localparam [7:0] ADDRESS_ECC_INJECT = 8'h05;

  reg  [15:0] threshold_written;
  reg         threshold_dirty;
  reg  [1:0]  settle;
  wire        ack_synced;
  wire        threshold_write;
  wire        inject_write;
  wire        handshake_idle;
  wire        threshold_send;

  assign threshold_write = write_valid & (write_address == ADDRESS_IDLE_THRESHOLD);
  assign inject_write = write_valid & (write_address == ADDRESS_ECC_INJECT);

  // Write the WRR slots
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : wrr_slots
      always @(posedge clk) begin
        if (!rst_n) begin
          wrr_table[16 * n +: 16] <= 16'hE4E4;
        end else if (write_valid & (write_address == n)) begin
          wrr_table[16 * n +: 16] <= write_data[15:0];
        end
      end
    end
  endgenerate

  // Hold the written threshold
  always @(posedge clk) begin
    if (!rst_n) begin
      threshold_written <= 16'd64;
    end else if (threshold_write) begin
      threshold_written <= write_data[15:0];
    end
  end

  // Synchronize the acknowledge
  egq_sync ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (threshold_ack),
    .q     (ack_synced)
  );

  // Wait for the synchronizer
  // After reset the synchronizer reads low for two cycles, whatever the acknowledge is. Its clock stops
  // with the write side's, so it is also given two cycles after each threshold write before a send.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd2;
    end else if (threshold_write) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // Send the threshold
  // A new value goes out only while no request is outstanding, so it holds stable until taken.
  assign handshake_idle = (settle == 2'd0) & (threshold_req == ack_synced);
  assign threshold_send = handshake_idle & threshold_dirty;

  always @(posedge clk) begin
    if (!rst_n) begin
      threshold_dirty <= 1'b1;
    end else if (threshold_write | threshold_send) begin
      threshold_dirty <= threshold_write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_threshold <= 16'd64;
      threshold_req <= 1'b0;
    end else if (threshold_send) begin
      idle_threshold <= threshold_written;
      threshold_req <= ~threshold_req;
    end
  end

  // Hold the injection fields
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_header <= 1'b0;
      inject_codeword <= 3'd0;
      inject_first <= 7'd0;
      inject_second <= 7'd0;
      inject_both <= 1'b0;
    end else if (inject_write) begin
      inject_first <= write_data[6:0];
      inject_second <= write_data[13:7];
      inject_both <= write_data[14];
      inject_header <= write_data[15];
      inject_codeword <= write_data[18:16];
    end
  end

  // Arm, and disarm once used
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_write | inject_done) begin
      inject_armed <= inject_write & write_data[23];
    end
  end

  assign config_busy = threshold_dirty | ~handshake_idle;

endmodule
