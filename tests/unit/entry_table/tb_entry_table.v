// Entry table lock-step testbench
`timescale 1ns/1ps
module tb_entry_table;

    parameter N = 32;
    parameter RANDOM_CYCLES = 200000;

    reg clk = 1'b0;
    reg gate_on = 1'b1;
    wire gclk = clk & gate_on;
    reg rst_n = 1'b0;

    // Inputs shared by both tables
    reg          alloc_valid = 1'b0;
    reg  [5:0]   alloc_entry = 6'd0;
    reg  [1:0]   alloc_vc = 2'd0;
    reg  [1:0]   alloc_type = 2'd0;
    reg          alloc_ro = 1'b0;
    reg          alloc_ido = 1'b0;
    reg  [15:0]  alloc_id = 16'd0;
    reg  [7:0]   alloc_dwords = 8'd0;
    reg  [6:0]   alloc_first_line = 7'd0;
    reg          alloc_poison = 1'b0;
    reg  [N-1:0] pick = {N{1'b0}};
    reg          issue = 1'b0;
    reg  [11:0]  win_queue = 12'd0;

    // Outputs of the reference and of the design
    localparam W = 6 + 7 + 8 + 1 + 2*N + 2*N + N + N + 12 + 12 + 12 + 72 + 12 + 72 + 12 + 1;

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

    wire [W-1:0] ref_out = {ref_pick_entry, ref_pick_first_line, ref_pick_dwords, ref_pick_poison,
                            ref_entry_vc, ref_entry_type, ref_entry_head, ref_entry_next, ref_head_ready,
                            ref_next_ready, ref_posted_wait, ref_head_units, ref_head_round, ref_next_units,
                            ref_next_round, ref_table_busy};
    wire [W-1:0] new_out = {new_pick_entry, new_pick_first_line, new_pick_dwords, new_pick_poison,
                            new_entry_vc, new_entry_type, new_entry_head, new_entry_next, new_head_ready,
                            new_next_ready, new_posted_wait, new_head_units, new_head_round, new_next_units,
                            new_next_round, new_table_busy};

    // Queue model: entries of each queue, oldest first
    reg  [5:0]  queue_entry [0:11][0:63];
    integer     queue_length [0:11];
    reg  [63:0] taken;
    integer     entry_count;

    // Counters
    integer cycles_compared = 0;
    integer edges = 0;
    integer mismatches = 0;
    integer model_errors = 0;
    integer pops_checked = 0;
    integer pops_with_next = 0;
    integer pops_back_to_back = 0;
    integer pops_at_count [0:4];
    integer pops_alloc_at_count [0:4];
    integer resets = 0;
    integer resets_with_traffic = 0;
    integer full_cycles = 0;
    integer gated_cycles = 0;
    integer armed = 0;
    integer last_pop_queue = -1;
    integer pending_pop_check = 0;

    integer seed;
    integer k;
    integer dummy;

    // Pick a payload length with the ends of each credit unit likely
    task choose_dwords(output [7:0] dwords);
        integer r;
        begin
            r = $urandom % 8;
            case (r)
                0: dwords = 8'd0;
                1: dwords = 8'd128;
                2: dwords = 8'd1 + ($urandom % 4);
                3: dwords = 8'd124 + ($urandom % 4);
                default: dwords = $urandom % 129;
            endcase
        end
    endtask

    // Take a free entry at random, or return -1 when the table is full
    task choose_free(output integer entry);
        integer tries;
        integer e;
        begin
            entry = -1;
            for (tries = 0; tries < 8 && entry < 0; tries = tries + 1) begin
                e = $urandom % N;
                if (!taken[e])
                    entry = e;
            end
            for (e = 0; e < N && entry < 0; e = e + 1)
                if (!taken[e])
                    entry = e;
        end
    endtask

    // Hold the model to the reference's own scan
    task check_model;
        reg [N-1:0] heads;
        reg [N-1:0] seconds;
        integer q;
        begin
            heads = {N{1'b0}};
            seconds = {N{1'b0}};
            for (q = 0; q < 12; q = q + 1) begin
                if (queue_length[q] > 0)
                    heads[queue_entry[q][0]] = 1'b1;
                if (queue_length[q] > 1)
                    seconds[queue_entry[q][1]] = 1'b1;
            end
            if (heads !== u_reference.head_now || seconds !== u_reference.second_now) begin
                model_errors = model_errors + 1;
                if (model_errors <= 5)
                    $display("ERROR %0t: queue model differs from the reference scan (heads %h / %h, seconds %h / %h)",
                             $realtime, heads, u_reference.head_now, seconds, u_reference.second_now);
            end
        end
    endtask

    // Compare every output of the two tables
    task compare;
        integer q;
        begin
            cycles_compared = cycles_compared + 1;
            if (ref_out !== new_out) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) begin
                    $display("ERROR %0t: outputs differ (edge %0d, rst_n %b, popped queues %h)",
                             $realtime, edges, rst_n, u_reference.popped);
                    for (q = 0; q < 12; q = q + 1)
                        if ({ref_next_units[6*q +: 6], ref_next_round[q]} !== {new_next_units[6*q +: 6], new_next_round[q]})
                            $display("  queue %0d next need: reference %0d+%0d, design %0d+%0d", q,
                                     ref_next_units[6*q +: 6], ref_next_round[q],
                                     new_next_units[6*q +: 6], new_next_round[q]);
                    if (ref_out[W-1:W-22] !== new_out[W-1:W-22])
                        $display("  pick fields differ");
                end
            end
            if (pending_pop_check) begin
                pops_checked = pops_checked + 1;
                pending_pop_check = 0;
            end
        end
    endtask

    // Run one cycle
    // The inputs are set while clk is low, compared before the rising edge,
    // and the model follows the edge if gclk rises.
    task cycle(input want_alloc, input integer alloc_queue, input want_pop, input integer pop_queue,
               input in_reset, input gate);
        integer entry;
        integer popped_entry;
        integer count;
        integer j;
        reg [7:0] dwords;
        begin
            rst_n = !in_reset;
            gate_on = gate | in_reset;
            alloc_valid = 1'b0;
            alloc_entry = $urandom % 64;
            alloc_vc = $urandom % 4;
            alloc_type = $urandom % 3;
            alloc_ro = $urandom % 2;
            alloc_ido = $urandom % 2;
            alloc_id = ($urandom % 4 == 0) ? 16'h0100 : $urandom;
            choose_dwords(dwords);
            alloc_dwords = dwords;
            alloc_first_line = $urandom % 128;
            alloc_poison = ($urandom % 16) == 0;
            pick = {N{1'b0}};
            issue = 1'b0;
            win_queue = 12'd0;
            popped_entry = -1;
            entry = -1;

            // Pick the head of the popped queue
            if (gate_on && want_pop && queue_length[pop_queue] > 0) begin
                popped_entry = queue_entry[pop_queue][0];
                pick[popped_entry] = 1'b1;
                win_queue[pop_queue] = 1'b1;
                issue = 1'b1;
            end

            // Allocate a free entry
            if (gate_on && want_alloc) begin
                choose_free(entry);
                if (entry >= 0) begin
                    alloc_valid = 1'b1;
                    alloc_entry = entry;
                    alloc_vc = alloc_queue / 3;
                    alloc_type = alloc_queue % 3;
                end
            end

            #4;
            if (armed)
                compare;
            if (armed && gate_on)
                check_model;
            if (entry_count == N)
                full_cycles = full_cycles + 1;
            if (!gate_on)
                gated_cycles = gated_cycles + 1;
            #1 clk = 1'b1;

            // Follow the edge
            if (gate_on) begin
                edges = edges + 1;
                if (in_reset) begin
                    armed = 1;
                    resets = resets + 1;
                    if (issue || alloc_valid)
                        resets_with_traffic = resets_with_traffic + 1;
                    for (j = 0; j < 12; j = j + 1)
                        queue_length[j] = 0;
                    taken = 64'd0;
                    entry_count = 0;
                    pending_pop_check = 0;
                    last_pop_queue = -1;
                end else begin
                    pending_pop_check = popped_entry >= 0;
                    if (popped_entry >= 0) begin
                        count = queue_length[pop_queue];
                        if (count > 4)
                            count = 4;
                        if (alloc_valid && alloc_queue == pop_queue)
                            pops_alloc_at_count[count] = pops_alloc_at_count[count] + 1;
                        else
                            pops_at_count[count] = pops_at_count[count] + 1;
                        if (last_pop_queue == pop_queue)
                            pops_back_to_back = pops_back_to_back + 1;
                        if (queue_length[pop_queue] > 2 || (queue_length[pop_queue] == 2 && alloc_valid && alloc_queue == pop_queue))
                            pops_with_next = pops_with_next + 1;
                        for (j = 0; j < 63; j = j + 1)
                            queue_entry[pop_queue][j] = queue_entry[pop_queue][j + 1];
                        queue_length[pop_queue] = queue_length[pop_queue] - 1;
                        taken[popped_entry] = 1'b0;
                        entry_count = entry_count - 1;
                        last_pop_queue = pop_queue;
                    end else begin
                        last_pop_queue = -1;
                    end
                    if (entry >= 0) begin
                        queue_entry[alloc_queue][queue_length[alloc_queue]] = entry[5:0];
                        queue_length[alloc_queue] = queue_length[alloc_queue] + 1;
                        taken[entry] = 1'b1;
                        entry_count = entry_count + 1;
                    end
                end
            end
            #5 clk = 1'b0;
        end
    endtask

    // Directed sequences
    task drain;
        integer q;
        begin
            for (q = 0; q < 12; q = q + 1)
                while (queue_length[q] > 0)
                    cycle(0, 0, 1, q, 0, 1);
        end
    endtask

    task directed;
        integer q;
        integer count;
        integer variant;
        integer j;
        integer other;
        begin
            for (q = 0; q < 12; q = q + 1)
                for (count = 0; count <= 4; count = count + 1)
                    for (variant = 0; variant < 6; variant = variant + 1) begin
                        other = (q + 1 + variant) % 12;
                        // Fill the queue, with a neighbour in another queue
                        cycle(1, other, 0, 0, 0, 1);
                        for (j = 0; j < count; j = j + 1)
                            cycle(1, q, 0, 0, 0, 1);
                        case (variant)
                            // Pop alone, then back to back
                            0: begin
                                cycle(0, 0, 1, q, 0, 1);
                                cycle(0, 0, 1, q, 0, 1);
                                cycle(0, 0, 1, q, 0, 1);
                            end
                            // Allocate and pop in one cycle, then pop back to back
                            1: begin
                                cycle(1, q, 1, q, 0, 1);
                                cycle(0, 0, 1, q, 0, 1);
                                cycle(1, q, 1, q, 0, 1);
                            end
                            // Pop, then allocate and pop in the next cycle
                            2: begin
                                cycle(0, 0, 1, q, 0, 1);
                                cycle(1, q, 1, q, 0, 1);
                                cycle(1, q, 0, 0, 0, 1);
                                cycle(0, 0, 1, q, 0, 1);
                            end
                            // Pop while another queue allocates, then the other queue pops
                            3: begin
                                cycle(1, other, 1, q, 0, 1);
                                cycle(1, q, 1, other, 0, 1);
                                cycle(0, 0, 1, q, 0, 1);
                            end
                            // Pop, then gate the clock off for two cycles
                            4: begin
                                cycle(1, q, 1, q, 0, 1);
                                cycle(0, 0, 0, 0, 0, 0);
                                cycle(0, 0, 0, 0, 0, 0);
                                cycle(0, 0, 1, q, 0, 1);
                            end
                            // Pop, then reset with traffic in the reset cycle
                            default: begin
                                cycle(1, q, 1, q, 0, 1);
                                cycle(1, q, 1, q, 1, 1);
                                cycle(1, q, 0, 0, 0, 1);
                                cycle(1, q, 1, q, 0, 1);
                            end
                        endcase
                        drain;
                    end

            // Fill the table, try one more, and empty it queue by queue
            for (j = 0; j < N + 2; j = j + 1)
                cycle(1, $urandom % 12, 0, 0, 0, 1);
            for (j = 0; j < 4 * N; j = j + 1)
                cycle(1, $urandom % 12, 1, $urandom % 12, 0, 1);
            drain;
        end
    endtask

    // Random traffic in phases
    task random_traffic;
        integer phase;
        integer phase_left;
        integer alloc_rate;
        integer pop_rate;
        integer gate_rate;
        integer focus;
        integer alloc_queue;
        integer pop_queue;
        integer reset_left;
        integer n;
        integer j;
        begin
            phase_left = 0;
            reset_left = 0;
            alloc_rate = 50;
            pop_rate = 50;
            gate_rate = 0;
            focus = 0;
            for (n = 0; n < RANDOM_CYCLES; n = n + 1) begin
                if (phase_left == 0) begin
                    phase = $urandom % 6;
                    phase_left = 32 + $urandom % 480;
                    focus = $urandom % 12;
                    gate_rate = 0;
                    case (phase)
                        0: begin alloc_rate = 50; pop_rate = 50; end
                        1: begin alloc_rate = 90; pop_rate = 10; end
                        2: begin alloc_rate = 10; pop_rate = 90; end
                        3: begin alloc_rate = 60; pop_rate = 60; end
                        4: begin alloc_rate = 100; pop_rate = 35; end
                        default: begin alloc_rate = 30; pop_rate = 30; gate_rate = 30; end
                    endcase
                end
                phase_left = phase_left - 1;

                // Choose the queues, with the focus queue and repeat pops favoured
                alloc_queue = $urandom % 12;
                if (phase == 3 && $urandom % 5 != 0)
                    alloc_queue = focus;
                pop_queue = -1;
                if (last_pop_queue >= 0 && queue_length[last_pop_queue] > 0 && $urandom % 2 == 0)
                    pop_queue = last_pop_queue;
                else if (phase == 3 && queue_length[focus] > 0 && $urandom % 4 != 0)
                    pop_queue = focus;
                else begin
                    j = $urandom % 12;
                    for (k = 0; k < 12 && pop_queue < 0; k = k + 1)
                        if (queue_length[(j + k) % 12] > 0)
                            pop_queue = (j + k) % 12;
                end
                if (pop_queue >= 0 && alloc_queue != pop_queue && $urandom % 4 == 0)
                    alloc_queue = pop_queue;

                if (reset_left == 0 && $urandom % 5000 == 0)
                    reset_left = 1 + $urandom % 3;
                cycle($urandom % 100 < alloc_rate, alloc_queue, pop_queue >= 0 && $urandom % 100 < pop_rate,
                      pop_queue < 0 ? 0 : pop_queue, reset_left > 0, $urandom % 100 >= gate_rate);
                if (reset_left > 0)
                    reset_left = reset_left - 1;
                if (n % 50000 == 49999)
                    $display("random: %0d of %0d cycles, %0d mismatches", n + 1, RANDOM_CYCLES, mismatches);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        dummy = $urandom(seed);
        for (k = 0; k < 12; k = k + 1)
            queue_length[k] = 0;
        for (k = 0; k <= 4; k = k + 1) begin
            pops_at_count[k] = 0;
            pops_alloc_at_count[k] = 0;
        end
        taken = 64'd0;
        entry_count = 0;
        $display("start: HEADER_ENTRIES %0d, seed %0d, %0d random cycles", N, seed, RANDOM_CYCLES);

        // Reset from power-up with traffic on the inputs
        cycle(1, 0, 0, 0, 1, 1);
        cycle(1, 3, 0, 0, 1, 1);

        $display("directed: every queue at counts 0 to 4, six pop sequences each, then a full table");
        directed;
        $display("directed: %0d cycles, %0d mismatches", cycles_compared, mismatches);

        random_traffic;

        $display("cycles compared %0d (%0d gclk edges, %0d gated, %0d with the table full), resets %0d (%0d with traffic)",
                 cycles_compared, edges, gated_cycles, full_cycles, resets, resets_with_traffic);
        $display("pops checked %0d: %0d back to back, %0d with a next entry behind the new head",
                 pops_checked, pops_back_to_back, pops_with_next);
        $display("pops by queue count 1, 2, 3, 4 or more: alone %0d %0d %0d %0d, with an allocation to the queue %0d %0d %0d %0d",
                 pops_at_count[1], pops_at_count[2], pops_at_count[3], pops_at_count[4],
                 pops_alloc_at_count[1], pops_alloc_at_count[2], pops_alloc_at_count[3], pops_alloc_at_count[4]);
        if (mismatches == 0 && model_errors == 0 && pops_checked > 0 && cycles_compared > RANDOM_CYCLES)
            $display("PASS: %0d cycles compared, %0d pops checked, 0 mismatches", cycles_compared, pops_checked);
        else
            $display("FAIL: %0d cycles compared, %0d pops checked, %0d mismatches, %0d model errors",
                     cycles_compared, pops_checked, mismatches, model_errors);
        $finish;
    end

endmodule
