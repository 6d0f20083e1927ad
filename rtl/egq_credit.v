// Link credit counters
module egq_credit (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,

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

    input  wire [71:0]  head_units,
    input  wire [11:0]  head_round,
    input  wire [71:0]  next_units,
    input  wire [11:0]  next_round,
    input  wire [11:0]  win_queue,

    output reg  [11:0]  credit_head_ok,
    output reg  [11:0]  credit_next_ok
);

    reg         ready_q;
    reg         update_pending;
    reg  [1:0]  update_vc;
    reg  [1:0]  update_type;
    reg  [7:0]  update_hdr;
    reg  [11:0] update_data;
    reg         refund_pending;
    reg  [1:0]  return_vc;
    reg  [1:0]  return_type;
    reg  [5:0]  return_dcred;

    genvar q;

    // Drive fc_ready
    // The synchronized reset cuts fc_ready at once, so no update is taken
    // from the moment rst_n falls.
    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= ~fc_hold;
    end

    assign fc_ready = ready_q & rst_n;

    // Capture updates and refunds on the ungated clock
    // A pending update or refund opens the group clock gate, so it is applied
    // at the next edge of gclk and the input register is free again.
    wire take = fc_valid & fc_ready;

    always @(posedge clk) begin
        if (!rst_n)
            update_pending <= 1'b0;
        else if (take | update_pending)
            update_pending <= take;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            update_vc <= 2'd0;
            update_type <= 2'd0;
            update_hdr <= 8'd0;
            update_data <= 12'd0;
        end else if (take) begin
            update_vc <= fc_vc;
            update_type <= fc_type;
            update_hdr <= fc_hdr;
            update_data <= fc_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            refund_pending <= 1'b0;
        else if (refund_valid | refund_pending)
            refund_pending <= refund_valid;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return_vc <= 2'd0;
            return_type <= 2'd0;
            return_dcred <= 6'd0;
        end else if (refund_valid) begin
            return_vc <= refund_vc;
            return_type <= refund_type;
            return_dcred <= refund_dcred;
        end
    end

    assign fc_pending = update_pending | refund_pending;

    // Keep limit and consumed counters per queue
    generate
        for (q = 0; q < 12; q = q + 1) begin : queue
            localparam [31:0] QVC = q / 3;
            localparam [31:0] QTYPE = q % 3;

            reg  [7:0]  hdr_limit;
            reg  [7:0]  hdr_used;
            reg         hdr_set;
            reg         hdr_infinite;
            reg  [11:0] data_limit;
            reg  [11:0] data_used;
            reg         data_set;
            reg         data_infinite;

            wire update_here = update_pending && update_vc == QVC[1:0] && update_type == QTYPE[1:0];
            wire refund_here = refund_pending && return_vc == QVC[1:0] && return_type == QTYPE[1:0];

            // Apply an update
            // The first update sets a field, and a zero there makes it infinite.
            // Later updates replace a finite limit and leave an infinite one.
            always @(posedge gclk) begin
                if (!rst_n) begin
                    hdr_set <= 1'b0;
                    hdr_infinite <= 1'b0;
                end else if (update_here & ~hdr_set) begin
                    hdr_set <= 1'b1;
                    hdr_infinite <= update_hdr == 8'd0;
                end
            end

            always @(posedge gclk) begin
                if (!rst_n)
                    hdr_limit <= 8'd0;
                else if (update_here & ~hdr_infinite)
                    hdr_limit <= update_hdr;
            end

            always @(posedge gclk) begin
                if (!rst_n) begin
                    data_set <= 1'b0;
                    data_infinite <= 1'b0;
                end else if (update_here & ~data_set) begin
                    data_set <= 1'b1;
                    data_infinite <= update_data == 12'd0;
                end
            end

            always @(posedge gclk) begin
                if (!rst_n)
                    data_limit <= 12'd0;
                else if (update_here & ~data_infinite)
                    data_limit <= update_data;
            end

            // Count issues and refunds
            // Both sums are formed ahead of the pick, which only selects one.
            wire [5:0]  head_need = head_units[6*q +: 6] + {5'd0, head_round[q]};
            wire [7:0]  hdr_base = hdr_used - {7'd0, refund_here};
            wire [11:0] data_base = data_used - (refund_here ? {6'd0, return_dcred} : 12'd0);
            wire [7:0]  hdr_issued = hdr_base + 8'd1;
            wire [11:0] data_issued = data_base + {6'd0, head_need};

            always @(posedge gclk) begin
                if (!rst_n) begin
                    hdr_used <= 8'd0;
                    data_used <= 12'd0;
                end else if (win_queue[q] | refund_here) begin
                    hdr_used <= win_queue[q] ? hdr_issued : hdr_base;
                    data_used <= win_queue[q] ? data_issued : data_base;
                end
            end

            // Register both credit results
            // The head result holds if this queue does not issue now. The next
            // result is for the entry behind the head, counted after the head.
            wire [7:0]  hdr_room = hdr_limit - hdr_used;
            wire [11:0] data_room = data_limit - data_used;
            wire [7:0]  hdr_head_left = hdr_room - 8'd1;
            wire [7:0]  hdr_next_left = hdr_room - 8'd2;
            wire [11:0] data_head_left = data_room - {6'd0, head_need};
            wire        head_no_data = head_need == 6'd0;

            // Check the next entry against a bound formed from the head result
            // The next entry's need is at most 32,
            // so (left - need) mod 4096 <= 2048 reduces to a 6-bit compare:
            // any need fits for 32 <= left <= 2048, need <= left below 32, and
            // need >= left - 2048 just above 2048.
            wire [6:0]  next_need = {1'b0, next_units[6*q +: 6]} + {6'd0, next_round[q]};
            wire        next_no_data = next_need == 7'd0;
            wire        left_ample = (~data_head_left[11] & |data_head_left[10:5]) | data_head_left == 12'h800;
            wire        left_small = ~data_head_left[11] & ~|data_head_left[10:5];
            wire        left_over = data_head_left[11] & ~|data_head_left[10:6] & |data_head_left[5:0];
            wire        next_within = left_ample
                                    | (left_small & next_need <= {1'b0, data_head_left[5:0]})
                                    | (left_over & next_need >= {1'b0, data_head_left[5:0]});

            wire hdr_head_fits = hdr_infinite | (hdr_set & (~hdr_head_left[7] | hdr_head_left == 8'h80));
            wire hdr_next_fits = hdr_infinite | (hdr_set & (~hdr_next_left[7] | hdr_next_left == 8'h80));
            wire data_head_fits = head_no_data | data_infinite
                                | (data_set & (~data_head_left[11] | data_head_left == 12'h800));
            wire data_next_fits = next_no_data | data_infinite | (data_set & next_within);

            always @(posedge gclk) begin
                if (!rst_n) begin
                    credit_head_ok[q] <= 1'b0;
                    credit_next_ok[q] <= 1'b0;
                end else begin
                    credit_head_ok[q] <= hdr_head_fits & data_head_fits;
                    credit_next_ok[q] <= hdr_next_fits & data_next_fits;
                end
            end
        end
    endgenerate

endmodule
