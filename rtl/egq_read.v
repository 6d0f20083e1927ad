// Read unit

module egq_read (
  input          clk,
  input          rst_n,

  input          iss_valid,
  output         iss_ready,
  input  [5:0]   iss_entry,
  input  [1:0]   iss_vc,
  input  [1:0]   iss_type,
  input  [6:0]   iss_first_line,
  input  [7:0]   iss_dwords,
  input          iss_poison,

  output         hdr_ren,
  output [5:0]   hdr_raddr,
  input  [191:0] hdr_rdata,
  output         pay_ren,
  output [6:0]   pay_raddr,
  input  [575:0] pay_rdata,

  output [6:0]   look_line,
  input          look_written,
  input          look_link,
  input          look_stop,
  input          look_poison,
  input  [6:0]   look_next,
  output reg     release_valid,
  output reg [6:0] release_line,

  output reg     rel_entry_valid,
  output reg [5:0] rel_entry,
  output reg     done_valid,
  output reg [3:0] done_queue,
  output reg [3:0] done_lines,

  output reg     refund_valid,
  output reg [1:0] refund_vc,
  output reg [1:0] refund_type,
  output reg [5:0] refund_dcred,

  output reg     err_ecc_corrected,
  output reg     err_ecc_uncorrectable,

  output         link_valid,
  input          link_ready,
  output reg     link_sop,
  output reg     link_eop,
  output reg [1:0] link_vc,
  output reg [1:0] link_type,
  output reg     link_poison,
  output reg [511:0] link_data,

  output         read_busy,
  output         read_fetch,
  output         read_parked,
  output         read_free,
  output         read_stages,
  output         read_returns
);

  genvar k;

  // Fetch state of the TLP being read
  reg        r_busy;
  reg [3:0]  r_slot;
  reg [6:0]  r_line;
  reg        r_missing;
  reg        r_late;
  reg [5:0]  r_entry;
  reg [1:0]  r_vc;
  reg [1:0]  r_type;
  reg [7:0]  r_dwords;

  // Decode stage
  reg        d_valid;
  reg        d_sop;
  reg        d_eop;
  reg        d_read;
  reg        d_missing;
  reg        d_late;
  reg [3:0]  d_slot;
  reg [7:0]  d_dwords;
  reg [6:0]  d_line;
  reg [1:0]  d_vc;
  reg [1:0]  d_type;

  // Align stage
  reg         a_valid;
  reg         a_sop;
  reg         a_eop;
  reg         a_read;
  reg         a_bad;
  reg         a_late;
  reg         a_sticky;
  reg [1:0]   a_vc;
  reg [1:0]   a_type;
  reg [5:0]   a_dcred;
  reg [15:0]  a_mask;
  reg [511:0] a_data;
  reg [127:0] a_low;

  // Output and skid registers
  reg         o_valid;
  reg [5:0]   o_dcred;
  reg         s_valid;
  reg         s_sop;
  reg         s_eop;
  reg [1:0]   s_vc;
  reg [1:0]   s_type;
  reg         s_poison;
  reg [5:0]   s_dcred;
  reg [511:0] s_data;

  // Stall every stage while the skid register is full
  wire advance = ~s_valid;

  // Take the slot from the parked TLP, or slot 0 from the issue FIFO head
  wire       slot_valid = r_busy | iss_valid;
  wire [3:0] cur_slot = r_busy ? r_slot : 4'd0;
  wire [6:0] cur_line = r_busy ? r_line : iss_first_line;
  wire [7:0] cur_dwords = r_busy ? r_dwords : iss_dwords;
  wire [5:0] cur_entry = r_busy ? r_entry : iss_entry;
  wire [1:0] cur_vc = r_busy ? r_vc : iss_vc;
  wire [1:0] cur_type = r_busy ? r_type : iss_type;
  wire       cur_missing = r_busy & r_missing;
  wire       cur_late = r_busy ? r_late : iss_poison;

  // Count lines in and out
  wire [3:0] lines_in = cur_dwords[7:4] + {3'd0, |cur_dwords[3:0]};
  wire [3:0] lines_out = cur_dwords[7:4] + 4'd1 + {3'd0, cur_dwords[3:0] > 4'd12};
  wire [3:0] next_slot = cur_slot + 4'd1;
  wire       first = cur_slot == 4'd0;
  wire       last = next_slot == lines_out;
  wire       last_read = (lines_in == 4'd0) ? first : (next_slot == lines_in);

  // Wait for the line to be written or stopped, and for its link when more follow
  wire needs_read = (cur_slot < lines_in) & ~cur_missing;
  wire more = next_slot < lines_in;
  wire line_ok = look_written ? (look_link | ~more) : look_stop;
  wire go = slot_valid & advance & (~needs_read | line_ok);
  wire accept = ~r_busy & iss_valid & advance;
  wire read_line = go & needs_read & look_written;
  wire stop_line = go & needs_read & ~look_written;
  wire next_missing = cur_missing | stop_line;
  wire next_late = cur_late | (read_line & look_poison);

  assign iss_ready = ~r_busy & advance;
  assign look_line = cur_line;

  // Drive both macros in the slot's cycle
  assign hdr_ren = go & first;
  assign hdr_raddr = cur_entry;
  assign pay_ren = read_line;
  assign pay_raddr = cur_line;

  // Advance the fetch state
  always @(posedge clk) begin
    if (!rst_n) begin
      r_busy <= 1'b0;
    end else if (slot_valid & advance) begin
      r_busy <= ~(go & last);
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      r_entry <= iss_entry;
      r_vc <= iss_vc;
      r_type <= iss_type;
      r_dwords <= iss_dwords;
    end
  end

  always @(posedge clk) begin
    if (go | accept) begin
      r_slot <= go ? next_slot : 4'd0;
      r_line <= go ? look_next : iss_first_line;
      r_missing <= go & next_missing;
      r_late <= go ? next_late : iss_poison;
    end
  end

  // Note a slot that waits for its line to be written or stopped
  // Nothing else can let it go, so its clock may stop until a line is marked or stopped. The slot is
  // taken at the edge that sets r_wait, so r_wait implies r_busy.
  reg r_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      r_wait <= 1'b0;
    end else begin
      r_wait <= slot_valid & advance & needs_read & ~line_ok;
    end
  end

  // Pass the slot to the decode stage
  always @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= go;
    end
  end

  always @(posedge clk) begin
    if (go) begin
      d_sop <= first;
      d_eop <= last;
      d_read <= read_line;
      d_missing <= next_missing;
      d_late <= next_late;
      d_slot <= cur_slot;
      d_dwords <= cur_dwords;
      d_line <= cur_line;
      d_vc <= cur_vc;
      d_type <= cur_type;
    end
  end

  // Return the entry and each line once read, and report the TLP done
  always @(posedge clk) begin
    if (!rst_n) begin
      rel_entry_valid <= 1'b0;
      release_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      rel_entry_valid <= go & first;
      release_valid <= go & needs_read;
      done_valid <= go & last_read;
    end
  end

  // Reset the pulse fields too, since other units index with them
  always @(posedge clk) begin
    if (!rst_n) begin
      rel_entry <= 6'd0;
    end else if (go & first) begin
      rel_entry <= cur_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      release_line <= 7'd0;
    end else if (go & needs_read) begin
      release_line <= cur_line;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_queue <= 4'd0;
      done_lines <= 4'd0;
    end else if (go & last_read) begin
      done_queue <= {1'b0, cur_vc, 1'b0} + {2'b00, cur_vc} + {2'b00, cur_type};
      done_lines <= lines_in;
    end
  end

  // Decode the header row and the payload line
  // Data bits 63:15 of the third codeword are zero by format and go unchecked
  /* verilator lint_off UNUSEDSIGNAL */
  wire [191:0] hdr_fixed;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]   hdr_corrected;
  wire [2:0]   hdr_uncorrectable;
  wire [511:0] pay_fixed;
  wire [7:0]   pay_corrected;
  wire [7:0]   pay_uncorrectable;

  // Widen the row's third codeword, whose data bits 63:40 are zero and not stored
  wire [71:0] hdr_word2 = {hdr_rdata[191:184], 24'd0, hdr_rdata[183:144]};

  generate
    for (k = 0; k < 2; k = k + 1) begin : hdr_code
      egq_secded_dec decode (
        .codeword      (hdr_rdata[72 * k +: 72]),
        .data          (hdr_fixed[64 * k +: 64]),
        .corrected     (hdr_corrected[k]),
        .uncorrectable (hdr_uncorrectable[k])
      );
    end
    egq_secded_dec hdr_tail_decode (
      .codeword      (hdr_word2),
      .data          (hdr_fixed[191:128]),
      .corrected     (hdr_corrected[2]),
      .uncorrectable (hdr_uncorrectable[2])
    );
    for (k = 0; k < 8; k = k + 1) begin : pay_code
      egq_secded_dec decode (
        .codeword      (pay_rdata[72 * k +: 72]),
        .data          (pay_fixed[64 * k +: 64]),
        .corrected     (pay_corrected[k]),
        .uncorrectable (pay_uncorrectable[k])
      );
    end
  endgenerate

  // Check the row's pointer and length against the entry table's copy
  wire pointer_bad = (d_dwords != 8'd0) & (hdr_fixed[134:128] != d_line);
  wire length_bad = hdr_fixed[142:135] != d_dwords;
  wire hdr_bad = d_sop & ((|hdr_uncorrectable) | pointer_bad | length_bad);
  wire pay_bad = d_read & (|pay_uncorrectable);
  wire any_corrected = (d_sop & (|hdr_corrected)) | (d_read & (|pay_corrected));

  // Mask the DW beyond the stream of header and payload
  wire [8:0]  remaining = {1'b0, d_dwords} + 9'd4 - {1'b0, d_slot, 4'b0000};
  wire [15:0] d_mask;

  generate
    for (k = 0; k < 16; k = k + 1) begin : dw_mask
      assign d_mask[k] = remaining > k;
    end
  endgenerate

  // Load the align stage
  wire to_align = advance & d_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= d_valid;
    end
  end

  always @(posedge clk) begin
    if (to_align) begin
      a_sop <= d_sop;
      a_eop <= d_eop;
      a_read <= d_read;
      a_bad <= hdr_bad | pay_bad | d_missing;
      a_late <= d_eop & d_late;
      a_vc <= d_vc;
      a_type <= d_type;
      a_dcred <= d_dwords[7:2] + {5'd0, |d_dwords[1:0]};
      a_mask <= {d_mask[15:4] & {12{~d_missing}}, d_mask[3:0]};
    end
  end

  always @(posedge clk) begin
    if (to_align & d_read) begin
      a_data <= pay_fixed;
    end
  end

  // Hold the header for the first line, then the top 16 bytes of the line before
  wire low_load = advance & ((d_valid & d_sop) | (a_valid & ~a_eop));

  always @(posedge clk) begin
    if (low_load) begin
      a_low <= (d_valid & d_sop) ? hdr_fixed[127:0] : (a_data[511:384] & {128{a_read}});
    end
  end

  // Pulse the error outputs once per decoded slot
  always @(posedge clk) begin
    if (!rst_n) begin
      err_ecc_corrected <= 1'b0;
      err_ecc_uncorrectable <= 1'b0;
    end else begin
      err_ecc_corrected <= to_align & any_corrected;
      err_ecc_uncorrectable <= to_align & (hdr_bad | pay_bad);
    end
  end

  // Build the output line
  wire [511:0] a_line_raw = {a_data[383:0], a_low};
  wire [511:0] a_line;

  generate
    for (k = 0; k < 16; k = k + 1) begin : dw_line
      assign a_line[32 * k +: 32] = a_line_raw[32 * k +: 32] & {32{a_mask[k]}};
    end
  endgenerate

  // Poison from the first bad line to the end of the TLP, and the last line of a late end
  wire a_poison = a_sticky | a_bad | a_late;
  wire push = advance & a_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_sticky <= 1'b0;
    end else if (push) begin
      a_sticky <= ~a_eop & a_poison;
    end
  end

  // Load the output register when the link takes its line or it is empty
  wire o_open = link_ready | ~o_valid;
  wire o_load = o_open & (s_valid | a_valid);
  wire s_load = push & o_valid & ~link_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (o_open) begin
        o_valid <= s_valid | a_valid;
      end
      s_valid <= s_valid ? ~link_ready : s_load;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      link_sop <= 1'b0;
      link_eop <= 1'b0;
      link_vc <= 2'd0;
      link_type <= 2'd0;
      link_poison <= 1'b0;
    end else if (o_load) begin
      link_sop <= s_valid ? s_sop : a_sop;
      link_eop <= s_valid ? s_eop : a_eop;
      link_vc <= s_valid ? s_vc : a_vc;
      link_type <= s_valid ? s_type : a_type;
      link_poison <= s_valid ? s_poison : a_poison;
    end
  end

  always @(posedge clk) begin
    if (o_load) begin
      link_data <= s_valid ? s_data : a_line;
      o_dcred <= s_valid ? s_dcred : a_dcred;
    end
  end

  always @(posedge clk) begin
    if (s_load) begin
      s_sop <= a_sop;
      s_eop <= a_eop;
      s_vc <= a_vc;
      s_type <= a_type;
      s_poison <= a_poison;
      s_dcred <= a_dcred;
      s_data <= a_line;
    end
  end

  // Cut link_valid with the reset as soon as it is asserted
  assign link_valid = o_valid & rst_n;

  // Refund the credits of a poisoned TLP as its last line goes
  wire refund = link_valid & link_ready & link_eop & link_poison;

  always @(posedge clk) begin
    if (!rst_n) begin
      refund_valid <= 1'b0;
    end else begin
      refund_valid <= refund;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      refund_vc <= 2'd0;
      refund_type <= 2'd0;
      refund_dcred <= 6'd0;
    end else if (refund) begin
      refund_vc <= link_vc;
      refund_type <= link_type;
      refund_dcred <= o_dcred;
    end
  end

  assign read_busy = r_busy | d_valid | a_valid | o_valid | s_valid |
                     rel_entry_valid | release_valid | done_valid | refund_valid |
                     err_ecc_corrected | err_ecc_uncorrectable;

  // Tell the clock control what the next edge can change
  assign read_fetch = r_busy & ~r_wait;
  assign read_parked = r_wait;
  assign read_free = ~r_busy;
  assign read_stages = d_valid | a_valid | o_valid | s_valid | refund_valid | err_ecc_corrected | err_ecc_uncorrectable;
  assign read_returns = rel_entry_valid | release_valid | done_valid;

endmodule
