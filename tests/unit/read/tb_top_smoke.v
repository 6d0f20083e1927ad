// Top-level smoke test

`timescale 1ns/1ps

module tb_top_smoke;

  reg clk = 1'b0;
  reg aon_clk = 1'b0;
  reg rst_n = 1'b0;
  reg aon_rst_n = 1'b0;
  integer edges = 0;
  integer errors = 0;

  always #0.625 clk = ~clk;
  always #5 aon_clk = ~aon_clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  reg          xbar_valid = 1'b0;
  reg          xbar_sop = 1'b0;
  reg          xbar_eop = 1'b0;
  reg  [1:0]   xbar_vc = 2'd0;
  reg  [1:0]   xbar_type = 2'd0;
  reg  [511:0] xbar_data = 512'd0;
  wire         xbar_ready;
  wire [11:0]  xbar_accept;
  wire         link_valid;
  wire         link_sop;
  wire         link_eop;
  wire [1:0]   link_vc;
  wire [1:0]   link_type;
  wire         link_poison;
  wire [511:0] link_data;
  reg          link_ready = 1'b1;
  reg          fc_valid = 1'b0;
  reg  [1:0]   fc_vc = 2'd0;
  reg  [1:0]   fc_type = 2'd0;
  reg  [7:0]   fc_hdr = 8'd0;
  reg  [11:0]  fc_data = 12'd0;
  wire         fc_ready;
  wire         err_ecc_corrected;
  wire         err_ecc_uncorrectable;
  wire         err_malformed;
  reg          pm_sleep_req = 1'b0;
  wire         pm_sleep_ack;
  wire         pm_idle;
  wire [16:0]  scan_out;

  hazelwood_egq dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .aon_clk               (aon_clk),
    .aon_rst_n             (aon_rst_n),
    .xbar_valid            (xbar_valid),
    .xbar_sop              (xbar_sop),
    .xbar_eop              (xbar_eop),
    .xbar_vc               (xbar_vc),
    .xbar_type             (xbar_type),
    .xbar_data             (xbar_data),
    .xbar_ready            (xbar_ready),
    .xbar_accept           (xbar_accept),
    .link_valid            (link_valid),
    .link_sop              (link_sop),
    .link_eop              (link_eop),
    .link_vc               (link_vc),
    .link_type             (link_type),
    .link_poison           (link_poison),
    .link_data             (link_data),
    .link_ready            (link_ready),
    .fc_valid              (fc_valid),
    .fc_vc                 (fc_vc),
    .fc_type               (fc_type),
    .fc_hdr                (fc_hdr),
    .fc_data               (fc_data),
    .fc_ready              (fc_ready),
    .err_ecc_corrected     (err_ecc_corrected),
    .err_ecc_uncorrectable (err_ecc_uncorrectable),
    .err_malformed         (err_malformed),
    .pm_sleep_req          (pm_sleep_req),
    .pm_sleep_ack          (pm_sleep_ack),
    .pm_idle               (pm_idle),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (17'd0),
    .scan_out              (scan_out)
  );

  task check;
    input condition;
    input [8 * 64 - 1:0] text;
    begin
      if (condition) begin
        $display("  pass: %0s", text);
      end else begin
        $display("FAIL: %0s", text);
        errors = errors + 1;
      end
    end
  endtask

  // A posted memory write of 16 DW: 3-DW header, Fmt 010, Length 16
  reg [127:0] header;
  reg [511:0] payload;
  reg [511:0] line0;
  reg [511:0] line1;
  integer b;

  initial begin
    header = 128'd0;
    header[7:0] = 8'h40;
    header[31:24] = 8'd16;
    header[47:32] = 16'h0123;
    header[95:64] = 32'hDEAD_BEE0;
    for (b = 0; b < 64; b = b + 1) begin
      payload[8 * b +: 8] = 8'h30 + b[7:0];
    end
    line0 = {payload[383:0], header};
    line1 = {384'd0, payload[511:384]};
  end

  // Record the transfer edges of two TLPs
  integer header_edge = -1;
  integer first_link_edge = -1;
  integer header_edge2 = -1;
  integer first_link_edge2 = -1;
  integer lines_seen = 0;
  reg [511:0] seen0;
  reg [511:0] seen1;
  reg [6:0] flags0;
  reg [6:0] flags1;

  always @(posedge clk) begin
    if (xbar_valid && xbar_ready && xbar_sop && xbar_accept[0]) begin
      if (header_edge < 0) begin
        header_edge = edges;
      end else if (header_edge2 < 0) begin
        header_edge2 = edges;
      end
    end
    if (link_valid && link_ready) begin
      if (lines_seen == 0) begin
        first_link_edge = edges;
        seen0 = link_data;
        flags0 = {link_sop, link_eop, link_vc, link_type, link_poison};
      end else if (lines_seen == 1) begin
        seen1 = link_data;
        flags1 = {link_sop, link_eop, link_vc, link_type, link_poison};
      end else if (lines_seen == 2) begin
        first_link_edge2 = edges;
      end
      lines_seen = lines_seen + 1;
    end
    if (err_ecc_corrected || err_ecc_uncorrectable || err_malformed) begin
      $display("FAIL: error pulse at edge %0d", edges);
      errors = errors + 1;
    end
  end

  integer waited;

  initial begin
    repeat (3) @(negedge clk);
    check(xbar_ready === 1'b0 && link_valid === 1'b0 && fc_ready === 1'b0 && xbar_accept === 12'd0,
          "ready, accept, link_valid and fc_ready low in reset");
    rst_n = 1'b1;
    aon_rst_n = 1'b1;

    // Wait for the port to open
    waited = 0;
    while (!(xbar_ready && xbar_accept[0] && fc_ready) && waited < 20) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("  port open %0d cycles after reset", waited);
    check(waited <= 6, "xbar_ready, xbar_accept and fc_ready rise after reset");

    // Every control output known once both resets have been seen
    repeat (3) @(posedge aon_clk);
    check(^{xbar_ready, xbar_accept, link_valid, link_sop, link_eop, link_vc, link_type, link_poison, fc_ready,
            err_ecc_corrected, err_ecc_uncorrectable, err_malformed, pm_sleep_ack, pm_idle, scan_out} !== 1'bx,
          "no control output unknown after reset");

    // Give VC 0 posted infinite credits
    fc_valid = 1'b1;
    fc_vc = 2'd0;
    fc_type = 2'd0;
    fc_hdr = 8'd0;
    fc_data = 12'd0;
    @(negedge clk);
    fc_valid = 1'b0;

    // Let every root gate close before the TLP
    repeat (20) @(negedge clk);

    // Send two TLPs back to back, the first from idle and the second with the port awake
    for (b = 0; b < 2; b = b + 1) begin
      xbar_valid = 1'b1;
      xbar_sop = 1'b1;
      xbar_eop = 1'b0;
      xbar_data = {384'd0, header};
      @(negedge clk);
      xbar_sop = 1'b0;
      xbar_eop = 1'b1;
      xbar_data = payload;
      @(negedge clk);
    end
    xbar_valid = 1'b0;
    xbar_eop = 1'b0;

    waited = 0;
    while (lines_seen < 4 && waited < 40) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("  header transfers at edges %0d and %0d, first lines at edges %0d and %0d", header_edge, header_edge2,
             first_link_edge, first_link_edge2);
    check(lines_seen == 4, "four lines on the link");
    check(first_link_edge - header_edge == 7, "cut-through latency of 7 cycles from idle");
    check(first_link_edge2 - header_edge2 == 7, "cut-through latency of 7 cycles awake");
    check(seen0 === line0 && flags0 === 7'b1000000, "first line: header and payload bytes 0 to 47");
    check(seen1 === line1 && flags1 === 7'b0100000, "second line: payload bytes 48 to 63, zero above");

    // Idle for the reset threshold of 64 aon_clk cycles
    waited = 0;
    while (!pm_idle && waited < 120) begin
      @(posedge aon_clk);
      waited = waited + 1;
    end
    $display("  pm_idle after %0d aon_clk cycles", waited);
    check(pm_idle === 1'b1 && waited >= 64 && waited <= 72, "pm_idle rises after the idle threshold");

    // Sleep and wake
    @(negedge aon_clk);
    pm_sleep_req = 1'b1;
    waited = 0;
    while (!pm_sleep_ack && waited < 40) begin
      @(posedge aon_clk);
      waited = waited + 1;
    end
    $display("  pm_sleep_ack after %0d aon_clk cycles", waited);
    check(pm_sleep_ack === 1'b1 && fc_ready === 1'b0 && xbar_accept === 12'd0 && xbar_ready === 1'b1,
          "asleep: ack high, fc_ready and accept low, ready high");
    @(negedge aon_clk);
    pm_sleep_req = 1'b0;
    waited = 0;
    while (pm_sleep_ack && waited < 40) begin
      @(posedge aon_clk);
      waited = waited + 1;
    end
    check(pm_sleep_ack === 1'b0 && fc_ready === 1'b1 && xbar_accept[0] === 1'b1, "awake: ack low, fc_ready and accept high");

    // Withdraw a request before the acknowledge
    repeat (4) @(negedge aon_clk);
    pm_sleep_req = 1'b1;
    @(negedge aon_clk);
    pm_sleep_req = 1'b0;
    waited = 0;
    while (waited < 30) begin
      @(posedge aon_clk);
      #0.1;
      if (pm_sleep_ack) begin
        errors = errors + 1;
        $display("FAIL: pm_sleep_ack after a withdrawn request");
      end
      waited = waited + 1;
    end
    check(fc_ready === 1'b1 && xbar_accept[0] === 1'b1, "withdrawn request: no acknowledge, port open");
    check(scan_out === 17'd0, "scan outputs tied low");

    if (errors == 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $display("FAIL tb_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL tb_top_smoke: timeout");
    $finish;
  end

endmodule
