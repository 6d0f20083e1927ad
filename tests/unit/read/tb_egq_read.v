// Read unit testbench

`timescale 1ns/1ps

module tb_egq_read;

  localparam MAXT = 512;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  integer cycle = 0;
  integer errors = 0;
  integer seed = 1;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test and its memories
  wire         iss_valid;
  wire         iss_ready;
  wire [5:0]   iss_entry;
  wire [1:0]   iss_vc;
  wire [1:0]   iss_type;
  wire [6:0]   iss_first_line;
  wire [7:0]   iss_dwords;
  wire         iss_poison;
  wire         hdr_ren;
  wire [5:0]   hdr_raddr;
  wire [191:0] hdr_rdata;
  wire         pay_ren;
  wire [6:0]   pay_raddr;
  wire [575:0] pay_rdata;
  wire [6:0]   look_line;
  wire         look_written;
  wire         look_link;
  wire         look_stop;
  wire         look_poison;
  wire [6:0]   look_next;
  wire         release_valid;
  wire [6:0]   release_line;
  wire         rel_entry_valid;
  wire [5:0]   rel_entry;
  wire         done_valid;
  wire [3:0]   done_queue;
  wire [3:0]   done_lines;
  wire         refund_valid;
  wire [1:0]   refund_vc;
  wire [1:0]   refund_type;
  wire [5:0]   refund_dcred;
  wire         err_ecc_corrected;
  wire         err_ecc_uncorrectable;
  wire         link_valid;
  reg          link_ready = 1'b1;
  wire         link_sop;
  wire         link_eop;
  wire [1:0]   link_vc;
  wire [1:0]   link_type;
  wire         link_poison;
  wire [511:0] link_data;
  wire         read_busy;

  reg          pw_en = 1'b0;
  reg  [6:0]   pw_addr = 7'd0;
  reg  [575:0] pw_data = 576'd0;
  reg          hw_en = 1'b0;
  reg  [5:0]   hw_addr = 6'd0;
  reg  [191:0] hw_data = 192'd0;

  egq_read dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .iss_valid             (iss_valid),
    .iss_ready             (iss_ready),
    .iss_entry             (iss_entry),
    .iss_vc                (iss_vc),
    .iss_type              (iss_type),
    .iss_first_line        (iss_first_line),
    .iss_dwords            (iss_dwords),
    .iss_poison            (iss_poison),
    .hdr_ren               (hdr_ren),
    .hdr_raddr             (hdr_raddr),
    .hdr_rdata             (hdr_rdata),
    .pay_ren               (pay_ren),
    .pay_raddr             (pay_raddr),
    .pay_rdata             (pay_rdata),
    .look_line             (look_line),
    .look_written          (look_written),
    .look_link             (look_link),
    .look_stop             (look_stop),
    .look_poison           (look_poison),
    .look_next             (look_next),
    .release_valid         (release_valid),
    .release_line          (release_line),
    .rel_entry_valid       (rel_entry_valid),
    .rel_entry             (rel_entry),
    .done_valid            (done_valid),
    .done_queue            (done_queue),
    .done_lines            (done_lines),
    .refund_valid          (refund_valid),
    .refund_vc             (refund_vc),
    .refund_type           (refund_type),
    .refund_dcred          (refund_dcred),
    .err_ecc_corrected     (err_ecc_corrected),
    .err_ecc_uncorrectable (err_ecc_uncorrectable),
    .link_valid            (link_valid),
    .link_ready            (link_ready),
    .link_sop              (link_sop),
    .link_eop              (link_eop),
    .link_vc               (link_vc),
    .link_type             (link_type),
    .link_poison           (link_poison),
    .link_data             (link_data),
    .read_busy             (read_busy)
  );

  egq_ram_64x64 header_ram (
    .clk   (clk),
    .wen   (hw_en),
    .waddr (hw_addr),
    .wdata (hw_data),
    .ren   (hdr_ren),
    .raddr (hdr_raddr),
    .rdata (hdr_rdata)
  );

  egq_ram_128x64 payload_ram (
    .clk   (clk),
    .wen   (pw_en),
    .waddr (pw_addr),
    .wdata (pw_data),
    .ren   (pay_ren),
    .raddr (pay_raddr),
    .rdata (pay_rdata)
  );

  // Hsiao columns as the interface specification defines them
  reg [7:0] column [0:63];

  initial begin : build_columns
    integer value;
    integer weight;
    integer n;
    n = 0;
    for (weight = 3; weight <= 5; weight = weight + 2) begin
      for (value = 0; value < 256; value = value + 1) begin
        if ((value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] + value[7]) == weight && n < 64) begin
          column[n] = value[7:0];
          n = n + 1;
        end
      end
    end
  end

  function [7:0] check_bits;
    input [63:0] data;
    integer b;
    begin
      check_bits = 8'd0;
      for (b = 0; b < 64; b = b + 1) begin
        if (data[b]) begin
          check_bits = check_bits ^ column[b];
        end
      end
    end
  endfunction

  // Test TLPs
  reg [7:0]   t_dwords [0:MAXT-1];
  reg [1:0]   t_vc [0:MAXT-1];
  reg [1:0]   t_type [0:MAXT-1];
  reg [127:0] t_hdr [0:MAXT-1];
  integer     t_gap [0:MAXT-1];
  integer     t_stop [0:MAXT-1];
  reg         t_late [0:MAXT-1];
  integer     t_dbe [0:MAXT-1];
  integer     t_sbe [0:MAXT-1];
  integer     t_hdr_err [0:MAXT-1];
  reg [5:0]   t_entry [0:MAXT-1];
  reg         t_link_late [0:MAXT-1];
  integer     ntlp = 0;

  function integer lines_in;
    input integer dwords;
    begin
      lines_in = (dwords + 15) / 16;
    end
  endfunction

  function integer lines_out;
    input integer dwords;
    begin
      lines_out = (dwords + 19) / 16;
    end
  endfunction

  function [7:0] payload_byte;
    input integer idx;
    input integer k;
    begin
      payload_byte = (idx * 73 + k * 29 + 7) ^ (k >> 5);
    end
  endfunction

  function [7:0] stream_byte;
    input integer idx;
    input integer s;
    integer k;
    begin
      k = s - 16;
      if (s < 16) begin
        stream_byte = t_hdr[idx][8 * s +: 8];
      end else if (k >= 4 * t_dwords[idx]) begin
        stream_byte = 8'd0;
      end else if (t_stop[idx] >= 0 && k / 64 >= t_stop[idx]) begin
        stream_byte = 8'd0;
      end else begin
        stream_byte = payload_byte(idx, k);
      end
    end
  endfunction

  function [511:0] expected_data;
    input integer idx;
    input integer j;
    integer b;
    begin
      for (b = 0; b < 64; b = b + 1) begin
        expected_data[8 * b +: 8] = stream_byte(idx, 64 * j + b);
      end
    end
  endfunction

  // Data of a codeword with an uncorrectable error is not defined, so its bytes go unchecked
  function [511:0] checked_bits;
    input integer idx;
    input integer j;
    integer b;
    integer s;
    integer k;
    begin
      for (b = 0; b < 64; b = b + 1) begin
        s = 64 * j + b;
        k = s - 16;
        checked_bits[8 * b +: 8] = 8'hFF;
        if (t_hdr_err[idx] == 1 && s < 8) begin
          checked_bits[8 * b +: 8] = 8'h00;
        end
        if (t_dbe[idx] >= 0 && k >= 64 * t_dbe[idx] + 16 && k < 64 * t_dbe[idx] + 24) begin
          checked_bits[8 * b +: 8] = 8'h00;
        end
      end
    end
  endfunction

  function expected_poison;
    input integer idx;
    input integer j;
    begin
      expected_poison = (t_hdr_err[idx] == 1) || (t_hdr_err[idx] == 2) ||
                        (t_dbe[idx] >= 0 && j >= t_dbe[idx]) ||
                        (t_stop[idx] >= 0 && j >= t_stop[idx]) ||
                        (t_late[idx] && j == lines_out(t_dwords[idx]) - 1);
    end
  endfunction

  // Stored payload line: bytes past the payload carry junk that must never reach the link
  function [575:0] stored_line;
    input integer idx;
    input integer j;
    integer b;
    integer k;
    reg [511:0] bytes;
    begin
      for (b = 0; b < 64; b = b + 1) begin
        k = 64 * j + b;
        bytes[8 * b +: 8] = (k < 4 * t_dwords[idx]) ? payload_byte(idx, k) : (8'hA5 ^ b[7:0]);
      end
      for (b = 0; b < 8; b = b + 1) begin
        stored_line[72 * b +: 72] = {check_bits(bytes[64 * b +: 64]), bytes[64 * b +: 64]};
      end
      if (t_dbe[idx] == j) begin
        stored_line[72 * 2 + 5] = ~stored_line[72 * 2 + 5];
        stored_line[72 * 2 + 66] = ~stored_line[72 * 2 + 66];
      end
      if (t_sbe[idx] == j) begin
        stored_line[72 * 7 + 30] = ~stored_line[72 * 7 + 30];
      end
    end
  endfunction

  function [191:0] stored_row;
    input integer idx;
    input [6:0] pointer;
    reg [127:0] h;
    reg [39:0] tail;
    reg [7:0] length;
    begin
      h = t_hdr[idx];
      length = (t_hdr_err[idx] == 2) ? t_dwords[idx] + 8'd1 : t_dwords[idx];
      tail = {25'd0, length, pointer};
      stored_row = {check_bits({24'd0, tail}), tail,
                    check_bits(h[127:64]), h[127:64],
                    check_bits(h[63:0]), h[63:0]};
      if (t_hdr_err[idx] == 1) begin
        stored_row[3] = ~stored_row[3];
        stored_row[40] = ~stored_row[40];
      end
      if (t_hdr_err[idx] == 3) begin
        stored_row[72 + 17] = ~stored_row[72 + 17];
      end
    end
  endfunction

  // Line allocator model: flops looked up by the read unit
  reg       l_written [0:127];
  reg       l_link [0:127];
  reg       l_stop [0:127];
  reg       l_poison [0:127];
  reg [6:0] l_next [0:127];
  reg       l_free [0:127];
  reg       e_free [0:63];
  integer   lines_free = 128;

  reg       mk_valid = 1'b0;
  reg [6:0] mk_line = 7'd0;
  reg       mk_link = 1'b0;
  reg [6:0] mk_next = 7'd0;
  reg       mk_poison = 1'b0;
  reg       st_valid = 1'b0;
  reg [6:0] st_line = 7'd0;
  reg       ln_valid = 1'b0;
  reg [6:0] ln_line = 7'd0;
  reg [6:0] ln_next = 7'd0;

  assign look_written = l_written[look_line];
  assign look_link = l_link[look_line];
  assign look_stop = l_stop[look_line];
  assign look_poison = l_poison[look_line];
  assign look_next = l_next[look_line];

  initial begin : clear_lines
    integer n;
    for (n = 0; n < 128; n = n + 1) begin
      l_written[n] = 1'b0;
      l_link[n] = 1'b0;
      l_stop[n] = 1'b0;
      l_poison[n] = 1'b0;
      l_next[n] = 7'd0;
      l_free[n] = 1'b1;
    end
    for (n = 0; n < 64; n = n + 1) begin
      e_free[n] = n < 48;
    end
  end

  integer releases = 0;

  always @(posedge clk) begin
    if (mk_valid) begin
      l_written[mk_line] <= 1'b1;
      l_poison[mk_line] <= mk_poison;
      if (mk_link) begin
        l_link[mk_line] <= 1'b1;
        l_next[mk_line] <= mk_next;
      end
    end
    if (st_valid) begin
      l_stop[st_line] <= 1'b1;
    end
    if (ln_valid) begin
      l_link[ln_line] <= 1'b1;
      l_next[ln_line] <= ln_next;
    end
    if (release_valid) begin
      if (l_free[release_line] || !(l_written[release_line] || l_stop[release_line])) begin
        $display("FAIL cycle %0d: release of line %0d that is free or neither written nor stopped", cycle, release_line);
        errors = errors + 1;
      end
      l_written[release_line] <= 1'b0;
      l_link[release_line] <= 1'b0;
      l_stop[release_line] <= 1'b0;
      l_poison[release_line] <= 1'b0;
      l_free[release_line] = 1'b1;
      lines_free = lines_free + 1;
      releases = releases + 1;
    end
  end

  // Issue FIFO model with a registered head
  reg [5:0] f_entry [0:3];
  reg [1:0] f_vc [0:3];
  reg [1:0] f_type [0:3];
  reg [6:0] f_line [0:3];
  reg [7:0] f_dwords [0:3];
  reg       f_poison [0:3];
  reg [1:0] f_rd = 2'd0;
  reg [1:0] f_wr = 2'd0;
  reg [2:0] f_count = 3'd0;

  reg       push_valid = 1'b0;
  reg [5:0] push_entry = 6'd0;
  reg [1:0] push_vc = 2'd0;
  reg [1:0] push_type = 2'd0;
  reg [6:0] push_line = 7'd0;
  reg [7:0] push_dwords = 8'd0;
  reg       push_poison = 1'b0;

  assign iss_valid = f_count != 3'd0;
  assign iss_entry = f_entry[f_rd];
  assign iss_vc = f_vc[f_rd];
  assign iss_type = f_type[f_rd];
  assign iss_first_line = f_line[f_rd];
  assign iss_dwords = f_dwords[f_rd];
  assign iss_poison = f_poison[f_rd];

  always @(posedge clk) begin
    if (push_valid) begin
      f_entry[f_wr] <= push_entry;
      f_vc[f_wr] <= push_vc;
      f_type[f_wr] <= push_type;
      f_line[f_wr] <= push_line;
      f_dwords[f_wr] <= push_dwords;
      f_poison[f_wr] <= push_poison;
      f_wr <= f_wr + 2'd1;
    end
    if (iss_valid & iss_ready) begin
      f_rd <= f_rd + 2'd1;
    end
    f_count <= f_count + {2'd0, push_valid} - {2'd0, iss_valid & iss_ready};
  end

  // Scoreboard of TLPs in issue order
  integer sb [0:MAXT-1];
  integer sb_wr = 0;
  integer out_tlp = 0;
  integer out_line = 0;
  integer done_seen = 0;
  integer rel_seen = 0;
  integer refund_seen = 0;
  integer refund_scan = 0;
  integer exp_corrected = 0;
  integer exp_uncorrectable = 0;
  integer got_corrected = 0;
  integer got_uncorrectable = 0;
  integer lines_sent = 0;
  integer lines_read = 0;
  integer exp_lines_read = 0;

  function tlp_poisoned;
    input integer idx;
    integer j;
    begin
      tlp_poisoned = 1'b0;
      for (j = 0; j < lines_out(t_dwords[idx]); j = j + 1) begin
        if (expected_poison(idx, j)) begin
          tlp_poisoned = 1'b1;
        end
      end
    end
  endfunction

  // Check every transfer on the link against the scoreboard
  integer idx_now;

  always @(posedge clk) begin
    if (rst_n && link_valid && link_ready) begin
      if (out_tlp >= sb_wr) begin
        $display("FAIL cycle %0d: line on the link with no TLP issued", cycle);
        errors = errors + 1;
      end else begin
        idx_now = sb[out_tlp];
        if ((link_data & checked_bits(idx_now, out_line)) !== (expected_data(idx_now, out_line) & checked_bits(idx_now, out_line)) ||
            link_sop !== (out_line == 0) ||
            link_eop !== (out_line == lines_out(t_dwords[idx_now]) - 1) ||
            link_vc !== t_vc[idx_now] || link_type !== t_type[idx_now] ||
            link_poison !== expected_poison(idx_now, out_line)) begin
          $display("FAIL cycle %0d: TLP %0d line %0d: sop %b eop %b poison %b vc %0d type %0d", cycle, idx_now, out_line,
                   link_sop, link_eop, link_poison, link_vc, link_type);
          $display("  expected sop %b eop %b poison %b vc %0d type %0d", out_line == 0,
                   out_line == lines_out(t_dwords[idx_now]) - 1, expected_poison(idx_now, out_line), t_vc[idx_now], t_type[idx_now]);
          $display("  got      %h", link_data);
          $display("  expected %h", expected_data(idx_now, out_line));
          errors = errors + 1;
        end
        lines_sent = lines_sent + 1;
        if (out_line == lines_out(t_dwords[idx_now]) - 1) begin
          out_tlp = out_tlp + 1;
          out_line = 0;
        end else begin
          out_line = out_line + 1;
        end
      end
    end
  end

  // Check that a line offered and not taken is held
  reg         held = 1'b0;
  reg [518:0] held_line;

  always @(posedge clk) begin
    if (rst_n && held) begin
      if (!link_valid || {link_sop, link_eop, link_vc, link_type, link_poison, link_data} !== held_line) begin
        $display("FAIL cycle %0d: line not held while link_ready was low", cycle);
        errors = errors + 1;
      end
    end
    held <= rst_n && link_valid && !link_ready;
    held_line <= {link_sop, link_eop, link_vc, link_type, link_poison, link_data};
  end

  // Check releases, completions and refunds in issue order
  always @(posedge clk) begin
    if (rst_n && rel_entry_valid) begin
      if (rel_seen >= sb_wr || rel_entry !== t_entry_of(sb[rel_seen])) begin
        $display("FAIL cycle %0d: entry %0d released out of order", cycle, rel_entry);
        errors = errors + 1;
      end
      e_free[rel_entry] = 1'b1;
      rel_seen = rel_seen + 1;
    end
    if (rst_n && done_valid) begin
      if (done_seen >= sb_wr ||
          done_queue !== 3 * t_vc[sb[done_seen]] + t_type[sb[done_seen]] ||
          done_lines !== lines_in(t_dwords[sb[done_seen]])) begin
        $display("FAIL cycle %0d: done for queue %0d lines %0d out of order", cycle, done_queue, done_lines);
        errors = errors + 1;
      end
      done_seen = done_seen + 1;
    end
    if (rst_n && refund_valid) begin
      while (refund_scan < sb_wr && !tlp_poisoned(sb[refund_scan])) begin
        refund_scan = refund_scan + 1;
      end
      if (refund_scan >= sb_wr ||
          refund_vc !== t_vc[sb[refund_scan]] || refund_type !== t_type[sb[refund_scan]] ||
          refund_dcred !== (t_dwords[sb[refund_scan]] + 3) / 4) begin
        $display("FAIL cycle %0d: unexpected refund vc %0d type %0d dcred %0d", cycle, refund_vc, refund_type, refund_dcred);
        errors = errors + 1;
      end
      refund_scan = refund_scan + 1;
      refund_seen = refund_seen + 1;
    end
    if (rst_n && err_ecc_corrected) begin
      got_corrected = got_corrected + 1;
    end
    if (rst_n && err_ecc_uncorrectable) begin
      got_uncorrectable = got_uncorrectable + 1;
    end
    if (rst_n && pay_ren) begin
      lines_read = lines_read + 1;
    end
  end

  function [5:0] t_entry_of;
    input integer idx;
    begin
      t_entry_of = t_entry[idx];
    end
  endfunction

  // Drive link_ready with a given percentage of ready cycles
  integer ready_pct = 100;

  always @(negedge clk) begin
    link_ready <= ($unsigned($random(seed)) % 100) < ready_pct;
  end

  task clear_drive;
    begin
      pw_en = 1'b0;
      hw_en = 1'b0;
      mk_valid = 1'b0;
      mk_link = 1'b0;
      mk_poison = 1'b0;
      st_valid = 1'b0;
      ln_valid = 1'b0;
      push_valid = 1'b0;
    end
  endtask

  function [6:0] lowest_free_line;
    input dummy;
    integer n;
    begin
      lowest_free_line = 7'd0;
      for (n = 127; n >= 0; n = n - 1) begin
        if (l_free[n]) begin
          lowest_free_line = n[6:0];
        end
      end
    end
  endfunction

  function [5:0] lowest_free_entry;
    input dummy;
    integer n;
    begin
      lowest_free_entry = 6'd63;
      for (n = 47; n >= 0; n = n - 1) begin
        if (e_free[n]) begin
          lowest_free_entry = n[5:0];
        end
      end
    end
  endfunction

  function integer pick_gap;
    input integer most;
    begin
      pick_gap = (most == 0) ? 0 : $unsigned($random(seed)) % (most + 1);
    end
  endfunction

  // Write a TLP into the memories, issue it, and mark its lines as the write side would
  task send;
    input integer idx;
    integer nin;
    integer j;
    integer wait_cycles;
    reg [6:0] cur;
    reg [6:0] nxt;
    reg [6:0] prev;
    reg [5:0] e;
    begin
      nin = lines_in(t_dwords[idx]);
      while (f_count == 3'd4 || lowest_free_entry(1'b0) == 6'd63 || (nin > 0 && lines_free < 2)) begin
        @(negedge clk);
        clear_drive;
      end
      e = lowest_free_entry(1'b0);
      e_free[e] = 1'b0;
      t_entry[idx] = e;
      if (nin > 0) begin
        cur = lowest_free_line(1'b0);
        l_free[cur] = 1'b0;
        lines_free = lines_free - 1;
      end else begin
        cur = 7'd99;
      end

      // Header row and issue in this cycle
      hw_en = 1'b1;
      hw_addr = e;
      hw_data = stored_row(idx, cur);
      push_valid = 1'b1;
      push_entry = e;
      push_vc = t_vc[idx];
      push_type = t_type[idx];
      push_line = (nin > 0) ? cur : 7'd17;
      push_dwords = t_dwords[idx];
      push_poison = t_late[idx] && nin == 0;
      sb[sb_wr] = idx;
      sb_wr = sb_wr + 1;
      if (t_hdr_err[idx] == 1 || t_hdr_err[idx] == 2 || (t_dbe[idx] >= 0 && t_dbe[idx] != 0)) begin
        exp_uncorrectable = exp_uncorrectable + 1;
      end
      if (t_dbe[idx] == 0 && !(t_hdr_err[idx] == 1 || t_hdr_err[idx] == 2)) begin
        exp_uncorrectable = exp_uncorrectable + 1;
      end
      if (t_hdr_err[idx] == 3) begin
        exp_corrected = exp_corrected + 1;
      end
      if (t_sbe[idx] >= 0 && !(t_sbe[idx] == 0 && t_hdr_err[idx] == 3)) begin
        exp_corrected = exp_corrected + 1;
      end
      exp_lines_read = exp_lines_read + ((t_stop[idx] >= 0) ? t_stop[idx] : nin);

      // Payload lines, each linked to its successor as it is written
      j = 0;
      wait_cycles = pick_gap(t_gap[idx]);
      while (j < nin) begin
        if (wait_cycles > 0) begin
          wait_cycles = wait_cycles - 1;
        end else if (t_link_late[idx] && j > 0 && lines_free == 0) begin
          wait_cycles = 0;
        end else if (t_link_late[idx]) begin
          // Link each line only when its successor comes, leaving a stale next pointer meanwhile
          if (j > 0) begin
            cur = lowest_free_line(1'b0);
            l_free[cur] = 1'b0;
            lines_free = lines_free - 1;
            ln_valid = 1'b1;
            ln_line = prev;
            ln_next = cur;
          end
          if (j == t_stop[idx]) begin
            st_valid = 1'b1;
            st_line = cur;
            j = nin;
          end else begin
            pw_en = 1'b1;
            pw_addr = cur;
            pw_data = stored_line(idx, j);
            mk_valid = 1'b1;
            mk_line = cur;
            mk_poison = t_late[idx] && j == nin - 1;
            prev = cur;
            j = j + 1;
          end
          wait_cycles = pick_gap(t_gap[idx]);
        end else if (j == t_stop[idx]) begin
          st_valid = 1'b1;
          st_line = cur;
          j = nin;
        end else if (j < nin - 1 && lines_free == 0) begin
          wait_cycles = 0;
        end else begin
          pw_en = 1'b1;
          pw_addr = cur;
          pw_data = stored_line(idx, j);
          mk_valid = 1'b1;
          mk_line = cur;
          mk_poison = t_late[idx] && j == nin - 1;
          if (j < nin - 1) begin
            nxt = lowest_free_line(1'b0);
            l_free[nxt] = 1'b0;
            lines_free = lines_free - 1;
            mk_link = 1'b1;
            mk_next = nxt;
            cur = nxt;
          end
          j = j + 1;
          wait_cycles = pick_gap(t_gap[idx]);
        end
        @(negedge clk);
        clear_drive;
      end
      if (nin == 0) begin
        @(negedge clk);
        clear_drive;
      end
    end
  endtask

  task add_tlp;
    input integer dwords;
    input integer gap;
    begin
      t_dwords[ntlp] = dwords;
      t_vc[ntlp] = $unsigned($random(seed)) % 4;
      t_type[ntlp] = $unsigned($random(seed)) % 3;
      t_hdr[ntlp] = {$random(seed), $random(seed), $random(seed), $random(seed)};
      t_gap[ntlp] = gap;
      t_stop[ntlp] = -1;
      t_late[ntlp] = 1'b0;
      t_dbe[ntlp] = -1;
      t_sbe[ntlp] = -1;
      t_hdr_err[ntlp] = 0;
      t_link_late[ntlp] = 1'b0;
      ntlp = ntlp + 1;
    end
  endtask

  task wait_idle;
    integer quiet;
    begin
      quiet = 0;
      while (quiet < 8) begin
        @(negedge clk);
        if (read_busy || iss_valid) begin
          quiet = 0;
        end else begin
          quiet = quiet + 1;
        end
        if (quiet > 0 && (hdr_ren || pay_ren)) begin
          $display("FAIL cycle %0d: memory read with nothing to do", cycle);
          errors = errors + 1;
        end
      end
    end
  endtask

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

  // Measure cut-through latency and line rate
  integer iss_rise = -1;
  integer link_rise = -1;
  integer first_xfer = -1;
  integer last_xfer = -1;
  integer xfers = 0;
  reg     measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring && iss_valid && iss_rise < 0) begin
      iss_rise = cycle;
    end
    if (measuring && link_valid && link_rise < 0) begin
      link_rise = cycle;
    end
    if (measuring && link_valid && link_ready) begin
      if (first_xfer < 0) begin
        first_xfer = cycle;
      end
      last_xfer = cycle;
      xfers = xfers + 1;
    end
  end

  integer n;
  integer first_tlp;
  integer sizes [0:7];
  integer rate_lines;
  integer poisoned;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Latency from idle: issue to the first line on the link
    $display("phase: latency");
    measuring = 1'b1;
    add_tlp(16, 0);
    send(ntlp - 1);
    wait_idle;
    measuring = 1'b0;
    $display("  issue at cycle %0d, first line at cycle %0d", iss_rise, link_rise);
    check(link_rise - iss_rise == 3, "first line three cycles after the issue FIFO head");

    // Alignment of each payload size
    $display("phase: alignment");
    sizes[0] = 0;
    sizes[1] = 1;
    sizes[2] = 12;
    sizes[3] = 13;
    sizes[4] = 15;
    sizes[5] = 16;
    sizes[6] = 28;
    sizes[7] = 128;
    for (n = 0; n < 8; n = n + 1) begin
      add_tlp(sizes[n], 0);
      send(ntlp - 1);
    end
    wait_idle;
    check(out_tlp == ntlp, "payloads of 0, 4, 48, 52, 60, 64, 112 and 512 bytes aligned");

    // Line rate with as many lines out as in
    $display("phase: line rate");
    first_tlp = ntlp;
    rate_lines = 0;
    for (n = 0; n < 40; n = n + 1) begin
      case ($unsigned($random(seed)) % 6)
        0: add_tlp(16, 0);
        1: add_tlp(13, 0);
        2: add_tlp(15, 0);
        3: add_tlp(32, 0);
        4: add_tlp(63, 0);
        default: add_tlp(128, 0);
      endcase
      rate_lines = rate_lines + lines_out(t_dwords[ntlp - 1]);
    end
    first_xfer = -1;
    xfers = 0;
    measuring = 1'b1;
    for (n = first_tlp; n < ntlp; n = n + 1) begin
      send(n);
    end
    wait_idle;
    measuring = 1'b0;
    $display("  %0d lines in %0d cycles", xfers, last_xfer - first_xfer + 1);
    check(xfers == rate_lines && last_xfer - first_xfer + 1 == rate_lines, "one line per cycle, no bubble between TLPs");

    // Back-pressure and crossbar bubbles with heavy line reuse
    $display("phase: back-pressure and chain walk with bubbles");
    ready_pct = 55;
    first_tlp = ntlp;
    for (n = 0; n < 150; n = n + 1) begin
      add_tlp($unsigned($random(seed)) % 129, $unsigned($random(seed)) % 4);
      t_link_late[ntlp - 1] = $random(seed);
    end
    for (n = first_tlp; n < ntlp; n = n + 1) begin
      send(n);
    end
    wait_idle;
    check(out_tlp == ntlp, "every line of 150 TLPs sent once under random link_ready, half with late links");

    // Memory errors, early and late ends, some with late links
    $display("phase: errors");
    ready_pct = 70;
    first_tlp = ntlp;
    add_tlp(40, 1);
    t_dbe[ntlp - 1] = 1;
    add_tlp(16, 0);
    t_dbe[ntlp - 1] = 0;
    add_tlp(13, 0);
    t_sbe[ntlp - 1] = 0;
    add_tlp(20, 2);
    t_hdr_err[ntlp - 1] = 1;
    add_tlp(0, 0);
    t_hdr_err[ntlp - 1] = 2;
    add_tlp(8, 0);
    t_hdr_err[ntlp - 1] = 3;
    add_tlp(64, 2);
    t_stop[ntlp - 1] = 2;
    add_tlp(40, 1);
    t_stop[ntlp - 1] = 1;
    t_link_late[ntlp - 1] = 1'b1;
    add_tlp(30, 0);
    t_stop[ntlp - 1] = 0;
    add_tlp(48, 1);
    t_late[ntlp - 1] = 1'b1;
    t_link_late[ntlp - 1] = 1'b1;
    add_tlp(0, 0);
    t_late[ntlp - 1] = 1'b1;
    add_tlp(12, 0);
    add_tlp(100, 3);
    t_dbe[ntlp - 1] = 5;
    t_sbe[ntlp - 1] = 2;
    for (n = first_tlp; n < ntlp; n = n + 1) begin
      send(n);
    end
    wait_idle;
    check(out_tlp == ntlp, "poisoned and corrected TLPs sent with their lengths");
    $display("  corrected %0d of %0d, uncorrectable %0d of %0d", got_corrected, exp_corrected, got_uncorrectable, exp_uncorrectable);
    check(got_corrected == exp_corrected && got_uncorrectable == exp_uncorrectable, "error pulses");

    // Bookkeeping over the whole run
    $display("phase: totals");
    check(done_seen == ntlp && rel_seen == ntlp, "one done and one entry release per TLP");
    poisoned = 0;
    for (n = 0; n < sb_wr; n = n + 1) begin
      poisoned = poisoned + tlp_poisoned(sb[n]);
    end
    $display("  %0d refunds for %0d poisoned TLPs", refund_seen, poisoned);
    check(poisoned > 0 && refund_seen == poisoned, "one refund per poisoned TLP");
    $display("  %0d payload reads, %0d expected; %0d releases; %0d lines free", lines_read, exp_lines_read, releases, lines_free);
    check(lines_read == exp_lines_read, "each payload line read once");
    check(lines_free == 128, "every line released");

    // Core reset cuts link_valid at once
    $display("phase: reset");
    ready_pct = 0;
    add_tlp(20, 0);
    send(ntlp - 1);
    repeat (6) @(negedge clk);
    check(link_valid === 1'b1, "line held with link_ready low");
    #0.2;
    rst_n = 1'b0;
    #0.01;
    check(link_valid === 1'b0, "link_valid falls with the reset");

    if (errors == 0) begin
      $display("PASS tb_egq_read: %0d TLPs, %0d lines", ntlp, lines_sent);
    end else begin
      $display("FAIL tb_egq_read: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL tb_egq_read: timeout");
    $finish;
  end

endmodule
