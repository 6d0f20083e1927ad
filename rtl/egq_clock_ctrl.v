// Root clock gates and sleep sequence

module egq_clock_ctrl (
  input        clk,
  // The sleep-request synchronizer takes this reset asynchronously, the other flops synchronously
  /* verilator lint_off SYNCASYNCNET */
  input        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input        scan_en,

  input        xbar_valid,
  input        fc_pending,
  input        write_busy,
  input        sched_busy,
  input        read_busy,

  output       clk_write,
  output       clk_sched,
  output       clk_read,
  output       clk_mem,

  input        sleep_req,
  output reg   sleep_hold,
  output reg   fc_hold,
  output reg   sleep_ready,
  output reg   core_idle
);

  wire busy = write_busy | sched_busy | read_busy;

  // Capture xbar_valid on the trunk for the write-side and scheduler roots
  reg valid_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= xbar_valid;
    end
  end

  // Register each group's enable a cycle ahead of its work
  reg write_next;
  reg sched_next;
  reg read_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_next <= 1'b0;
      sched_next <= 1'b0;
      read_next <= 1'b0;
    end else begin
      write_next <= write_busy | read_busy;
      sched_next <= busy;
      read_next <= sched_busy | read_busy;
    end
  end

  // Synchronize the sleep request
  wire sleep_sync;

  egq_sync sleep_sync_flops (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sleep_req),
    .q     (sleep_sync)
  );

  // Step through hold, drain, flow-control hold and sleep, and reopen when the request falls
  reg       opening;
  reg [1:0] settle;

  always @(posedge clk) begin
    if (!rst_n) begin
      opening <= 1'b1;
      settle <= 2'd3;
      sleep_hold <= 1'b0;
      fc_hold <= 1'b0;
      sleep_ready <= 1'b0;
    end else if (opening) begin
      if (settle == 2'd0) begin
        opening <= 1'b0;
        sleep_ready <= 1'b0;
      end else begin
        settle <= settle - 2'd1;
      end
    end else if (!sleep_hold) begin
      if (sleep_sync) begin
        sleep_hold <= 1'b1;
        settle <= 2'd2;
      end
    end else if (!sleep_sync) begin
      sleep_hold <= 1'b0;
      fc_hold <= 1'b0;
      opening <= 1'b1;
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else if (!fc_hold) begin
      if (!busy) begin
        fc_hold <= 1'b1;
        settle <= 2'd3;
      end
    end else if (!sleep_ready) begin
      if (!busy) begin
        sleep_ready <= 1'b1;
      end
    end
  end

  // Keep every root open in reset, for a few cycles after it, and while the holds change
  wire force_on = ~rst_n | opening | (sleep_hold & ~sleep_ready);

  egq_icg write_gate (
    .clk         (clk),
    .enable      (force_on | valid_seen | write_next),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  egq_icg sched_gate (
    .clk         (clk),
    .enable      (force_on | valid_seen | fc_pending | sched_next),
    .test_enable (scan_en),
    .gated_clk   (clk_sched)
  );

  egq_icg read_gate (
    .clk         (clk),
    .enable      (force_on | read_next),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  egq_icg mem_gate (
    .clk         (clk),
    .enable      (force_on | sched_next),
    .test_enable (scan_en),
    .gated_clk   (clk_mem)
  );

  // Report idle to the always-on side
  always @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ~busy;
    end
  end

endmodule
