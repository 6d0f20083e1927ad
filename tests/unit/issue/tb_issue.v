// Issue side unit testbench
`timescale 1ns/1ps
module tb_issue;

    parameter N = 48;
    parameter SEED = 1;
    parameter RANDOM_CYCLES = 40000;

    // Clocks and gate
    reg clk = 1'b0;
    always #0.625 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         gated_mode = 1'b0;
    reg         gate_latch = 1'b1;
    reg         alloc_valid_q = 1'b0;
    reg         busy_q = 1'b0;
    wire        gclk;

    // DUT inputs
    reg         alloc_valid = 1'b0;
    reg  [5:0]  alloc_entry = 6'd0;
    reg  [1:0]  alloc_vc = 2'd0;
    reg  [1:0]  alloc_type = 2'd0;
    reg         alloc_ro = 1'b0;
    reg         alloc_ido = 1'b0;
    reg  [15:0] alloc_id = 16'd0;
    reg  [7:0]  alloc_dwords = 8'd0;
    reg  [6:0]  alloc_first_line = 7'd0;
    reg         alloc_poison = 1'b0;
    reg         iss_ready = 1'b1;
    reg         fc_valid = 1'b0;
    reg  [1:0]  fc_vc = 2'd0;
    reg  [1:0]  fc_type = 2'd0;
    reg  [7:0]  fc_hdr = 8'd0;
    reg  [11:0] fc_data = 12'd0;
    reg         fc_hold = 1'b0;
    reg         refund_valid = 1'b0;
    reg  [1:0]  refund_vc = 2'd0;
    reg  [1:0]  refund_type = 2'd0;
    reg  [5:0]  refund_dcred = 6'd0;
    reg  [63:0] wrr_table = 64'he4e4_e4e4_e4e4_e4e4;

    // DUT outputs and probes
    wire           fc_ready;
    wire           fc_pending;
    wire           sched_busy;
    wire           iss_valid;
    wire [5:0]     iss_entry;
    wire [1:0]     iss_vc;
    wire [1:0]     iss_type;
    wire [6:0]     iss_first_line;
    wire [7:0]     iss_dwords;
    wire           iss_poison;
    wire [N-1:0]   pick = u_side.pick;
    wire           issue = u_side.issue;
    wire [11:0]    win_queue = u_side.win_queue;
    wire [5:0]     pick_entry = u_side.pick_entry;
    wire           table_busy = u_side.table_busy;

    // Model the root clock gate of the group
    // The gate is on during reset, in the cycle of an allocation and the one
    // after it, while fc_pending is high, and one cycle after sched_busy.
    wire gate_want = !rst_n || !gated_mode || alloc_valid || alloc_valid_q || fc_pending || busy_q;
    always @* if (!clk) gate_latch = gate_want;
    assign gclk = clk & gate_latch;

    always @(posedge clk) begin
        alloc_valid_q <= alloc_valid;
        busy_q <= sched_busy;
    end

    issue_side #(.HEADER_ENTRIES(N)) u_side (
        .clk(clk), .gclk(gclk), .rst_n(rst_n),
        .alloc_valid(alloc_valid), .alloc_entry(alloc_entry), .alloc_vc(alloc_vc),
        .alloc_type(alloc_type), .alloc_ro(alloc_ro), .alloc_ido(alloc_ido), .alloc_id(alloc_id),
        .alloc_dwords(alloc_dwords), .alloc_first_line(alloc_first_line), .alloc_poison(alloc_poison),
        .wrr_table(wrr_table),
        .iss_valid(iss_valid), .iss_ready(iss_ready), .iss_entry(iss_entry), .iss_vc(iss_vc),
        .iss_type(iss_type), .iss_first_line(iss_first_line), .iss_dwords(iss_dwords),
        .iss_poison(iss_poison),
        .fc_valid(fc_valid), .fc_vc(fc_vc), .fc_type(fc_type), .fc_hdr(fc_hdr), .fc_data(fc_data),
        .fc_ready(fc_ready), .fc_hold(fc_hold), .fc_pending(fc_pending),
        .refund_valid(refund_valid), .refund_vc(refund_vc), .refund_type(refund_type),
        .refund_dcred(refund_dcred),
        .sched_busy(sched_busy)
    );

    // Scoreboard state
    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;
    integer picks = 0;
    integer seq_next = 0;
    integer seed = SEED;

    reg  [1:0]  m_state [0:63];
    reg  [1:0]  m_vc [0:63];
    reg  [1:0]  m_type [0:63];
    reg         m_ro [0:63];
    reg         m_ido [0:63];
    reg  [15:0] m_id [0:63];
    reg  [7:0]  m_dw [0:63];
    reg  [6:0]  m_line [0:63];
    reg         m_poison [0:63];
    integer     m_seq [0:63];
    integer     m_alloc_cycle [0:63];
    integer     m_pick_cycle [0:63];
    integer     m_release_at [0:63];
    integer     m_return_at [0:63];
    integer     m_refund_at [0:63];

    integer     fifo_entry [0:7];
    integer     fifo_count = 0;

    reg  [23:0] hist [0:59];
    reg  [7:0]  used_h [0:11];
    reg  [11:0] used_d [0:11];
    reg  [7:0]  recent_h [0:47];
    reg  [11:0] recent_d [0:47];

    integer     wrr_pointer = 0;
    reg  [1:0]  wrr_last_type [0:3];
    integer     vc_issues [0:3];

    reg         random_mode = 1'b0;
    reg         partner_auto = 1'b0;
    reg         check_live = 1'b1;
    reg         auto_refund = 1'b0;
    reg         table_churn = 1'b0;
    integer     table_settle = 0;
    integer     updates_taken = 0;
    integer     alloc_percent = 60;
    integer     ready_percent = 100;
    integer     refund_percent = 0;
    integer     refill_queue = -1;

    reg  [7:0]  p_lim_h [0:11];
    reg  [11:0] p_lim_d [0:11];
    reg         p_inf_h [0:11];
    reg         p_inf_d [0:11];
    reg         p_dirty [0:11];
    reg         p_first [0:11];

    localparam FREE = 2'd0;
    localparam QUEUED = 2'd1;
    localparam PICKED = 2'd2;
    localparam DRAINING = 2'd3;

    // Shared tasks
    function [5:0] need_of;
        input [7:0] dw;
        begin
            need_of = (dw + 8'd3) >> 2;
        end
    endfunction

    // A credit field state is {hdr set, hdr infinite, hdr limit, data set, data infinite, data limit}
    function fits;
        input [23:0] st;
        input [7:0]  uh;
        input [11:0] ud;
        input [5:0]  nd;
        reg   [7:0]  lh;
        reg   [11:0] ld;
        reg          hok;
        reg          dok;
        begin
            lh = st[21:14] - uh - 8'd1;
            ld = st[11:0] - ud - {6'd0, nd};
            hok = st[22] || (st[23] && lh <= 8'd128);
            dok = nd == 6'd0 || st[12] || (st[13] && ld <= 12'd2048);
            fits = hok && dok;
        end
    endfunction

    function blocked;
        input integer e;
        integer f;
        reg b;
        begin
            b = 1'b0;
            for (f = 0; f < N; f = f + 1) begin
                if (m_state[f] == QUEUED && m_seq[f] < m_seq[e] && m_vc[f] == m_vc[e]) begin
                    if (m_type[f] == m_type[e])
                        b = 1'b1;
                    if (m_type[e] != 2'd0 && m_type[f] == 2'd0
                        && !(m_type[e] == 2'd2 && m_ro[e]) && !(m_ido[e] && m_id[e] != m_id[f]))
                        b = 1'b1;
                end
            end
            blocked = b;
        end
    endfunction

    function integer queue_of;
        input integer e;
        begin
            queue_of = 3 * m_vc[e] + m_type[e];
        end
    endfunction

    function vc_in_table;
        input [1:0] v;
        integer s;
        reg hit;
        begin
            hit = 1'b0;
            for (s = 0; s < 32; s = s + 1)
                if (wrr_table[2*s +: 2] == v)
                    hit = 1'b1;
            vc_in_table = hit;
        end
    endfunction

    function [7:0] recent_sum_h;
        input integer q;
        begin
            recent_sum_h = recent_h[4*q] + recent_h[4*q + 1] + recent_h[4*q + 2];
        end
    endfunction

    function [11:0] recent_sum_d;
        input integer q;
        begin
            recent_sum_d = recent_d[4*q] + recent_d[4*q + 1] + recent_d[4*q + 2];
        end
    endfunction

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    task model_reset;
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1) begin
                m_state[k] = FREE;
                m_pick_cycle[k] = -1;
                m_release_at[k] = -1;
                m_return_at[k] = -1;
                m_refund_at[k] = -1;
            end
            for (k = 0; k < 60; k = k + 1)
                hist[k] = 24'd0;
            for (k = 0; k < 12; k = k + 1) begin
                used_h[k] = 8'd0;
                used_d[k] = 12'd0;
                p_dirty[k] = 1'b0;
                p_first[k] = 1'b1;
            end
            for (k = 0; k < 48; k = k + 1) begin
                recent_h[k] = 8'd0;
                recent_d[k] = 12'd0;
            end
            for (k = 0; k < 4; k = k + 1) begin
                wrr_last_type[k] = 2'd2;
                vc_issues[k] = 0;
            end
            fifo_count = 0;
            wrr_pointer = 0;
        end
    endtask

    // Check and model at every edge
    reg         s_issue;
    reg  [11:0] s_win;
    reg  [5:0]  s_pick_entry;
    reg  [11:0] s_eligible;
    reg         live_want;
    reg         update_seen = 1'b0;
    reg         refund_seen = 1'b0;
    integer     live_entry;
    integer     queue_head [0:11];
    reg  [11:0] expect_win;
    integer     e;
    integer     q;
    integer     k;
    integer     v;
    integer     slot;
    integer     found;
    reg  [2:0]  offer;
    reg  [23:0] st;
    reg         any_fit;
    reg         all_fit;

    always @(posedge clk) begin
        if (!rst_n) begin
            model_reset;
            update_seen = 1'b0;
            refund_seen = 1'b0;
            if (fc_ready)
                fail("fc_ready high in reset");
        end else begin
            s_issue = issue;
            s_win = win_queue;
            s_pick_entry = pick_entry;
            s_eligible = u_side.sched.eligible;

            // Check that the gate is on for every transfer
            if (gated_mode && !gate_latch && ((iss_valid && iss_ready) || alloc_valid || s_issue))
                fail("group clock off during a transfer");

            // Check that no cycle is lost
            // Find each queue's oldest TLP, then see whether any of them is
            // free to go, seen by the scan and within credits on every view
            // that the update and refund latency allows.
            for (q = 0; q < 12; q = q + 1)
                queue_head[q] = -1;
            for (e = 0; e < N; e = e + 1) begin
                if (m_state[e] == QUEUED) begin
                    q = queue_of(e);
                    if (queue_head[q] < 0 || m_seq[e] < m_seq[queue_head[q]])
                        queue_head[q] = e;
                end
            end
            live_want = 1'b0;
            live_entry = -1;
            if (check_live && table_settle == 0 && fifo_count < 4) begin
                for (q = 0; q < 12; q = q + 1) begin
                    e = queue_head[q];
                    if (e >= 0 && m_alloc_cycle[e] <= cycle - 2 && vc_in_table(m_vc[e]) && !blocked(e)) begin
                        all_fit = 1'b1;
                        for (k = 0; k < 4; k = k + 1)
                            if (!fits(hist[5*q + k], used_h[q] + recent_sum_h(q), used_d[q] + recent_sum_d(q),
                                      need_of(m_dw[e])))
                                all_fit = 1'b0;
                        if (all_fit) begin
                            live_want = 1'b1;
                            live_entry = e;
                        end
                    end
                end
                checks = checks + 1;
                if (live_want && !s_issue) begin
                    $display("  entry %0d queue %0d allocated in cycle %0d is ready", live_entry,
                             queue_of(live_entry), m_alloc_cycle[live_entry]);
                    fail("a ready TLP with credits was not issued");
                end
            end

            // Check the arbiter against the WRR table
            // A table write may take three cycles to reach the pick, so the
            // reference skips them and then takes the pointer from the DUT.
            if (table_settle > 0) begin
                table_settle = table_settle - 1;
                if (table_settle == 0) begin
                    wrr_pointer = 0;
                    for (k = 31; k >= 0; k = k - 1)
                        if (u_side.sched.at_or_after[k])
                            wrr_pointer = k;
                    for (k = 0; k < 4; k = k + 1)
                        wrr_last_type[k] = u_side.sched.last_type[2*k +: 2];
                end
            end
            expect_win = 12'd0;
            found = -1;
            for (k = 0; k < 32 && found < 0; k = k + 1) begin
                slot = (wrr_pointer + k) % 32;
                v = wrr_table[2*slot +: 2];
                if (|s_eligible[3*v +: 3])
                    found = slot;
            end
            if (found >= 0) begin
                v = wrr_table[2*found +: 2];
                offer = s_eligible[3*v +: 3];
                case (wrr_last_type[v])
                    2'd0: expect_win[3*v +: 3] = offer[1] ? 3'b010 : offer[2] ? 3'b100 : 3'b001;
                    2'd1: expect_win[3*v +: 3] = offer[2] ? 3'b100 : offer[0] ? 3'b001 : 3'b010;
                    default: expect_win[3*v +: 3] = offer[0] ? 3'b001 : offer[1] ? 3'b010 : 3'b100;
                endcase
                wrr_pointer = (found + 1) % 32;
                wrr_last_type[v] = expect_win[3*v + 2] ? 2'd2 : expect_win[3*v + 1] ? 2'd1 : 2'd0;
            end
            checks = checks + 1;
            if (table_settle == 0 && expect_win != s_win)
                fail("WRR or type pick differs from the table");

            // Check the pick against ordering and credits
            if (s_issue) begin
                e = s_pick_entry;
                picks = picks + 1;
                checks = checks + 1;
                if (e >= N || m_state[e] != QUEUED) begin
                    fail("picked entry is not queued");
                end else begin
                    q = queue_of(e);
                    if (s_win != (12'd1 << q))
                        fail("pick and winning queue differ");
                    if (pick != ({{(N-1){1'b0}}, 1'b1} << e))
                        fail("pick is not one-hot on the entry");
                    if (m_alloc_cycle[e] > cycle - 2)
                        fail("picked before the scan saw the entry");
                    if (blocked(e))
                        fail("ordering rule broken");
                    any_fit = 1'b0;
                    for (k = 0; k < 4; k = k + 1)
                        if (fits(hist[5*q + k], used_h[q], used_d[q], need_of(m_dw[e])))
                            any_fit = 1'b1;
                    if (!any_fit)
                        fail("issued without credits");
                    used_h[q] = used_h[q] + 8'd1;
                    used_d[q] = used_d[q] + need_of(m_dw[e]);
                    m_state[e] = PICKED;
                    m_pick_cycle[e] = cycle;
                    vc_issues[m_vc[e]] = vc_issues[m_vc[e]] + 1;
                end
            end
            if (!s_issue && pick != {N{1'b0}})
                fail("pick without issue");

            // Check the FIFO head as the read unit takes it
            if (iss_valid != (fifo_count != 0))
                fail("iss_valid differs from the FIFO model");
            if (iss_valid && iss_ready) begin
                checks = checks + 1;
                if (fifo_count == 0) begin
                    fail("FIFO pops with nothing issued");
                end else begin
                    e = fifo_entry[0];
                    if (iss_entry != e || iss_vc != m_vc[e] || iss_type != m_type[e]
                        || iss_first_line != m_line[e] || iss_dwords != m_dw[e] || iss_poison != m_poison[e])
                        fail("FIFO head fields differ from the allocation");
                    for (k = 0; k < 7; k = k + 1)
                        fifo_entry[k] = fifo_entry[k + 1];
                    fifo_count = fifo_count - 1;
                    m_state[e] = DRAINING;
                    m_release_at[e] = cycle + 1 + ($unsigned($random(seed)) % 4);
                    if (($unsigned($random(seed)) % 100) < refund_percent)
                        m_refund_at[e] = cycle + 2 + ($unsigned($random(seed)) % 8);
                    else if (partner_auto)
                        m_return_at[e] = cycle + 2 + ($unsigned($random(seed)) % 12);
                end
            end
            if (s_issue) begin
                if (fifo_count >= 4)
                    fail("issued into a full FIFO");
                fifo_entry[fifo_count] = s_pick_entry;
                fifo_count = fifo_count + 1;
            end

            // Check that the group reports work
            if (!sched_busy && (fifo_count != 0 || table_busy || update_seen || refund_seen))
                fail("sched_busy low with work held");
            update_seen = fc_valid && fc_ready;
            refund_seen = refund_valid;
            for (e = 0; e < N; e = e + 1)
                if (m_state[e] == QUEUED && !sched_busy)
                    fail("sched_busy low with a queued entry");

            // Record an allocation
            if (alloc_valid) begin
                e = alloc_entry;
                if (m_state[e] != FREE)
                    fail("testbench allocated a held entry");
                m_state[e] = QUEUED;
                m_vc[e] = alloc_vc;
                m_type[e] = alloc_type;
                m_ro[e] = alloc_ro;
                m_ido[e] = alloc_ido;
                m_id[e] = alloc_id;
                m_dw[e] = alloc_dwords;
                m_line[e] = alloc_first_line;
                m_poison[e] = alloc_poison;
                m_seq[e] = seq_next;
                seq_next = seq_next + 1;
                m_alloc_cycle[e] = cycle;
                m_pick_cycle[e] = -1;
            end

            // Age the credit history and apply an update
            for (q = 0; q < 12; q = q + 1) begin
                for (k = 4; k > 0; k = k - 1)
                    hist[5*q + k] = hist[5*q + k - 1];
                for (k = 3; k > 0; k = k - 1) begin
                    recent_h[4*q + k] = recent_h[4*q + k - 1];
                    recent_d[4*q + k] = recent_d[4*q + k - 1];
                end
                recent_h[4*q] = 8'd0;
                recent_d[4*q] = 12'd0;
            end
            if (fc_valid && fc_ready)
                updates_taken = updates_taken + 1;
            if (fc_valid && fc_ready && fc_type != 2'd3) begin
                q = 3 * fc_vc + fc_type;
                st = hist[5*q];
                if (!st[23]) begin
                    st[23] = 1'b1;
                    st[22] = fc_hdr == 8'd0;
                    st[21:14] = fc_hdr;
                end else if (!st[22]) begin
                    st[21:14] = fc_hdr;
                end
                if (!st[13]) begin
                    st[13] = 1'b1;
                    st[12] = fc_data == 12'd0;
                    st[11:0] = fc_data;
                end else if (!st[12]) begin
                    st[11:0] = fc_data;
                end
                hist[5*q] = st;
            end
            if (refund_valid) begin
                q = 3 * refund_vc + refund_type;
                used_h[q] = used_h[q] - 8'd1;
                used_d[q] = used_d[q] - {6'd0, refund_dcred};
                recent_h[4*q] = 8'd1;
                recent_d[4*q] = {6'd0, refund_dcred};
            end
        end
        cycle = cycle + 1;
    end

    // Check fc_ready as rst_n falls and as fc_hold rises
    always @(negedge rst_n) begin
        #0.01;
        if (fc_ready)
            fail("fc_ready not cut by reset");
    end

    reg fc_hold_q = 1'b0;
    always @(posedge clk) begin
        if (rst_n && fc_hold_q && fc_hold && fc_ready)
            fail("fc_ready high while fc_hold");
        fc_hold_q <= fc_hold;
    end

    // Drive random traffic, the read unit and the link partner
    integer r;
    integer pick_free;
    integer dirty_q;

    always @(negedge clk) begin
        if (rst_n) begin
            // Release entries and return or refund credits
            if (auto_refund && refund_valid)
                refund_valid <= 1'b0;
            for (e = 0; e < N; e = e + 1) begin
                if (m_state[e] == DRAINING && m_release_at[e] >= 0 && cycle >= m_release_at[e]
                    && m_refund_at[e] < 0 && m_return_at[e] < 0) begin
                    m_state[e] = FREE;
                    m_release_at[e] = -1;
                end
                if (m_return_at[e] >= 0 && cycle >= m_return_at[e]) begin
                    q = queue_of(e);
                    p_lim_h[q] = p_lim_h[q] + 8'd1;
                    p_lim_d[q] = p_lim_d[q] + need_of(m_dw[e]);
                    p_dirty[q] = 1'b1;
                    m_return_at[e] = -1;
                end
            end
            found = -1;
            for (e = 0; e < N && found < 0; e = e + 1)
                if (m_refund_at[e] >= 0 && cycle >= m_refund_at[e])
                    found = e;
            if (auto_refund && found >= 0) begin
                refund_valid <= 1'b1;
                refund_vc <= m_vc[found];
                refund_type <= m_type[found];
                refund_dcred <= need_of(m_dw[found]);
                m_refund_at[found] = -1;
            end

            // Send the partner's latest limits
            if (partner_auto) begin
                if (fc_valid && fc_ready) begin
                    fc_valid <= 1'b0;
                end else if (!fc_valid) begin
                    dirty_q = -1;
                    r = $unsigned($random(seed)) % 12;
                    for (k = 0; k < 12 && dirty_q < 0; k = k + 1)
                        if (p_dirty[(r + k) % 12])
                            dirty_q = (r + k) % 12;
                    if (dirty_q >= 0 && ($unsigned($random(seed)) % 4) != 0) begin
                        fc_valid <= 1'b1;
                        fc_vc <= dirty_q / 3;
                        fc_type <= dirty_q % 3;
                        fc_hdr <= p_inf_h[dirty_q] ? (p_first[dirty_q] ? 8'd0 : $random(seed)) : p_lim_h[dirty_q];
                        fc_data <= p_inf_d[dirty_q] ? (p_first[dirty_q] ? 12'd0 : $random(seed)) : p_lim_d[dirty_q];
                        p_dirty[dirty_q] = 1'b0;
                        p_first[dirty_q] = 1'b0;
                    end else if (($unsigned($random(seed)) % 64) == 0) begin
                        fc_valid <= 1'b1;
                        fc_vc <= $random(seed);
                        fc_type <= 2'd3;
                        fc_hdr <= 8'd0;
                        fc_data <= 12'd0;
                    end
                end
            end

            // Rewrite the WRR table now and then
            if (table_churn && ($unsigned($random(seed)) % 300) == 0) begin
                wrr_table <= {$random(seed), $random(seed)};
                table_settle = 4;
            end

            // Allocate a random TLP
            if (random_mode) begin
                iss_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
                alloc_valid <= 1'b0;
                pick_free = -1;
                r = $unsigned($random(seed)) % N;
                for (k = 0; k < N && pick_free < 0; k = k + 1)
                    if (m_state[(r + k) % N] == FREE)
                        pick_free = (r + k) % N;
                if (pick_free >= 0 && ($unsigned($random(seed)) % 100) < alloc_percent) begin
                    alloc_valid <= 1'b1;
                    alloc_entry <= pick_free;
                    if (refill_queue >= 0) begin
                        alloc_vc <= refill_queue / 3;
                        alloc_type <= refill_queue % 3;
                    end else begin
                        alloc_vc <= $random(seed);
                        alloc_type <= $unsigned($random(seed)) % 3;
                    end
                    alloc_ro <= $random(seed);
                    alloc_ido <= $random(seed);
                    alloc_id <= $unsigned($random(seed)) % 3;
                    r = $unsigned($random(seed)) % 10;
                    alloc_dwords <= r < 3 ? 8'd0 : r < 7 ? 1 + $unsigned($random(seed)) % 16
                                                        : 1 + $unsigned($random(seed)) % 128;
                    alloc_first_line <= $random(seed);
                    alloc_poison <= ($unsigned($random(seed)) % 20) == 0;
                end
            end
        end
    end

    // Directed stimulus tasks
    task step;
        input integer n;
        begin
            repeat (n) @(negedge clk);
        end
    endtask

    function integer free_entry;
        input integer dummy;
        integer f;
        begin
            free_entry = -1;
            for (f = N - 1; f >= 0; f = f - 1)
                if (m_state[f] == FREE && !(alloc_valid && alloc_entry == f))
                    free_entry = f;
        end
    endfunction

    // Drive an allocation for the current cycle and return its entry
    task alloc_now;
        input [1:0]  vc;
        input [1:0]  kind;
        input        ro;
        input        ido;
        input [15:0] id;
        input [7:0]  dw;
        output integer entry;
        begin
            entry = free_entry(0);
            if (entry < 0)
                fail("no free entry for a directed TLP");
            alloc_valid = entry >= 0;
            alloc_entry = entry;
            alloc_vc = vc;
            alloc_type = kind;
            alloc_ro = ro;
            alloc_ido = ido;
            alloc_id = id;
            alloc_dwords = dw;
            alloc_first_line = entry;
            alloc_poison = 1'b0;
        end
    endtask

    task alloc_done;
        begin
            alloc_valid = 1'b0;
        end
    endtask

    task send_update;
        input [1:0]  vc;
        input [1:0]  kind;
        input [7:0]  hdr;
        input [11:0] data;
        begin
            fc_valid = 1'b1;
            fc_vc = vc;
            fc_type = kind;
            fc_hdr = hdr;
            fc_data = data;
            @(posedge clk);
            while (!fc_ready)
                @(posedge clk);
            @(negedge clk);
            fc_valid = 1'b0;
        end
    endtask

    task send_refund;
        input [1:0] vc;
        input [1:0] kind;
        input [5:0] dcred;
        begin
            refund_valid = 1'b1;
            refund_vc = vc;
            refund_type = kind;
            refund_dcred = dcred;
            @(negedge clk);
            refund_valid = 1'b0;
        end
    endtask

    task all_infinite;
        integer k2;
        begin
            for (k2 = 0; k2 < 12; k2 = k2 + 1)
                send_update(k2 / 3, k2 % 3, 8'd0, 12'd0);
        end
    endtask

    task core_reset;
        begin
            random_mode = 1'b0;
            partner_auto = 1'b0;
            auto_refund = 1'b0;
            alloc_valid = 1'b0;
            @(negedge clk);
            rst_n = 1'b0;
            alloc_valid = 1'b0;
            fc_valid = 1'b0;
            refund_valid = 1'b0;
            step(3);
            rst_n = 1'b1;
            step(1);
            begin : wait_ready
                integer w;
                w = 0;
                while (!fc_ready && w < 8) begin
                    step(1);
                    w = w + 1;
                end
                if (w > 3)
                    fail("fc_ready late after reset");
            end
        end
    endtask

    task expect_pick;
        input integer entry;
        input integer at;
        reg [8*80-1:0] text;
        begin
            checks = checks + 1;
            if (m_pick_cycle[entry] != at) begin
                $sformat(text, "entry %0d picked in cycle %0d, expected %0d", entry, m_pick_cycle[entry], at);
                fail(text);
            end
        end
    endtask

    task expect_waiting;
        input integer entry;
        reg [8*80-1:0] text;
        begin
            checks = checks + 1;
            if (m_state[entry] != QUEUED) begin
                $sformat(text, "entry %0d issued but should wait", entry);
                fail(text);
            end
        end
    endtask

    task expect_issued;
        input integer entry;
        reg [8*80-1:0] text;
        begin
            checks = checks + 1;
            if (m_state[entry] == QUEUED || m_pick_cycle[entry] < 0) begin
                $sformat(text, "entry %0d should have issued", entry);
                fail(text);
            end
        end
    endtask

    task drain;
        input integer limit;
        integer w;
        integer left;
        begin
            w = 0;
            left = 1;
            while (left != 0 && w < limit) begin
                step(1);
                w = w + 1;
                left = 0;
                for (e = 0; e < N; e = e + 1)
                    if (m_state[e] == QUEUED || m_state[e] == PICKED)
                        left = left + 1;
            end
            if (left != 0)
                fail("TLPs left after drain");
        end
    endtask

    // Directed and random runs
    integer a;
    integer b;
    integer c;
    integer d;
    integer t0;
    integer i;
    integer base_issues [0:3];

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        model_reset;
        for (i = 0; i < 12; i = i + 1) begin
            p_lim_h[i] = 8'd0;
            p_lim_d[i] = 12'd0;
            p_inf_h[i] = 1'b0;
            p_inf_d[i] = 1'b0;
        end

        $display("reset and fc_ready");
        core_reset;

        $display("back-to-back issue");
        all_infinite;
        step(2);
        t0 = cycle;
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd7, 8'd4, a);
        step(1);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd7, 8'd0, b);
        step(1);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd7, 8'd16, c);
        step(1);
        alloc_done;
        step(6);
        expect_pick(a, t0 + 2);
        expect_pick(b, t0 + 3);
        expect_pick(c, t0 + 4);

        $display("read allocated in the cycle its posted write issues");
        t0 = cycle;
        alloc_now(2'd2, 2'd0, 1'b0, 1'b0, 16'd5, 8'd1, a);
        step(1);
        alloc_done;
        step(1);
        alloc_now(2'd2, 2'd1, 1'b0, 1'b0, 16'd5, 8'd0, b);
        step(1);
        alloc_done;
        step(6);
        expect_pick(a, t0 + 2);
        expect_pick(b, t0 + 4);

        $display("read behind posted writes, no lost cycle");
        t0 = cycle;
        alloc_now(2'd3, 2'd0, 1'b0, 1'b0, 16'd5, 8'd1, a);
        step(1);
        alloc_now(2'd3, 2'd0, 1'b0, 1'b0, 16'd5, 8'd1, b);
        step(1);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd5, 8'd0, c);
        step(1);
        alloc_now(2'd3, 2'd2, 1'b0, 1'b0, 16'd5, 8'd8, d);
        step(1);
        alloc_done;
        step(8);
        expect_pick(a, t0 + 2);
        expect_pick(b, t0 + 3);
        expect_pick(c, t0 + 4);
        expect_pick(d, t0 + 5);

        $display("exemptions behind a posted write without credits");
        core_reset;
        for (i = 1; i < 12; i = i + 1)
            send_update(i / 3, i % 3, 8'd0, 12'd0);
        step(2);
        alloc_now(2'd0, 2'd0, 1'b0, 1'b0, 16'd9, 8'd4, a);
        step(1);
        alloc_now(2'd0, 2'd2, 1'b1, 1'b0, 16'd9, 8'd4, b);
        step(1);
        alloc_now(2'd0, 2'd1, 1'b0, 1'b1, 16'd3, 8'd0, c);
        step(1);
        alloc_done;
        step(8);
        expect_waiting(a);
        expect_issued(b);
        expect_issued(c);
        alloc_now(2'd0, 2'd0, 1'b0, 1'b0, 16'd9, 8'd4, d);
        step(1);
        alloc_now(2'd0, 2'd1, 1'b1, 1'b0, 16'd3, 8'd0, b);
        step(1);
        alloc_now(2'd0, 2'd2, 1'b0, 1'b1, 16'd9, 8'd0, c);
        step(1);
        alloc_done;
        step(8);
        expect_waiting(b);
        expect_waiting(c);
        send_update(2'd0, 2'd0, 8'd1, 12'd1);
        step(8);
        expect_issued(a);
        expect_waiting(d);
        expect_waiting(b);
        expect_waiting(c);
        send_update(2'd0, 2'd0, 8'd2, 12'd2);
        step(8);
        expect_issued(d);
        expect_issued(b);
        expect_issued(c);
        drain(50);

        $display("infinite header, finite data");
        core_reset;
        send_update(2'd1, 2'd0, 8'd0, 12'd8);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd0, 8'd16, a);
        step(1);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd0, 8'd13, b);
        step(1);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd0, 8'd1, c);
        step(1);
        alloc_now(2'd1, 2'd0, 1'b0, 1'b0, 16'd0, 8'd0, d);
        step(1);
        alloc_done;
        step(8);
        expect_issued(a);
        expect_issued(b);
        expect_waiting(c);
        send_update(2'd1, 2'd0, 8'd7, 12'd9);
        step(8);
        expect_issued(c);
        expect_issued(d);

        $display("finite header, infinite data");
        send_update(2'd2, 2'd2, 8'd2, 12'd0);
        alloc_now(2'd2, 2'd2, 1'b0, 1'b0, 16'd0, 8'd128, a);
        step(1);
        alloc_now(2'd2, 2'd2, 1'b0, 1'b0, 16'd0, 8'd128, b);
        step(1);
        alloc_now(2'd2, 2'd2, 1'b0, 1'b0, 16'd0, 8'd128, c);
        step(1);
        alloc_done;
        step(8);
        expect_issued(a);
        expect_issued(b);
        expect_waiting(c);
        send_update(2'd2, 2'd2, 8'd3, 12'd1);
        step(8);
        expect_issued(c);

        $display("no data credit needed, field not infinite");
        send_update(2'd3, 2'd1, 8'd10, 12'd1);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, a);
        step(1);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, b);
        step(1);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd0, 8'd2, c);
        step(1);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd0, 8'd2, d);
        step(1);
        alloc_done;
        step(8);
        expect_issued(a);
        expect_issued(b);
        expect_issued(c);
        expect_waiting(d);

        $display("refund");
        send_refund(2'd3, 2'd1, 6'd1);
        step(8);
        expect_issued(d);

        $display("no data credit needed, data limit below consumed");
        send_update(2'd3, 2'd1, 8'd10, 12'd0);
        alloc_now(2'd3, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, a);
        step(1);
        alloc_done;
        step(8);
        expect_issued(a);

        $display("no update yet, type 3 update ignored");
        send_update(2'd0, 2'd3, 8'd0, 12'd0);
        alloc_now(2'd0, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, a);
        step(1);
        alloc_done;
        step(10);
        expect_waiting(a);
        send_update(2'd0, 2'd1, 8'd0, 12'd0);
        step(8);
        expect_issued(a);

        $display("later update of an infinite field ignored");
        send_update(2'd0, 2'd1, 8'd1, 12'd1);
        for (i = 0; i < 4; i = i + 1) begin
            alloc_now(2'd0, 2'd1, 1'b0, 1'b0, 16'd0, 8'd64, a);
            step(1);
        end
        alloc_done;
        step(10);
        drain(10);

        $display("finite limit replaced by a lower one");
        send_update(2'd0, 2'd2, 8'd10, 12'd100);
        alloc_now(2'd0, 2'd2, 1'b0, 1'b0, 16'd0, 8'd4, a);
        step(1);
        alloc_now(2'd0, 2'd2, 1'b0, 1'b0, 16'd0, 8'd4, b);
        step(1);
        alloc_done;
        step(8);
        expect_issued(a);
        expect_issued(b);
        send_update(2'd0, 2'd2, 8'd2, 12'd100);
        alloc_now(2'd0, 2'd2, 1'b0, 1'b0, 16'd0, 8'd4, a);
        step(1);
        alloc_done;
        step(8);
        expect_waiting(a);
        send_update(2'd0, 2'd2, 8'd3, 12'd100);
        step(8);
        expect_issued(a);

        $display("two updates in consecutive cycles");
        send_update(2'd1, 2'd1, 8'd1, 12'd40);
        alloc_now(2'd1, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, a);
        step(1);
        alloc_now(2'd1, 2'd1, 1'b0, 1'b0, 16'd0, 8'd0, b);
        step(1);
        alloc_done;
        fc_valid = 1'b1;
        fc_vc = 2'd1;
        fc_type = 2'd1;
        fc_hdr = 8'd2;
        fc_data = 12'd40;
        step(1);
        fc_hdr = 8'd3;
        step(1);
        fc_valid = 1'b0;
        step(8);
        expect_issued(a);
        expect_issued(b);
        drain(10);

        $display("credit counters wrap around at the limit");
        send_update(2'd2, 2'd1, 8'd2, 12'd64);
        for (i = 0; i < 300; i = i + 1) begin
            alloc_now(2'd2, 2'd1, 1'b0, 1'b0, 16'd0, 8'd128, a);
            step(1);
            alloc_done;
            step(1);
            send_update(2'd2, 2'd1, (3 + i) & 8'hff, (96 + 32 * i) & 12'hfff);
            if (i % 50 == 49) begin
                step(10);
                expect_issued(a);
            end
        end
        step(10);
        drain(20);

        $display("WRR with an uneven table");
        core_reset;
        wrr_table = {2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0, 2'd3,
                     2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0, 2'd2,
                     2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0, 2'd3,
                     2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0, 2'd2};
        step(3);
        // Give each VC entries in proportion to its share of the table
        for (i = 0; i < N; i = i + 1) begin
            alloc_now(i < 3 * N / 8 ? 0 : i < 5 * N / 8 ? 1 : i < 7 * N / 8 ? 2 : 3, i % 3,
                      1'b1, 1'b1, i, 8'd0, a);
            step(1);
        end
        alloc_done;
        all_infinite;
        t0 = -1;
        begin : refill_loop
            integer guard;
            integer rotate;
            guard = 0;
            rotate = 0;
            while ((t0 < 0 || picks < t0 + 320) && guard < 3000) begin
                @(negedge clk);
                guard = guard + 1;
                if (guard == 100) begin
                    t0 = picks;
                    for (i = 0; i < 4; i = i + 1)
                        base_issues[i] = vc_issues[i];
                end
                alloc_valid = 1'b0;
                a = -1;
                for (i = 0; i < N && a < 0; i = i + 1)
                    if (m_state[(rotate + i) % N] == FREE)
                        a = (rotate + i) % N;
                if (a >= 0) begin
                    rotate = (a + 1) % N;
                    alloc_valid = 1'b1;
                    alloc_entry = a;
                    alloc_vc = m_vc[a];
                    alloc_type = m_type[a];
                    alloc_ro = 1'b1;
                    alloc_ido = 1'b1;
                    alloc_id = a;
                    alloc_dwords = 8'd0;
                    alloc_first_line = 7'd0;
                end
            end
        end
        alloc_done;
        checks = checks + 1;
        if (vc_issues[0] - base_issues[0] != 160 || vc_issues[1] - base_issues[1] != 80
            || vc_issues[2] - base_issues[2] != 60 || vc_issues[3] - base_issues[3] != 20) begin
            $display("  issues per VC: %0d %0d %0d %0d", vc_issues[0] - base_issues[0],
                     vc_issues[1] - base_issues[1], vc_issues[2] - base_issues[2], vc_issues[3] - base_issues[3]);
            fail("WRR shares differ from 16:8:6:2");
        end
        drain(200);
        wrr_table = 64'he4e4_e4e4_e4e4_e4e4;

        $display("fc_ready held low by fc_hold");
        core_reset;
        fc_hold = 1'b1;
        step(1);
        checks = checks + 1;
        if (fc_ready)
            fail("fc_ready high one cycle after fc_hold");
        t0 = updates_taken;
        fc_valid = 1'b1;
        fc_vc = 2'd1;
        fc_type = 2'd2;
        fc_hdr = 8'd0;
        fc_data = 12'd0;
        step(4);
        checks = checks + 1;
        if (updates_taken != t0)
            fail("update taken while fc_hold is high");
        alloc_now(2'd1, 2'd2, 1'b0, 1'b0, 16'd0, 8'd4, a);
        step(1);
        alloc_done;
        fc_hold = 1'b0;
        step(2);
        fc_valid = 1'b0;
        checks = checks + 1;
        if (updates_taken != t0 + 1)
            fail("held update not taken once fc_hold falls");
        step(6);
        expect_issued(a);

        $display("random traffic, %0d cycles", RANDOM_CYCLES);
        core_reset;
        for (i = 0; i < 12; i = i + 1) begin
            p_inf_h[i] = ($unsigned($random(seed)) % 5) == 0;
            p_inf_d[i] = ($unsigned($random(seed)) % 5) == 0;
            p_lim_h[i] = 1 + $unsigned($random(seed)) % 24;
            p_lim_d[i] = 32 + $unsigned($random(seed)) % 200;
            p_dirty[i] = 1'b1;
        end
        partner_auto = 1'b1;
        auto_refund = 1'b1;
        refund_percent = 10;
        ready_percent = 70;
        alloc_percent = 50;
        random_mode = 1'b1;
        table_churn = 1'b1;
        step(RANDOM_CYCLES / 2);
        table_churn = 1'b0;
        wrr_table = 64'he4e4_e4e4_e4e4_e4e4;
        table_settle = 4;
        step(4);

        $display("random traffic with the group clock gated");
        gated_mode = 1'b1;
        alloc_percent = 10;
        ready_percent = 90;
        step(RANDOM_CYCLES / 4);

        $display("core reset in mid-traffic");
        alloc_percent = 50;
        step(200);
        core_reset;
        for (i = 0; i < 12; i = i + 1) begin
            p_inf_h[i] = 1'b0;
            p_inf_d[i] = 1'b0;
            p_lim_h[i] = 1 + $unsigned($random(seed)) % 24;
            p_lim_d[i] = 32 + $unsigned($random(seed)) % 200;
            p_dirty[i] = 1'b1;
            p_first[i] = 1'b1;
        end
        partner_auto = 1'b1;
        auto_refund = 1'b1;
        random_mode = 1'b1;
        step(RANDOM_CYCLES / 4);
        random_mode = 1'b0;
        alloc_valid = 1'b0;
        step(1);
        alloc_valid = 1'b0;
        iss_ready = 1'b1;
        drain(2000);
        step(20);

        $display("%0d picks, %0d checks", picks, checks);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
            $display("PASS");
        end else begin
            $display("0 passed, 1 failed");
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
