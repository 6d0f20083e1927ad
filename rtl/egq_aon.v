// Always-on idle timer and sleep handshake

module egq_aon (
  input             aon_clk,
  // The synchronizers take this reset asynchronously, the other flops synchronously
  /* verilator lint_off SYNCASYNCNET */
  input             aon_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input             pm_sleep_req,
  output reg        pm_sleep_ack,
  output reg        pm_idle,

  output reg        sleep_req,
  input             sleep_ready,
  input             sleep_clear,
  input             core_idle,

  input      [15:0] idle_threshold,
  input             threshold_req,
  output reg        threshold_ack
);

  // Bring the core's status and request into aon_clk
  wire idle_sync;
  wire ready_sync;
  wire clear_sync;
  wire request_sync;

  egq_sync idle_flops (
    .clk   (aon_clk),
    .rst_n (aon_rst_n),
    .d     (core_idle),
    .q     (idle_sync)
  );

  egq_sync ready_flops (
    .clk   (aon_clk),
    .rst_n (aon_rst_n),
    .d     (sleep_ready),
    .q     (ready_sync)
  );

  egq_sync clear_flops (
    .clk   (aon_clk),
    .rst_n (aon_rst_n),
    .d     (sleep_clear),
    .q     (clear_sync)
  );

  egq_sync request_flops (
    .clk   (aon_clk),
    .rst_n (aon_rst_n),
    .d     (threshold_req),
    .q     (request_sync)
  );

  // Pass the power manager's request to the core in a four-phase handshake with sleep_clear.
  // Raise it only once the core shows no sleep sequence under way, so that sleep_ready can only
  // answer the request now standing; lower it only once the core has taken it, so that the core
  // always sees it fall and reopens. clear_sync is low after a reset until the core's value arrives.
  always @(posedge aon_clk) begin
    if (!aon_rst_n) begin
      sleep_req <= 1'b0;
    end else if (sleep_req) begin
      sleep_req <= pm_sleep_req | clear_sync;
    end else begin
      sleep_req <= pm_sleep_req & clear_sync;
    end
  end

  // Raise the acknowledge only while the request still stands, and drop it once the core has reopened
  always @(posedge aon_clk) begin
    if (!aon_rst_n) begin
      pm_sleep_ack <= 1'b0;
    end else if (pm_sleep_ack) begin
      pm_sleep_ack <= ready_sync;
    end else begin
      pm_sleep_ack <= ready_sync & sleep_req & pm_sleep_req;
    end
  end

  // Take the threshold while the core holds it for a pending request.
  // After a reset, turn the acknowledge against the request first, so that the
  // core holds its value for the capture below. Turn it again if a write
  // toggled the request meanwhile.
  reg [15:0] threshold;
  reg        fresh;
  reg        taken;
  reg [1:0]  settle;

  always @(posedge aon_clk) begin
    if (!aon_rst_n) begin
      threshold <= 16'd64;
      threshold_ack <= 1'b0;
      fresh <= 1'b1;
      taken <= 1'b0;
      settle <= 2'd0;
    end else if (fresh) begin
      threshold_ack <= ~request_sync;
      fresh <= 1'b0;
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else if (request_sync != threshold_ack) begin
      threshold <= idle_threshold;
      threshold_ack <= request_sync;
      taken <= 1'b1;
    end else if (!taken) begin
      fresh <= 1'b1;
    end
  end

  // Count idle cycles, saturating
  reg  [15:0] idle_count;
  wire [15:0] count_next = idle_sync ? (idle_count + {15'd0, ~&idle_count}) : 16'd0;

  always @(posedge aon_clk) begin
    if (!aon_rst_n) begin
      idle_count <= 16'd0;
      pm_idle <= 1'b0;
    end else begin
      idle_count <= count_next;
      pm_idle <= idle_sync & (count_next >= threshold);
    end
  end

endmodule
