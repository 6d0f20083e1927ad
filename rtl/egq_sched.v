// Issue scheduler
module egq_sched #(
    parameter HEADER_ENTRIES = 48
) (
    input  wire                          gclk,
    input  wire                          rst_n,

    input  wire [63:0]                   wrr_table,

    input  wire [2*HEADER_ENTRIES-1:0]   entry_vc,
    input  wire [2*HEADER_ENTRIES-1:0]   entry_type,
    input  wire [HEADER_ENTRIES-1:0]     entry_head,
    input  wire [HEADER_ENTRIES-1:0]     entry_next,
    input  wire [11:0]                   head_ready,
    input  wire [11:0]                   next_ready,
    input  wire [11:0]                   posted_wait,
    input  wire [11:0]                   credit_head_ok,
    input  wire [11:0]                   credit_next_ok,

    output wire [HEADER_ENTRIES-1:0]     pick,
    output wire                          issue,
    output wire [11:0]                   win_queue,
    input  wire [5:0]                    pick_entry,
    input  wire [6:0]                    pick_first_line,
    input  wire [7:0]                    pick_dwords,
    input  wire                          pick_poison,

    output wire                          iss_valid,
    input  wire                          iss_ready,
    output wire [5:0]                    iss_entry,
    output wire [1:0]                    iss_vc,
    output wire [1:0]                    iss_type,
    output wire [6:0]                    iss_first_line,
    output wire [7:0]                    iss_dwords,
    output wire                          iss_poison,

    input  wire                          table_busy,
    input  wire                          fc_pending,
    output wire                          sched_busy,
    output wire                          sched_issued
);

    localparam N = HEADER_ENTRIES;
    localparam W = 26;

    reg  [11:0]    last_queue;
    reg  [31:0]    at_or_after;
    reg  [3:0]     present;
    reg  [5:0]     first_order;
    reg  [3:0]     order_high;
    reg  [5:0]     order_first;
    reg  [7:0]     last_type;
    reg  [3:0]     fifo_valid;
    reg  [4*W-1:0] fifo_data;

    genvar v;
    genvar s;
    genvar i;

    // Form candidates from the registered scan
    // A queue picked last cycle offers its next entry, and a queue whose head
    // waited only for its VC's posted head offers that head once it has gone.
    wire [11:0] posted_last = {{3{last_queue[9]}}, {3{last_queue[6]}}, {3{last_queue[3]}}, {3{last_queue[0]}}};
    wire [11:0] candidate = (last_queue & next_ready) | (~last_queue & (head_ready | (posted_wait & posted_last)));
    wire [11:0] credit_ok = (last_queue & credit_next_ok) | (~last_queue & credit_head_ok);
    wire [11:0] eligible = candidate & credit_ok & {12{~fifo_valid[3]}};

    wire [3:0] vc_eligible;
    wire [3:0] contend = vc_eligible & present;

    // Decode the WRR table
    wire [127:0] slot_vc;
    wire [127:0] prefix_all;

    generate
        for (v = 0; v < 4; v = v + 1) begin : vc_table
            localparam [1:0] VC = v;
            wire [31:0] all_1 = slot_vc[32*v +: 32] | {slot_vc[32*v +: 31], 1'b0};
            wire [31:0] all_2 = all_1 | {all_1[29:0], 2'b0};
            wire [31:0] all_4 = all_2 | {all_2[27:0], 4'b0};
            wire [31:0] all_8 = all_4 | {all_4[23:0], 8'b0};

            for (s = 0; s < 32; s = s + 1) begin : slot
                assign slot_vc[32*v + s] = wrr_table[2*s +: 2] == VC;
            end

            assign prefix_all[32*v +: 32] = all_8 | {all_8[15:0], 16'b0};
            assign vc_eligible[v] = |eligible[3*v +: 3];
        end
    endgenerate

    // Order the VCs for every pointer this cycle can leave
    // Option c is the pointer after a win by VC c, and option 4 the pointer
    // unchanged. The pick selects one at the edge, so the VC order that the
    // next pick uses comes from a register and not through the pointer.
    // A VC comes first when its first slot at or after the pointer is
    // nearest. VCs with no slot there follow in the order of their first slot
    // from slot 0. Each prefix is an OR over the slots up to and including
    // the slot, built in five doubling steps.
    wire [159:0] option_mask;
    wire [639:0] option_prefix;
    wire [49:0]  option_order;

    assign option_mask[128 +: 32] = at_or_after;

    generate
        for (v = 0; v < 4; v = v + 1) begin : pointer_after
            wire [31:0] high = option_prefix[512 + 32*v +: 32];
            assign option_mask[32*v +: 32] = high[31] ? {high[30:0], 1'b0} : {prefix_all[32*v +: 31], 1'b0};
        end

        for (i = 0; i < 5; i = i + 1) begin : option
            for (v = 0; v < 4; v = v + 1) begin : vc_prefix
                wire [31:0] high = slot_vc[32*v +: 32] & option_mask[32*i +: 32];
                wire [31:0] high_1 = high | {high[30:0], 1'b0};
                wire [31:0] high_2 = high_1 | {high_1[29:0], 2'b0};
                wire [31:0] high_4 = high_2 | {high_2[27:0], 4'b0};
                wire [31:0] high_8 = high_4 | {high_4[23:0], 8'b0};
                assign option_prefix[128*i + 32*v +: 32] = high_8 | {high_8[15:0], 16'b0};
                assign option_order[10*i + 6 + v] = option_prefix[128*i + 32*v + 31];
            end
            for (v = 0; v < 3; v = v + 1) begin : vc_pair
                for (s = v + 1; s < 4; s = s + 1) begin : other
                    assign option_order[10*i + 3*v - v*(v-1)/2 + s - v - 1] =
                        |(option_prefix[128*i + 32*v +: 32] & ~option_prefix[128*i + 32*s +: 32]);
                end
            end
        end
    endgenerate

    // Derive the pairwise order from the registered options
    wire [15:0] precedes;

    generate
        for (v = 0; v < 3; v = v + 1) begin : order_row
            for (s = v + 1; s < 4; s = s + 1) begin : order_column
                localparam integer PAIR = 3*v - v*(v-1)/2 + s - v - 1;
                wire both_low = ~order_high[v] & ~order_high[s];
                assign precedes[4*v + s] = order_first[PAIR] | (both_low & first_order[PAIR]);
                assign precedes[4*s + v] = (order_high[s] & ~order_first[PAIR]) | (both_low & ~first_order[PAIR]);
            end
            assign precedes[5*v] = 1'b1;
        end
    endgenerate

    assign precedes[15] = 1'b1;

    // Pick the VC
    wire [3:0] win_vc;

    generate
        for (v = 0; v < 4; v = v + 1) begin : vc_pick
            assign win_vc[v] = contend[v]
                & (~contend[0] | precedes[4*v])
                & (~contend[1] | precedes[4*v + 1])
                & (~contend[2] | precedes[4*v + 2])
                & (~contend[3] | precedes[4*v + 3]);
        end
    endgenerate

    assign issue = |contend;

    // Pick the type round-robin within each VC
    reg [11:0] type_win;

    always @* begin : type_pick
        integer k;
        reg [2:0] offer;
        for (k = 0; k < 4; k = k + 1) begin
            offer = eligible[3*k +: 3];
            case (last_type[2*k +: 2])
                2'd0:    type_win[3*k +: 3] = offer[1] ? 3'b010 : offer[2] ? 3'b100 : offer[0] ? 3'b001 : 3'b000;
                2'd1:    type_win[3*k +: 3] = offer[2] ? 3'b100 : offer[0] ? 3'b001 : offer[1] ? 3'b010 : 3'b000;
                default: type_win[3*k +: 3] = offer[0] ? 3'b001 : offer[1] ? 3'b010 : offer[2] ? 3'b100 : 3'b000;
            endcase
        end
    end

    assign win_queue = type_win & {{3{win_vc[3]}}, {3{win_vc[2]}}, {3{win_vc[1]}}, {3{win_vc[0]}}};

    // Form the one-hot pick
    // The type winner of the entry's VC is selected while the VC pick is
    // still settling, so the VC winner passes through one 4:1 select only.
    generate
        for (i = 0; i < N; i = i + 1) begin : entry
            wire [3:0]  vc_hot = 4'b0001 << entry_vc[2*i +: 2];
            wire [2:0]  type_hot = 3'b001 << entry_type[2*i +: 2];
            wire [11:0] queue_hot = {{3{vc_hot[3]}} & type_hot, {3{vc_hot[2]}} & type_hot,
                                     {3{vc_hot[1]}} & type_hot, {3{vc_hot[0]}} & type_hot};
            wire        picked_last = |(last_queue & queue_hot);
            wire        offered = picked_last ? entry_next[i] : entry_head[i];
            wire        type_hit = |(type_win & queue_hot);
            assign pick[i] = offered & type_hit & |(win_vc & vc_hot);
        end
    endgenerate

    // Move the pointer to the slot after the winner
    // The pointer is kept as a mask of the slots at or after it. A winner in
    // the last slot leaves the mask empty, which orders the slots as pointer 0.
    wire [31:0] pointer_next = ({32{win_vc[0]}} & option_mask[0 +: 32])
                             | ({32{win_vc[1]}} & option_mask[32 +: 32])
                             | ({32{win_vc[2]}} & option_mask[64 +: 32])
                             | ({32{win_vc[3]}} & option_mask[96 +: 32]);
    wire [9:0]  order_next = ({10{win_vc[0]}} & option_order[0 +: 10])
                           | ({10{win_vc[1]}} & option_order[10 +: 10])
                           | ({10{win_vc[2]}} & option_order[20 +: 10])
                           | ({10{win_vc[3]}} & option_order[30 +: 10])
                           | ({10{~issue}} & option_order[40 +: 10]);

    always @(posedge gclk) begin
        if (!rst_n)
            at_or_after <= 32'hffff_ffff;
        else if (issue)
            at_or_after <= pointer_next;
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            order_high <= 4'd0;
            order_first <= 6'd0;
        end else begin
            order_high <= order_next[9:6];
            order_first <= order_next[5:0];
        end
    end

    // Register the table's own order
    // A table write reaches the pick one cycle later, within the three cycles
    // that a configuration write may take.
    always @(posedge gclk) begin : table_order
        integer k;
        integer m;
        if (!rst_n) begin
            present <= 4'd0;
            first_order <= 6'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1)
                present[k] <= prefix_all[32*k + 31];
            for (k = 0; k < 3; k = k + 1)
                for (m = k + 1; m < 4; m = m + 1)
                    first_order[3*k - k*(k-1)/2 + m - k - 1] <= |(slot_vc[32*k +: 32] & ~prefix_all[32*m +: 32]);
        end
    end

    // Remember the last pick
    always @(posedge gclk) begin
        if (!rst_n)
            last_queue <= 12'd0;
        else
            last_queue <= win_queue;
    end

    generate
        for (v = 0; v < 4; v = v + 1) begin : type_state
            always @(posedge gclk) begin
                if (!rst_n)
                    last_type[2*v +: 2] <= 2'd2;
                else if (win_vc[v])
                    last_type[2*v +: 2] <= {type_win[3*v + 2], type_win[3*v + 1]};
            end
        end
    endgenerate

    // Push and pop the issue FIFO
    // Slot 0 is the head register. Issue stops while the last slot is full,
    // whatever the read unit takes in the same cycle, so the loop never waits
    // on iss_ready.
    wire [1:0] push_vc = {win_vc[3] | win_vc[2], win_vc[3] | win_vc[1]};
    wire [1:0] push_type = {|(win_queue & 12'b100_100_100_100), |(win_queue & 12'b010_010_010_010)};
    wire [W-1:0] push_data = {pick_entry, push_vc, push_type, pick_first_line, pick_dwords, pick_poison};
    wire pop = fifo_valid[0] & iss_ready;
    wire [3:0] kept = pop ? {1'b0, fifo_valid[3:1]} : fifo_valid;
    wire [3:0] target = issue ? ~kept & {kept[2:0], 1'b1} : 4'd0;

    always @(posedge gclk) begin
        if (!rst_n)
            fifo_valid <= 4'd0;
        else if (pop | issue)
            fifo_valid <= kept | target;
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : fifo_slot
            wire [W-1:0] shifted;
            if (s == 3) begin : last
                assign shifted = {W{1'b0}};
            end else begin : inner
                assign shifted = fifo_data[W*(s+1) +: W];
            end
            always @(posedge gclk) begin
                if (!rst_n)
                    fifo_data[W*s +: W] <= {W{1'b0}};
                else if (target[s] | pop)
                    fifo_data[W*s +: W] <= target[s] ? push_data : shifted;
            end
        end
    endgenerate

    assign iss_valid = fifo_valid[0];
    assign {iss_entry, iss_vc, iss_type, iss_first_line, iss_dwords, iss_poison} = fifo_data[W-1:0];

    assign sched_busy = table_busy | fifo_valid[0] | fc_pending;

    // An issue in the last cycle, whose scan results are still settling
    assign sched_issued = |last_queue;

endmodule
