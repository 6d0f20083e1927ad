// Entry table need registers, directed cases
`timescale 1ns/1ps
module tb_entry_table_directed;

    parameter N = 32;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    reg          alloc_valid;
    reg  [5:0]   alloc_entry;
    reg  [1:0]   alloc_vc;
    reg  [1:0]   alloc_type;
    reg  [7:0]   alloc_dwords;
    reg  [N-1:0] pick;
    reg          issue;
    reg  [11:0]  win_queue;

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

    egq_entry_table #(.HEADER_ENTRIES(N)) u_table (
        .gclk(clk), .rst_n(rst_n),
        .alloc_valid(alloc_valid), .alloc_entry(alloc_entry), .alloc_vc(alloc_vc), .alloc_type(alloc_type),
        .alloc_ro(1'b0), .alloc_ido(1'b0), .alloc_id(16'd0), .alloc_dwords(alloc_dwords),
        .alloc_first_line(7'd0), .alloc_poison(1'b0),
        .pick(pick), .issue(issue), .win_queue(win_queue),
        .pick_entry(pick_entry), .pick_first_line(pick_first_line), .pick_dwords(pick_dwords),
        .pick_poison(pick_poison), .entry_vc(entry_vc), .entry_type(entry_type),
        .entry_head(entry_head), .entry_next(entry_next), .head_ready(head_ready),
        .next_ready(next_ready), .posted_wait(posted_wait), .head_units(head_units),
        .head_round(head_round), .next_units(next_units), .next_round(next_round),
        .table_busy(table_busy)
    );

    // Expected value that a case leaves unchecked
    localparam SKIP = -1;

    integer checks = 0;
    integer failures = 0;
    integer cases_run = 0;
    integer case_failures;
    reg [8*40-1:0] case_name;
    reg [8*8-1:0]  cycle_name;

    // Convert between a need, {units of 4 DW, round bit} as the table stores it, and a length
    function [7:0] dwords_of(input integer need);
        dwords_of = {need[6:1], 2'b00} + {7'd0, need[0]};
    endfunction

    function integer need_of(input integer units, input integer round);
        need_of = units * 2 + round;
    endfunction

    // Clear the inputs for a new cycle
    task idle;
        begin
            alloc_valid = 1'b0;
            alloc_entry = 6'd0;
            alloc_vc = 2'd0;
            alloc_type = 2'd0;
            alloc_dwords = 8'd0;
            pick = {N{1'b0}};
            issue = 1'b0;
            win_queue = 12'd0;
        end
    endtask

    task allocate(input integer queue, input integer entry, input integer need);
        begin
            alloc_valid = 1'b1;
            alloc_entry = entry[5:0];
            alloc_vc = queue / 3;
            alloc_type = queue % 3;
            alloc_dwords = dwords_of(need);
        end
    endtask

    task issue_head(input integer queue, input integer entry);
        begin
            pick = {N{1'b0}};
            pick[entry] = 1'b1;
            issue = 1'b1;
            win_queue = 12'd1 << queue;
        end
    endtask

    // Let the inputs settle, then clock the cycle
    task settle;
        #1;
    endtask

    task tick;
        begin
            #1 clk = 1'b1;
            #4 clk = 1'b0;
            #1;
        end
    endtask

    task reset_table;
        begin
            idle;
            rst_n = 1'b0;
            tick;
            tick;
            rst_n = 1'b1;
        end
    endtask

    // Compare one value, skipped where the case gives none
    task compare(input [8*16-1:0] what, input integer expected, input integer actual, inout integer bad);
        begin
            if (expected !== SKIP) begin
                checks = checks + 1;
                if (expected !== actual) begin
                    bad = bad + 1;
                    $display("    %0s wrong %0s: expected %0d+%0d (%0d), got %0d+%0d (%0d)", cycle_name, what,
                             expected / 2, expected % 2, expected, actual / 2, actual % 2, actual);
                end
            end
        end
    endtask

    // Check one queue's count, need outputs and need registers in the current cycle
    task expect_queue(input [8*8-1:0] when, input integer queue, input integer popped, input integer count,
                      input integer head, input integer next_out, input integer next_held,
                      input integer third_held, input integer fetched);
        integer bad;
        begin
            settle;
            bad = 0;
            cycle_name = when;
            $display("  %0s queue %0d: popped %b, count %0d, head %0d+%0d, next out %0d+%0d, next_need %0d+%0d, third_need %0d+%0d, fetched %0d+%0d",
                     when, queue, u_table.popped[queue], u_table.queue_count[6*queue +: 6],
                     head_units[6*queue +: 6], head_round[queue], next_units[6*queue +: 6], next_round[queue],
                     u_table.next_need[7*queue + 1 +: 6], u_table.next_need[7*queue],
                     u_table.third_need[7*queue + 1 +: 6], u_table.third_need[7*queue],
                     u_table.fetched[6:1], u_table.fetched[0]);
            checks = checks + 2;
            if (u_table.popped[queue] !== popped[0]) begin
                bad = bad + 1;
                $display("    %0s wrong popped: expected %0d, got %b", when, popped, u_table.popped[queue]);
            end
            if (u_table.queue_count[6*queue +: 6] !== count[5:0]) begin
                bad = bad + 1;
                $display("    %0s wrong count: expected %0d, got %0d", when, count, u_table.queue_count[6*queue +: 6]);
            end
            compare("head_units/round", head, {head_units[6*queue +: 6], head_round[queue]}, bad);
            compare("next_units/round", next_out, {next_units[6*queue +: 6], next_round[queue]}, bad);
            compare("next_need", next_held, u_table.next_need[7*queue +: 7], bad);
            compare("third_need", third_held, u_table.third_need[7*queue +: 7], bad);
            compare("fetched", fetched, u_table.fetched, bad);
            if (bad != 0) begin
                case_failures = case_failures + 1;
            end
        end
    endtask

    task start_case(input [8*40-1:0] name);
        begin
            case_name = name;
            case_failures = 0;
            $display("case: %0s", name);
            reset_table;
        end
    endtask

    task end_case;
        begin
            cases_run = cases_run + 1;
            if (case_failures == 0) begin
                $display("  %0s: pass", case_name);
            end else begin
                $display("  %0s: FAIL in %0d cycles", case_name, case_failures);
                failures = failures + 1;
            end
        end
    endtask

    // Needs of the entries in each case
    integer a, b, c, d;
    integer h, s, t, f, g, n;

    initial begin
        idle;
        $display("start: HEADER_ENTRIES %0d", N);

        // Worked case: queue 1 holds A, B, C, D and A issues in cycle t
        start_case("four entries, one issue");
        a = need_of(1, 0);
        b = need_of(2, 0);
        c = need_of(3, 0);
        d = need_of(4, 0);
        idle; allocate(1, 5, a); tick;
        idle; allocate(1, 18, b); tick;
        idle; allocate(1, 2, c); tick;
        idle; allocate(1, 27, d); tick;
        idle;
        expect_queue("t-1", 1, 0, 4, a, b, b, c, SKIP);
        tick;
        idle; issue_head(1, 5);
        expect_queue("t", 1, 0, 4, a, b, b, c, SKIP);
        tick;
        idle;
        expect_queue("t+1", 1, 1, 3, b, c, b, c, d);
        tick;
        idle;
        expect_queue("t+2", 1, 0, 3, b, c, c, d, SKIP);
        tick;
        end_case;

        // Count 2, allocation and issue in one cycle: H, S become S, A
        start_case("count 2, allocation with the issue");
        h = need_of(2, 1);
        s = need_of(5, 0);
        n = need_of(7, 1);
        idle; allocate(4, 9, h); tick;
        idle; allocate(4, 0, s); tick;
        idle;
        expect_queue("t-1", 4, 0, 2, h, s, s, SKIP, SKIP);
        tick;
        idle; issue_head(4, 9); allocate(4, 31, n);
        expect_queue("t", 4, 0, 2, h, s, s, SKIP, SKIP);
        tick;
        idle;
        expect_queue("t+1", 4, 1, 2, s, n, s, n, SKIP);
        tick;
        idle;
        expect_queue("t+2", 4, 0, 2, s, n, n, SKIP, SKIP);
        tick;
        end_case;

        // Count 3, allocation and issue in one cycle: H, S, T become S, T, A
        start_case("count 3, allocation with the issue");
        h = need_of(1, 1);
        s = need_of(3, 0);
        t = need_of(6, 1);
        n = need_of(9, 0);
        idle; allocate(8, 14, h); tick;
        idle; allocate(8, 20, s); tick;
        idle; allocate(8, 1, t); tick;
        idle;
        expect_queue("t-1", 8, 0, 3, h, s, s, t, SKIP);
        tick;
        idle; issue_head(8, 14); allocate(8, 11, n);
        expect_queue("t", 8, 0, 3, h, s, s, t, SKIP);
        tick;
        idle;
        expect_queue("t+1", 8, 1, 3, s, t, s, t, n);
        tick;
        idle;
        expect_queue("t+2", 8, 0, 3, s, t, t, n, SKIP);
        tick;
        end_case;

        // Two issues in consecutive cycles from five entries, beside an entry of another queue
        start_case("issues in consecutive cycles");
        h = need_of(1, 0);
        s = need_of(2, 0);
        t = need_of(3, 0);
        f = need_of(4, 1);
        g = need_of(10, 0);
        idle; allocate(7, 13, need_of(20, 1)); tick;
        idle; allocate(10, 3, h); tick;
        idle; allocate(10, 25, s); tick;
        idle; allocate(10, 16, t); tick;
        idle; allocate(10, 8, f); tick;
        idle; allocate(10, 22, g); tick;
        idle;
        expect_queue("t-1", 10, 0, 5, h, s, s, t, SKIP);
        expect_queue("t-1", 7, 0, 1, need_of(20, 1), SKIP, SKIP, SKIP, SKIP);
        tick;
        idle; issue_head(10, 3);
        expect_queue("t", 10, 0, 5, h, s, s, t, SKIP);
        tick;
        idle; issue_head(10, 25);
        expect_queue("t+1", 10, 1, 4, s, t, s, t, f);
        tick;
        idle;
        expect_queue("t+2", 10, 1, 3, t, f, t, f, g);
        tick;
        idle;
        expect_queue("t+3", 10, 0, 3, t, f, f, g, SKIP);
        expect_queue("t+3", 7, 0, 1, need_of(20, 1), SKIP, SKIP, SKIP, SKIP);
        tick;
        end_case;

        // Count 2 with an allocation in the cycle after an issue, which becomes the third need
        start_case("allocation in the cycle after an issue");
        h = need_of(0, 1);
        s = need_of(32, 0);
        t = need_of(8, 0);
        n = need_of(31, 1);
        idle; allocate(0, 30, h); tick;
        idle; allocate(0, 6, s); tick;
        idle; allocate(0, 19, t); tick;
        idle;
        expect_queue("t-1", 0, 0, 3, h, s, s, t, SKIP);
        tick;
        idle; issue_head(0, 30);
        expect_queue("t", 0, 0, 3, h, s, s, t, SKIP);
        tick;
        idle; allocate(0, 12, n);
        expect_queue("t+1", 0, 1, 2, s, t, s, t, SKIP);
        tick;
        idle;
        expect_queue("t+2", 0, 0, 3, s, t, t, n, SKIP);
        tick;
        end_case;

        if (failures == 0 && cases_run == 5 && checks > 0)
            $display("PASS: %0d cases, %0d values checked", cases_run, checks);
        else
            $display("FAIL: %0d of %0d cases wrong, %0d values checked", failures, cases_run, checks);
        $finish;
    end

endmodule
