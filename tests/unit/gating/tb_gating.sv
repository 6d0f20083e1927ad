// Root clock gating lock-step testbench

`timescale 1ns/1ps

module tb_gating;

  localparam real HALF_NS = 0.625;
  localparam int GATES = 4;
  localparam int WRITE = 0;
  localparam int SCHED = 1;
  localparam int READ = 2;
  localparam int MEM = 3;
  localparam int ALL_GATES = 4'b1111;
  localparam int HOLD = -1;
  localparam int RATE = -2;
  localparam int HISTORY = 16;

  string gate_name [GATES] = '{"write", "sched", "read", "mem"};

  // Clocks
  logic clk = 1'b0;
  logic aon_clk = 1'b0;
  bit clk_run = 1;
  bit started = 0;
  real aon_phase_ns = 3.3;

  // Inputs, shared by both copies
  logic         rst_n = 1'b0;
  logic         aon_rst_n = 1'b0;
  logic         xbar_valid = 1'b0;
  logic         xbar_sop = 1'b0;
  logic         xbar_eop = 1'b0;
  logic [1:0]   xbar_vc = 2'd0;
  logic [1:0]   xbar_type = 2'd0;
  logic [511:0] xbar_data = '0;
  logic         link_ready = 1'b0;
  logic         fc_valid = 1'b0;
  logic [1:0]   fc_vc = 2'd0;
  logic [1:0]   fc_type = 2'd0;
  logic [7:0]   fc_hdr = 8'd0;
  logic [11:0]  fc_data = 12'd0;
  logic         pm_sleep_req = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 17'd0;

  // Outputs of the design copy
  wire          d_xbar_ready;
  wire [11:0]   d_xbar_accept;
  wire          d_link_valid;
  wire          d_link_sop;
  wire          d_link_eop;
  wire [1:0]    d_link_vc;
  wire [1:0]    d_link_type;
  wire          d_link_poison;
  wire [511:0]  d_link_data;
  wire          d_fc_ready;
  wire          d_err_ecc_corrected;
  wire          d_err_ecc_uncorrectable;
  wire          d_err_malformed;
  wire          d_pm_sleep_ack;
  wire          d_pm_idle;
  wire [16:0]   d_scan_out;

  // Outputs of the reference copy
  wire          r_xbar_ready;
  wire [11:0]   r_xbar_accept;
  wire          r_link_valid;
  wire          r_link_sop;
  wire          r_link_eop;
  wire [1:0]    r_link_vc;
  wire [1:0]    r_link_type;
  wire          r_link_poison;
  wire [511:0]  r_link_data;
  wire          r_fc_ready;
  wire          r_err_ecc_corrected;
  wire          r_err_ecc_uncorrectable;
  wire          r_err_malformed;
  wire          r_pm_sleep_ack;
  wire          r_pm_idle;
  wire [16:0]   r_scan_out;

  hazelwood_egq design_copy (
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
    .xbar_ready            (d_xbar_ready),
    .xbar_accept           (d_xbar_accept),
    .link_valid            (d_link_valid),
    .link_sop              (d_link_sop),
    .link_eop              (d_link_eop),
    .link_vc               (d_link_vc),
    .link_type             (d_link_type),
    .link_poison           (d_link_poison),
    .link_data             (d_link_data),
    .link_ready            (link_ready),
    .fc_valid              (fc_valid),
    .fc_vc                 (fc_vc),
    .fc_type               (fc_type),
    .fc_hdr                (fc_hdr),
    .fc_data               (fc_data),
    .fc_ready              (d_fc_ready),
    .err_ecc_corrected     (d_err_ecc_corrected),
    .err_ecc_uncorrectable (d_err_ecc_uncorrectable),
    .err_malformed         (d_err_malformed),
    .pm_sleep_req          (pm_sleep_req),
    .pm_sleep_ack          (d_pm_sleep_ack),
    .pm_idle               (d_pm_idle),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (d_scan_out)
  );

  ref_hazelwood_egq reference_copy (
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
    .xbar_ready            (r_xbar_ready),
    .xbar_accept           (r_xbar_accept),
    .link_valid            (r_link_valid),
    .link_sop              (r_link_sop),
    .link_eop              (r_link_eop),
    .link_vc               (r_link_vc),
    .link_type             (r_link_type),
    .link_poison           (r_link_poison),
    .link_data             (r_link_data),
    .link_ready            (link_ready),
    .fc_valid              (fc_valid),
    .fc_vc                 (fc_vc),
    .fc_type               (fc_type),
    .fc_hdr                (fc_hdr),
    .fc_data               (fc_data),
    .fc_ready              (r_fc_ready),
    .err_ecc_corrected     (r_err_ecc_corrected),
    .err_ecc_uncorrectable (r_err_ecc_uncorrectable),
    .err_malformed         (r_err_malformed),
    .pm_sleep_req          (pm_sleep_req),
    .pm_sleep_ack          (r_pm_sleep_ack),
    .pm_idle               (r_pm_idle),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (r_scan_out)
  );

  // Run settings and counters
  string scenario = "random";
  longint unsigned seed = 1;
  longint run_cycles = 200000;
  longint cycle_limit = 0;
  longint progress_every = 100000;
  longint unsigned rng_state = 64'h1;

  longint cycle = 0;
  longint compared = 0;
  longint mismatch_cycles = 0;
  bit     idle_may_lead = 0;
  longint idle_lead_cycles = 0;
  int errors = 0;
  bit compare_on = 0;
  bit finished = 0;

  longint closed [GATES];
  longint reopened [GATES];
  bit open_now [GATES];
  bit was_closed [GATES];
  bit closed_since [GATES];
  bit opened_since [GATES];
  int closed_run [GATES];

  longint tlps_in = 0;
  longint lines_in = 0;
  longint held_cycles = 0;
  longint tlps_out = 0;
  longint poisoned_out = 0;
  longint vc_out [4];
  longint malformed_sent = 0;
  longint configs_sent = 0;
  longint fc_taken = 0;
  longint sleep_acks = 0;
  longint sleep_give_ups = 0;
  longint core_resets = 0;
  longint aon_resets = 0;
  longint scan_pulses = 0;
  longint clock_stops = 0;
  longint malformed_pulses = 0;
  longint corrected_pulses = 0;
  longint uncorrectable_pulses = 0;

  // Random numbers, xorshift64
  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rng_next() % longint'(n));
  endfunction

  function automatic int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit chance_in(int count, int total);
    return below(total) < count;
  endfunction

  function automatic int pick(int choices [$]);
    return choices[below(choices.size())];
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int k = 0; k < 8; k++) line[64 * k +: 64] = rng_next();
    return line;
  endfunction

  // Error reporting
  function automatic void error(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d (%0.3f ns, %s): %s", cycle, $realtime, scenario, message);
    if (errors == 31) $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Clock generators
  // Each clk edge is preceded by a sample of the handshakes, 0.1 ns before it.
  initial begin
    forever begin
      if (clk_run) begin
        #(HALF_NS - 0.1);
        sample_transfers();
        #0.1;
        clk = 1'b1;
        #(HALF_NS);
        clk = 1'b0;
      end else begin
        #(2.0 * HALF_NS);
      end
    end
  end

  initial begin
    wait (started);
    #(aon_phase_ns);
    forever begin
      #5.0;
      aon_clk = ~aon_clk;
    end
  end

  // Handshakes seen just before an edge
  bit           pre_xbar_take;
  bit           pre_link_take;
  bit           pre_fc_take;
  bit           pre_scan_en;
  bit           pre_reset;
  bit           pre_link_sop;
  bit           pre_link_eop;
  bit           pre_link_poison;
  logic [1:0]   pre_link_vc;
  logic [1:0]   pre_link_type;
  logic [31:0]  pre_link_head;

  function automatic void sample_transfers();
    pre_xbar_take = 0;
    if (xbar_valid && d_xbar_ready === 1'b1) begin
      if (!xbar_sop || xbar_type == 2'd3)
        pre_xbar_take = 1;
      else
        pre_xbar_take = d_xbar_accept[3 * xbar_vc + xbar_type] === 1'b1;
    end
    pre_link_take = d_link_valid === 1'b1 && link_ready;
    pre_link_sop = d_link_sop;
    pre_link_eop = d_link_eop;
    pre_link_poison = d_link_poison;
    pre_link_vc = d_link_vc;
    pre_link_type = d_link_type;
    pre_link_head = d_link_data[31:0];
    pre_fc_take = fc_valid && d_fc_ready === 1'b1;
    pre_scan_en = scan_en;
    pre_reset = !rst_n;
  endfunction

  // Input history, printed with the first mismatch
  typedef struct {
    longint cycle;
    bit [3:0] open;
    bit rst_n;
    bit xbar_valid;
    bit xbar_sop;
    bit xbar_eop;
    bit xbar_take;
    bit link_ready;
    bit link_valid;
    bit fc_valid;
    bit pm_sleep_req;
    bit pm_sleep_ack;
    bit parked;
  } history_t;

  history_t history [$];

  function automatic void history_push();
    history_t entry;
    entry.cycle = cycle;
    entry.open = {open_now[MEM], open_now[READ], open_now[SCHED], open_now[WRITE]};
    entry.rst_n = !pre_reset;
    entry.xbar_valid = xbar_valid;
    entry.xbar_sop = xbar_sop;
    entry.xbar_eop = xbar_eop;
    entry.xbar_take = pre_xbar_take;
    entry.link_ready = link_ready;
    entry.link_valid = d_link_valid;
    entry.fc_valid = fc_valid;
    entry.pm_sleep_req = pm_sleep_req;
    entry.pm_sleep_ack = d_pm_sleep_ack;
    entry.parked = design_copy.read_parked;
    history.push_back(entry);
    if (history.size() > HISTORY) void'(history.pop_front());
  endfunction

  function automatic void history_print();
    $display("  cycle     gates open (w s r m)  rst_n xbar v/sop/eop/taken  link_ready/valid  fc_valid  sleep req/ack  read parked");
    foreach (history[i])
      $display("  %8d  %b %b %b %b                %b     %b/%b/%b/%b                %b/%b               %b         %b/%b            %b",
               history[i].cycle, history[i].open[WRITE], history[i].open[SCHED], history[i].open[READ],
               history[i].open[MEM], history[i].rst_n, history[i].xbar_valid, history[i].xbar_sop,
               history[i].xbar_eop, history[i].xbar_take, history[i].link_ready, history[i].link_valid,
               history[i].fc_valid, history[i].pm_sleep_req, history[i].pm_sleep_ack, history[i].parked);
  endfunction

  // Output comparison
  // Every mismatching cycle is counted per port; the first one of each port is printed with the inputs before it.
  longint port_mismatches [string];
  int mismatch_ports = 0;
  bit show_history = 0;

  function automatic void differ(string port, logic [511:0] design_value, logic [511:0] reference_value);
    mismatch_ports++;
    if (!port_mismatches.exists(port)) begin
      port_mismatches[port] = 0;
      show_history = 1;
      $display("MISMATCH cycle %0d (%0.3f ns, %s) port %s: design %0h reference %0h, first on this port", cycle,
               $realtime, scenario, port, design_value, reference_value);
    end else if (mismatch_cycles < 10) begin
      $display("MISMATCH cycle %0d (%0.3f ns, %s) port %s: design %0h reference %0h", cycle, $realtime, scenario, port,
               design_value, reference_value);
    end
    port_mismatches[port]++;
  endfunction

  function automatic void compare_outputs();
    mismatch_ports = 0;
    show_history = 0;
    if (d_xbar_ready !== r_xbar_ready) differ("xbar_ready", d_xbar_ready, r_xbar_ready);
    if (d_xbar_accept !== r_xbar_accept) differ("xbar_accept", d_xbar_accept, r_xbar_accept);
    if (d_link_valid !== r_link_valid) differ("link_valid", d_link_valid, r_link_valid);
    if (d_link_sop !== r_link_sop) differ("link_sop", d_link_sop, r_link_sop);
    if (d_link_eop !== r_link_eop) differ("link_eop", d_link_eop, r_link_eop);
    if (d_link_vc !== r_link_vc) differ("link_vc", d_link_vc, r_link_vc);
    if (d_link_type !== r_link_type) differ("link_type", d_link_type, r_link_type);
    if (d_link_poison !== r_link_poison) differ("link_poison", d_link_poison, r_link_poison);
    if (d_link_data !== r_link_data) differ("link_data", d_link_data, r_link_data);
    if (d_fc_ready !== r_fc_ready) differ("fc_ready", d_fc_ready, r_fc_ready);
    if (d_err_ecc_corrected !== r_err_ecc_corrected)
      differ("err_ecc_corrected", d_err_ecc_corrected, r_err_ecc_corrected);
    if (d_err_ecc_uncorrectable !== r_err_ecc_uncorrectable)
      differ("err_ecc_uncorrectable", d_err_ecc_uncorrectable, r_err_ecc_uncorrectable);
    if (d_err_malformed !== r_err_malformed) differ("err_malformed", d_err_malformed, r_err_malformed);
    if (d_pm_sleep_ack !== r_pm_sleep_ack) differ("pm_sleep_ack", d_pm_sleep_ack, r_pm_sleep_ack);
    // After an always-on reset an idle design may raise pm_idle before the open copy. Its acknowledge synchronizer
    // stops with the write side's clock, so it does not count itself busy while the threshold is retaken
    // (Hazelwood-EGQ interface, Resets). Only that lead is allowed, and only until the open copy raises pm_idle.
    if (!aon_rst_n)
      idle_may_lead = 1;
    else if (idle_may_lead && r_pm_idle === 1'b1)
      idle_may_lead = 0;
    if (idle_may_lead && d_pm_idle === 1'b1 && r_pm_idle === 1'b0)
      idle_lead_cycles++;
    else if (d_pm_idle !== r_pm_idle)
      differ("pm_idle", d_pm_idle, r_pm_idle);
    if (d_scan_out !== r_scan_out) differ("scan_out", d_scan_out, r_scan_out);
    if (show_history) begin
      $display("  inputs and design gates over the last %0d cycles:", history.size());
      history_print();
    end
    if (mismatch_ports > 0) mismatch_cycles++;
  endfunction

  // Root gate states of the design copy
  // The reference copy's gates must be open at every edge, or it is no reference.
  function automatic void gates_sample();
    bit counting = compare_on && !pre_scan_en;
    open_now[WRITE] = design_copy.clk_write;
    open_now[SCHED] = design_copy.clk_sched;
    open_now[READ] = design_copy.clk_read;
    open_now[MEM] = design_copy.clk_mem;
    if ({reference_copy.clk_write, reference_copy.clk_sched, reference_copy.clk_read, reference_copy.clk_mem} !== 4'b1111)
      error("a root gate of the reference copy is closed, so it is not the always-open reference");
    for (int g = 0; g < GATES; g++) begin
      if (pre_scan_en && !open_now[g])
        error($sformatf("scan_en is high and the %s root gate is closed", gate_name[g]));
      if (pre_reset && compare_on && !open_now[g])
        error($sformatf("the core reset is asserted and the %s root gate is closed", gate_name[g]));
      if (!counting) continue;
      if (!open_now[g]) begin
        closed[g]++;
        closed_since[g] = 1;
        closed_run[g]++;
      end else begin
        if (was_closed[g]) reopened[g]++;
        opened_since[g] = 1;
        closed_run[g] = 0;
      end
      was_closed[g] = !open_now[g];
    end
  endfunction

  function automatic void count_pulses();
    if (d_err_malformed === 1'b1) malformed_pulses++;
    if (d_err_ecc_corrected === 1'b1) corrected_pulses++;
    if (d_err_ecc_uncorrectable === 1'b1) uncorrectable_pulses++;
  endfunction

  // Crossbar model
  typedef struct {
    logic [511:0] data;
    bit           sop;
    bit           eop;
    logic [1:0]   vc;
    logic [1:0]   kind;
    int           gap;
    longint       id;
  } line_t;

  line_t script [$];
  longint line_serial = 0;
  longint armed_id = -1;
  int wait_left = 0;
  bit offered = 0;
  bit held = 0;
  bit line_go = 0;
  int idle_left = 0;

  // Crossbar knobs
  bit xbar_auto = 0;
  int line_rate = 100;
  int tlp_gap_max = 4;
  int long_gap_pct = 0;
  int malformed_pct = 0;
  int config_pct = 0;
  int refuse_pct = 0;
  int switch_pct = 20;
  int payload_profile = 0;
  bit [3:0] vc_mask = 4'hF;
  bit [2:0] kind_mask = 3'b111;
  int junk_pct = 50;
  bit repair_wrr = 0;
  logic [63:0] wrr_shadow = {4{16'hE4E4}};

  function automatic void push_line(logic [511:0] data, bit sop, bit eop, int vc, int kind, int gap);
    line_t line;
    line.data = data;
    line.sop = sop;
    line.eop = eop;
    line.vc = 2'(vc);
    line.kind = 2'(kind);
    line.gap = gap;
    line.id = line_serial++;
    script.push_back(line);
  endfunction

  // Idle cycles before a payload line, at the current offer rate
  function automatic int draw_gap();
    int gap = 0;
    if (long_gap_pct > 0 && chance(long_gap_pct)) return range(20, 300);
    while (line_rate < 100 && !chance(line_rate) && gap < 400) gap++;
    return gap;
  endfunction

  function automatic int line_gap(int gap);
    return gap == RATE ? draw_gap() : gap;
  endfunction

  // Header line, kept off the configuration match
  function automatic logic [127:0] tlp_header(int kind, bit with_data, int length_field);
    logic [127:0] header = {rng_next(), rng_next()};
    bit four_dw = chance(50);
    logic [4:0] type_field = 5'(rng_next());
    header[7:0] = {1'b0, with_data, four_dw, type_field};
    header[17:16] = 2'(length_field >> 8);
    header[31:24] = 8'(length_field);
    header[10] = chance(30);
    header[21] = chance(30);
    header[39:32] = 8'd0;
    header[47:40] = 8'(below(4));
    if (!four_dw) header[127:96] = 32'd0;
    if (kind == 0 && header[7:0] == 8'h34 && header[63:56] == 8'h7E && {header[87:80], header[95:88]} == 16'h0000)
      header[63:56] = 8'h7F;
    return header;
  endfunction

  // Well-formed TLP of 0 to 512 payload bytes
  function automatic void add_tlp(int vc, int kind, int payload_bytes, int first_gap, int gap);
    bit with_data = payload_bytes > 0;
    int length_field = with_data ? payload_bytes / 4 : below(1024);
    int lines = (payload_bytes + 63) / 64;
    push_line({384'd0, tlp_header(kind, with_data, length_field)}, 1, lines == 0, vc, kind, first_gap);
    for (int k = 0; k < lines; k++)
      push_line(random_line(), 0, k == lines - 1, vc, kind, line_gap(gap));
  endfunction

  // Let the last TLP's payload lines from index k on wait for line_go
  function automatic void hold_lines_from(int k);
    int last_header = script.size() - 1;
    while (last_header > 0 && !script[last_header].sop) last_header--;
    for (int i = last_header + 1 + k; i < script.size(); i++) script[i].gap = HOLD;
  endfunction

  // Drop the rest of the TLP being sent, as a crossbar that cuts it short
  function automatic void cut_tlp();
    while (script.size() > 0 && !script[0].sop) void'(script.pop_front());
  endfunction

  function automatic logic [127:0] config_header(logic [7:0] address, logic [23:0] data);
    logic [127:0] header = {rng_next(), rng_next()};
    header[7:0] = 8'h34;
    header[63:56] = 8'h7E;
    header[87:80] = 8'h00;
    header[95:88] = 8'h00;
    header[103:96] = address;
    header[111:104] = data[23:16];
    header[119:112] = data[15:8];
    header[127:120] = data[7:0];
    return header;
  endfunction

  function automatic void add_config(int vc, logic [7:0] address, logic [23:0] data, int first_gap);
    push_line({384'd0, config_header(address, data)}, 1, 1, vc, 0, first_gap);
    configs_sent++;
    if (address < 4) wrr_shadow[16 * address +: 16] = data[15:0];
  endfunction

  function automatic bit wrr_complete(logic [63:0] table_value);
    bit [3:0] seen = 0;
    for (int s = 0; s < 32; s++) seen[table_value[2 * s +: 2]] = 1;
    return seen == 4'hF;
  endfunction

  // Random configuration write: WRR slots, idle threshold, ECC injection or an ignored address
  function automatic void add_random_config(int vc);
    int what = below(100);
    logic [23:0] data = 24'(rng_next());
    if (what < 45 || repair_wrr) begin
      int n = below(4);
      logic [63:0] table_value = wrr_shadow;
      for (int tries = 0; tries < 10; tries++) begin
        data[15:0] = 16'(rng_next());
        table_value[16 * n +: 16] = data[15:0];
        if (wrr_complete(table_value) || (!repair_wrr && chance(3))) break;
      end
      if (!wrr_complete(table_value) && (repair_wrr || !chance(3))) begin
        data[15:0] = 16'hE4E4;
        table_value[16 * n +: 16] = data[15:0];
      end
      repair_wrr = !wrr_complete(table_value);
      add_config(vc, 8'(n), data, 0);
    end else if (what < 70) begin
      data[15:0] = chance(70) ? 16'(range(0, 40)) : 16'(range(0, 3000));
      add_config(vc, 8'h04, data, 0);
    end else if (what < 95) begin
      data[6:0] = 7'(below(72));
      data[13:7] = 7'(below(72));
      data[15] = chance(30);
      data[18:16] = data[15] ? 3'(below(3)) : 3'(below(8));
      data[23] = chance(85);
      add_config(vc, 8'h05, data, 0);
    end else begin
      add_config(vc, 8'(range(6, 255)), data, 0);
    end
  endfunction

  // Malformed or mis-framed TLP of one of seven kinds
  function automatic void add_malformed(int vc, int kind, int variant);
    int lines;
    int cut;
    malformed_sent++;
    case (variant)
      0: begin
        // type 3, dropped whole
        lines = below(5);
        push_line({384'd0, tlp_header(3, chance(50), below(1024))}, 1, lines == 0, vc, 3, 0);
        for (int k = 0; k < lines; k++) push_line(random_line(), 0, k == lines - 1, vc, 3, line_gap(RATE));
      end
      1: begin
        // length over 128 DW or 0, dropped whole
        logic [127:0] header = tlp_header(kind, 1, chance(20) ? 0 : range(129, 1023));
        lines = below(6);
        push_line({384'd0, header}, 1, lines == 0, vc, kind, 0);
        for (int k = 0; k < lines; k++) push_line(random_line(), 0, k == lines - 1, vc, kind, line_gap(RATE));
      end
      2: begin
        // early end, on the header or a payload line
        lines = range(1, 8);
        cut = below(lines);
        push_line({384'd0, tlp_header(kind, 1, range(16 * (lines - 1) + 1, 16 * lines))}, 1, cut == 0, vc, kind, 0);
        for (int k = 1; k <= cut; k++) push_line(random_line(), 0, k == cut, vc, kind, line_gap(RATE));
      end
      3: begin
        // late end, with or without payload
        lines = below(5);
        push_line({384'd0, tlp_header(kind, lines > 0, lines > 0 ? range(16 * (lines - 1) + 1, 16 * lines) : below(1024))},
                  1, 0, vc, kind, 0);
        cut = range(1, 3);
        for (int k = 0; k < lines + cut; k++)
          push_line(random_line(), 0, k == lines + cut - 1, vc, kind, line_gap(RATE));
      end
      4: begin
        // cut short by the next header
        lines = range(2, 8);
        cut = below(lines);
        push_line({384'd0, tlp_header(kind, 1, range(16 * (lines - 1) + 1, 16 * lines))}, 1, 0, vc, kind, 0);
        for (int k = 0; k < cut; k++) push_line(random_line(), 0, 0, vc, kind, line_gap(RATE));
      end
      5: begin
        // stray payload line
        push_line(random_line(), 0, chance(50), vc, kind, 0);
      end
      default: begin
        // configuration message without eop on its header
        lines = range(1, 2);
        push_line({384'd0, config_header(8'(range(6, 255)), 24'(rng_next()))}, 1, 0, vc, 0, 0);
        for (int k = 0; k < lines; k++) push_line(random_line(), 0, k == lines - 1, vc, 0, line_gap(RATE));
      end
    endcase
  endfunction

  // Choose a queue to offer, usually one whose xbar_accept bit is high
  function automatic int choose_queue(bit posted_only);
    int accepted [$];
    int allowed [$];
    for (int q = 0; q < 12; q++) begin
      if (!vc_mask[q / 3] || !kind_mask[q % 3] || (posted_only && q % 3 != 0)) continue;
      allowed.push_back(q);
      if (d_xbar_accept[q] === 1'b1) accepted.push_back(q);
    end
    if (accepted.size() > 0 && !chance(refuse_pct)) return accepted[below(accepted.size())];
    // A header that waits for its bit holds the port awake, so none is started while sleep is requested
    if (pm_sleep_req || allowed.size() == 0 || !chance(refuse_pct))
      return accepted.size() > 0 ? accepted[below(accepted.size())] : -1;
    return allowed[below(allowed.size())];
  endfunction

  function automatic int draw_payload();
    case (payload_profile)
      0: return chance(25) ? 0 : 4 * range(1, 128);
      1: return chance(40) ? 0 : 4 * range(1, 16);
      2: return chance(10) ? 0 : 4 * range(64, 128);
      3: return 64 * range(0, 8);
      default: return 0;
    endcase
  endfunction

  // Generate the next random TLP into the empty script
  function automatic void generate_random();
    int q;
    int variant;
    if (malformed_pct > 0 && chance(malformed_pct)) begin
      variant = below(7);
      if (variant == 0 || variant == 5) begin
        add_malformed(below(4), below(3), variant);
        return;
      end
      q = choose_queue(variant == 6);
      if (q >= 0) add_malformed(q / 3, q % 3, variant);
      return;
    end
    if (repair_wrr || (config_pct > 0 && chance(config_pct))) begin
      q = choose_queue(1);
      if (q >= 0) add_random_config(q / 3);
      return;
    end
    q = choose_queue(0);
    if (q >= 0) add_tlp(q / 3, q % 3, draw_payload(), 0, RATE);
  endfunction

  function automatic void xbar_junk();
    xbar_valid = 1'b0;
    if (chance(junk_pct)) begin
      xbar_sop = chance(50);
      xbar_eop = chance(50);
      xbar_vc = 2'(below(4));
      xbar_type = 2'(below(4));
      xbar_data = random_line();
    end
  endfunction

  // Drive the crossbar for the next edge
  function automatic void xbar_drive();
    offered = 0;
    if (rst_n !== 1'b1) begin
      // The crossbar drops a TLP that the reset cut
      script.delete();
      held = 0;
      line_go = 0;
      armed_id = -1;
      wrr_shadow = {4{16'hE4E4}};
      repair_wrr = 0;
      xbar_junk();
      return;
    end
    if (script.size() == 0 && xbar_auto) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        generate_random();
        idle_left = tlp_gap_max > 0 ? below(tlp_gap_max + 1) : 0;
      end
    end
    if (script.size() == 0) begin
      xbar_junk();
      return;
    end

    // Offer another queue's TLP in place of a header that waits
    if (held && xbar_auto && script[0].sop && script[0].kind != 2'd3
        && d_xbar_accept[3 * script[0].vc + script[0].kind] !== 1'b1 && chance(switch_pct)) begin
      int q = -1;
      for (int tries = 0; tries < 4 && q < 0; tries++) begin
        q = below(12);
        if (d_xbar_accept[q] !== 1'b1) q = -1;
      end
      if (q >= 0) begin
        script.delete();
        add_tlp(q / 3, q % 3, draw_payload(), 0, RATE);
      end
    end

    if (script[0].id != armed_id) begin
      armed_id = script[0].id;
      wait_left = script[0].gap;
    end
    if (!held) begin
      if (wait_left == HOLD) begin
        if (!line_go) begin
          xbar_junk();
          return;
        end
        line_go = 0;
        wait_left = 0;
      end
      if (wait_left > 0) begin
        wait_left--;
        xbar_junk();
        return;
      end
    end
    xbar_valid = 1'b1;
    xbar_sop = script[0].sop;
    xbar_eop = script[0].eop;
    xbar_vc = script[0].vc;
    xbar_type = script[0].kind;
    xbar_data = script[0].data;
    offered = 1;
  endfunction

  function automatic void xbar_advance();
    line_t line;
    if (!offered || script.size() == 0) return;
    if (pre_xbar_take) begin
      line = script.pop_front();
      held = 0;
      lines_in++;
      if (line.sop) tlps_in++;
    end else if (script[0].sop) begin
      held = 1;
      held_cycles++;
    end
  endfunction

  // Link layer model
  int link_pct = 100;
  int link_low_rate = 0;
  int link_low_max = 100;
  int link_low_left = 0;
  int link_force = -1;

  function automatic void link_drive();
    if (link_force >= 0) begin
      link_ready = link_force[0];
      return;
    end
    if (link_low_left > 0) begin
      link_low_left--;
      link_ready = 1'b0;
      return;
    end
    if (link_low_rate > 0 && chance_in(link_low_rate, 100000)) begin
      link_low_left = range(10, link_low_max);
      link_ready = 1'b0;
      return;
    end
    link_ready = chance(link_pct);
  endfunction

  // Credits the link partner has received, per queue, and the TLP on the link
  int rx_hdr [12];
  int rx_data [12];
  int out_need = 0;

  function automatic void link_advance();
    int q;
    int payload;
    if (!pre_link_take) return;
    if (pre_link_sop) begin
      payload = pre_link_head[6] ? 4 * {pre_link_head[17:16], pre_link_head[31:24]} : 0;
      if (pre_link_head[6] && {pre_link_head[17:16], pre_link_head[31:24]} == 10'd0) payload = 4096;
      out_need = (payload + 15) / 16;
    end
    if (pre_link_eop) begin
      tlps_out++;
      vc_out[pre_link_vc]++;
      q = 3 * pre_link_vc + pre_link_type;
      if (pre_link_poison) begin
        poisoned_out++;
      end else if (q < 12) begin
        rx_hdr[q] = (rx_hdr[q] + 1) % 256;
        rx_data[q] = (rx_data[q] + out_need) % 4096;
      end
    end
  endfunction

  // Flow-control updates
  typedef struct packed {
    logic [1:0]  vc;
    logic [1:0]  kind;
    logic [7:0]  hdr;
    logic [11:0] data;
  } update_t;

  update_t fc_queue [$];
  bit fc_offered = 0;
  bit fc_auto = 0;
  bit fc_init_auto = 1;
  bit fc_need_init = 1;
  int fc_rate = 20;
  int fc_offer_pct = 70;
  int infinite_pct = 20;
  int window_hdr [12];
  int window_data [12];
  bit fc_sched_open_at_take = 0;

  function automatic update_t make_update(int vc, int kind, int hdr, int data);
    update_t update;
    update.vc = 2'(vc);
    update.kind = 2'(kind);
    update.hdr = 8'(hdr);
    update.data = 12'(data);
    return update;
  endfunction

  function automatic void send_update(int q, int hdr, int data);
    fc_queue.push_back(make_update(q / 3, q % 3, hdr, data));
  endfunction

  function automatic void set_windows(int profile);
    for (int q = 0; q < 12; q++) begin
      int kind = profile == 3 ? pick('{0, 0, 0, 1, 2}) : profile;
      case (kind)
        0: begin
          window_hdr[q] = range(16, 127);
          window_data[q] = range(200, 2047);
        end
        1: begin
          window_hdr[q] = range(1, 3);
          window_data[q] = range(1, 40);
        end
        default: begin
          window_hdr[q] = 0;
          window_data[q] = 0;
        end
      endcase
    end
  endfunction

  // First updates after a reset, in random order, a zero field is infinite
  function automatic void initial_updates();
    int order [$];
    for (int q = 0; q < 12; q++) order.push_back(q);
    order.shuffle();
    foreach (order[i]) begin
      int q = order[i];
      int hdr = chance(infinite_pct) ? 0 : (window_hdr[q] > 0 ? window_hdr[q] : 1);
      int data = chance(infinite_pct) ? 0 : (window_data[q] > 0 ? window_data[q] : 1);
      send_update(q, hdr, data);
    end
  endfunction

  function automatic void fc_junk();
    fc_valid = 1'b0;
    if (chance(junk_pct)) begin
      fc_vc = 2'(below(4));
      fc_type = 2'(below(4));
      fc_hdr = 8'(rng_next());
      fc_data = 12'(rng_next());
    end
  endfunction

  function automatic void fc_drive();
    if (rst_n !== 1'b1) begin
      // A core reset restarts flow-control initialization on the link side
      fc_queue.delete();
      fc_offered = 0;
      fc_need_init = 1;
      for (int q = 0; q < 12; q++) begin
        rx_hdr[q] = 0;
        rx_data[q] = 0;
      end
      fc_junk();
      return;
    end
    if (fc_need_init && d_fc_ready === 1'b1) begin
      fc_need_init = 0;
      if (fc_init_auto) initial_updates();
    end
    if (fc_auto && !fc_need_init && fc_queue.size() < 3 && chance_in(fc_rate, 1000)) begin
      int q = below(12);
      if (chance(3))
        fc_queue.push_back(make_update(below(4), 3, below(256), below(4096)));
      else
        send_update(q, rx_hdr[q] + window_hdr[q], rx_data[q] + window_data[q]);
    end
    if (fc_queue.size() > 0 && (fc_offered || chance(fc_offer_pct))) begin
      fc_valid = 1'b1;
      {fc_vc, fc_type, fc_hdr, fc_data} = fc_queue[0];
      fc_offered = 1;
    end else begin
      fc_junk();
    end
  endfunction

  function automatic void fc_advance();
    if (fc_offered && pre_fc_take) begin
      void'(fc_queue.pop_front());
      fc_offered = 0;
      fc_taken++;
      fc_sched_open_at_take = open_now[SCHED];
    end
  endfunction

  // Per-edge work: compare and count after the edge, then drive for the next one
  always @(posedge clk) begin
    #0.1;
    cycle++;
    gates_sample();
    history_push();
    if (compare_on) begin
      compared++;
      compare_outputs();
    end
    count_pulses();
    if (cycle == cycle_limit && !finished) begin
      error($sformatf("the run did not end within %0d cycles", cycle_limit));
      finish_run();
    end
    xbar_advance();
    link_advance();
    fc_advance();
    #0.15;
    xbar_drive();
    link_drive();
    fc_drive();
  end

  // The always-on outputs are compared at aon_clk edges too, which run while clk is stopped
  always @(posedge aon_clk) begin
    #0.1;
    if (compare_on && !clk_run) compare_outputs();
  end

  // Scenario helpers
  task automatic tick();
    @(posedge clk);
    #0.2;
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  function automatic bit gates_closed(int mask);
    for (int g = 0; g < GATES; g++)
      if (mask[g] && open_now[g]) return 0;
    return 1;
  endfunction

  function automatic string gate_list(int mask);
    string names = "";
    for (int g = 0; g < GATES; g++)
      if (mask[g]) names = {names, names == "" ? "" : ", ", gate_name[g]};
    return names;
  endfunction

  // Forget which gates closed and opened so far
  function automatic void mark();
    for (int g = 0; g < GATES; g++) begin
      closed_since[g] = 0;
      opened_since[g] = 0;
    end
  endfunction

  // Wait until every gate of the mask has been closed for a number of edges
  task automatic wait_closed(int mask, int edges, int limit, string what);
    int waited = 0;
    forever begin
      bit done = 1;
      for (int g = 0; g < GATES; g++)
        if (mask[g] && closed_run[g] < edges) done = 0;
      if (done) return;
      if (waited++ >= limit) begin
        error($sformatf("%s: root gates %s not closed for %0d edges within %0d cycles", what, gate_list(mask), edges,
                        limit));
        return;
      end
      tick();
    end
  endtask

  task automatic expect_opened(int mask, int limit, string what);
    int waited = 0;
    forever begin
      bit done = 1;
      for (int g = 0; g < GATES; g++)
        if (mask[g] && !opened_since[g]) done = 0;
      if (done) return;
      if (waited++ >= limit) begin
        for (int g = 0; g < GATES; g++)
          if (mask[g] && !opened_since[g])
            error($sformatf("%s: the %s root gate did not open within %0d cycles", what, gate_name[g], limit));
        return;
      end
      tick();
    end
  endtask

  function automatic void expect_closed_since(int mask, string what);
    for (int g = 0; g < GATES; g++)
      if (mask[g] && !closed_since[g]) error($sformatf("%s: the %s root gate never closed", what, gate_name[g]));
  endfunction

  task automatic wait_until_parked(bit level, int limit, string what);
    int waited = 0;
    while (design_copy.read_parked !== level) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: read_parked not %0d within %0d cycles", what, level, limit));
        return;
      end
      tick();
    end
  endtask

  // Release one held line and wait for its transfer
  task automatic release_line(int limit, string what);
    longint lines_before = lines_in;
    int waited = 0;
    line_go = 1;
    while (lines_in == lines_before) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: a released line did not transfer within %0d cycles", what, limit));
        line_go = 0;
        return;
      end
      tick();
    end
  endtask

  // Wait until the crossbar script is sent and the port has drained
  task automatic drain(int limit, string what);
    int waited = 0;
    while (script.size() > 0 || d_link_valid === 1'b1 || !gates_closed(ALL_GATES) || fc_queue.size() > 0) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: not drained within %0d cycles (%0d lines unsent, link_valid %b, gates closed %b%b%b%b)",
                        what, limit, script.size(), d_link_valid, !open_now[WRITE], !open_now[SCHED],
                        !open_now[READ], !open_now[MEM]));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_tlps_out(longint count, int limit, string what);
    int waited = 0;
    while (tlps_out < count) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: %0d TLPs out, %0d expected, within %0d cycles", what, tlps_out, count, limit));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_fc_ready(int limit, string what);
    int waited = 0;
    while (d_fc_ready !== 1'b1) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: fc_ready not high within %0d cycles", what, limit));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_link_valid(int limit, string what);
    int waited = 0;
    while (d_link_valid !== 1'b1) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: link_valid not high within %0d cycles", what, limit));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_fc_sent(int limit, string what);
    int waited = 0;
    while (fc_queue.size() > 0) begin
      if (waited++ >= limit) begin
        error($sformatf("%s: credit updates not taken within %0d cycles", what, limit));
        return;
      end
      tick();
    end
  endtask

  // Core reset, asserted and released inside a clk cycle
  task automatic core_reset(int hold);
    @(posedge clk);
    #(0.3 + 0.01 * below(20));
    rst_n = 1'b0;
    core_resets++;
    note($sformatf("core reset for %0d cycles", hold));
    repeat (hold) @(posedge clk);
    #(0.3 + 0.01 * below(20));
    rst_n = 1'b1;
  endtask

  // Always-on reset, asserted and released between aon_clk edges
  task automatic aon_reset(int hold);
    @(posedge aon_clk);
    #(0.7 + 0.01 * below(300));
    aon_rst_n = 1'b0;
    aon_resets++;
    note($sformatf("always-on reset for %0d aon_clk cycles", hold));
    repeat (hold) @(posedge aon_clk);
    #(0.7 + 0.01 * below(300));
    aon_rst_n = 1'b1;
  endtask

  // Power manager
  bit pm_auto = 0;
  bit pm_busy = 0;
  bit pm_block = 0;
  int sleep_rate = 0;
  int aon_reset_rate = 0;
  int stop_pct = 30;
  bit aon_resets_on = 1;

  task automatic pm_raise();
    @(posedge aon_clk);
    #1.0;
    pm_sleep_req = 1'b1;
  endtask

  task automatic pm_lower();
    @(posedge aon_clk);
    #1.0;
    pm_sleep_req = 1'b0;
  endtask

  task automatic wait_ack(bit level, int limit, output bit reached);
    int waited = 0;
    reached = 0;
    while (waited < limit) begin
      if (d_pm_sleep_ack === level) begin
        reached = 1;
        if (level) sleep_acks++;
        return;
      end
      @(posedge aon_clk);
      #0.2;
      waited++;
    end
  endtask

  // Four-phase sleep handshake, with a give-up time in aon_clk cycles and an optional clock stop
  task automatic sleep_handshake(int give_up, int stop_ns, int hold, bit reset_asleep);
    bit acked;
    bit fell;
    pm_busy = 1;
    pm_raise();
    wait_ack(1'b1, give_up, acked);
    if (acked) begin
      if (reset_asleep) begin
        aon_reset(range(1, 3));
      end else if (stop_ns > 0) begin
        clk_run = 0;
        clock_stops++;
        #(stop_ns);
        clk_run = 1;
      end
      repeat (hold) @(posedge aon_clk);
    end else begin
      sleep_give_ups++;
    end
    pm_lower();
    wait_ack(1'b0, 2000, fell);
    if (!fell) error("pm_sleep_ack still high 2000 aon_clk cycles after pm_sleep_req fell");
    pm_busy = 0;
  endtask

  initial begin : power_manager
    wait (started);
    forever begin
      @(posedge aon_clk);
      if (!pm_auto || pm_block) continue;
      if (chance_in(sleep_rate, 10000)) begin
        sleep_handshake(chance(20) ? range(1, 60) : range(200, 3000), chance(stop_pct) ? 10 * range(5, 100) : 0,
                        range(0, 40), aon_resets_on && chance(5));
      end else if (aon_resets_on && chance_in(aon_reset_rate, 100000)) begin
        aon_reset(range(1, 4));
      end
    end
  end

  // Scan shift pulse; outputs are not compared through it, and both copies are reset after it
  task automatic scan_pulse(int length, bit with_aon_reset);
    pm_block = 1;
    wait (!pm_busy);
    @(posedge clk);
    #0.3;
    compare_on = 0;
    scan_en = 1'b1;
    scan_pulses++;
    repeat (length) @(posedge clk);
    #0.3;
    scan_en = 1'b0;
    rst_n = 1'b0;
    core_resets++;
    if (with_aon_reset) begin
      aon_rst_n = 1'b0;
      aon_resets++;
    end
    @(posedge clk);
    #0.2;
    compare_on = 1;
    repeat (2) @(posedge aon_clk);
    #0.7;
    aon_rst_n = 1'b1;
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    pm_block = 0;
  endtask

  // Random run
  int core_reset_rate = 0;
  int scan_rate = 0;

  function automatic void new_phase();
    line_rate = pick('{5, 10, 25, 50, 75, 90, 100, 100, 100, 100});
    tlp_gap_max = pick('{0, 0, 0, 0, 2, 10, 50, 400, 3000});
    long_gap_pct = pick('{0, 0, 1, 3});
    malformed_pct = pick('{0, 1, 3, 8});
    config_pct = pick('{0, 1, 3});
    refuse_pct = pick('{0, 5, 20});
    switch_pct = range(5, 50);
    payload_profile = below(5);
    case (below(5))
      0: vc_mask = 4'(1 << below(4));
      1: vc_mask = 4'(1 << below(4)) | 4'(1 << below(4));
      default: vc_mask = 4'hF;
    endcase
    kind_mask = chance(70) ? 3'b111 : 3'(range(1, 7));
    link_pct = pick('{100, 100, 100, 95, 70, 40, 10});
    link_low_rate = pick('{0, 10, 50, 200});
    link_low_max = pick('{100, 1000, 3000});
    fc_rate = pick('{2, 10, 50, 200});
    fc_offer_pct = pick('{100, 70, 20});
    set_windows(pick('{0, 0, 0, 3, 3, 1}));
    infinite_pct = pick('{0, 30, 80});
    junk_pct = pick('{0, 50, 100});
    if (!wrr_complete(wrr_shadow)) repair_wrr = 1;
    note($sformatf("phase: line rate %0d%%, TLP gap to %0d, long gaps %0d%%, malformed %0d%%, configuration %0d%%, refused offers %0d%%, payload profile %0d, VCs %b, types %b, link_ready %0d%% with stalls %0d per 100k to %0d cycles, updates %0d per 1000, infinite %0d%%",
                   line_rate, tlp_gap_max, long_gap_pct, malformed_pct, config_pct, refuse_pct, payload_profile, vc_mask,
                   kind_mask, link_pct, link_low_rate, link_low_max, fc_rate, infinite_pct));
  endfunction

  task automatic random_run();
    longint next_progress = progress_every;
    xbar_auto = 1;
    fc_auto = 1;
    fc_init_auto = 1;
    pm_auto = 1;
    core_reset_rate = pick('{1, 3, 10});
    scan_rate = pick('{1, 5, 20});
    sleep_rate = pick('{5, 20, 60});
    aon_reset_rate = pick('{10, 50, 200});
    stop_pct = pick('{0, 30, 60});
    note($sformatf("random: core resets %0d, scan pulses %0d per 100k cycles; sleep requests %0d per 10k, aon resets %0d per 100k aon_clk cycles%s",
                   core_reset_rate, scan_rate, sleep_rate, aon_reset_rate, aon_resets_on ? "" : ", aon resets off"));
    while (cycle < run_cycles && !finished) begin
      int length = range(2000, 20000);
      new_phase();
      while (length > 0 && cycle < run_cycles && !finished) begin
        length--;
        tick();
        if (chance_in(core_reset_rate, 100000) && clk_run) core_reset(range(1, 6));
        if (chance_in(scan_rate, 100000)) scan_pulse(range(1, 20), aon_resets_on);
        if (cycle >= next_progress) begin
          next_progress += progress_every;
          progress();
        end
      end
    end
    // Let the last handshake finish
    pm_auto = 0;
    wait (!pm_busy);
  endtask

  function automatic void progress();
    note($sformatf("%0d TLPs in, %0d out, %0d mismatching cycles; closed write %0.1f%% sched %0.1f%% read %0.1f%% mem %0.1f%%",
                   tlps_in, tlps_out, mismatch_cycles, percent(closed[WRITE]), percent(closed[SCHED]),
                   percent(closed[READ]), percent(closed[MEM])));
  endfunction

  function automatic real percent(longint count);
    return compared > 0 ? 100.0 * count / compared : 0.0;
  endfunction

  // Directed scenarios
  // Each one starts from an idle, awake port with infinite credits, link_ready high and nothing random.
  task automatic directed_defaults();
    xbar_auto = 0;
    fc_auto = 0;
    fc_init_auto = 1;
    pm_auto = 0;
    infinite_pct = 100;
    set_windows(0);
    link_force = 1;
    line_rate = 100;
    long_gap_pct = 0;
    junk_pct = 50;
  endtask

  // The slot parks on a missing line, and the line arrives 0 to 20 cycles later
  task automatic scenario_parked_next_line();
    int offsets [$] = '{0, 0, 0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 0, 1};
    int closed_arrivals = 0;
    int open_arrivals = 0;
    directed_defaults();
    wait_closed(ALL_GATES, 4, 3000, "idle before the first TLP");
    mark();
    foreach (offsets[i]) begin
      string what = $sformatf("TLP %0d, line %0d cycles after the slot parked", i, offsets[i]);
      if (i >= 12) link_force = -1;
      add_tlp(i % 4, i % 3, 512 - 4 * i, 0, HOLD);
      for (int k = 0; k < 8; k++) begin
        wait_until_parked(1'b1, 300, what);
        ticks(offsets[i]);
        if (open_now[READ]) open_arrivals++;
        else closed_arrivals++;
        release_line(50, what);
        if (k < 7) wait_until_parked(1'b0, 300, what);
      end
    end

    // Fixed gaps of 0 to 12 cycles between lines, so every phase against the park is met
    for (int gap = 0; gap <= 12; gap++) add_tlp(gap % 4, (gap + 1) % 3, 448 + 4 * gap, gap, gap);
    drain(20000, "parked_next_line");
    note($sformatf("lines arriving at a parked slot: %0d with the read gate closed, %0d with it open", closed_arrivals,
                   open_arrivals));
    if (closed_arrivals == 0) error("no line arrived while the parked slot's read gate was closed");
    expect_closed_since(1 << READ | 1 << MEM, "parked_next_line");
    expect_opened(ALL_GATES, 10, "parked_next_line");
  endtask

  // Back-to-back TLPs from idle, on the given VCs in turn
  task automatic back_to_back(int vcs [$], string what);
    int sizes [$] = '{0, 4, 60, 64, 68, 128, 252, 256, 500, 512, 16, 0};
    directed_defaults();
    for (int round = 0; round < 4; round++) begin
      string label = $sformatf("%s round %0d", what, round);
      wait_closed(ALL_GATES, 4, 3000, {label, ", idle before the burst"});
      mark();
      link_force = round == 2 ? -1 : 1;
      link_pct = 50;
      foreach (sizes[n]) add_tlp(vcs[n % vcs.size()], round == 1 ? 0 : n % 3, sizes[(n + round) % sizes.size()], 0, 0);
      expect_opened(ALL_GATES, 200, label);
      drain(20000, label);
    end
    link_force = 1;
  endtask

  task automatic scenario_back_to_back_one_vc();
    back_to_back('{0}, "one VC");
    back_to_back('{3}, "one VC");
  endtask

  task automatic scenario_back_to_back_two_vcs();
    back_to_back('{1, 2}, "two VCs");
    back_to_back('{0, 3}, "two VCs");
  endtask

  // Present one update with the scheduler's gate closed and check that the gate reopens
  task automatic update_while_closed(int vc, int kind, int hdr, int data, string what);
    wait_closed(1 << SCHED, 3, 2000, what);
    mark();
    fc_queue.push_back(make_update(vc, kind, hdr, data));
    wait_fc_sent(20, what);
    if (fc_sched_open_at_take) error($sformatf("%s: the update was taken with the sched root gate open", what));
    expect_opened(1 << SCHED, 5, what);
  endtask

  task automatic scenario_credit_while_sched_closed();
    longint out;
    directed_defaults();
    fc_init_auto = 0;
    core_reset(3);
    wait_fc_ready(20, "after the reset");

    // Queue 0 gets 2 header credits and queue 3 four data credits, every other field is infinite
    for (int q = 0; q < 12; q++) send_update(q, q == 0 ? 2 : 0, q == 3 ? 4 : 0);
    wait_fc_sent(100, "first updates");
    for (int n = 0; n < 4; n++) add_tlp(0, 0, 64, 0, 0);
    for (int n = 0; n < 3; n++) add_tlp(1, 0, 64, 0, 0);
    wait_tlps_out(3, 2000, "TLPs within the first credits");
    out = tlps_out;

    // Header credit for a waiting TLP
    update_while_closed(0, 0, 3, 0, "header credit for a waiting TLP");
    wait_tlps_out(out + 1, 200, "TLP after its header credit");
    out = tlps_out;

    // Update of a queue with nothing waiting, of an infinite field, and of type 3
    update_while_closed(1, 1, 9, 100, "update of an idle queue");
    update_while_closed(2, 2, 0, 0, "update of infinite fields");
    update_while_closed(3, 3, 5, 5, "update of type 3");
    ticks(20);
    if (tlps_out != out) error("a TLP left without credits");

    // Two updates of one queue in consecutive cycles, the later one standing
    wait_closed(1 << SCHED, 3, 2000, "two updates");
    fc_offer_pct = 100;
    send_update(0, 3, 0);
    send_update(0, 4, 0);
    wait_fc_sent(20, "two updates");
    wait_tlps_out(out + 1, 200, "TLP after two updates");
    out = tlps_out;

    // Data credits for a waiting TLP, in two steps
    update_while_closed(1, 0, 0, 8, "data credit for a waiting TLP");
    wait_tlps_out(out + 1, 200, "TLP after its data credit");
    update_while_closed(1, 0, 0, 12, "data credit for the last TLP");
    wait_tlps_out(out + 2, 200, "last TLP after its data credit");

    // Refund of a poisoned TLP while the gate is closed, the TLP held on the link
    link_force = 0;
    add_tlp(2, 0, 128, 0, 0);
    script[script.size() - 2].eop = 1;
    void'(script.pop_back());
    wait_link_valid(200, "poisoned TLP");
    wait_closed(1 << SCHED, 3, 2000, "refund");
    mark();
    link_force = 1;
    wait_tlps_out(out + 3, 50, "poisoned TLP");
    expect_opened(1 << SCHED, 10, "refund of a poisoned TLP");
    drain(5000, "credit_while_sched_closed");
  endtask

  // Sleep requested while a TLP is partly received
  task automatic scenario_sleep_mid_tlp();
    bit acked;
    directed_defaults();
    for (int round = 0; round < 4; round++) begin
      string label = $sformatf("sleep round %0d", round);
      wait_closed(ALL_GATES, 4, 3000, {label, ", idle"});
      add_tlp(round % 4, round % 3, 512, 0, 0);
      hold_lines_from(2);
      while (script.size() > 0 && !(script[0].gap == HOLD && wait_left == HOLD)) tick();
      if (round == 3) link_force = 0;
      wait_closed(round == 3 ? (1 << WRITE) : ALL_GATES, 3, 500, {label, ", TLP waiting for its line"});
      mark();
      pm_raise();
      repeat (20) @(posedge aon_clk);
      if (d_pm_sleep_ack === 1'b1) error({label, ": pm_sleep_ack rose with a TLP partly received"});
      if (round == 1) begin
        // Give up before the acknowledge, then finish the TLP
        pm_lower();
        wait_ack(1'b0, 100, acked);
        while (script.size() > 0) release_line(50, label);
        drain(5000, label);
        continue;
      end
      for (int k = 2; k < 8; k++) begin
        ticks(k);
        release_line(50, label);
      end
      if (round == 3) begin
        repeat (30) @(posedge aon_clk);
        if (d_pm_sleep_ack === 1'b1) error({label, ": pm_sleep_ack rose with a TLP on the link"});
        link_force = 1;
      end
      wait_ack(1'b1, 500, acked);
      if (!acked) error({label, ": no pm_sleep_ack after the TLP finished"});
      wait_closed(ALL_GATES, 8, 200, {label, ", asleep"});
      expect_opened(ALL_GATES, 0, {label, ", before the acknowledge"});
      if (round == 2) begin
        clk_run = 0;
        clock_stops++;
        #400;
        clk_run = 1;
      end
      pm_lower();
      wait_ack(1'b0, 100, acked);
      if (!acked) error({label, ": pm_sleep_ack did not fall on wake"});
      mark();
      for (int n = 0; n < 6; n++) add_tlp(n % 4, n % 3, 64 * n, 0, 1);
      expect_opened(ALL_GATES, 300, {label, ", traffic after wake"});
      drain(5000, label);
    end
  endtask

  // Core reset with every root gate closed: idle, a TLP partly received, asleep
  task automatic scenario_core_reset_all_closed();
    bit acked;
    directed_defaults();
    for (int round = 0; round < 6; round++) begin
      string label = $sformatf("core reset round %0d", round);
      if (round == 2 || round == 3) begin
        add_tlp(round, 1, 320, 0, 0);
        hold_lines_from(1);
      end
      if (round == 4) begin
        pm_raise();
        wait_ack(1'b1, 500, acked);
        if (!acked) error({label, ": no pm_sleep_ack"});
      end
      wait_closed(ALL_GATES, 4, 3000, {label, ", all gates closed"});
      mark();
      core_reset(round == 5 ? 1 : range(1, 5));
      expect_opened(ALL_GATES, 5, {label, ", in reset"});
      if (round == 4) begin
        pm_lower();
        wait_ack(1'b0, 200, acked);
      end
      wait_closed(ALL_GATES, 4, 3000, {label, ", after reset"});
      mark();
      for (int n = 0; n < 8; n++) add_tlp(n % 4, n % 3, 32 * n, 0, n % 3);
      expect_opened(ALL_GATES, 300, {label, ", traffic after reset"});
      drain(5000, label);
    end
  endtask

  // Always-on reset with every root gate closed: idle, asleep, after a threshold write
  task automatic scenario_aon_reset_all_closed();
    bit acked;
    directed_defaults();
    for (int round = 0; round < 4; round++) begin
      string label = $sformatf("aon reset round %0d", round);
      if (round == 2) begin
        add_config(0, 8'h04, 24'd3, 0);
        ticks(3);
      end
      if (round == 1) begin
        pm_raise();
        wait_ack(1'b1, 500, acked);
        if (!acked) error({label, ": no pm_sleep_ack"});
      end
      wait_closed(round == 2 ? (1 << SCHED | 1 << READ | 1 << MEM) : ALL_GATES, 4, 3000, {label, ", all gates closed"});
      mark();
      aon_reset(round == 3 ? 1 : range(1, 4));
      if (round == 1) begin
        // The core sees no request and reopens
        expect_opened(ALL_GATES, 100, {label, ", core reopening"});
        pm_lower();
      end
      repeat (30) @(posedge aon_clk);
      mark();
      for (int n = 0; n < 8; n++) add_tlp(n % 4, n % 3, 48 * n, 0, 2);
      expect_opened(ALL_GATES, 300, {label, ", traffic after reset"});
      drain(5000, label);
      if (round == 3) begin
        pm_raise();
        wait_ack(1'b1, 500, acked);
        if (!acked) error({label, ": no pm_sleep_ack after the always-on reset"});
        pm_lower();
        wait_ack(1'b0, 200, acked);
      end
    end
  endtask

  // Configuration writes from idle, each followed by traffic that uses it
  task automatic scenario_config_from_idle();
    directed_defaults();
    wait_closed(ALL_GATES, 4, 3000, "idle");
    mark();
    add_config(0, 8'h04, 24'd2, 0);
    expect_opened(1 << WRITE, 20, "threshold write");
    wait_closed(ALL_GATES, 4, 3000, "after the threshold write");
    add_config(1, 8'h00, 24'h00_1B1B, 0);
    add_config(1, 8'h01, 24'h00_1B1B, 0);
    for (int n = 0; n < 8; n++) add_tlp(n % 4, n % 3, 64, 0, 0);
    drain(5000, "WRR write");
    add_config(2, 8'h05, 24'h80_0000 | 24'd5, 0);
    wait_closed(ALL_GATES, 4, 3000, "after arming a payload flip");
    add_tlp(0, 0, 256, 0, 0);
    drain(5000, "payload flip");
    add_config(3, 8'h05, 24'h80_0000 | 24'h00_C000 | (24'd9 << 7) | 24'd3, 0);
    wait_closed(ALL_GATES, 4, 3000, "after arming a header double flip");
    add_tlp(1, 2, 64, 0, 0);
    drain(5000, "header double flip");
    if (corrected_pulses == 0) error("the payload flip gave no err_ecc_corrected pulse");
    if (uncorrectable_pulses == 0) error("the header double flip gave no err_ecc_uncorrectable pulse");
    expect_closed_since(ALL_GATES, "config_from_idle");
  endtask

  // A parked slot whose line is stopped, by the next header or by an early end
  task automatic scenario_parked_line_stopped();
    int closed_stops = 0;
    directed_defaults();
    for (int round = 0; round < 12; round++) begin
      string label = $sformatf("stop round %0d", round);
      int held_from = 1 + round % 5;
      wait_closed(ALL_GATES, 4, 3000, {label, ", idle"});
      mark();
      add_tlp(round % 4, round % 3, 448, 0, 0);
      hold_lines_from(held_from);
      wait_until_parked(1'b1, 300, label);
      wait_closed(1 << READ, 2 + round % 3, 300, {label, ", slot parked"});
      mark();
      if (!open_now[READ]) closed_stops++;
      if (round % 3 == 2) begin
        // End early on the awaited line
        script[0].eop = 1;
        release_line(50, label);
        cut_tlp();
      end else begin
        // Cut by the next header, which has no payload or sends it late
        cut_tlp();
        add_tlp((round + 1) % 4, round % 3, round % 3 == 0 ? 0 : 128, 0, 30);
      end
      expect_opened(1 << READ, 20, {label, ", stopped line"});
      drain(5000, label);
    end
    note($sformatf("stops of the awaited line with the read gate closed: %0d", closed_stops));
    if (closed_stops == 0) error("no line was stopped while the parked slot's read gate was closed");
  endtask

  // Scan shift pulses with every root gate closed and under traffic
  // Only the core is reset after these pulses; the always-on reset after a pulse is left to the random runs.
  task automatic scenario_scan_pulse();
    directed_defaults();
    for (int round = 0; round < 6; round++) begin
      string label = $sformatf("scan round %0d", round);
      if (round < 3) begin
        wait_closed(ALL_GATES, 4, 3000, {label, ", all gates closed"});
      end else begin
        for (int n = 0; n < 6; n++) add_tlp(n % 4, n % 3, 64 * n, 0, 1);
        ticks(range(3, 12));
      end
      scan_pulse(round == 0 ? 1 : range(2, 12), 0);
      wait_closed(ALL_GATES, 4, 3000, {label, ", after the reset"});
      mark();
      for (int n = 0; n < 6; n++) add_tlp(n % 4, n % 3, 96 * n, 0, 0);
      expect_opened(ALL_GATES, 300, {label, ", traffic after the reset"});
      drain(5000, label);
    end
  endtask

  // Scenario table: add a name here and a case below
  string scenario_names [$] = '{"parked_next_line", "parked_line_stopped", "back_to_back_one_vc",
                                "back_to_back_two_vcs", "credit_while_sched_closed", "sleep_mid_tlp",
                                "core_reset_all_closed", "aon_reset_all_closed", "config_from_idle", "scan_pulse"};

  task automatic run_scenario(string name);
    case (name)
      "parked_next_line": scenario_parked_next_line();
      "back_to_back_one_vc": scenario_back_to_back_one_vc();
      "back_to_back_two_vcs": scenario_back_to_back_two_vcs();
      "credit_while_sched_closed": scenario_credit_while_sched_closed();
      "sleep_mid_tlp": scenario_sleep_mid_tlp();
      "core_reset_all_closed": scenario_core_reset_all_closed();
      "aon_reset_all_closed": scenario_aon_reset_all_closed();
      "config_from_idle": scenario_config_from_idle();
      "parked_line_stopped": scenario_parked_line_stopped();
      "scan_pulse": scenario_scan_pulse();
      default: error($sformatf("no scenario named %s", name));
    endcase
  endtask

  // Final report and verdict
  function automatic void finish_run();
    finished = 1;
    $display("cycles %0d, compared %0d, mismatching %0d, pm_idle early after an always-on reset %0d", cycle, compared,
             mismatch_cycles, idle_lead_cycles);
    foreach (port_mismatches[port]) $display("mismatching cycles on %s: %0d", port, port_mismatches[port]);
    for (int g = 0; g < GATES; g++)
      $display("gate %-5s closed %0d of %0d cycles (%0.1f%%), reopened %0d times", gate_name[g], closed[g], compared,
               percent(closed[g]), reopened[g]);
    $display("traffic: %0d TLPs in (%0d lines), %0d out (%0d poisoned; VC 0 to 3: %0d, %0d, %0d, %0d), %0d malformed and %0d configuration sent, %0d credit updates taken, %0d cycles with a header refused",
             tlps_in, lines_in, tlps_out, poisoned_out, vc_out[0], vc_out[1], vc_out[2], vc_out[3], malformed_sent,
             configs_sent, fc_taken, held_cycles);
    $display("events: %0d core resets, %0d aon resets, %0d sleep acknowledges, %0d give-ups, %0d clock stops, %0d scan pulses",
             core_resets, aon_resets, sleep_acks, sleep_give_ups, clock_stops, scan_pulses);
    $display("pulses: %0d err_malformed, %0d err_ecc_corrected, %0d err_ecc_uncorrectable", malformed_pulses,
             corrected_pulses, uncorrectable_pulses);

    // A run in which a gate never closes, or no TLP leaves, proves nothing
    for (int g = 0; g < GATES; g++)
      if (closed[g] == 0 || reopened[g] == 0)
        error($sformatf("the %s root gate never closed and reopened in this run", gate_name[g]));
    if (tlps_out == 0) error("no TLP left the port");
    if (compared == 0) error("no cycle was compared");

    if (mismatch_cycles == 0 && errors == 0)
      $display("PASS: %s, seed %0d, %0d cycles compared", scenario, seed, compared);
    else
      $display("FAIL: %s, seed %0d, %0d mismatching cycles, %0d errors", scenario, seed, mismatch_cycles, errors);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("progress=%d", progress_every));
    void'($value$plusargs("aon_resets=%d", aon_resets_on));
    cycle_limit = scenario == "random" ? run_cycles + 200000 : 1000000;
    if (scenario == "list") begin
      string names = "";
      foreach (scenario_names[i]) names = {names, " ", scenario_names[i]};
      $display("scenarios:%s", names);
      $finish;
    end
    rng_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    for (int k = 0; k < 8; k++) void'(rng_next());
    aon_phase_ns = 1.0 + 0.625 * below(8) + 0.15 + 0.01 * below(30);
    set_windows(0);
    started = 1;
    $display("run: %s, seed %0d, aon_clk phase %0.2f ns", scenario, seed, aon_phase_ns);

    // Power-on reset of both sides
    repeat (3) @(posedge aon_clk);
    #0.7;
    aon_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    compare_on = 1;
    #0.4;
    rst_n = 1'b1;
    tick();

    if (scenario == "random")
      random_run();
    else
      run_scenario(scenario);
    finish_run();
  end

endmodule
