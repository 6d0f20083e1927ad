// Write unit

module egq_write #(
  parameter        HEADER_ENTRIES = 48,
  parameter [15:0] CONFIG_VENDOR_ID = 16'h0000
) (
  input              clk,
  input              rst_n,

  input      [1:0]   line_vc,
  input      [1:0]   line_type,
  input      [511:0] line_data,
  input              header_valid,
  input      [3:0]   header_lines,
  input      [7:0]   header_dwords,
  input              header_stop,
  input              header_poison,
  input              open_stop,
  input              payload_write,
  input              payload_link,
  input              payload_stop,
  input              payload_poison,
  input      [1:0]   malformed_count,
  input              ingress_busy,

  input              sleep_hold,
  input      [11:0]  accept_now,
  output reg [11:0]  accept_next,

  output             alloc_valid,
  output     [5:0]   alloc_entry,
  output     [1:0]   alloc_vc,
  output     [1:0]   alloc_type,
  output             alloc_ro,
  output             alloc_ido,
  output     [15:0]  alloc_id,
  output     [7:0]   alloc_dwords,
  output     [6:0]   alloc_first_line,
  output             alloc_poison,

  input              rel_entry_valid,
  input      [5:0]   rel_entry,
  input              done_valid,
  input      [3:0]   done_queue,
  input      [3:0]   done_lines,

  input      [6:0]   free_line,
  output             pop,
  output             mark_valid,
  output     [6:0]   mark_line,
  output reg         mark_link,
  output     [6:0]   mark_next,
  output reg         mark_poison,
  output reg         stop_valid,
  output reg [6:0]   stop_line,

  output             config_write,
  output     [7:0]   config_address,
  output     [23:0]  config_data,
  input              config_busy,
  input              inject_armed,
  input              inject_header,
  input      [2:0]   inject_codeword,
  input      [6:0]   inject_first,
  input      [6:0]   inject_second,
  input              inject_both,
  output             inject_done,

  output reg         payload_wen,
  output reg [6:0]   payload_waddr,
  output     [575:0] payload_wdata,
  output reg         header_wen,
  output reg [5:0]   header_waddr,
  output     [191:0] header_wdata,

  output             write_busy,
  output             write_work,
  output reg         err_malformed
);

  localparam POOL_ENTRIES = HEADER_ENTRIES - 12;
  localparam [63:0] ENTRY_MASK = {64{1'b1}} >> (64 - HEADER_ENTRIES);

  // Header parse
  wire        config_match;

  // Entry free list
  reg  [63:0] entry_free;
  reg  [5:0]  free_entry;
  wire [63:0] entry_released;
  wire [63:0] entry_head;
  wire [63:0] entry_free_released;
  wire [63:0] entry_free_after;

  // Open TLP and line marks
  reg  [6:0]  current_line;
  wire        header_pop;
  reg         stop_pending;
  reg  [6:0]  stop_pending_line;
  wire        new_stop;

  // SEC-DED encode and injection
  wire [63:0]  check_bits;
  wire [14:0]  pointer_data;
  wire [7:0]   pointer_check;
  wire [71:0]  inject_mask;
  wire         inject_now;
  wire [575:0] line_codewords;
  wire [47:0]  pointer_codeword;
  reg  [143:0] low_codewords;
  reg  [431:0] high_codewords;
  reg  [47:0]  header_pointer;

  // Usage counters and the pool
  reg  [71:0]  entries_held;
  reg  [71:0]  lines_held;
  reg  [5:0]   pool_entries_free;
  reg  [5:0]   pool_lines_free;
  reg  [11:0]  queue_held;
  reg  [11:0]  queue_shared;
  reg  [47:0]  private_lines_left;
  reg  [71:0]  pool_lines_used;
  wire [3:0]   vc_hot;
  wire [2:0]   type_hot;
  wire [11:0]  queue_hot;
  wire [11:0]  header_hit;
  wire [11:0]  done_hot;
  reg  [3:0]   private_left;
  reg  [5:0]   lines_selected;
  reg  [5:0]   done_pool_lines;
  wire [5:0]   header_queue_lines;
  wire [3:0]   give_lines_same;
  wire         take_entry;
  wire [3:0]   take_lines;
  wire         same_queue;
  wire         pool_ok;
  wire         pool_ok_header;
  wire         pool_ok_none;
  wire         give_entry_header;
  wire         give_entry_none;
  wire [5:0]   done_pool_lines_header;
  wire [3:0]   give_lines_header;
  wire [3:0]   give_lines_none;
  wire         give_entry;
  wire [3:0]   give_lines;
  wire         take_entry_now;
  wire [3:0]   take_lines_now;

  // Error pulses
  reg  [1:0]   malformed_pending;
  wire [2:0]   malformed_total;

  integer q;

  // Match Fmt 001, Type 10100, Message Code 0x7E and the Vendor ID
  assign config_match = (line_type == 2'd0)
                      & (line_data[7:0] == 8'h34)
                      & (line_data[63:56] == 8'h7E)
                      & ({line_data[87:80], line_data[95:88]} == CONFIG_VENDOR_ID);

  assign config_write = header_valid & config_match;
  assign config_address = line_data[103:96];
  assign config_data = {line_data[111:104], line_data[119:112], line_data[127:120]};

  // Drive the allocation bus
  assign alloc_valid = header_valid & ~config_match;
  assign alloc_entry = free_entry;
  assign alloc_vc = line_vc;
  assign alloc_type = line_type;
  assign alloc_ro = line_data[21];
  assign alloc_ido = line_data[10];
  assign alloc_id = {line_data[39:32], line_data[47:40]};
  assign alloc_dwords = header_dwords;
  assign alloc_first_line = free_line;
  assign alloc_poison = header_poison;

  // Find the lowest set bit, by groups of eight
  function [5:0] lowest_set;
    input [63:0] bits;
    reg   [7:0]  group_any;
    reg   [23:0] group_low;
    reg   [2:0]  group;
    integer g;
    integer b;
    begin
      for (g = 0; g < 8; g = g + 1) begin
        group_any[g] = |bits[8 * g +: 8];
        group_low[3 * g +: 3] = 3'd0;
        for (b = 7; b >= 0; b = b - 1) begin
          if (bits[8 * g + b]) begin
            group_low[3 * g +: 3] = b[2:0];
          end
        end
      end
      group = 3'd0;
      for (g = 7; g >= 0; g = g - 1) begin
        if (group_any[g]) begin
          group = g[2:0];
        end
      end
      lowest_set = {group, group_low[3 * group +: 3]};
    end
  endfunction

  // Look up the next free entry for both outcomes
  assign entry_released = {63'd0, rel_entry_valid} << rel_entry;
  assign entry_head = 64'd1 << free_entry;
  assign entry_free_released = entry_free | entry_released;
  assign entry_free_after = alloc_valid ? (entry_free_released & ~entry_head) : entry_free_released;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= ENTRY_MASK;
      free_entry <= 6'd0;
    end else if (alloc_valid | rel_entry_valid) begin
      entry_free <= entry_free_after;
      free_entry <= alloc_valid ? lowest_set(entry_free_released & ~entry_head) : lowest_set(entry_free_released);
    end
  end

  // Pop a first line at admission and a successor with each line that owes more
  // A configuration message has no payload, so header_valid serves here without the late configuration match.
  assign header_pop = header_valid & (header_lines != 4'd0);
  assign pop = header_pop | payload_link;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_line <= 7'd0;
    end else if (pop) begin
      current_line <= free_line;
    end
  end

  // Mark each line as it is written
  always @(posedge clk) begin
    if (!rst_n) begin
      mark_link <= 1'b0;
      mark_poison <= 1'b0;
    end else if (payload_write) begin
      mark_link <= payload_link;
      mark_poison <= payload_poison;
    end
  end

  assign mark_valid = payload_wen;
  assign mark_line = payload_waddr;
  // The successor popped with the line is the current line by the time the line is marked
  assign mark_next = current_line;

  // Stop the line owed by a TLP that ended early
  assign new_stop = header_stop | payload_stop;

  // A header that cuts the open TLP short can stop its own first line too, so that stop waits a cycle.
  // A waiting stop never meets an open stop, since the stop that waits closed its TLP.
  always @(posedge clk) begin
    if (!rst_n) begin
      stop_valid <= 1'b0;
      stop_line <= 7'd0;
      stop_pending <= 1'b0;
      stop_pending_line <= 7'd0;
    end else if (stop_pending | open_stop | new_stop | stop_valid) begin
      stop_valid <= stop_pending | open_stop | new_stop;
      stop_line <= stop_pending ? stop_pending_line : (open_stop ? current_line : free_line);
      stop_pending <= (stop_pending | open_stop) & new_stop;
      stop_pending_line <= free_line;
    end
  end

  // Encode each word of the line
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : encode_line
      egq_secded_enc encode (
        .data  (line_data[64 * k +: 64]),
        .check (check_bits[8 * k +: 8])
      );
    end
  endgenerate

  // Encode the pointer word
  assign pointer_data = {header_dwords, free_line};

  egq_secded_enc encode_pointer (
    .data  ({49'd0, pointer_data}),
    .check (pointer_check)
  );

  // Inject the armed error
  // The flip follows payload_write, which is known early, and the write registers take it only on a real write.
  assign inject_mask = ({71'd0, 1'b1} << inject_first) | ({71'd0, inject_both} << inject_second);
  assign inject_now = inject_armed & (inject_header ^ payload_write);
  assign inject_done = inject_armed & (inject_header ? alloc_valid : payload_write);

  generate
    for (k = 0; k < 8; k = k + 1) begin : codewords
      assign line_codewords[72 * k +: 72] = {check_bits[8 * k +: 8], line_data[64 * k +: 64]}
                                          ^ (inject_mask & {72{inject_now & (inject_codeword == k)}});
    end
  endgenerate

  // Store the pointer word shortened to data bits 39:0 and the check bits
  assign pointer_codeword = {pointer_check, 25'd0, pointer_data}
                          ^ ({inject_mask[71:64], inject_mask[39:0]} & {48{inject_now & (inject_codeword == 3'd2)}});

  // Load the memory write registers
  // Codewords 0 and 1 are header bytes 0 to 15 in both memories, so one register serves both.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_codewords <= 144'd0;
    end else if (payload_write | alloc_valid) begin
      low_codewords <= line_codewords[143:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      high_codewords <= 432'd0;
    end else if (payload_write) begin
      high_codewords <= line_codewords[575:144];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= 48'd0;
    end else if (alloc_valid) begin
      header_pointer <= pointer_codeword;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      payload_wen <= 1'b0;
      payload_waddr <= 7'd0;
    end else if (payload_write | payload_wen) begin
      payload_wen <= payload_write;
      payload_waddr <= current_line;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      header_wen <= 1'b0;
      header_waddr <= 6'd0;
    end else if (alloc_valid | header_wen) begin
      header_wen <= alloc_valid;
      header_waddr <= free_entry;
    end
  end

  assign payload_wdata = {high_codewords, low_codewords};
  assign header_wdata = {header_pointer, low_codewords};

  // Decode the usage counters
  always @(*) begin
    for (q = 0; q < 12; q = q + 1) begin
      queue_held[q] = entries_held[6 * q +: 6] != 6'd0;
      queue_shared[q] = entries_held[6 * q +: 6] > 6'd1;
      private_lines_left[4 * q +: 4] = (lines_held[6 * q +: 6] < 6'd8) ? (4'd8 - lines_held[6 * q +: 4]) : 4'd0;
      pool_lines_used[6 * q +: 6] = (lines_held[6 * q +: 6] > 6'd8) ? (lines_held[6 * q +: 6] - 6'd8) : 6'd0;
    end
  end

  // Decode both queues without an adder
  assign vc_hot = 4'd1 << line_vc;
  assign type_hot = 3'd1 << line_type;
  assign queue_hot = {{3{vc_hot[3]}}, {3{vc_hot[2]}}, {3{vc_hot[1]}}, {3{vc_hot[0]}}} & {4{type_hot}};
  assign header_hit = queue_hot & {12{alloc_valid}};
  assign done_hot = {11'd0, done_valid} << done_queue;

  always @(*) begin
    private_left = 4'd0;
    lines_selected = 6'd0;
    done_pool_lines = 6'd0;
    for (q = 0; q < 12; q = q + 1) begin
      private_left = private_left | (private_lines_left[4 * q +: 4] & {4{queue_hot[q]}});
      lines_selected = lines_selected | (lines_held[6 * q +: 6] & {6{queue_hot[q]}});
      done_pool_lines = done_pool_lines | (pool_lines_used[6 * q +: 6] & {6{done_hot[q]}});
    end
  end

  // Size the header's share of the pool
  // Both outcomes are prepared from the header fields, and alloc_valid, which comes late, only selects.
  assign take_entry = |(queue_hot & queue_held);
  assign take_lines = (header_lines > private_left) ? (header_lines - private_left) : 4'd0;
  assign pool_ok_header = (pool_entries_free >= 6'd2 + {5'd0, take_entry}) & (pool_lines_free >= 6'd16 + {2'd0, take_lines});
  assign pool_ok_none = (pool_entries_free >= 6'd2) & (pool_lines_free >= 6'd16);
  assign pool_ok = alloc_valid ? pool_ok_header : pool_ok_none;

  // Decide the next accept
  // The pool must hold two unseen headers, since one may transfer while this one is decided.
  always @(*) begin
    for (q = 0; q < 12; q = q + 1) begin
      accept_next[q] = ~sleep_hold & (pool_ok | (~queue_held[q] & ~header_hit[q] & ~accept_now[q]));
    end
  end

  // Size the finished TLP's return
  // A header of the same queue in the same cycle is counted first, so the pool share is taken after it.
  assign same_queue = |(queue_hot & done_hot);
  assign give_entry_none = |(done_hot & queue_shared);
  assign give_entry_header = give_entry_none | same_queue;
  assign give_lines_none = ({2'd0, done_lines} < done_pool_lines) ? done_lines : done_pool_lines[3:0];
  assign header_queue_lines = lines_selected + {2'd0, header_lines};
  assign done_pool_lines_header = (header_queue_lines > 6'd8) ? (header_queue_lines - 6'd8) : 6'd0;
  assign give_lines_same = ({2'd0, done_lines} < done_pool_lines_header) ? done_lines : done_pool_lines_header[3:0];
  assign give_lines_header = same_queue ? give_lines_same : give_lines_none;

  // Update the pool in one sum
  assign give_entry = done_valid & (alloc_valid ? give_entry_header : give_entry_none);
  assign give_lines = {4{done_valid}} & (alloc_valid ? give_lines_header : give_lines_none);
  assign take_entry_now = alloc_valid & take_entry;
  assign take_lines_now = {4{alloc_valid}} & take_lines;

  always @(posedge clk) begin
    if (!rst_n) begin
      pool_entries_free <= POOL_ENTRIES[5:0];
      pool_lines_free <= 6'd32;
    end else if (alloc_valid | done_valid) begin
      pool_entries_free <= pool_entries_free + {5'd0, give_entry} - {5'd0, take_entry_now};
      pool_lines_free <= pool_lines_free + {2'd0, give_lines} - {2'd0, take_lines_now};
    end
  end

  // Count entries and lines per queue
  genvar u;
  generate
    for (u = 0; u < 12; u = u + 1) begin : usage
      wire [5:0] entries_done = entries_held[6 * u +: 6] - {5'd0, done_hot[u]};
      wire [5:0] lines_done = lines_held[6 * u +: 6] - ({2'd0, done_lines} & {6{done_hot[u]}});

      always @(posedge clk) begin
        if (!rst_n) begin
          entries_held[6 * u +: 6] <= 6'd0;
          lines_held[6 * u +: 6] <= 6'd0;
        end else if (header_hit[u] | done_hot[u]) begin
          entries_held[6 * u +: 6] <= header_hit[u] ? (entries_done + 6'd1) : entries_done;
          lines_held[6 * u +: 6] <= header_hit[u] ? (lines_done + {2'd0, header_lines}) : lines_done;
        end
      end
    end
  endgenerate

  // Pulse once per error, holding a second one back a cycle
  assign malformed_total = {1'b0, malformed_pending} + {1'b0, malformed_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      malformed_pending <= 2'd0;
      err_malformed <= 1'b0;
    end else if ((malformed_total != 3'd0) | err_malformed) begin
      malformed_pending <= (malformed_total == 3'd0) ? 2'd0 : (malformed_total[1:0] - 2'd1);
      err_malformed <= malformed_total != 3'd0;
    end
  end

  assign write_busy = ingress_busy
                    | (|queue_held)
                    | payload_wen
                    | header_wen
                    | stop_valid
                    | stop_pending
                    | err_malformed
                    | (malformed_pending != 2'd0)
                    | config_busy;

  // Registers that change at the next edge without a new line
  assign write_work = payload_wen
                    | header_wen
                    | stop_valid
                    | stop_pending
                    | err_malformed
                    | (malformed_pending != 2'd0);

endmodule
