// Entry table equivalence miter
module miter #(
    parameter N = 8
) (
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
    input  wire [11:0]  win_queue
);

    localparam W = 6 + 7 + 8 + 1 + 2*N + 2*N + N + N + 12 + 12 + 12 + 72 + 12 + 72 + 12 + 1;

    wire [N-1:0]   pick;
    wire           issue = |win_queue;

    wire [5:0]     ref_pick_entry,     new_pick_entry;
    wire [6:0]     ref_pick_first_line, new_pick_first_line;
    wire [7:0]     ref_pick_dwords,    new_pick_dwords;
    wire           ref_pick_poison,    new_pick_poison;
    wire [2*N-1:0] ref_entry_vc,       new_entry_vc;
    wire [2*N-1:0] ref_entry_type,     new_entry_type;
    wire [N-1:0]   ref_entry_head,     new_entry_head;
    wire [N-1:0]   ref_entry_next,     new_entry_next;
    wire [11:0]    ref_head_ready,     new_head_ready;
    wire [11:0]    ref_next_ready,     new_next_ready;
    wire [11:0]    ref_posted_wait,    new_posted_wait;
    wire [71:0]    ref_head_units,     new_head_units;
    wire [11:0]    ref_head_round,     new_head_round;
    wire [71:0]    ref_next_units,     new_next_units;
    wire [11:0]    ref_next_round,     new_next_round;
    wire           ref_table_busy,     new_table_busy;

    egq_entry_table_reference #(.HEADER_ENTRIES(N)) u_reference (
        .gclk(gclk), .rst_n(rst_n),
        .alloc_valid(alloc_valid), .alloc_entry(alloc_entry), .alloc_vc(alloc_vc), .alloc_type(alloc_type),
        .alloc_ro(alloc_ro), .alloc_ido(alloc_ido), .alloc_id(alloc_id), .alloc_dwords(alloc_dwords),
        .alloc_first_line(alloc_first_line), .alloc_poison(alloc_poison),
        .pick(pick), .issue(issue), .win_queue(win_queue),
        .pick_entry(ref_pick_entry), .pick_first_line(ref_pick_first_line), .pick_dwords(ref_pick_dwords),
        .pick_poison(ref_pick_poison), .entry_vc(ref_entry_vc), .entry_type(ref_entry_type),
        .entry_head(ref_entry_head), .entry_next(ref_entry_next), .head_ready(ref_head_ready),
        .next_ready(ref_next_ready), .posted_wait(ref_posted_wait), .head_units(ref_head_units),
        .head_round(ref_head_round), .next_units(ref_next_units), .next_round(ref_next_round),
        .table_busy(ref_table_busy)
    );

    egq_entry_table #(.HEADER_ENTRIES(N)) u_table (
        .gclk(gclk), .rst_n(rst_n),
        .alloc_valid(alloc_valid), .alloc_entry(alloc_entry), .alloc_vc(alloc_vc), .alloc_type(alloc_type),
        .alloc_ro(alloc_ro), .alloc_ido(alloc_ido), .alloc_id(alloc_id), .alloc_dwords(alloc_dwords),
        .alloc_first_line(alloc_first_line), .alloc_poison(alloc_poison),
        .pick(pick), .issue(issue), .win_queue(win_queue),
        .pick_entry(new_pick_entry), .pick_first_line(new_pick_first_line), .pick_dwords(new_pick_dwords),
        .pick_poison(new_pick_poison), .entry_vc(new_entry_vc), .entry_type(new_entry_type),
        .entry_head(new_entry_head), .entry_next(new_entry_next), .head_ready(new_head_ready),
        .next_ready(new_next_ready), .posted_wait(new_posted_wait), .head_units(new_head_units),
        .head_round(new_head_round), .next_units(new_next_units), .next_round(new_next_round),
        .table_busy(new_table_busy)
    );

    // Start in reset
    reg started = 1'b0;

    always @(posedge gclk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end

    // Pick as the scheduler does
    // A queue picked last cycle offers its registered next entry, any other
    // queue its registered head. Only a queue with such an entry may win.
    reg [11:0] last_queue;

    always @(posedge gclk) begin
        if (!rst_n)
            last_queue <= 12'd0;
        else
            last_queue <= win_queue;
    end

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : entry
            wire [3:0]  vc_hot = 4'b0001 << ref_entry_vc[2*i +: 2];
            wire [2:0]  type_hot = 3'b001 << ref_entry_type[2*i +: 2];
            wire [11:0] queue_hot = {{3{vc_hot[3]}} & type_hot, {3{vc_hot[2]}} & type_hot,
                                     {3{vc_hot[1]}} & type_hot, {3{vc_hot[0]}} & type_hot};
            wire        offered = |(last_queue & queue_hot) ? ref_entry_next[i] : ref_entry_head[i];
            assign pick[i] = offered & |(win_queue & queue_hot);
        end
    endgenerate

    always @* begin
        assume ((win_queue & (win_queue - 12'd1)) == 12'd0);
        if (win_queue != 12'd0)
            assume (pick != {N{1'b0}});
    end

    // Allocate the lowest free entry
    // The write unit may hand out any free entry, and the lock-step test does.
    // Here the choice is fixed to keep the unrolled problem small.
    reg [N-1:0] taken;
    wire [N-1:0] alloc_hot = {{(N-1){1'b0}}, alloc_valid} << alloc_entry;

    always @(posedge gclk) begin
        if (!rst_n)
            taken <= {N{1'b0}};
        else if (alloc_valid | issue)
            taken <= (taken | alloc_hot) & ~pick;
    end

    always @* begin
        if (alloc_valid)
            assume (alloc_entry < N && alloc_hot == (~taken & (taken + 1'b1)));
    end

    // Compare every output after the first reset edge
    wire [W-1:0] ref_out = {ref_pick_entry, ref_pick_first_line, ref_pick_dwords, ref_pick_poison,
                            ref_entry_vc, ref_entry_type, ref_entry_head, ref_entry_next, ref_head_ready,
                            ref_next_ready, ref_posted_wait, ref_head_units, ref_head_round, ref_next_units,
                            ref_next_round, ref_table_busy};
    wire [W-1:0] new_out = {new_pick_entry, new_pick_first_line, new_pick_dwords, new_pick_poison,
                            new_entry_vc, new_entry_type, new_entry_head, new_entry_next, new_head_ready,
                            new_next_ready, new_posted_wait, new_head_units, new_head_round, new_next_units,
                            new_next_round, new_table_busy};

    always @* begin
        if (started)
            assert (ref_out == new_out);
    end

endmodule
