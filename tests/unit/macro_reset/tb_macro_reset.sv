// Register-file enables through a core reset, four-state
//
// The design starts with every register and memory word unknown (Icarus Verilog's X). A first reset of both
// sides clears it; then a 512-byte TLP is sent and the core reset falls while its payload lines are being written.
// From the second rising clk edge of each core reset, through the reset and the idle cycles after it, the write and
// read enables at all twelve register files must be 0: known, and low.

`timescale 1ns/1ps

module tb_macro_reset;

  localparam real CLK_HALF = 0.625;
  localparam real AON_HALF = 5.0;

  reg clk = 0;
  reg aon_clk = 0;
  reg rst_n = 1;
  reg aon_rst_n = 1;
  reg xbar_valid = 0;
  reg xbar_sop = 0;
  reg xbar_eop = 0;
  reg [1:0] xbar_vc = 0;
  reg [1:0] xbar_type = 0;
  reg [511:0] xbar_data = 0;
  wire xbar_ready;
  wire [11:0] xbar_accept;
  wire link_valid, link_sop, link_eop, link_poison;
  wire [1:0] link_vc, link_type;
  wire [511:0] link_data;
  wire fc_ready, err_ecc_corrected, err_ecc_uncorrectable, err_malformed, pm_sleep_ack, pm_idle;
  wire [16:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  initial begin
    #0.3;
    forever #(AON_HALF) aon_clk = ~aon_clk;
  end

  hazelwood_egq dut (
    .clk (clk), .rst_n (rst_n), .aon_clk (aon_clk), .aon_rst_n (aon_rst_n),
    .xbar_valid (xbar_valid), .xbar_sop (xbar_sop), .xbar_eop (xbar_eop), .xbar_vc (xbar_vc),
    .xbar_type (xbar_type), .xbar_data (xbar_data), .xbar_ready (xbar_ready), .xbar_accept (xbar_accept),
    .link_valid (link_valid), .link_sop (link_sop), .link_eop (link_eop), .link_vc (link_vc),
    .link_type (link_type), .link_poison (link_poison), .link_data (link_data), .link_ready (1'b1),
    .fc_valid (1'b0), .fc_vc (2'd0), .fc_type (2'd0), .fc_hdr (8'd0), .fc_data (12'd0), .fc_ready (fc_ready),
    .err_ecc_corrected (err_ecc_corrected), .err_ecc_uncorrectable (err_ecc_uncorrectable),
    .err_malformed (err_malformed), .pm_sleep_req (1'b0), .pm_sleep_ack (pm_sleep_ack), .pm_idle (pm_idle),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (17'd0), .scan_out (scan_out)
  );

  // The enables at the macro pins: nine payload banks, then three header banks
  wire [11:0] wen = {dut.header_ram.u_bank2.wen_in, dut.header_ram.u_bank1.wen_in, dut.header_ram.u_bank0.wen_in,
                     dut.payload_ram.u_bank8.wen_in, dut.payload_ram.u_bank7.wen_in, dut.payload_ram.u_bank6.wen_in,
                     dut.payload_ram.u_bank5.wen_in, dut.payload_ram.u_bank4.wen_in, dut.payload_ram.u_bank3.wen_in,
                     dut.payload_ram.u_bank2.wen_in, dut.payload_ram.u_bank1.wen_in, dut.payload_ram.u_bank0.wen_in};
  wire [11:0] ren = {dut.header_ram.u_bank2.ren_in, dut.header_ram.u_bank1.ren_in, dut.header_ram.u_bank0.ren_in,
                     dut.payload_ram.u_bank8.ren_in, dut.payload_ram.u_bank7.ren_in, dut.payload_ram.u_bank6.ren_in,
                     dut.payload_ram.u_bank5.ren_in, dut.payload_ram.u_bank4.ren_in, dut.payload_ram.u_bank3.ren_in,
                     dut.payload_ram.u_bank2.ren_in, dut.payload_ram.u_bank1.ren_in, dut.payload_ram.u_bank0.ren_in};

  integer errors = 0;
  integer checked = 0;
  integer reset_edges = 0;
  reg checking = 0;
  reg [8*40-1:0] phase = "power-up";

  // Count the rising edges of each core reset
  always @(posedge clk) begin
    if (!rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
  end

  // Sample the enables half a cycle after each rising edge, for the edge that follows
  always @(negedge clk) begin
    if (checking && (rst_n ? 1'b1 : reset_edges >= 1)) begin
      checked = checked + 1;
      if (wen !== 12'd0 || ren !== 12'd0) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR: %0s, %0t: write enables %b, read enables %b (left to right: header banks 2 to 0, then payload banks 8 to 0), not all 0",
                   phase, $realtime, wen, ren);
      end
    end
  end

  task automatic cycles(input integer n);
    repeat (n) @(posedge clk);
  endtask

  // Drop the core reset, or both, 0.2 ns after a falling edge of clk
  task automatic reset(input reg both, input integer edges);
    @(negedge clk);
    #0.2;
    rst_n = 0;
    if (both) aon_rst_n = 0;
    checking = 1;
    cycles(edges);
    if (both) begin
      @(negedge aon_clk);
      aon_rst_n = 1;
    end
    @(negedge clk);
    rst_n = 1;
  endtask

  // Offer one line and wait for it to transfer
  task automatic send_line(input reg sop, input reg eop, input [511:0] data);
    @(negedge clk);
    xbar_valid = 1;
    xbar_sop = sop;
    xbar_eop = eop;
    xbar_data = data;
    @(posedge clk);
    while (!(xbar_ready === 1'b1 && (!sop || xbar_accept[0] === 1'b1))) @(posedge clk);
  endtask

  integer k;
  reg write_seen;
  initial begin
    $timeformat(-9, 3, " ns", 0);
    // Power-up: every state unknown, no reset yet
    cycles(4);

    phase = "first reset of both sides";
    reset(1, 28);
    phase = "idle after the first reset";
    cycles(200);

    // A posted 3-DW memory write of 128 DW on VC 0: eight payload lines
    phase = "TLP before the second reset";
    checking = 0;
    send_line(1, 0, {384'd0, 96'd0, 8'h80, 8'h00, 8'h00, 8'h40});
    for (k = 0; k < 4; k = k + 1)
      send_line(0, 0, {16{32'h5a5a_0000 + k}});
    @(negedge clk);
    xbar_valid = 0;
    xbar_sop = 0;
    write_seen = |wen === 1'b1;
    if (!write_seen) begin
      errors = errors + 1;
      $display("ERROR: no payload write enable high before the second reset, so the reset does not cut a write");
    end

    phase = "core reset during the TLP's payload writes";
    reset(0, 12);
    phase = "idle after the core reset";
    cycles(200);

    $display("checked %0d samples of 12 write and 12 read enables", checked);
    if (errors == 0 && checked > 400) begin
      $display("PASS: register-file enables are 0 from the second edge of each core reset and while idle after it");
    end else begin
      $display("FAIL: %0d samples with an enable not 0", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
