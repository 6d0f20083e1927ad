// Root clock gates and sleep sequence

module egq_clock_ctrl (
  input        clk,
  input        rst_n,
  input        scan_en,

  input        xbar_valid,
  input        xbar_sop,
  input        fc_pending,
  input        write_busy,
  input        sched_busy,
  input        read_busy,

  input        write_work,
  input        config_busy,
  input        mark_valid,
  input        stop_valid,
  input        payload_wen,
  input        header_wen,
  input        sched_issued,
  input        iss_valid,
  input        read_fetch,
  input        read_parked,
  input        read_free,
  input        read_stages,
  input        read_returns,

  output       clk_write,
  output       clk_sched,
  output       clk_read,
  output       clk_mem,

  input        sleep_req,
  output reg   sleep_hold,
  output reg   fc_hold,
  output reg   sleep_ready,
  output reg   sleep_clear,
  output reg   core_idle
);

  wire busy = write_busy | sched_busy | read_busy;

  // Capture xbar_valid, and xbar_valid with a header, on the trunk
  // The first opens the write side's root for the line's edge, the second the scheduler's for an allocation.
  reg valid_seen;
  reg header_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      header_seen <= 1'b0;
    end else begin
      valid_seen <= xbar_valid;
      header_seen <= xbar_valid & xbar_sop;
    end
  end

  // Note a payload line marked or stopped at the last edge, which can let a waiting read slot go
  reg line_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_event <= 1'b0;
    end else begin
      line_event <= mark_valid | stop_valid;
    end
  end

  // The read side takes the issue FIFO head when its slot is free
  wire read_take = iss_valid & read_free;

  // Keep the scheduler's root open for two cycles after each event that can change its scan results
  // An allocation, a credit update, a FIFO pop or a table write settles in the two edges after it, and an issue in
  // the two edges after its own; sched_issued covers the first of these for an issue.
  wire sched_event = header_seen | fc_pending | read_take;
  reg  sched_settle_1;
  reg  sched_settle_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      sched_settle_1 <= 1'b0;
      sched_settle_2 <= 1'b0;
    end else begin
      sched_settle_1 <= sched_event;
      sched_settle_2 <= sched_settle_1 | sched_issued;
    end
  end

  // Synchronize the sleep request
  // The core reset leaves these flops alone, so that a request standing through a reset keeps the port closed.
  wire sleep_sync;

  egq_sync sleep_sync_flops (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sleep_req),
    .q     (sleep_sync)
  );

  // Step through hold, drain, flow-control hold and sleep, and reopen when the request falls
  // A reset with the request standing keeps the port closed, and asleep if it was. A reset without it reopens the
  // port. sleep_ready keeps its value through the reset and falls at the end of the opening, so that pm_sleep_ack
  // never falls ahead of fc_ready.
  reg       opening;
  reg [1:0] settle;

  always @(posedge clk) begin
    if (!rst_n) begin
      opening <= ~sleep_sync;
      settle <= 2'd3;
      sleep_hold <= sleep_sync;
      fc_hold <= sleep_sync;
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

  // Show the always-on side that no sleep sequence is under way
  // It falls one edge after sleep_hold rises, and rises one edge after sleep_ready falls, so that the
  // always-on side never sees it high with sleep_ready high.
  always @(posedge clk) begin
    sleep_clear <= ~(sleep_hold | sleep_ready);
  end

  // Keep every root open in reset, for a few cycles after it, and while the holds change
  wire force_on = ~rst_n | opening | (sleep_hold & ~sleep_ready);

  // Open each root only for an edge at which one of its registers can change
  // Every term is a register output of the cycle before that edge, or an AND or OR of two of them.
  wire read_wake = read_parked & line_event;
  wire write_enable = force_on | valid_seen | write_work | read_returns | config_busy;
  wire sched_enable = force_on | sched_event | sched_issued | sched_settle_1 | sched_settle_2;
  wire read_enable = force_on | read_fetch | read_take | read_wake | read_stages | read_returns;
  wire mem_enable = force_on | payload_wen | header_wen | read_fetch | read_take | read_wake;

  egq_icg write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  egq_icg sched_gate (
    .clk         (clk),
    .enable      (sched_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sched)
  );

  egq_icg read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  egq_icg mem_gate (
    .clk         (clk),
    .enable      (mem_enable),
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
