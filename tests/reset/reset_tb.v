// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  parameter POWER_UP_CYCLES  = 4;
  parameter RESET_AON_CYCLES = 4;
  parameter SETTLE_CYCLES    = 4;
  parameter RUN_CYCLES       = 800;
  parameter REPORT_LIMIT     = 20;

  localparam POWER_UP = 0;
  localparam IN_RESET = 1;
  localparam SETTLING = 2;
  localparam CHECKING = 3;
  localparam FINISHED = 4;

  // Clocks
  // aon_clk is offset by 0.3 ns so that none of its edges meets a falling edge of clk, where outputs are sampled.
  reg clk = 1'b0;
  reg aon_clk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5 aon_clk = ~aon_clk;
  end

  // Idle inputs
  reg          rst_n = 1'b1;
  reg          aon_rst_n = 1'b1;
  reg          xbar_valid = 1'b0;
  reg          xbar_sop = 1'b0;
  reg          xbar_eop = 1'b0;
  reg  [1:0]   xbar_vc = 2'd0;
  reg  [1:0]   xbar_type = 2'd0;
  reg  [511:0] xbar_data = 512'd0;
  reg          link_ready = 1'b1;
  reg          fc_valid = 1'b0;
  reg  [1:0]   fc_vc = 2'd0;
  reg  [1:0]   fc_type = 2'd0;
  reg  [7:0]   fc_hdr = 8'd0;
  reg  [11:0]  fc_data = 12'd0;
  reg          pm_sleep_req = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [16:0]  scan_in = 17'd0;

  wire         xbar_ready;
  wire [11:0]  xbar_accept;
  wire         link_valid;
  wire         link_sop;
  wire         link_eop;
  wire [1:0]   link_vc;
  wire [1:0]   link_type;
  wire         link_poison;
  wire [511:0] link_data;
  wire         fc_ready;
  wire         err_ecc_corrected;
  wire         err_ecc_uncorrectable;
  wire         err_malformed;
  wire         pm_sleep_ack;
  wire         pm_idle;
  wire [16:0]  scan_out;

`include "reset_dut.vh"

  // Output classes
  wire [19:0]  control = {xbar_ready, xbar_accept, link_valid, fc_ready, err_ecc_corrected,
                          err_ecc_uncorrectable, err_malformed, pm_idle, pm_sleep_ack};
  wire [518:0] link_fields = {link_sop, link_eop, link_vc, link_type, link_poison, link_data};
  wire [14:0]  held_low = {xbar_ready, xbar_accept, link_valid, fc_ready};

  integer      phase = POWER_UP;
  integer      samples = 0;
  integer      reset_samples = 0;
  integer      held_low_errors = 0;
  integer      liveness_errors = 0;
  integer      reports = 0;
  integer      unknown_outputs;
  integer      index;
  integer      cycle;
  reg          aon_reset_edge = 1'b0;
  reg  [19:0]  control_unknown = 20'd0;
  reg  [518:0] link_unknown = 519'd0;
  real         release_time;
  real         idle_time = -1.0;

  task report_control;
    input integer bit_index;
    begin
      reports = reports + 1;
      if (reports <= REPORT_LIMIT) begin
        case (bit_index)
          19: $display("FAIL %t xbar_ready is %b", $realtime, control[bit_index]);
          6:  $display("FAIL %t link_valid is %b", $realtime, control[bit_index]);
          5:  $display("FAIL %t fc_ready is %b", $realtime, control[bit_index]);
          4:  $display("FAIL %t err_ecc_corrected is %b", $realtime, control[bit_index]);
          3:  $display("FAIL %t err_ecc_uncorrectable is %b", $realtime, control[bit_index]);
          2:  $display("FAIL %t err_malformed is %b", $realtime, control[bit_index]);
          1:  $display("FAIL %t pm_idle is %b", $realtime, control[bit_index]);
          0:  $display("FAIL %t pm_sleep_ack is %b", $realtime, control[bit_index]);
          default: $display("FAIL %t xbar_accept[%0d] is %b", $realtime, bit_index - 7, control[bit_index]);
        endcase
      end
    end
  endtask

  task report_link;
    input integer bit_index;
    begin
      reports = reports + 1;
      if (reports <= REPORT_LIMIT) begin
        if (bit_index >= 512) begin
          $display("FAIL %t link field bit %0d of {sop, eop, vc, type, poison} is %b while link_valid is high",
                   $realtime, bit_index - 512, link_fields[bit_index]);
        end else begin
          $display("FAIL %t link_data[%0d] is %b while link_valid is high", $realtime, bit_index,
                   link_fields[bit_index]);
        end
      end
    end
  endtask

  // Note the first aon_clk edge of the always-on reset
  always @(posedge aon_clk) begin
    if (phase == IN_RESET && aon_rst_n === 1'b0) aon_reset_edge <= 1'b1;
  end

  always @(posedge pm_idle) begin
    if (phase == CHECKING && pm_idle === 1'b1 && idle_time < 0.0) idle_time = $realtime;
  end

  // Sample every output half a cycle after each rising edge of clk
  always @(negedge clk) begin
    if (phase == IN_RESET && rst_n === 1'b0) begin
      reset_samples = reset_samples + 1;
      if (held_low !== 15'd0) begin
        held_low_errors = held_low_errors + 1;
        if (held_low_errors <= REPORT_LIMIT)
          $display("FAIL %t in reset: {xbar_ready, xbar_accept, link_valid, fc_ready} = %b, expected all 0",
                   $realtime, held_low);
      end
    end
    if (phase == IN_RESET && aon_reset_edge && {pm_idle, pm_sleep_ack} !== 2'b00) begin
      held_low_errors = held_low_errors + 1;
      if (held_low_errors <= REPORT_LIMIT)
        $display("FAIL %t in always-on reset: pm_idle %b, pm_sleep_ack %b, expected 0", $realtime, pm_idle,
                 pm_sleep_ack);
    end
    if (phase == CHECKING) begin
      samples = samples + 1;
      for (index = 0; index < 20; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !control_unknown[index]) begin
          control_unknown[index] = 1'b1;
          report_control(index);
        end
      end
      if (link_valid === 1'b1 && ^link_fields === 1'bx) begin
        for (index = 0; index < 519; index = index + 1) begin
          if (link_fields[index] !== 1'b0 && link_fields[index] !== 1'b1 && !link_unknown[index]) begin
            link_unknown[index] = 1'b1;
            report_link(index);
          end
        end
      end
    end
  end

  // Power up, reset, release and run
  initial begin
    $timeformat(-9, 3, " ns", 11);
    $display("reset: power-up with both resets high for %0d clk cycles", POWER_UP_CYCLES);
    repeat (POWER_UP_CYCLES) @(negedge clk);

    // Assert both resets between clock edges
    #0.2;
    unknown_outputs = 0;
    for (index = 0; index < 20; index = index + 1)
      unknown_outputs = unknown_outputs + (control[index] !== 1'b0 && control[index] !== 1'b1);
    $display("reset: %0d of 20 control output bits unknown at power-up", unknown_outputs);
    rst_n = 1'b0;
    aon_rst_n = 1'b0;
    phase = IN_RESET;
    $display("reset: rst_n and aon_rst_n asserted at %t", $realtime);
    #0.01;
    if (held_low !== 15'd0) begin
      held_low_errors = held_low_errors + 1;
      $display("FAIL %t as rst_n falls: {xbar_ready, xbar_accept, link_valid, fc_ready} = %b, expected all 0",
               $realtime, held_low);
    end

    // Release each reset at a falling edge of its own clock
    repeat (RESET_AON_CYCLES) @(posedge aon_clk);
    @(negedge aon_clk) aon_rst_n = 1'b1;
    $display("reset: aon_rst_n released at %t after %0d rising edges of aon_clk", $realtime, RESET_AON_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    release_time = $realtime;
    phase = SETTLING;
    $display("reset: rst_n released at %t, %0d samples in reset", $realtime, reset_samples);
    if (!aon_reset_edge) begin
      held_low_errors = held_low_errors + 1;
      $display("FAIL no aon_clk edge during the always-on reset");
    end

    // End the reset sequence SETTLE_CYCLES rising edges of clk after the release
    repeat (SETTLE_CYCLES) @(posedge clk);
    phase = CHECKING;
    $display("reset: checking outputs from %t", $realtime);
    @(negedge clk);
    #0.01;
    if (xbar_ready !== 1'b1 || xbar_accept !== 12'hfff || fc_ready !== 1'b1) begin
      liveness_errors = liveness_errors + 1;
      $display("FAIL %t %0d cycles after release: xbar_ready %b, xbar_accept %b, fc_ready %b, expected all 1",
               $realtime, SETTLE_CYCLES, xbar_ready, xbar_accept, fc_ready);
    end

    for (cycle = 1; cycle <= RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle % 200 == 0) $display("reset: cycle %0d of %0d, %0d outputs unknown so far", cycle, RUN_CYCLES,
                                     reports);
    end
    #0.01;
    phase = FINISHED;

    // The idle status and threshold cross to the always-on side, which then counts 64 aon_clk cycles
    if (idle_time < 0.0) begin
      liveness_errors = liveness_errors + 1;
      $display("FAIL pm_idle did not rise within %0d cycles after the reset sequence (it is %b)", RUN_CYCLES,
               pm_idle);
    end else begin
      $display("reset: pm_idle rose at %t, %0.1f aon_clk cycles after rst_n was released", idle_time,
               (idle_time - release_time) / 10.0);
    end

    unknown_outputs = 0;
    for (index = 0; index < 20; index = index + 1) unknown_outputs = unknown_outputs + control_unknown[index];
    for (index = 0; index < 519; index = index + 1) unknown_outputs = unknown_outputs + link_unknown[index];
    $display("reset: %0d samples after the reset sequence, %0d in reset, %0d held-low errors, %0d liveness errors",
             samples, reset_samples, held_low_errors, liveness_errors);
    $display("FIGURE four_state_unknown_outputs %0d", unknown_outputs);
    if (unknown_outputs == 0 && held_low_errors == 0 && liveness_errors == 0 && samples == RUN_CYCLES + 1 &&
        reset_samples > 0)
      $display("PASS four_state_reset");
    else
      $display("FAIL four_state_reset");
    $finish;
  end

endmodule
