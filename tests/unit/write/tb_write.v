// Write side unit testbench

`timescale 1ns/1ps

module tb_write;

  localparam [15:0] VENDOR = 16'hB3C5;
  parameter ENTRIES = 48;

  reg clk = 1'b0;
  reg aon_clk = 1'b0;
  reg rst_n = 1'b0;
  integer cycle = 0;
  integer seed = 7;
  integer failures = 0;
  integer checks = 0;

  always #0.625 clk = ~clk;
  always #5 aon_clk = ~aon_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Crossbar side
  reg          xbar_valid = 1'b0;
  reg          xbar_sop = 1'b0;
  reg          xbar_eop = 1'b0;
  reg  [1:0]   xbar_vc = 2'd0;
  reg  [1:0]   xbar_type = 2'd0;
  reg  [511:0] xbar_data = 512'd0;
  wire         xbar_ready;
  wire [11:0]  xbar_accept;

  // Read side, driven by the testbench
  reg          sleep_hold = 1'b0;
  reg          rel_entry_valid = 1'b0;
  reg  [5:0]   rel_entry = 6'd0;
  reg          done_valid = 1'b0;
  reg  [3:0]   done_queue = 4'd0;
  reg  [3:0]   done_lines = 4'd0;
  reg  [6:0]   look_line = 7'd0;
  reg          release_valid = 1'b0;
  reg  [6:0]   release_line = 7'd0;
  reg          payload_ren = 1'b0;
  reg  [6:0]   payload_raddr = 7'd0;
  reg          header_ren = 1'b0;
  reg  [5:0]   header_raddr = 6'd0;

  // Units under test and their wiring
  wire [11:0]  accept_next;
  wire [1:0]   line_vc;
  wire [1:0]   line_type;
  wire [511:0] line_data;
  wire         header_valid;
  wire [3:0]   header_lines;
  wire [7:0]   header_dwords;
  wire         header_stop;
  wire         header_poison;
  wire         open_stop;
  wire         payload_write;
  wire         payload_link;
  wire         payload_stop;
  wire         payload_poison;
  wire [1:0]   malformed_count;
  wire         ingress_busy;
  wire         alloc_valid;
  wire [5:0]   alloc_entry;
  wire [1:0]   alloc_vc;
  wire [1:0]   alloc_type;
  wire         alloc_ro;
  wire         alloc_ido;
  wire [15:0]  alloc_id;
  wire [7:0]   alloc_dwords;
  wire [6:0]   alloc_first_line;
  wire         alloc_poison;
  wire [6:0]   free_line;
  wire         pop;
  wire         mark_valid;
  wire [6:0]   mark_line;
  wire         mark_link;
  wire [6:0]   mark_next;
  wire         mark_poison;
  wire         stop_valid;
  wire [6:0]   stop_line;
  wire         look_written;
  wire         look_link;
  wire         look_stop;
  wire         look_poison;
  wire [6:0]   look_next;
  wire         config_write;
  wire [7:0]   config_address;
  wire [23:0]  config_data;
  wire         config_busy;
  wire [63:0]  wrr_table;
  wire [15:0]  idle_threshold;
  wire         threshold_req;
  reg          threshold_ack = 1'b0;
  wire         inject_armed;
  wire         inject_header;
  wire [2:0]   inject_codeword;
  wire [6:0]   inject_first;
  wire [6:0]   inject_second;
  wire         inject_both;
  wire         inject_done;
  wire         payload_wen;
  wire [6:0]   payload_waddr;
  wire [575:0] payload_wdata;
  wire         header_wen;
  wire [5:0]   header_waddr;
  wire [191:0] header_wdata;
  wire [575:0] payload_rdata;
  wire [191:0] header_rdata;
  wire         write_busy;
  wire         err_malformed;

  egq_ingress ingress (
    .clk (clk), .rst_n (rst_n),
    .xbar_valid (xbar_valid), .xbar_sop (xbar_sop), .xbar_eop (xbar_eop),
    .xbar_vc (xbar_vc), .xbar_type (xbar_type), .xbar_data (xbar_data),
    .xbar_ready (xbar_ready), .xbar_accept (xbar_accept),
    .accept_next (accept_next),
    .line_vc (line_vc), .line_type (line_type), .line_data (line_data),
    .header_valid (header_valid), .header_lines (header_lines), .header_dwords (header_dwords),
    .header_stop (header_stop), .header_poison (header_poison), .open_stop (open_stop),
    .payload_write (payload_write), .payload_link (payload_link),
    .payload_stop (payload_stop), .payload_poison (payload_poison),
    .malformed_count (malformed_count), .ingress_busy (ingress_busy)
  );

  egq_write #(.HEADER_ENTRIES (ENTRIES), .CONFIG_VENDOR_ID (VENDOR)) write (
    .clk (clk), .rst_n (rst_n),
    .line_vc (line_vc), .line_type (line_type), .line_data (line_data),
    .header_valid (header_valid), .header_lines (header_lines), .header_dwords (header_dwords),
    .header_stop (header_stop), .header_poison (header_poison), .open_stop (open_stop),
    .payload_write (payload_write), .payload_link (payload_link),
    .payload_stop (payload_stop), .payload_poison (payload_poison),
    .malformed_count (malformed_count), .ingress_busy (ingress_busy),
    .sleep_hold (sleep_hold), .accept_now (xbar_accept), .accept_next (accept_next),
    .alloc_valid (alloc_valid), .alloc_entry (alloc_entry), .alloc_vc (alloc_vc),
    .alloc_type (alloc_type), .alloc_ro (alloc_ro), .alloc_ido (alloc_ido), .alloc_id (alloc_id),
    .alloc_dwords (alloc_dwords), .alloc_first_line (alloc_first_line), .alloc_poison (alloc_poison),
    .rel_entry_valid (rel_entry_valid), .rel_entry (rel_entry),
    .done_valid (done_valid), .done_queue (done_queue), .done_lines (done_lines),
    .free_line (free_line), .pop (pop),
    .mark_valid (mark_valid), .mark_line (mark_line), .mark_link (mark_link),
    .mark_next (mark_next), .mark_poison (mark_poison),
    .stop_valid (stop_valid), .stop_line (stop_line),
    .config_write (config_write), .config_address (config_address), .config_data (config_data),
    .config_busy (config_busy),
    .inject_armed (inject_armed), .inject_header (inject_header), .inject_codeword (inject_codeword),
    .inject_first (inject_first), .inject_second (inject_second), .inject_both (inject_both),
    .inject_done (inject_done),
    .payload_wen (payload_wen), .payload_waddr (payload_waddr), .payload_wdata (payload_wdata),
    .header_wen (header_wen), .header_waddr (header_waddr), .header_wdata (header_wdata),
    .write_busy (write_busy), .err_malformed (err_malformed)
  );

  egq_line_alloc lines (
    .clk (clk), .rst_n (rst_n),
    .free_line (free_line), .pop (pop),
    .mark_valid (mark_valid), .mark_line (mark_line), .mark_link (mark_link),
    .mark_next (mark_next), .mark_poison (mark_poison),
    .stop_valid (stop_valid), .stop_line (stop_line),
    .look_line (look_line), .look_written (look_written), .look_link (look_link),
    .look_stop (look_stop), .look_poison (look_poison), .look_next (look_next),
    .release_valid (release_valid), .release_line (release_line)
  );

  egq_config config_registers (
    .clk (clk), .rst_n (rst_n),
    .write_valid (config_write), .write_address (config_address), .write_data (config_data),
    .wrr_table (wrr_table),
    .idle_threshold (idle_threshold), .threshold_req (threshold_req), .threshold_ack (threshold_ack),
    .inject_armed (inject_armed), .inject_header (inject_header), .inject_codeword (inject_codeword),
    .inject_first (inject_first), .inject_second (inject_second), .inject_both (inject_both),
    .inject_done (inject_done),
    .config_busy (config_busy)
  );

  egq_ram_128x64 payload_memory (
    .clk (clk), .wen (payload_wen), .waddr (payload_waddr), .wdata (payload_wdata),
    .ren (payload_ren), .raddr (payload_raddr), .rdata (payload_rdata)
  );

  egq_ram_64x64 header_memory (
    .clk (clk), .wen (header_wen), .waddr (header_waddr), .wdata (header_wdata),
    .ren (header_ren), .raddr (header_raddr), .rdata (header_rdata)
  );

  // Always-on side of the threshold handshake
  reg        request_meta = 1'b0;
  reg        request_sync = 1'b0;
  reg [15:0] aon_threshold = 16'd0;
  integer    threshold_takes = 0;

  always @(posedge aon_clk) begin
    request_meta <= threshold_req;
    request_sync <= request_meta;
    if (request_sync != threshold_ack) begin
      aon_threshold <= idle_threshold;
      threshold_ack <= request_sync;
      threshold_takes <= threshold_takes + 1;
    end
  end

  // Decoders for what was written
  wire [71:0]  header_words [0:2];
  wire [63:0]  header_fixed [0:2];
  wire [2:0]   header_corrected;
  wire [2:0]   header_uncorrectable;
  wire [63:0]  payload_fixed [0:7];
  wire [7:0]   payload_corrected;
  wire [7:0]   payload_uncorrectable;

  assign header_words[0] = header_rdata[71:0];
  assign header_words[1] = header_rdata[143:72];
  assign header_words[2] = {header_rdata[191:184], 24'd0, header_rdata[183:144]};

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : header_decode
      egq_secded_dec decode (
        .codeword (header_words[g]), .data (header_fixed[g]),
        .corrected (header_corrected[g]), .uncorrectable (header_uncorrectable[g])
      );
    end
    for (g = 0; g < 8; g = g + 1) begin : payload_decode
      egq_secded_dec decode (
        .codeword (payload_rdata[72 * g +: 72]), .data (payload_fixed[g]),
        .corrected (payload_corrected[g]), .uncorrectable (payload_uncorrectable[g])
      );
    end
  endgenerate

  // Standalone code under test
  reg  [63:0] code_data = 64'd0;
  wire [7:0]  code_check;
  reg  [71:0] code_word = 72'd0;
  wire [63:0] code_fixed;
  wire        code_corrected;
  wire        code_uncorrectable;

  egq_secded_enc code_encode (.data (code_data), .check (code_check));
  egq_secded_dec code_decode (
    .codeword (code_word), .data (code_fixed),
    .corrected (code_corrected), .uncorrectable (code_uncorrectable)
  );

  // Report a check
  task expect;
    input condition;
    input [8 * 96 - 1:0] what;
    begin
      checks = checks + 1;
      if (!condition) begin
        failures = failures + 1;
        $display("  FAIL at cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // Column h(i) from the definition, counted independently of the RTL
  function [7:0] column;
    input integer index;
    integer value;
    integer found;
    integer weight;
    integer b;
    begin
      column = 8'd0;
      found = 0;
      for (value = 0; value < 256; value = value + 1) begin
        weight = 0;
        for (b = 0; b < 8; b = b + 1) begin
          weight = weight + ((value >> b) & 1);
        end
        if (weight == 3) begin
          if (found == index) begin
            column = value;
          end
          found = found + 1;
        end
      end
      for (value = 0; value < 256; value = value + 1) begin
        weight = 0;
        for (b = 0; b < 8; b = b + 1) begin
          weight = weight + ((value >> b) & 1);
        end
        if (weight == 5) begin
          if (found == index) begin
            column = value;
          end
          found = found + 1;
        end
      end
    end
  endfunction

  reg [7:0] columns [0:63];

  function [7:0] reference_check;
    input [63:0] data;
    integer i;
    begin
      reference_check = 8'd0;
      for (i = 0; i < 64; i = i + 1) begin
        if (data[i]) begin
          reference_check = reference_check ^ columns[i];
        end
      end
    end
  endfunction

  // Header builder, bytes in interface order
  function [127:0] make_header;
    input [2:0]  fmt;
    input [4:0]  kind;
    input [9:0]  length;
    input        ro;
    input        ido;
    input [15:0] id;
    input [7:0]  code;
    input [15:0] vendor;
    input [31:0] dw3;
    begin
      make_header = 128'd0;
      make_header[7:0] = {fmt, kind};
      make_header[10] = ido;
      make_header[21] = ro;
      make_header[17:16] = length[9:8];
      make_header[31:24] = length[7:0];
      make_header[39:32] = id[15:8];
      make_header[47:40] = id[7:0];
      make_header[63:56] = code;
      make_header[87:80] = vendor[15:8];
      make_header[95:88] = vendor[7:0];
      make_header[103:96] = dw3[31:24];
      make_header[111:104] = dw3[23:16];
      make_header[119:112] = dw3[15:8];
      make_header[127:120] = dw3[7:0];
    end
  endfunction

  function [127:0] config_header;
    input [7:0]  address;
    input [23:0] data;
    begin
      config_header = make_header(3'b001, 5'b10100, 10'd0, 1'b0, 1'b0, 16'h0100, 8'h7E, VENDOR, {address, data});
    end
  endfunction

  function [511:0] random_line;
    input integer salt;
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        random_line[32 * i +: 32] = $random(seed) ^ salt;
      end
    end
  endfunction

  // Event logs from the units
  integer    alloc_count = 0;
  reg [5:0]  alloc_entry_log [0:4095];
  reg [6:0]  alloc_first_log [0:4095];
  reg [7:0]  alloc_dwords_log [0:4095];
  reg        alloc_poison_log [0:4095];
  reg [3:0]  alloc_queue_log [0:4095];
  reg [15:0] alloc_id_log [0:4095];
  reg [1:0]  alloc_attr_log [0:4095];
  integer    alloc_cycle_log [0:4095];
  integer    payload_write_count = 0;
  reg [6:0]  payload_write_line [0:4095];
  integer    payload_write_cycle [0:4095];
  integer    header_write_count = 0;
  reg [5:0]  header_write_entry [0:4095];
  integer    header_write_cycle [0:4095];
  integer    stop_count = 0;
  integer    pop_count = 0;
  integer    malformed_pulses = 0;

  always @(posedge clk) begin
    if (alloc_valid) begin
      alloc_entry_log[alloc_count] <= alloc_entry;
      alloc_first_log[alloc_count] <= alloc_first_line;
      alloc_dwords_log[alloc_count] <= alloc_dwords;
      alloc_poison_log[alloc_count] <= alloc_poison;
      alloc_queue_log[alloc_count] <= 3 * alloc_vc + alloc_type;
      alloc_id_log[alloc_count] <= alloc_id;
      alloc_attr_log[alloc_count] <= {alloc_ro, alloc_ido};
      alloc_cycle_log[alloc_count] <= cycle;
      alloc_count <= alloc_count + 1;
    end
    if (payload_wen) begin
      payload_write_line[payload_write_count] <= payload_waddr;
      payload_write_cycle[payload_write_count] <= cycle;
      payload_write_count <= payload_write_count + 1;
    end
    if (header_wen) begin
      header_write_entry[header_write_count] <= header_waddr;
      header_write_cycle[header_write_count] <= cycle;
      header_write_count <= header_write_count + 1;
    end
    if (stop_valid) begin
      stop_count <= stop_count + 1;
    end
    if (pop) begin
      pop_count <= pop_count + 1;
    end
    if (err_malformed) begin
      malformed_pulses <= malformed_pulses + 1;
    end
  end

  // Macro write ports must be idle whenever nothing is written
  always @(posedge clk) begin
    if (rst_n && payload_wen !== 1'b1 && payload_wen !== 1'b0) begin
      failures = failures + 1;
      $display("  FAIL at cycle %0d: payload wen unknown", cycle);
    end
    if (rst_n && header_wen !== 1'b1 && header_wen !== 1'b0) begin
      failures = failures + 1;
      $display("  FAIL at cycle %0d: header wen unknown", cycle);
    end
  end

  // Offer one line from a falling edge and hold it until it transfers
  integer transfer_cycle;
  integer offer_limit;

  task offer;
    input         sop;
    input         eop;
    input [1:0]   vc;
    input [1:0]   kind;
    input [511:0] data;
    begin
      xbar_valid = 1'b1;
      xbar_sop = sop;
      xbar_eop = eop;
      xbar_vc = vc;
      xbar_type = kind;
      xbar_data = data;
      offer_limit = 0;
      while (!(xbar_ready && (!sop || kind == 2'd3 || xbar_accept[3 * vc + kind])) && offer_limit < 2000) begin
        @(negedge clk);
        offer_limit = offer_limit + 1;
      end
      expect(offer_limit < 2000, "line offered for 2000 cycles without transfer");

      transfer_cycle = cycle;
      @(negedge clk);
      xbar_valid = 1'b0;
      xbar_sop = 1'b0;
      xbar_eop = 1'b0;
    end
  endtask

  task idle;
    input integer count;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(negedge clk);
      end
    end
  endtask

  // Look up one line in the allocator
  task look;
    input [6:0] line;
    begin
      look_line = line;
      #0.01;
    end
  endtask

  // Read a header row and a payload line through the macro models
  task read_header_row;
    input [5:0] entry;
    begin
      header_ren = 1'b1;
      header_raddr = entry;
      @(negedge clk);
      header_ren = 1'b0;
    end
  endtask

  task read_payload_line;
    input [6:0] line;
    begin
      payload_ren = 1'b1;
      payload_raddr = line;
      @(negedge clk);
      payload_ren = 1'b0;
    end
  endtask

  // Check a stored header row against the header and the allocation
  task check_header_row;
    input [5:0]   entry;
    input [127:0] header;
    input [7:0]   dwords;
    input [6:0]   first;
    begin
      read_header_row(entry);
      expect(header_fixed[0] == header[63:0] && header_fixed[1] == header[127:64], "header row holds the header");
      expect(header_fixed[2] == {49'd0, dwords, first}, "header row holds first line and dwords");
      expect(header_corrected == 3'd0 && header_uncorrectable == 3'd0, "header row decodes clean");
    end
  endtask

  task check_payload_line;
    input [6:0]   line;
    input [511:0] data;
    integer k;
    reg same;
    begin
      read_payload_line(line);
      same = 1'b1;
      for (k = 0; k < 8; k = k + 1) begin
        same = same & (payload_fixed[k] == data[64 * k +: 64]);
      end
      expect(same, "payload line holds the data");
      expect(payload_corrected == 8'd0 && payload_uncorrectable == 8'd0, "payload line decodes clean");
    end
  endtask

  // Wait for the pipeline to settle after a scenario
  task settle;
    begin
      idle(6);
    end
  endtask

  // Send a whole TLP: header and count payload lines, xbar_eop on line end_line (0 is the header)
  reg [511:0] sent_lines [0:15];
  integer     sent_cycles [0:15];

  task send_tlp;
    input [1:0]   vc;
    input [1:0]   kind;
    input [127:0] header;
    input integer count;
    input integer end_line;
    integer i;
    begin
      offer(1'b1, end_line == 0, vc, kind, {384'd0, header});
      sent_cycles[0] = transfer_cycle;
      for (i = 1; i <= count; i = i + 1) begin
        sent_lines[i] = random_line(i);
        offer(1'b0, end_line == i, vc, kind, sent_lines[i]);
        sent_cycles[i] = transfer_cycle;
      end
    end
  endtask

  // Reference accept model: counts per queue and the spec rule
  integer model_entries [0:11];
  integer model_lines [0:11];
  reg [11:0] model_accept;
  reg        model_active = 1'b0;
  integer    model_mismatches = 0;
  integer    pool_limited_cycles = 0;
  integer    entry_limited_cycles = 0;
  integer    max_entries_held = 0;
  integer    max_lines_held = 0;

  function header_counts;
    input [1:0]   kind;
    input [127:0] header;
    reg   [9:0]   length;
    reg           bad;
    reg           configuration;
    begin
      length = {header[17:16], header[31:24]};
      bad = (kind == 2'd3) || (header[6] && (length == 10'd0 || length > 10'd128));
      configuration = (kind == 2'd0) && (header[7:0] == 8'h34) && (header[63:56] == 8'h7E) && ({header[87:80], header[95:88]} == VENDOR);
      header_counts = !bad && !configuration;
    end
  endfunction

  function integer header_line_count;
    input [127:0] header;
    reg   [9:0]   length;
    begin
      length = {header[17:16], header[31:24]};
      header_line_count = header[6] ? (length + 15) / 16 : 0;
    end
  endfunction

  integer mq;
  integer pool_entries_used;
  integer pool_lines_used;
  integer entries_total;
  integer lines_total;
  reg     pool_room;

  always @(posedge clk) begin
    if (!rst_n || !model_active) begin
      for (mq = 0; mq < 12; mq = mq + 1) begin
        model_entries[mq] = 0;
        model_lines[mq] = 0;
      end
      model_accept = 12'd0;
    end else begin
      // Compare this cycle's accept with the model
      if (xbar_accept !== model_accept) begin
        model_mismatches = model_mismatches + 1;
        if (model_mismatches <= 5) begin
          $display("  FAIL at cycle %0d: xbar_accept %h, model %h", cycle, xbar_accept, model_accept);
        end
      end

      // Decide the next cycle
      pool_entries_used = 0;
      pool_lines_used = 0;
      entries_total = 0;
      lines_total = 0;
      for (mq = 0; mq < 12; mq = mq + 1) begin
        pool_entries_used = pool_entries_used + ((model_entries[mq] > 1) ? model_entries[mq] - 1 : 0);
        pool_lines_used = pool_lines_used + ((model_lines[mq] > 8) ? model_lines[mq] - 8 : 0);
        entries_total = entries_total + model_entries[mq];
        lines_total = lines_total + model_lines[mq];
      end
      if (entries_total > max_entries_held) max_entries_held = entries_total;
      if (lines_total > max_lines_held) max_lines_held = lines_total;
      pool_room = (ENTRIES - 12 - pool_entries_used >= 2) && (32 - pool_lines_used >= 16);
      if (!pool_room) pool_limited_cycles = pool_limited_cycles + 1;
      if (ENTRIES - 12 - pool_entries_used < 2) entry_limited_cycles = entry_limited_cycles + 1;
      for (mq = 0; mq < 12; mq = mq + 1) begin
        model_accept[mq] = !sleep_hold && (pool_room || (model_entries[mq] == 0 && !xbar_accept[mq]));
      end

      // Count a header from the cycle after it transfers, and free at done
      if (xbar_valid && xbar_ready && xbar_sop && xbar_type != 2'd3 && xbar_accept[3 * xbar_vc + xbar_type]
          && header_counts(xbar_type, xbar_data[127:0])) begin
        model_entries[3 * xbar_vc + xbar_type] = model_entries[3 * xbar_vc + xbar_type] + 1;
        model_lines[3 * xbar_vc + xbar_type] = model_lines[3 * xbar_vc + xbar_type] + header_line_count(xbar_data[127:0]);
      end
      if (done_valid) begin
        model_entries[done_queue] = model_entries[done_queue] - 1;
        model_lines[done_queue] = model_lines[done_queue] - done_lines;
      end
    end
  end

  // Ownership of entries and lines: nothing is handed out twice
  reg [63:0]  entry_owned = 64'd0;
  reg [127:0] line_owned = 128'd0;
  integer     ownership_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_owned = 64'd0;
      line_owned = 128'd0;
    end else begin
      if (rel_entry_valid) begin
        if (!entry_owned[rel_entry]) ownership_errors = ownership_errors + 1;
        entry_owned[rel_entry] = 1'b0;
      end
      if (release_valid) begin
        if (!line_owned[release_line]) ownership_errors = ownership_errors + 1;
        line_owned[release_line] = 1'b0;
      end
      if (alloc_valid) begin
        if (entry_owned[alloc_entry] || alloc_entry >= ENTRIES) begin
          ownership_errors = ownership_errors + 1;
          $display("  FAIL at cycle %0d: entry %0d handed out twice", cycle, alloc_entry);
        end
        entry_owned[alloc_entry] = 1'b1;
      end
      if (pop) begin
        if (line_owned[free_line]) begin
          ownership_errors = ownership_errors + 1;
          $display("  FAIL at cycle %0d: line %0d handed out twice", cycle, free_line);
        end
        line_owned[free_line] = 1'b1;
      end
    end
  end

  // Read-unit stand-in: releases admitted TLPs in order once all their lines are written
  reg     drain_enable = 1'b0;
  integer drain_odds = 15;
  integer drained = 0;
  integer drain_next = 0;
  integer drain_line;
  integer drain_index;
  integer drain_wait;
  reg [6:0] drain_following;

  initial begin
    forever begin
      @(negedge clk);
      if (drain_enable && rst_n && drain_next < alloc_count && ($random(seed) & drain_odds) == 0) begin
        // Return the entry
        rel_entry_valid = 1'b1;
        rel_entry = alloc_entry_log[drain_next];
        @(negedge clk);
        rel_entry_valid = 1'b0;

        // Walk and release the lines, the last with done
        drain_line = alloc_first_log[drain_next];
        for (drain_index = 0; drain_index < (alloc_dwords_log[drain_next] + 15) / 16; drain_index = drain_index + 1) begin
          look(drain_line);
          drain_wait = 0;
          while (!(look_written && (look_link || drain_index + 1 == (alloc_dwords_log[drain_next] + 15) / 16)) && drain_wait < 200) begin
            @(negedge clk);
            look(drain_line);
            drain_wait = drain_wait + 1;
          end
          expect(drain_wait < 200, "admitted line written and linked");
          drain_following = look_next;
          release_valid = 1'b1;
          release_line = drain_line;
          if (drain_index + 1 == (alloc_dwords_log[drain_next] + 15) / 16) begin
            done_valid = 1'b1;
            done_queue = alloc_queue_log[drain_next];
            done_lines = (alloc_dwords_log[drain_next] + 15) / 16;
          end
          @(negedge clk);
          release_valid = 1'b0;
          done_valid = 1'b0;
          drain_line = drain_following;
        end
        if (alloc_dwords_log[drain_next] == 8'd0) begin
          done_valid = 1'b1;
          done_queue = alloc_queue_log[drain_next];
          done_lines = 4'd0;
          @(negedge clk);
          done_valid = 1'b0;
        end
        drain_next = drain_next + 1;
        drained = drained + 1;
      end
    end
  end

  // Return a TLP's entry and lines, leaving done to the caller
  task release_tlp;
    input integer index;
    integer n;
    reg [6:0] line;
    begin
      rel_entry_valid = 1'b1;
      rel_entry = alloc_entry_log[index];
      @(negedge clk);
      rel_entry_valid = 1'b0;
      line = alloc_first_log[index];
      for (n = 0; n < (alloc_dwords_log[index] + 15) / 16; n = n + 1) begin
        look(line);
        release_valid = 1'b1;
        release_line = line;
        @(negedge clk);
        release_valid = 1'b0;
        line = look_next;
      end
    end
  endtask

  // Walk a chain and compare its marks
  task check_line;
    input [6:0] line;
    input       written;
    input       linked;
    input       stopped;
    input       poisoned;
    input [8 * 96 - 1:0] what;
    begin
      look(line);
      expect(look_written == written && look_link == linked && look_stop == stopped && look_poison == poisoned, what);
    end
  endtask

  // Scenario bookkeeping
  integer alloc_before;
  integer payload_before;
  integer header_before;
  integer errors_before;
  integer pops_before;
  integer stops_before;
  integer i;
  integer k;
  reg [127:0] header;
  reg [127:0] header_b;
  reg [6:0]   line_a;
  reg [6:0]   line_b;
  reg [6:0]   line_c;
  reg [63:0]  word;
  reg [71:0]  flips;
  integer     bit_a;
  integer     bit_b;
  integer     singles;
  integer     doubles;
  reg         code_ok;

  task begin_scenario;
    input [8 * 48 - 1:0] name;
    begin
      $display("scenario: %0s", name);
      alloc_before = alloc_count;
      payload_before = payload_write_count;
      header_before = header_write_count;
      errors_before = malformed_pulses;
      pops_before = pop_count;
      stops_before = stop_count;
    end
  endtask

  // Main sequence
  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      columns[i] = column(i);
    end

    // SEC-DED code
    $display("scenario: SEC-DED columns, single and double errors");
    expect(columns[0] == 8'h07 && columns[55] == 8'hE0 && columns[56] == 8'h1F && columns[63] == 8'h57, "column table corners");
    code_ok = 1'b1;
    for (i = 0; i < 64; i = i + 1) begin
      code_data = 64'd1 << i;
      #0.1;
      code_ok = code_ok & (code_check == columns[i]);
    end
    expect(code_ok, "encoder column of every data bit");
    singles = 0;
    doubles = 0;
    for (k = 0; k < 40; k = k + 1) begin
      word = {$random(seed), $random(seed)};
      if (k == 0) word = 64'd0;
      if (k == 1) word = {64{1'b1}};
      code_data = word;
      #0.1;
      expect(code_check == reference_check(word), "check bits match the reference");
      code_word = {code_check, word};
      #0.1;
      expect(code_fixed == word && !code_corrected && !code_uncorrectable, "clean word decodes clean");
      for (bit_a = 0; bit_a < 72; bit_a = bit_a + 1) begin
        code_word = {code_check, word} ^ ({71'd0, 1'b1} << bit_a);
        #0.1;
        code_ok = (code_fixed == word) && code_corrected && !code_uncorrectable;
        if (!code_ok) $display("  single error at bit %0d word %h", bit_a, word);
        expect(code_ok, "single error corrected");
        singles = singles + 1;
      end
      for (bit_a = 0; bit_a < 72; bit_a = bit_a + 1) begin
        for (bit_b = bit_a + 1; bit_b < 72; bit_b = bit_b + 1) begin
          if (k < 3 || ($random(seed) & 31) == 0) begin
            code_word = {code_check, word} ^ ({71'd0, 1'b1} << bit_a) ^ ({71'd0, 1'b1} << bit_b);
            #0.1;
            code_ok = code_uncorrectable && !code_corrected;
            if (!code_ok) $display("  double error at bits %0d %0d", bit_a, bit_b);
            expect(code_ok, "double error flagged uncorrectable");
            doubles = doubles + 1;
          end
        end
      end
    end
    $display("  %0d single-bit and %0d double-bit errors checked", singles, doubles);

    // Reset, and check outputs low during it
    @(negedge clk);
    rst_n = 1'b0;
    idle(4);
    expect(xbar_ready == 1'b0 && xbar_accept == 12'd0, "ready and accept low in reset");
    rst_n = 1'b1;
    model_active = 1'b1;
    idle(3);
    expect(xbar_ready == 1'b1 && xbar_accept == 12'hFFF, "ready and accept high after reset");

    // A posted write of three lines
    begin_scenario("posted write, three payload lines");
    header = make_header(3'b011, 5'b00000, 10'd40, 1'b1, 1'b0, 16'h1234, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd1, 2'd0, header, 3, 3);
    settle;
    expect(alloc_count == alloc_before + 1, "one allocation");
    expect(alloc_dwords_log[alloc_before] == 8'd40 && !alloc_poison_log[alloc_before], "dwords 40, not poisoned");
    expect(alloc_queue_log[alloc_before] == 4'd3 && alloc_id_log[alloc_before] == 16'h1234 && alloc_attr_log[alloc_before] == 2'b10, "queue, ID and attributes");
    expect(alloc_cycle_log[alloc_before] == sent_cycles[0] + 1, "allocation in cycle 1");
    expect(header_write_count == header_before + 1 && header_write_cycle[header_before] == sent_cycles[0] + 2, "header macro written in cycle 2");
    expect(payload_write_count == payload_before + 3, "three payload writes");
    for (i = 0; i < 3; i = i + 1) begin
      expect(payload_write_cycle[payload_before + i] == sent_cycles[i + 1] + 2, "payload line written at t+2");
    end
    line_a = alloc_first_log[alloc_before];
    expect(payload_write_line[payload_before] == line_a, "first payload line at the allocated line");
    look(line_a);
    line_b = look_next;
    check_line(line_a, 1'b1, 1'b1, 1'b0, 1'b0, "line 0 written and linked");
    expect(payload_write_line[payload_before + 1] == line_b, "second line follows the link");
    look(line_b);
    line_c = look_next;
    check_line(line_b, 1'b1, 1'b1, 1'b0, 1'b0, "line 1 written and linked");
    check_line(line_c, 1'b1, 1'b0, 1'b0, 1'b0, "line 2 written, no link");
    expect(malformed_pulses == errors_before, "no error");
    check_header_row(alloc_entry_log[alloc_before], header, 8'd40, line_a);
    check_payload_line(line_a, sent_lines[1]);
    check_payload_line(line_b, sent_lines[2]);
    check_payload_line(line_c, sent_lines[3]);

    // A 1 KB read: Length 0 without payload is legal
    begin_scenario("1 KB memory read");
    header = make_header(3'b001, 5'b00000, 10'd0, 1'b0, 1'b1, 16'hBEEF, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd2, 2'd1, header, 0, 0);
    settle;
    expect(alloc_count == alloc_before + 1 && alloc_dwords_log[alloc_before] == 8'd0, "read admitted with no payload");
    expect(alloc_attr_log[alloc_before] == 2'b01, "IDO passed on");
    expect(pop_count == pops_before, "no line taken");
    expect(malformed_pulses == errors_before, "no error");
    check_header_row(alloc_entry_log[alloc_before], header, 8'd0, alloc_first_log[alloc_before]);

    // Length 0 with a payload is 1024 DW and malformed
    begin_scenario("Length 0 with Fmt[1] set, then Length 129");
    header = make_header(3'b010, 5'b00000, 10'd0, 1'b0, 1'b0, 16'h0001, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 2, 2);
    header = make_header(3'b011, 5'b00000, 10'd129, 1'b0, 1'b0, 16'h0001, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 3, 3);
    settle;
    expect(alloc_count == alloc_before, "malformed TLPs not admitted");
    expect(payload_write_count == payload_before && pop_count == pops_before, "their lines discarded");
    expect(malformed_pulses == errors_before + 2, "one error pulse each");

    // Early end: four lines owed, two sent
    begin_scenario("early end");
    header = make_header(3'b011, 5'b00000, 10'd64, 1'b0, 1'b0, 16'h0002, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd3, 2'd0, header, 2, 2);
    settle;
    expect(alloc_count == alloc_before + 1 && alloc_dwords_log[alloc_before] == 8'd64, "admitted with its full length");
    expect(payload_write_count == payload_before + 2, "two lines written");
    line_a = alloc_first_log[alloc_before];
    look(line_a);
    line_b = look_next;
    look(line_b);
    line_c = look_next;
    check_line(line_a, 1'b1, 1'b1, 1'b0, 1'b0, "line 0 written and linked");
    check_line(line_b, 1'b1, 1'b1, 1'b0, 1'b0, "line 1 written and linked to its successor");
    check_line(line_c, 1'b0, 1'b0, 1'b1, 1'b0, "successor stopped, never written");
    expect(stop_count == stops_before + 1, "one stop");
    expect(malformed_pulses == errors_before + 1, "one error pulse");
    check_payload_line(line_b, sent_lines[2]);

    // Late end: one line owed, three sent
    begin_scenario("late end");
    header = make_header(3'b010, 5'b00000, 10'd16, 1'b0, 1'b0, 16'h0003, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 3, 3);
    settle;
    expect(alloc_count == alloc_before + 1, "admitted");
    expect(payload_write_count == payload_before + 1, "only the owed line written");
    check_line(alloc_first_log[alloc_before], 1'b1, 1'b0, 1'b0, 1'b1, "last owed line poisoned");
    expect(malformed_pulses == errors_before + 1, "one error pulse");
    expect(pop_count == pops_before + 1, "no line taken for the extra lines");

    // A header while lines are owed ends the open TLP early
    begin_scenario("header while lines owed");
    header = make_header(3'b011, 5'b00000, 10'd48, 1'b0, 1'b0, 16'h0004, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd1, 2'd0, header, 1, -1);
    header_b = make_header(3'b010, 5'b01010, 10'd8, 1'b0, 1'b0, 16'h0005, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd2, 2'd2, header_b, 1, 1);
    settle;
    expect(alloc_count == alloc_before + 2, "both admitted");
    line_a = alloc_first_log[alloc_before];
    look(line_a);
    line_b = look_next;
    check_line(line_a, 1'b1, 1'b1, 1'b0, 1'b0, "open TLP line written and linked");
    check_line(line_b, 1'b0, 1'b0, 1'b1, 1'b0, "its owed line stopped");
    check_line(alloc_first_log[alloc_before + 1], 1'b1, 1'b0, 1'b0, 1'b0, "new TLP written whole");
    expect(alloc_queue_log[alloc_before + 1] == 4'd8, "new TLP in queue 8");
    expect(malformed_pulses == errors_before + 1, "one error pulse");
    check_payload_line(alloc_first_log[alloc_before + 1], sent_lines[1]);

    // The header that cuts a TLP short ends early itself: two stops, two pulses
    begin_scenario("header while owed, itself ending early");
    header = make_header(3'b011, 5'b00000, 10'd32, 1'b0, 1'b0, 16'h0006, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 1, -1);
    header_b = make_header(3'b011, 5'b00000, 10'd16, 1'b0, 1'b0, 16'h0007, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header_b, 0, 0);
    header = make_header(3'b011, 5'b00000, 10'd16, 1'b0, 1'b0, 16'h0008, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 0, 0);
    settle;
    expect(alloc_count == alloc_before + 3, "all three admitted");
    look(alloc_first_log[alloc_before]);
    line_b = look_next;
    check_line(line_b, 1'b0, 1'b0, 1'b1, 1'b0, "cut TLP's owed line stopped");
    check_line(alloc_first_log[alloc_before + 1], 1'b0, 1'b0, 1'b1, 1'b0, "second TLP's first line stopped");
    check_line(alloc_first_log[alloc_before + 2], 1'b0, 1'b0, 1'b1, 1'b0, "third TLP's first line stopped");
    expect(stop_count == stops_before + 3, "three stops");
    expect(malformed_pulses == errors_before + 3, "three error pulses");

    // A TLP without payload that misses xbar_eop is poisoned at admission
    begin_scenario("late end without payload");
    header = make_header(3'b000, 5'b00000, 10'd1, 1'b0, 1'b0, 16'h0009, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd1, 2'd1, header, 2, 2);
    settle;
    expect(alloc_count == alloc_before + 1 && alloc_poison_log[alloc_before], "admitted poisoned");
    expect(payload_write_count == payload_before, "extra lines discarded");
    expect(malformed_pulses == errors_before + 1, "one error pulse");

    // Type 3 and stray lines
    begin_scenario("type 3 and stray payload lines");
    header = make_header(3'b010, 5'b00000, 10'd4, 1'b0, 1'b0, 16'h000A, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd3, 2'd3, header, 1, 1);
    offer(1'b0, 1'b1, 2'd0, 2'd0, random_line(0));
    offer(1'b0, 1'b0, 2'd0, 2'd0, random_line(0));
    offer(1'b0, 1'b1, 2'd0, 2'd0, random_line(0));
    settle;
    expect(alloc_count == alloc_before, "nothing admitted");
    expect(payload_write_count == payload_before, "nothing written");
    expect(malformed_pulses == errors_before + 4, "type 3 once, each stray line once");

    // Configuration messages
    begin_scenario("configuration decode");
    send_tlp(2'd2, 2'd0, config_header(8'h02, 24'h001B1B), 0, 0);
    idle(1);
    expect(wrr_table == {16'hE4E4, 16'h1B1B, 16'hE4E4, 16'hE4E4}, "WRR_SLOTS_2 written within three cycles");
    expect(alloc_count == alloc_before, "configuration message not queued");
    send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h0000C8), 0, 0);
    idle(200);
    expect(aon_threshold == 16'd200, "idle threshold reaches the always-on side");
    send_tlp(2'd0, 2'd0, config_header(8'h09, 24'hFFFFFF), 0, 0);
    idle(2);
    expect(wrr_table == {16'hE4E4, 16'h1B1B, 16'hE4E4, 16'hE4E4} && idle_threshold == 16'd200, "other addresses ignored");
    header = make_header(3'b001, 5'b10100, 10'd0, 1'b0, 1'b0, 16'h0100, 8'h7E, VENDOR ^ 16'h0001, {8'h00, 24'h005555});
    send_tlp(2'd0, 2'd0, header, 0, 0);
    header = make_header(3'b001, 5'b10100, 10'd0, 1'b0, 1'b0, 16'h0100, 8'h7F, VENDOR, {8'h00, 24'h005555});
    send_tlp(2'd0, 2'd0, header, 0, 0);
    header = config_header(8'h00, 24'h005555);
    send_tlp(2'd0, 2'd1, header, 0, 0);
    idle(3);
    expect(alloc_count == alloc_before + 3, "other vendor, code or type is ordinary traffic");
    expect(wrr_table[15:0] == 16'hE4E4, "and writes nothing");
    errors_before = malformed_pulses;
    send_tlp(2'd3, 2'd0, config_header(8'h00, 24'h005555), 1, 1);
    settle;
    expect(wrr_table[15:0] == 16'h5555, "configuration without xbar_eop still applied");
    expect(malformed_pulses == errors_before + 1, "and reported once");
    expect(alloc_count == alloc_before + 3, "and not queued");

    // ECC injection, payload single error
    begin_scenario("ECC injection");
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd3, 1'b0, 1'b0, 7'd0, 7'd5}), 0, 0);
    idle(2);
    expect(inject_armed, "injection armed");
    header = make_header(3'b011, 5'b00000, 10'd32, 1'b0, 1'b0, 16'h0010, 8'h00, 16'h0000, 32'h0);
    alloc_before = alloc_count;
    send_tlp(2'd1, 2'd0, header, 2, 2);
    settle;
    expect(!inject_armed, "injection used once");
    line_a = alloc_first_log[alloc_before];
    read_payload_line(line_a);
    expect(payload_rdata[72 * 3 +: 72] == ({reference_check(sent_lines[1][255:192]), sent_lines[1][255:192]} ^ (72'd1 << 5)), "bit 5 of codeword 3 flipped in the macro");
    expect(payload_corrected == 8'b0000_1000 && payload_uncorrectable == 8'd0, "codeword 3 of the first line corrected");
    expect(payload_fixed[3] == sent_lines[1][255:192], "and its data restored");
    look(line_a);
    check_payload_line(look_next, sent_lines[2]);
    check_header_row(alloc_entry_log[alloc_before], header, 8'd32, line_a);

    // Payload double error
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd7, 1'b0, 1'b1, 7'd70, 7'd3}), 0, 0);
    alloc_before = alloc_count;
    send_tlp(2'd1, 2'd0, header, 1, 1);
    settle;
    read_payload_line(alloc_first_log[alloc_before]);
    expect(payload_rdata[72 * 7 +: 72] == ({reference_check(sent_lines[1][511:448]), sent_lines[1][511:448]} ^ (72'd1 << 70) ^ (72'd1 << 3)), "bits 70 and 3 of codeword 7 flipped in the macro");
    expect(payload_uncorrectable == 8'b1000_0000 && payload_corrected == 8'd0, "double flip in codeword 7 uncorrectable");

    // Header check bit, then the pointer word
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd1, 1'b1, 1'b0, 7'd0, 7'd64}), 0, 0);
    alloc_before = alloc_count;
    header = make_header(3'b000, 5'b00000, 10'd2, 1'b0, 1'b0, 16'h0011, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd2, 2'd1, header, 0, 0);
    settle;
    read_header_row(alloc_entry_log[alloc_before]);
    expect(header_rdata[143:72] == ({reference_check(header[127:64]), header[127:64]} ^ (72'd1 << 64)), "check bit 0 of header codeword 1 flipped in the macro");
    expect(header_corrected == 3'b010 && header_uncorrectable == 3'd0, "header codeword 1 check bit corrected");
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd2, 1'b1, 1'b0, 7'd0, 7'd4}), 0, 0);
    alloc_before = alloc_count;
    header = make_header(3'b010, 5'b00000, 10'd20, 1'b0, 1'b0, 16'h0012, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd2, 2'd0, header, 2, 2);
    settle;
    read_header_row(alloc_entry_log[alloc_before]);
    word = {49'd0, 8'd20, alloc_first_log[alloc_before]};
    expect(header_rdata[191:144] == ({reference_check(word), word[39:0]} ^ 48'd16), "bit 4 of the pointer word flipped in the macro");
    expect(header_corrected == 3'b100 && header_fixed[2] == word, "pointer word corrected");
    read_payload_line(alloc_first_log[alloc_before]);
    expect(payload_corrected == 8'd0 && payload_uncorrectable == 8'd0, "payload of that TLP clean");

    // A payload injection leaves the header alone, and a header injection the payload
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd0, 1'b0, 1'b0, 7'd0, 7'd9}), 0, 0);
    alloc_before = alloc_count;
    header = make_header(3'b011, 5'b00000, 10'd16, 1'b0, 1'b0, 16'h0013, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd1, 2'd0, header, 1, 1);
    settle;
    check_header_row(alloc_entry_log[alloc_before], header, 8'd16, alloc_first_log[alloc_before]);
    read_payload_line(alloc_first_log[alloc_before]);
    expect(payload_corrected == 8'b0000_0001 && payload_fixed[0] == sent_lines[1][63:0], "payload codeword 0 flipped, header clean");
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd0, 1'b1, 1'b0, 7'd0, 7'd9}), 0, 0);
    alloc_before = alloc_count;
    send_tlp(2'd1, 2'd0, header, 1, 1);
    settle;
    read_header_row(alloc_entry_log[alloc_before]);
    expect(header_corrected == 3'b001 && header_fixed[0] == header[63:0], "header codeword 0 flipped");
    check_payload_line(alloc_first_log[alloc_before], sent_lines[1]);

    // Arm then disarm
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b1, 4'd0, 3'd0, 1'b0, 1'b0, 7'd0, 7'd1}), 0, 0);
    send_tlp(2'd0, 2'd0, config_header(8'h05, {1'b0, 4'd0, 3'd0, 1'b0, 1'b0, 7'd0, 7'd1}), 0, 0);
    alloc_before = alloc_count;
    send_tlp(2'd1, 2'd0, header, 2, 2);
    settle;
    expect(!inject_armed, "disarmed by a write with bit 23 clear");
    check_payload_line(alloc_first_log[alloc_before], sent_lines[1]);

    // Fill the buffer and drain it against the accept model
    $display("scenario: admission under a filling buffer");
    @(negedge clk);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    drain_next = alloc_count;
    idle(3);
    begin : fill
      integer tlp;
      integer queue;
      integer count;
      integer tries;
      reg [1:0] vc;
      reg [1:0] kind;
      drain_enable = 1'b1;
      drain_odds = 15;
      for (tlp = 0; tlp < 700; tlp = tlp + 1) begin
        if (tlp == 300) drain_odds = 1;
        if (tlp == 500) drain_odds = 15;
        if (tlp == 400) begin
          // Hold every accept low for a while
          sleep_hold = 1'b1;
          idle(40);
          sleep_hold = 1'b0;
        end
        // Favour two queues so the pool fills
        queue = (($random(seed) & 3) != 0) ? (($random(seed) & 1) ? 0 : 4) : (($random(seed) & 15) % 12);
        tries = 0;
        while (!xbar_accept[queue] && tries < 400) begin
          if (($random(seed) & 7) == 0) queue = ($random(seed) & 15) % 12;
          @(negedge clk);
          tries = tries + 1;
        end
        if (tries >= 400) begin
          $display("  stuck: accept %h queue %0d drain %0d of %0d, held %0d %0d %0d %0d, pool %0d %0d", xbar_accept, queue, drain_next, alloc_count,
                   model_entries[0], model_entries[4], model_lines[0], model_lines[4], write.pool_entries_free, write.pool_lines_free);
        end
        vc = queue / 3;
        kind = queue % 3;
        count = ($random(seed) & 15) % 9;
        // Short TLPs late in the run, so that entries run out before lines
        if (tlp >= 500 && ($random(seed) & 7) != 0) count = 0;
        header = make_header(count != 0 ? 3'b011 : 3'b001, 5'b00000, count * 16 - ($random(seed) & 7) * (count != 0), 1'b0, 1'b0, tlp, 8'h00, 16'h0000, 32'h0);
        if (count == 0) header[31:24] = 8'd1;
        send_tlp(vc, kind, header, count, count);
        if (($random(seed) & 3) == 0) idle($random(seed) & 3);
      end
    end
    drain_odds = 0;
    idle(3000);
    expect(model_mismatches == 0, "xbar_accept matches the rule every cycle");
    expect(ownership_errors == 0, "no entry or line handed out twice");
    expect(pool_limited_cycles > 100, "the pool limit was reached");
    expect(entry_limited_cycles > 10, "the entry limit was reached");
    expect(drain_next == alloc_count, "every admitted TLP drained");
    expect(write.pool_entries_free == ENTRIES - 12 && write.pool_lines_free == 32, "pool back to full");
    expect(xbar_accept == 12'hFFF, "all queues accepted when empty");
    code_ok = 1'b1;
    for (i = 0; i < 128; i = i + 1) begin
      look(i);
      code_ok = code_ok & !look_written & !look_link & !look_stop & !look_poison;
    end
    expect(code_ok, "every line's bits clear once released");
    expect(!write_busy, "write side idle once drained");
    offer(1'b0, 1'b1, 2'd0, 2'd0, random_line(0));
    expect(write_busy, "write side busy with a line in the input stage");
    idle(4);
    expect(!write_busy, "write side idle after a discarded line");
    $display("  %0d TLPs admitted and drained, most entries held %0d, most lines held %0d", drained, max_entries_held, max_lines_held);
    $display("  %0d pool-limited cycles, %0d of them short of entries", pool_limited_cycles, entry_limited_cycles);
    drain_enable = 1'b0;

    // A TLP finishes in the cycle a header of its own queue is counted
    begin_scenario("done and header of one queue in one cycle");
    header = make_header(3'b011, 5'b00000, 10'd128, 1'b0, 1'b0, 16'h0030, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd2, 2'd1, header, 8, 8);
    settle;
    release_tlp(alloc_before);
    offer(1'b1, 1'b0, 2'd2, 2'd1, {384'd0, header});
    done_valid = 1'b1;
    done_queue = 4'd7;
    done_lines = 4'd8;
    @(negedge clk);
    done_valid = 1'b0;
    for (i = 1; i <= 8; i = i + 1) begin
      offer(1'b0, i == 8, 2'd2, 2'd1, random_line(i));
    end
    settle;
    expect(write.pool_lines_free == 6'd32 && write.pool_entries_free == ENTRIES - 12, "second TLP takes over the reservation, pool untouched");
    release_tlp(alloc_before + 1);
    done_valid = 1'b1;
    @(negedge clk);
    done_valid = 1'b0;
    idle(2);
    expect(!write.queue_held[7], "queue 7 empty again");
    alloc_before = alloc_count;

    header = make_header(3'b011, 5'b00000, 10'd128, 1'b0, 1'b0, 16'h0030, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd1, 2'd2, header, 8, 8);
    settle;
    expect(alloc_count == alloc_before + 1, "first TLP admitted");
    release_tlp(alloc_before);
    send_tlp(2'd1, 2'd2, header, 8, 8);
    settle;
    expect(alloc_count == alloc_before + 2, "second TLP admitted");
    release_tlp(alloc_before + 1);
    offer(1'b1, 1'b0, 2'd1, 2'd2, {384'd0, header});
    done_valid = 1'b1;
    done_queue = 4'd5;
    done_lines = 4'd8;
    @(negedge clk);
    done_valid = 1'b0;
    for (i = 1; i <= 8; i = i + 1) begin
      offer(1'b0, i == 8, 2'd1, 2'd2, random_line(i));
    end
    settle;
    expect(write.pool_lines_free == 6'd32 - 6'd8 && write.pool_entries_free == ENTRIES - 12 - 1, "pool holds the third TLP beyond the reservation");
    done_valid = 1'b1;
    @(negedge clk);
    done_valid = 1'b0;
    idle(2);
    expect(write.pool_lines_free == 6'd32 && write.pool_entries_free == ENTRIES - 12, "pool back to full");
    release_tlp(alloc_before + 2);
    done_valid = 1'b1;
    @(negedge clk);
    done_valid = 1'b0;
    idle(2);
    expect(xbar_accept == 12'hFFF && !write.queue_held[5], "queue 5 empty again");
    expect(model_mismatches == 0, "xbar_accept matches the rule");

    // Reset in mid-traffic, and a header in the first cycle after it
    begin_scenario("core reset in mid-traffic");
    send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h0000C8), 0, 0);
    idle(200);
    expect(aon_threshold == 16'd200, "threshold 200 before the reset");
    header = make_header(3'b011, 5'b00000, 10'd128, 1'b0, 1'b0, 16'h0020, 8'h00, 16'h0000, 32'h0);
    offer(1'b1, 1'b0, 2'd0, 2'd0, {384'd0, header});
    offer(1'b0, 1'b0, 2'd0, 2'd0, random_line(0));
    xbar_valid = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    expect(xbar_ready == 1'b0 && xbar_accept == 12'd0, "ready and accept fall with reset");
    idle(3);
    xbar_valid = 1'b0;
    rst_n = 1'b1;
    i = 0;
    while (!(xbar_ready && xbar_accept[0]) && i < 10) begin
      @(negedge clk);
      i = i + 1;
    end
    expect(i <= 4, "ready and accept back within four cycles");
    alloc_before = alloc_count;
    header = make_header(3'b011, 5'b00000, 10'd16, 1'b0, 1'b0, 16'h0021, 8'h00, 16'h0000, 32'h0);
    send_tlp(2'd0, 2'd0, header, 1, 1);
    settle;
    expect(alloc_count == alloc_before + 1 && alloc_entry_log[alloc_before] == 6'd0 && alloc_first_log[alloc_before] == 7'd0, "first TLP after reset admitted into entry 0, line 0");
    check_payload_line(7'd0, sent_lines[1]);
    idle(250);
    expect(aon_threshold == 16'd64 && idle_threshold == 16'd64, "reset threshold resent to the always-on side");
    expect(wrr_table == {4{16'hE4E4}}, "WRR table back to its reset value");

    // Reset briefly with request and acknowledge both high
    // The request falls only for the reset and the settling cycles, which the always-on side may miss.
    begin_scenario("short core reset with request and acknowledge high");
    send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h0000C8), 0, 0);
    idle(250);
    if (!threshold_req) begin
      send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h00012C), 0, 0);
      idle(250);
    end
    expect(threshold_req && threshold_ack && aon_threshold != 16'd64, "request and acknowledge high, threshold not 64");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    idle(250);
    expect(aon_threshold == 16'd64, "reset threshold resent after a short reset");

    // Reset again with request and acknowledge both low, so that only the resend after reset delivers 64
    begin_scenario("core reset with request and acknowledge low");
    send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h0000C8), 0, 0);
    idle(250);
    if (threshold_req) begin
      send_tlp(2'd0, 2'd0, config_header(8'h04, 24'h00012C), 0, 0);
      idle(250);
    end
    expect(!threshold_req && !threshold_ack && aon_threshold != 16'd64, "request and acknowledge low, threshold not 64");
    @(negedge clk);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(250);
    expect(aon_threshold == 16'd64, "reset threshold resent again");

    if (failures == 0 && checks > 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
