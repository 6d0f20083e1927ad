// Issue side under test
module issue_side #(
    parameter HEADER_ENTRIES = 48
) (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,

    input  wire         alloc_valid,
    input  wire [5:0]   alloc_entry,
    input  wire [1:0]   alloc_vc,
    input  wire [1:0]   alloc_type,
    input  wire         alloc_ro,
    input  wire         alloc_ido,
    input  wire [15:0]  alloc_id,
    input  wire [7:0]   alloc_dwords,
    input  wire [6:0]   alloc_first_line,
    input  wire         alloc_poison,

    input  wire [63:0]  wrr_table,

    output wire         iss_valid,
    input  wire         iss_ready,
    output wire [5:0]   iss_entry,
    output wire [1:0]   iss_vc,
    output wire [1:0]   iss_type,
    output wire [6:0]   iss_first_line,
    output wire [7:0]   iss_dwords,
    output wire         iss_poison,

    input  wire         fc_valid,
    input  wire [1:0]   fc_vc,
    input  wire [1:0]   fc_type,
    input  wire [7:0]   fc_hdr,
    input  wire [11:0]  fc_data,
    output wire         fc_ready,
    input  wire         fc_hold,
    output wire         fc_pending,

    input  wire         refund_valid,
    input  wire [1:0]   refund_vc,
    input  wire [1:0]   refund_type,
    input  wire [5:0]   refund_dcred,

    output wire         sched_busy
);

    localparam N = HEADER_ENTRIES;

    wire [N-1:0]   pick;
    wire           issue;
    wire [11:0]    win_queue;
    wire [5:0]     pick_entry;
    wire [6:0]     pick_first_line;
    wire [7:0]     pick_dwords;
    wire           pick_poison;
    wire [2*N-1:0] entry_vc;
    wire [2*N-1:0] entry_type;
    wire [N-1:0]   entry_head;
    wire [N-1:0]   entry_next;
    wire [11:0]    head_ready;
    wire [11:0]    next_ready;
    wire [11:0]    posted_wait;
    wire [71:0]    head_units;
    wire [11:0]    head_round;
    wire [71:0]    next_units;
    wire [11:0]    next_round;
    wire           table_busy;
    wire [11:0]    credit_head_ok;
    wire [11:0]    credit_next_ok;

    egq_entry_table #(
        .HEADER_ENTRIES (N)
    ) entry_table (
        .gclk             (gclk),
        .rst_n            (rst_n),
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

    egq_sched #(
        .HEADER_ENTRIES (N)
    ) sched (
        .gclk            (gclk),
        .rst_n           (rst_n),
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
        .sched_busy      (sched_busy)
    );

    egq_credit credit (
        .clk            (clk),
        .gclk           (gclk),
        .rst_n          (rst_n),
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

endmodule
