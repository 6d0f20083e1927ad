// Header entry table
module egq_entry_table #(
    parameter HEADER_ENTRIES = 48
) (
    input  wire                          gclk,
    input  wire                          rst_n,

    input  wire                          alloc_valid,
    input  wire [5:0]                    alloc_entry,
    input  wire [1:0]                    alloc_vc,
    input  wire [1:0]                    alloc_type,
    input  wire                          alloc_ro,
    input  wire                          alloc_ido,
    input  wire [15:0]                   alloc_id,
    input  wire [7:0]                    alloc_dwords,
    input  wire [6:0]                    alloc_first_line,
    input  wire                          alloc_poison,

    input  wire [HEADER_ENTRIES-1:0]     pick,
    input  wire                          issue,
    input  wire [11:0]                   win_queue,
    output reg  [5:0]                    pick_entry,
    output reg  [6:0]                    pick_first_line,
    output reg  [7:0]                    pick_dwords,
    output reg                           pick_poison,

    output wire [2*HEADER_ENTRIES-1:0]   entry_vc,
    output wire [2*HEADER_ENTRIES-1:0]   entry_type,
    output reg  [HEADER_ENTRIES-1:0]     entry_head,
    output reg  [HEADER_ENTRIES-1:0]     entry_next,
    output reg  [11:0]                   head_ready,
    output reg  [11:0]                   next_ready,
    output reg  [11:0]                   posted_wait,

    output wire [71:0]                   head_units,
    output wire [11:0]                   head_round,
    output wire [71:0]                   next_units,
    output wire [11:0]                   next_round,

    output wire                          table_busy
);

    localparam N = HEADER_ENTRIES;

    reg  [N-1:0]    valid;
    reg  [N*N-1:0]  age;
    reg  [N*N-1:0]  dep;
    reg  [2*N-1:0]  vc;
    reg  [2*N-1:0]  kind;
    reg  [16*N-1:0] order_id;
    reg  [8*N-1:0]  dwords;
    reg  [7*N-1:0]  first_line;
    reg  [N-1:0]    poison;

    wire [N-1:0]    alloc_here;
    wire [N-1:0]    age_any;
    wire [N-1:0]    dep_any;
    wire [N-1:0]    age_extra;
    wire [N-1:0]    age_beyond;
    wire [N-1:0]    dep_extra;
    wire [N-1:0]    same_queue;
    wire [N-1:0]    posted_vc;
    wire [N-1:0]    id_match;
    wire [N-1:0]    rounds;
    wire [12*N-1:0] member;

    genvar i;
    genvar q;

    // Scan the matrices
    wire [N-1:0] head_now = valid & ~age_any;
    wire [N-1:0] second_now = valid & age_any & ~age_extra;
    wire [N-1:0] third_now = valid & age_extra & ~age_beyond;
    wire [N-1:0] ready_now = head_now & ~dep_any;
    wire [N-1:0] next_now = second_now & ~dep_any;
    wire [N-1:0] wait_now = head_now & dep_any & ~dep_extra;

    // A row that holds nothing but current heads names a single predecessor,
    // because each queue has one head. A row that holds nothing but heads and
    // second entries, and at least one of the latter, names two.
    generate
        for (i = 0; i < N; i = i + 1) begin : scan
            assign age_any[i] = |age[i*N +: N];
            assign dep_any[i] = |dep[i*N +: N];
            assign age_extra[i] = |(age[i*N +: N] & ~head_now);
            assign age_beyond[i] = |(age[i*N +: N] & ~head_now & ~second_now);
            assign dep_extra[i] = |(dep[i*N +: N] & ~head_now);
            assign rounds[i] = |dwords[8*i +: 2];
        end
    endgenerate

    // Decode queue membership
    generate
        for (q = 0; q < 12; q = q + 1) begin : queue
            localparam [31:0] QVC = q / 3;
            localparam [31:0] QTYPE = q % 3;
            for (i = 0; i < N; i = i + 1) begin : slot
                assign member[q*N + i] = vc[2*i +: 2] == QVC[1:0] && kind[2*i +: 2] == QTYPE[1:0];
            end
        end
    endgenerate

    // Register the scan
    always @(posedge gclk) begin : scan_register
        integer k;
        if (!rst_n) begin
            entry_head <= {N{1'b0}};
            entry_next <= {N{1'b0}};
            head_ready <= 12'd0;
            next_ready <= 12'd0;
            posted_wait <= 12'd0;
        end else begin
            entry_head <= head_now;
            entry_next <= second_now;
            for (k = 0; k < 12; k = k + 1) begin
                head_ready[k] <= |(ready_now & member[k*N +: N]);
                next_ready[k] <= |(next_now & member[k*N +: N]);
                posted_wait[k] <= |(wait_now & member[k*N +: N]);
            end
        end
    end

    // Keep the needs of each queue's first three entries
    // Issue and allocation keep all three exact, except in the cycle after an
    // issue, when the next need is the third one kept before the issue and the
    // new third need is fetched from the scan. The third need is kept a cycle
    // ahead so that the credit check reads the next need from a register and
    // not through the age matrix scan.
    reg  [11:0] popped;
    reg  [71:0] queue_count;
    reg  [83:0] head_need;
    reg  [83:0] next_need;
    reg  [83:0] third_need;
    reg  [6:0]  fetched;
    wire [6:0]  alloc_need = {alloc_dwords[7:2], |alloc_dwords[1:0]};
    wire [N-1:0] in_popped;

    generate
        for (i = 0; i < N; i = i + 1) begin : last_pick
            wire [11:0] queue_hot;
            for (q = 0; q < 12; q = q + 1) begin : hot
                assign queue_hot[q] = member[q*N + i];
            end
            assign in_popped[i] = |(popped & queue_hot);
        end
    endgenerate

    // Fetch the third entry of the queue that issued
    always @* begin : fetch_third
        integer e;
        fetched = 7'd0;
        for (e = 0; e < N; e = e + 1)
            fetched = fetched | ({7{third_now[e] & in_popped[e]}} & {dwords[8*e + 2 +: 6], rounds[e]});
    end

    always @(posedge gclk) begin
        if (!rst_n)
            popped <= 12'd0;
        else
            popped <= win_queue;
    end

    generate
        for (q = 0; q < 12; q = q + 1) begin : need
            localparam [31:0] QVC = q / 3;
            localparam [31:0] QTYPE = q % 3;
            wire [5:0] count = queue_count[6*q +: 6];
            wire       add = alloc_valid && alloc_vc == QVC[1:0] && alloc_type == QTYPE[1:0];
            wire       pop = win_queue[q];
            wire [6:0] next_held = popped[q] ? third_need[7*q +: 7] : next_need[7*q +: 7];
            wire [6:0] third_held = popped[q] ? fetched : third_need[7*q +: 7];
            wire [5:0] count_next = count + {5'd0, add} - {5'd0, pop};
            wire [6:0] head_next = pop ? (count > 6'd1 ? next_held : alloc_need)
                                       : (count == 6'd0 && add ? alloc_need : head_need[7*q +: 7]);
            wire [6:0] next_keep = !pop && count == 6'd1 && add ? alloc_need : next_held;
            wire [6:0] third_keep = add && count == 6'd2 ? alloc_need : third_held;

            always @(posedge gclk) begin
                if (!rst_n) begin
                    queue_count[6*q +: 6] <= 6'd0;
                    head_need[7*q +: 7] <= 7'd0;
                    next_need[7*q +: 7] <= 7'd0;
                    third_need[7*q +: 7] <= 7'd0;
                end else if (add | pop | popped[q]) begin
                    queue_count[6*q +: 6] <= count_next;
                    head_need[7*q +: 7] <= head_next;
                    next_need[7*q +: 7] <= next_keep;
                    third_need[7*q +: 7] <= third_keep;
                end
            end

            assign head_units[6*q +: 6] = head_need[7*q + 1 +: 6];
            assign head_round[q] = head_need[7*q];
            assign next_units[6*q +: 6] = next_held[6:1];
            assign next_round[q] = next_held[0];
        end
    endgenerate

    // Build the new entry's rows
    wire waits = alloc_type != 2'd0 && !(alloc_type == 2'd2 && alloc_ro);

    generate
        for (i = 0; i < N; i = i + 1) begin : match
            localparam [5:0] INDEX = i;
            assign alloc_here[i] = alloc_valid && alloc_entry == INDEX;
            assign same_queue[i] = valid[i] && vc[2*i +: 2] == alloc_vc && kind[2*i +: 2] == alloc_type;
            assign posted_vc[i] = valid[i] && vc[2*i +: 2] == alloc_vc && kind[2*i +: 2] == 2'd0;
            assign id_match[i] = order_id[16*i +: 16] == alloc_id;
        end
    endgenerate

    wire [N-1:0] dep_new = {N{waits}} & posted_vc & ~({N{alloc_ido}} & ~id_match);

    // Load rows and clear the picked column
    // The picked entry's bit is cleared in a row loaded at the same edge, so a
    // new entry never waits for an entry that has already left. Reset loads
    // zero rows through the same path, so it costs a gate per row and column
    // rather than one per bit.
    wire [N-1:0] age_load = {N{rst_n}} & same_queue & ~pick;
    wire [N-1:0] dep_load = {N{rst_n}} & dep_new & ~pick;
    wire [6:0]   line_load = {7{rst_n}} & alloc_first_line;
    wire [7:0]   dwords_load = {8{rst_n}} & alloc_dwords;
    wire [15:0]  id_load = {16{rst_n}} & alloc_id;
    wire [4:0]   kind_load = {5{rst_n}} & {alloc_vc, alloc_type, alloc_poison};

    generate
        for (i = 0; i < N; i = i + 1) begin : row
            localparam [N-1:0] SELF = {{(N-1){1'b0}}, 1'b1} << i;
            wire         fresh = alloc_here[i] | ~rst_n;
            wire         load = fresh | issue;
            wire [N-1:0] age_next = (fresh ? age_load : age[i*N +: N] & ~pick) & ~SELF;
            wire [N-1:0] dep_next = (fresh ? dep_load : dep[i*N +: N] & ~pick) & ~SELF;

            always @(posedge gclk) begin
                if (load)
                    age[i*N +: N] <= age_next;
            end

            always @(posedge gclk) begin
                if (load)
                    dep[i*N +: N] <= dep_next;
            end

            always @(posedge gclk) begin
                if (fresh) begin
                    {vc[2*i +: 2], kind[2*i +: 2], poison[i]} <= kind_load;
                    order_id[16*i +: 16] <= id_load;
                    dwords[8*i +: 8] <= dwords_load;
                    first_line[7*i +: 7] <= line_load;
                end
            end
        end
    endgenerate

    // Set and clear valid bits
    always @(posedge gclk) begin
        if (!rst_n)
            valid <= {N{1'b0}};
        else if (alloc_valid | issue)
            valid <= (valid | alloc_here) & ~pick;
    end

    // Select the picked entry's fields
    always @* begin : pick_fields
        integer e;
        pick_entry = 6'd0;
        pick_first_line = 7'd0;
        pick_dwords = 8'd0;
        pick_poison = 1'b0;
        for (e = 0; e < N; e = e + 1) begin
            pick_entry = pick_entry | ({6{pick[e]}} & e[5:0]);
            pick_first_line = pick_first_line | ({7{pick[e]}} & first_line[7*e +: 7]);
            pick_dwords = pick_dwords | ({8{pick[e]}} & dwords[8*e +: 8]);
            pick_poison = pick_poison | (pick[e] & poison[e]);
        end
    end

    assign entry_vc = vc;
    assign entry_type = kind;
    assign table_busy = |valid;

endmodule
