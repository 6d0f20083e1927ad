// Threshold hand-off after an always-on reset

`timescale 1ns/1ps

module tb_threshold;

  // Any change of idle_threshold or threshold_req must be at least this far ahead of a capture edge
  localparam real CROSSING_NS = 1.25;
  localparam [7:0] ADDRESS_IDLE_THRESHOLD = 8'h04;

  logic         clk = 1'b0;
  logic         aon_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aon_rst_n = 1'b0;
  logic         xbar_valid = 1'b0;
  logic         xbar_sop = 1'b0;
  logic         xbar_eop = 1'b0;
  logic [1:0]   xbar_vc = 2'd0;
  logic [511:0] xbar_data = '0;
  wire          xbar_ready;
  wire  [11:0]  xbar_accept;
  wire          link_valid;
  wire          pm_idle;

  hazelwood_egq dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .aon_clk               (aon_clk),
    .aon_rst_n             (aon_rst_n),
    .xbar_valid            (xbar_valid),
    .xbar_sop              (xbar_sop),
    .xbar_eop              (xbar_eop),
    .xbar_vc               (xbar_vc),
    .xbar_type             (2'd0),
    .xbar_data             (xbar_data),
    .xbar_ready            (xbar_ready),
    .xbar_accept           (xbar_accept),
    .link_valid            (link_valid),
    .link_sop              (),
    .link_eop              (),
    .link_vc               (),
    .link_type             (),
    .link_poison           (),
    .link_data             (),
    .link_ready            (1'b1),
    .fc_valid              (1'b0),
    .fc_vc                 (2'd0),
    .fc_type               (2'd0),
    .fc_hdr                (8'd0),
    .fc_data               (12'd0),
    .fc_ready              (),
    .err_ecc_corrected     (),
    .err_ecc_uncorrectable (),
    .err_malformed         (),
    .pm_sleep_req          (1'b0),
    .pm_sleep_ack          (),
    .pm_idle               (pm_idle),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (17'd0),
    .scan_out              ()
  );

  // Core edges fall 0.625 ns away from every aon_clk edge
  always #0.625 clk = ~clk;
  always #5.0 aon_clk = ~aon_clk;

  int   errors = 0;
  int   run_errors = 0;
  real  release_time = 0.0;
  real  last_change = 0.0;
  real  send_time = -1.0;
  int   aon_edge = 0;
  int   captures = 0;
  real  run_margin = 0.0;
  int   run_margin_edge = 0;
  string capture_list = "";

  // Note every change of the value and the request
  // An always block on this list did not run at the changes under Verilator 5.046, so a process waits on the event instead.
  wire [15:0] core_threshold = dut.idle_threshold;
  wire        core_request = dut.threshold_req;

  initial forever begin
    @(core_threshold or core_request);
    last_change = $realtime;
  end

  initial forever begin
    @(core_request);
    send_time = $realtime;
  end

  // Check the hold time of the value at every capture edge of the always-on side
  // The condition is the one under which egq_aon loads its threshold at this edge.
  always @(posedge aon_clk) begin
    real margin;
    if (aon_rst_n) aon_edge++;
    if (dut.aon_sync_rst_n && !dut.aon.fresh && dut.aon.settle == 2'd0
        && dut.aon.request_sync != dut.aon.threshold_ack) begin
      margin = $realtime - last_change;
      captures++;
      capture_list = {capture_list, $sformatf("  edge %0d took %0d, margin %0.3f ns", aon_edge, dut.idle_threshold, margin)};
      if (captures == 1 || margin < run_margin) begin
        run_margin = margin;
        run_margin_edge = aon_edge;
      end
      if (margin < CROSSING_NS) begin
        $display("ERROR: %0.3f ns, aon edge %0d: egq_aon captured idle_threshold %0d only %0.3f ns after idle_threshold or threshold_req changed (bound %0.3f ns)",
                 $realtime, aon_edge, dut.idle_threshold, margin, CROSSING_NS);
        run_errors++;
      end
    end
  end

  // Offer one line and hold it until it transfers
  task automatic send_line(input logic sop, input logic eop, input logic [1:0] vc, input logic [511:0] data);
    int waited = 0;
    @(posedge clk);
    #0.25;
    xbar_valid = 1'b1;
    xbar_sop = sop;
    xbar_eop = eop;
    xbar_vc = vc;
    xbar_data = data;
    #0.875;
    while (!(xbar_ready && (!sop || xbar_accept[3 * vc]))) begin
      waited++;
      if (waited == 200) begin
        $display("ERROR: %0.3f ns, a line on VC%0d was not taken in 200 cycles", $realtime, vc);
        run_errors++;
        break;
      end
      #1.25;
    end
    @(posedge clk);
    #0.25;
    xbar_valid = 1'b0;
    xbar_sop = 1'b0;
    xbar_eop = 1'b0;
  endtask

  // Write a register through a configuration message
  task automatic config_write(input logic [7:0] address, input logic [23:0] value);
    logic [511:0] line = '0;
    line[7:0] = 8'h34;
    line[63:56] = 8'h7E;
    line[103:96] = address;
    line[127:104] = {value[7:0], value[15:8], value[23:16]};
    send_line(1'b1, 1'b1, 2'd0, line);
  endtask

  // Queue a one-DW memory write on VC1, which never gets credits
  task automatic hold_memory_write();
    logic [511:0] header = '0;
    header[7:0] = 8'h40;
    header[31:24] = 8'd1;
    send_line(1'b1, 1'b0, 2'd1, header);
    send_line(1'b0, 1'b1, 2'd1, {16{32'hA5A5_0001}});
  endtask

  function automatic void expect_true(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("ERROR: %0.3f ns, %s", $realtime, what);
      run_errors++;
    end
  endfunction

  // Run the scenario once; returns the number of errors seen
  task automatic run_offset(input int offset, input bit hold, input logic [15:0] value, output int failures);
    int waited = 0;
    string label = hold ? "held TLP" : "no TLP  ";
    run_errors = 0;

    // Reset both sides
    rst_n = 1'b0;
    aon_rst_n = 1'b0;
    repeat (3) @(posedge aon_clk);
    #1 aon_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.25 rst_n = 1'b1;

    // Wait for the post-reset send to be taken
    while (!(dut.aon.taken && !dut.config_busy && dut.threshold_req == dut.threshold_ack) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_true(waited < 2000, "the post-reset threshold send was not taken within 2000 cycles");
    expect_true(dut.aon.threshold == 16'd64, $sformatf("aon threshold %0d after the core reset, not 64", dut.aon.threshold));

    if (hold) hold_memory_write();

    // Leave the core idle so that the write root closes
    repeat (500) @(posedge clk);
    #0.25;
    expect_true(dut.clock_ctrl.write_enable == 1'b0, "the write root is still open before the always-on reset");
    expect_true(dut.write.queue_held[3] == hold, $sformatf("queue VC1 posted holds %0s, expected %0s",
                dut.write.queue_held[3] ? "an entry" : "nothing", hold ? "an entry" : "nothing"));
    expect_true(link_valid == 1'b0, "link_valid is high, but no credits were given");

    // Reset the always-on side for two aon_clk cycles
    @(posedge aon_clk);
    #1 aon_rst_n = 1'b0;
    repeat (2) @(posedge aon_clk);
    #1 aon_rst_n = 1'b1;
    release_time = $realtime;
    aon_edge = 0;
    captures = 0;
    capture_list = "";
    send_time = -1.0;

    // Offer the new threshold after the offset
    repeat (offset) @(posedge clk);
    config_write(ADDRESS_IDLE_THRESHOLD, {8'd0, value});

    // Let the hand-off finish, then compare both sides
    repeat (400) @(posedge clk);
    expect_true(dut.aon.threshold == value, $sformatf("aon threshold %0d at the end, written %0d", dut.aon.threshold, value));
    expect_true(dut.idle_threshold == value, $sformatf("core idle_threshold %0d at the end, written %0d", dut.idle_threshold, value));
    expect_true(dut.threshold_req == dut.threshold_ack, "threshold_req and threshold_ack still differ at the end");
    expect_true(captures > 0, "no capture edge seen after the always-on reset");

    if (run_errors != 0) capture_list = {capture_list, "  FAILED"};
    $display("%s offset %3d: send at +%0.3f ns, aon threshold %0d;%s", label, offset, send_time - release_time,
             dut.aon.threshold, capture_list);
    failures = run_errors;
  endtask

  int first_offset = 0;
  int last_offset = 140;

  initial begin
    int  failures;
    real smallest;
    int  smallest_offset;
    int  smallest_edge;
    string failing;

    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    $display("sweep: IDLE_THRESHOLD write at %0d to %0d core cycles after aon_rst_n rises, capture bound %0.3f ns",
             first_offset, last_offset, CROSSING_NS);

    for (int hold = 0; hold < 2; hold++) begin
      smallest = 1.0e9;
      smallest_offset = -1;
      smallest_edge = 0;
      failing = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        run_offset(offset, hold[0], 16'(200 + 300 * hold + offset), failures);
        if (captures > 0 && run_margin < smallest) begin
          smallest = run_margin;
          smallest_offset = offset;
          smallest_edge = run_margin_edge;
        end
        if (failures != 0) failing = {failing, $sformatf(" %0d", offset)};
        errors += failures;
      end
      if (failing == "") failing = " none";
      $display("summary %s: smallest capture margin %0.3f ns (offset %0d, aon edge %0d), failing offsets:%s",
               hold ? "held TLP" : "no TLP  ", smallest, smallest_offset, smallest_edge, failing);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "threshold hand-off failed");
    end
  end

endmodule

// Clock gate cell, from its function
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
