// Hazelwood-EGQ egress queue

module hazelwood_egq #(
  parameter        HEADER_ENTRIES = 32,
  parameter [15:0] CONFIG_VENDOR_ID = 16'h0000
) (
  input          clk,
  input          rst_n,
  input          aon_clk,
  input          aon_rst_n,

  input          xbar_valid,
  input          xbar_sop,
  input          xbar_eop,
  input  [1:0]   xbar_vc,
  input  [1:0]   xbar_type,
  input  [511:0] xbar_data,
  output         xbar_ready,
  output [11:0]  xbar_accept,

  output         link_valid,
  output         link_sop,
  output         link_eop,
  output [1:0]   link_vc,
  output [1:0]   link_type,
  output         link_poison,
  output [511:0] link_data,
  input          link_ready,

  input          fc_valid,
  input  [1:0]   fc_vc,
  input  [1:0]   fc_type,
  input  [7:0]   fc_hdr,
  input  [11:0]  fc_data,
  output         fc_ready,

  output         err_ecc_corrected,
  output         err_ecc_uncorrectable,
  output         err_malformed,

  input          pm_sleep_req,
  output         pm_sleep_ack,
  output         pm_idle,

  input          scan_en,
  input          test_mode,
  // Scan inputs reach the chains only when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out
);

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 17'd0;

  // Synchronize both resets
  // The core reset is taken asynchronously by the synchronizers below it and synchronously elsewhere.
  /* verilator lint_off SYNCASYNCNET */
  wire core_rst_n;
  wire aon_sync_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  egq_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  egq_reset_sync aon_reset (
    .clk        (aon_clk),
    .rst_n      (aon_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (aon_sync_rst_n)
  );

  // Clock groups
  wire clk_write;
  wire clk_sched;
  wire clk_read;
  wire clk_mem;

  wire write_busy;
  wire sched_busy;
  wire read_busy;
  wire write_work;
  wire sched_issued;
  wire read_fetch;
  wire read_parked;
  wire read_free;
  wire read_stages;
  wire read_returns;
  wire fc_pending;
  wire sleep_req;
  wire sleep_hold;
  wire fc_hold;
  wire sleep_ready;
  wire sleep_clear;
  wire core_idle;

  // Keep the input stage on the trunk, so that the first line after idle is captured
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

  egq_ingress ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .xbar_valid      (xbar_valid),
    .xbar_sop        (xbar_sop),
    .xbar_eop        (xbar_eop),
    .xbar_vc         (xbar_vc),
    .xbar_type       (xbar_type),
    .xbar_data       (xbar_data),
    .xbar_ready      (xbar_ready),
    .xbar_accept     (xbar_accept),
    .accept_next     (accept_next),
    .line_vc         (line_vc),
    .line_type       (line_type),
    .line_data       (line_data),
    .header_valid    (header_valid),
    .header_lines    (header_lines),
    .header_dwords   (header_dwords),
    .header_stop     (header_stop),
    .header_poison   (header_poison),
    .open_stop       (open_stop),
    .payload_write   (payload_write),
    .payload_link    (payload_link),
    .payload_stop    (payload_stop),
    .payload_poison  (payload_poison),
    .malformed_count (malformed_count),
    .ingress_busy    (ingress_busy)
  );

  // Write side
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
  wire         rel_entry_valid;
  wire [5:0]   rel_entry;
  wire         done_valid;
  wire [3:0]   done_queue;
  wire [3:0]   done_lines;
  wire [6:0]   free_line;
  wire         pop;
  wire         mark_valid;
  wire [6:0]   mark_line;
  wire         mark_link;
  wire [6:0]   mark_next;
  wire         mark_poison;
  wire         stop_valid;
  wire [6:0]   stop_line;
  wire         config_write;
  wire [7:0]   config_address;
  wire [23:0]  config_data;
  wire         config_busy;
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

  egq_write #(
    .HEADER_ENTRIES   (HEADER_ENTRIES),
    .CONFIG_VENDOR_ID (CONFIG_VENDOR_ID)
  ) write (
    .clk              (clk_write),
    .rst_n            (core_rst_n),
    .line_vc          (line_vc),
    .line_type        (line_type),
    .line_data        (line_data),
    .header_valid     (header_valid),
    .header_lines     (header_lines),
    .header_dwords    (header_dwords),
    .header_stop      (header_stop),
    .header_poison    (header_poison),
    .open_stop        (open_stop),
    .payload_write    (payload_write),
    .payload_link     (payload_link),
    .payload_stop     (payload_stop),
    .payload_poison   (payload_poison),
    .malformed_count  (malformed_count),
    .ingress_busy     (ingress_busy),
    .sleep_hold       (sleep_hold),
    .accept_now       (xbar_accept),
    .accept_next      (accept_next),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_vc         (alloc_vc),
    .alloc_type       (alloc_type),
    .alloc_ro         (alloc_ro),
    .alloc_ido        (alloc_ido),
    .alloc_id         (alloc_id),
    .alloc_dwords     (alloc_dwords),
    .alloc_first_line (alloc_first_line),
    .alloc_poison     (alloc_poison),
    .rel_entry_valid  (rel_entry_valid),
    .rel_entry        (rel_entry),
    .done_valid       (done_valid),
    .done_queue       (done_queue),
    .done_lines       (done_lines),
    .free_line        (free_line),
    .pop              (pop),
    .mark_valid       (mark_valid),
    .mark_line        (mark_line),
    .mark_link        (mark_link),
    .mark_next        (mark_next),
    .mark_poison      (mark_poison),
    .stop_valid       (stop_valid),
    .stop_line        (stop_line),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_busy      (config_busy),
    .inject_armed     (inject_armed),
    .inject_header    (inject_header),
    .inject_codeword  (inject_codeword),
    .inject_first     (inject_first),
    .inject_second    (inject_second),
    .inject_both      (inject_both),
    .inject_done      (inject_done),
    .payload_wen      (payload_wen),
    .payload_waddr    (payload_waddr),
    .payload_wdata    (payload_wdata),
    .header_wen       (header_wen),
    .header_waddr     (header_waddr),
    .header_wdata     (header_wdata),
    .write_busy       (write_busy),
    .write_work       (write_work),
    .err_malformed    (err_malformed)
  );

  wire [6:0] look_line;
  wire       look_written;
  wire       look_link;
  wire       look_stop;
  wire       look_poison;
  wire [6:0] look_next;
  wire       release_valid;
  wire [6:0] release_line;

  egq_line_alloc line_alloc (
    .clk           (clk_write),
    .rst_n         (core_rst_n),
    .free_line     (free_line),
    .pop           (pop),
    .mark_valid    (mark_valid),
    .mark_line     (mark_line),
    .mark_link     (mark_link),
    .mark_next     (mark_next),
    .mark_poison   (mark_poison),
    .stop_valid    (stop_valid),
    .stop_line     (stop_line),
    .look_line     (look_line),
    .look_written  (look_written),
    .look_link     (look_link),
    .look_stop     (look_stop),
    .look_poison   (look_poison),
    .look_next     (look_next),
    .release_valid (release_valid),
    .release_line  (release_line)
  );

  wire [63:0] wrr_table;
  wire [15:0] idle_threshold;
  wire        threshold_req;
  wire        threshold_ack;

  egq_config config_regs (
    .clk             (clk_write),
    .rst_n           (core_rst_n),
    .write_valid     (config_write),
    .write_address   (config_address),
    .write_data      (config_data),
    .wrr_table       (wrr_table),
    .idle_threshold  (idle_threshold),
    .threshold_req   (threshold_req),
    .threshold_ack   (threshold_ack),
    .inject_armed    (inject_armed),
    .inject_header   (inject_header),
    .inject_codeword (inject_codeword),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_both     (inject_both),
    .inject_done     (inject_done),
    .config_busy     (config_busy)
  );

  // Entry table, scheduler and credits
  wire [HEADER_ENTRIES-1:0]   pick;
  wire                        issue;
  wire [5:0]                  pick_entry;
  wire [6:0]                  pick_first_line;
  wire [7:0]                  pick_dwords;
  wire                        pick_poison;
  wire [2*HEADER_ENTRIES-1:0] entry_vc;
  wire [2*HEADER_ENTRIES-1:0] entry_type;
  wire [HEADER_ENTRIES-1:0]   entry_head;
  wire [HEADER_ENTRIES-1:0]   entry_next;
  wire [11:0]                 head_ready;
  wire [11:0]                 next_ready;
  wire [11:0]                 posted_wait;
  wire [71:0]                 head_units;
  wire [11:0]                 head_round;
  wire [71:0]                 next_units;
  wire [11:0]                 next_round;
  wire                        table_busy;
  wire [11:0]                 credit_head_ok;
  wire [11:0]                 credit_next_ok;
  wire [11:0]                 win_queue;

  egq_entry_table #(
    .HEADER_ENTRIES (HEADER_ENTRIES)
  ) entry_table (
    .gclk             (clk_sched),
    .rst_n            (core_rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_vc         (alloc_vc),
    .alloc_type       (alloc_type),
    .alloc_ro         (alloc_ro),
    .alloc_ido        (alloc_ido),
    .alloc_id         (alloc_id),
    .alloc_dwords     (alloc_dwords),
    .alloc_first_line (alloc_first_line),
    .alloc_poison     (alloc_poison),
    .pick             (pick),
    .issue            (issue),
    .win_queue        (win_queue),
    .pick_entry       (pick_entry),
    .pick_first_line  (pick_first_line),
    .pick_dwords      (pick_dwords),
    .pick_poison      (pick_poison),
    .entry_vc         (entry_vc),
    .entry_type       (entry_type),
    .entry_head       (entry_head),
    .entry_next       (entry_next),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .posted_wait      (posted_wait),
    .head_units       (head_units),
    .head_round       (head_round),
    .next_units       (next_units),
    .next_round       (next_round),
    .table_busy       (table_busy)
  );

  wire         iss_valid;
  wire         iss_ready;
  wire [5:0]   iss_entry;
  wire [1:0]   iss_vc;
  wire [1:0]   iss_type;
  wire [6:0]   iss_first_line;
  wire [7:0]   iss_dwords;
  wire         iss_poison;

  egq_sched #(
    .HEADER_ENTRIES (HEADER_ENTRIES)
  ) sched (
    .gclk            (clk_sched),
    .rst_n           (core_rst_n),
    .wrr_table       (wrr_table),
    .entry_vc        (entry_vc),
    .entry_type      (entry_type),
    .entry_head      (entry_head),
    .entry_next      (entry_next),
    .head_ready      (head_ready),
    .next_ready      (next_ready),
    .posted_wait     (posted_wait),
    .credit_head_ok  (credit_head_ok),
    .credit_next_ok  (credit_next_ok),
    .pick            (pick),
    .issue           (issue),
    .win_queue       (win_queue),
    .pick_entry      (pick_entry),
    .pick_first_line (pick_first_line),
    .pick_dwords     (pick_dwords),
    .pick_poison     (pick_poison),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_entry       (iss_entry),
    .iss_vc          (iss_vc),
    .iss_type        (iss_type),
    .iss_first_line  (iss_first_line),
    .iss_dwords      (iss_dwords),
    .iss_poison      (iss_poison),
    .table_busy      (table_busy),
    .fc_pending      (fc_pending),
    .sched_busy      (sched_busy),
    .sched_issued    (sched_issued)
  );

  wire       refund_valid;
  wire [1:0] refund_vc;
  wire [1:0] refund_type;
  wire [5:0] refund_dcred;

  egq_credit credit (
    .clk            (clk),
    .gclk           (clk_sched),
    .rst_n          (core_rst_n),
    .fc_valid       (fc_valid),
    .fc_vc          (fc_vc),
    .fc_type        (fc_type),
    .fc_hdr         (fc_hdr),
    .fc_data        (fc_data),
    .fc_ready       (fc_ready),
    .fc_hold        (fc_hold),
    .fc_pending     (fc_pending),
    .refund_valid   (refund_valid),
    .refund_vc      (refund_vc),
    .refund_type    (refund_type),
    .refund_dcred   (refund_dcred),
    .head_units     (head_units),
    .head_round     (head_round),
    .next_units     (next_units),
    .next_round     (next_round),
    .win_queue      (win_queue),
    .credit_head_ok (credit_head_ok),
    .credit_next_ok (credit_next_ok)
  );

  // Read side and memories
  wire         hdr_ren;
  wire [5:0]   hdr_raddr;
  wire [191:0] hdr_rdata;
  wire         pay_ren;
  wire [6:0]   pay_raddr;
  wire [575:0] pay_rdata;

  egq_read read (
    .clk                   (clk_read),
    .rst_n                 (core_rst_n),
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
    .read_busy             (read_busy),
    .read_fetch            (read_fetch),
    .read_parked           (read_parked),
    .read_free             (read_free),
    .read_stages           (read_stages),
    .read_returns          (read_returns)
  );

  // Root clock gates, opened by the work terms of every unit
  egq_clock_ctrl clock_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .xbar_valid   (xbar_valid),
    .xbar_sop     (xbar_sop),
    .fc_pending   (fc_pending),
    .write_busy   (write_busy),
    .sched_busy   (sched_busy),
    .read_busy    (read_busy),
    .write_work   (write_work),
    .config_busy  (config_busy),
    .mark_valid   (mark_valid),
    .stop_valid   (stop_valid),
    .payload_wen  (payload_wen),
    .header_wen   (header_wen),
    .sched_issued (sched_issued),
    .iss_valid    (iss_valid),
    .read_fetch   (read_fetch),
    .read_parked  (read_parked),
    .read_free    (read_free),
    .read_stages  (read_stages),
    .read_returns (read_returns),
    .clk_write    (clk_write),
    .clk_sched    (clk_sched),
    .clk_read     (clk_read),
    .clk_mem      (clk_mem),
    .sleep_req    (sleep_req),
    .sleep_hold   (sleep_hold),
    .fc_hold      (fc_hold),
    .sleep_ready  (sleep_ready),
    .sleep_clear  (sleep_clear),
    .core_idle    (core_idle)
  );

  egq_ram_64x64 header_ram (
    .clk   (clk_mem),
    .wen   (header_wen),
    .waddr (header_waddr),
    .wdata (header_wdata),
    .ren   (hdr_ren),
    .raddr (hdr_raddr),
    .rdata (hdr_rdata)
  );

  egq_ram_128x64 payload_ram (
    .clk   (clk_mem),
    .wen   (payload_wen),
    .waddr (payload_waddr),
    .wdata (payload_wdata),
    .ren   (pay_ren),
    .raddr (pay_raddr),
    .rdata (pay_rdata)
  );

  // Always-on side
  egq_aon aon (
    .aon_clk        (aon_clk),
    .aon_rst_n      (aon_sync_rst_n),
    .pm_sleep_req   (pm_sleep_req),
    .pm_sleep_ack   (pm_sleep_ack),
    .pm_idle        (pm_idle),
    .sleep_req      (sleep_req),
    .sleep_ready    (sleep_ready),
    .sleep_clear    (sleep_clear),
    .core_idle      (core_idle),
    .idle_threshold (idle_threshold),
    .threshold_req  (threshold_req),
    .threshold_ack  (threshold_ack)
  );

endmodule
