// Crossbar input stage

module egq_ingress (
  input              clk,
  input              rst_n,

  input              xbar_valid,
  input              xbar_sop,
  input              xbar_eop,
  input      [1:0]   xbar_vc,
  input      [1:0]   xbar_type,
  input      [511:0] xbar_data,
  output             xbar_ready,
  output     [11:0]  xbar_accept,

  input      [11:0]  accept_next,

  output reg [1:0]   line_vc,
  output reg [1:0]   line_type,
  output reg [511:0] line_data,

  output             header_valid,
  output     [3:0]   header_lines,
  output     [7:0]   header_dwords,
  output             header_stop,
  output             header_poison,
  output             open_stop,

  output             payload_write,
  output             payload_link,
  output             payload_stop,
  output             payload_poison,

  output     [1:0]   malformed_count,
  output             ingress_busy
);

  reg         line_valid;
  reg         line_sop;
  reg         line_eop;
  reg         line_ready;
  reg  [11:0] line_accept;

  reg         ready;
  reg  [11:0] accept;

  reg         open;
  reg  [3:0]  owed;
  reg         discard;

  wire [3:0]  vc_hot;
  wire [3:0]  type_hot;
  wire [11:0] queue_hot;
  wire        line_taken;
  wire        header_taken;
  wire        payload_taken;
  wire        payload_bits;
  wire [9:0]  length;
  wire        length_bad;
  wire        header_bad;
  wire        header_dropped;
  wire        last_owed;
  wire        payload_stray;
  wire        second_error;
  wire        first_error;

  // Capture the crossbar line
  // Nothing sits ahead of these flops, and xbar_valid alone enables their clock gate.
  // They have no reset, because a line counts only with the captured xbar_ready, which reset holds low.
  always @(posedge clk) begin
    line_valid <= xbar_valid;
  end

  always @(posedge clk) begin
    if (xbar_valid) begin
      line_sop <= xbar_sop;
      line_eop <= xbar_eop;
      line_vc <= xbar_vc;
      line_type <= xbar_type;
      line_data <= xbar_data;
      line_ready <= xbar_ready;
      line_accept <= xbar_accept;
    end
  end

  // Register ready and accept
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      accept <= 12'd0;
    end else begin
      ready <= 1'b1;
      accept <= accept_next;
    end
  end

  // Cut both as reset asserts
  assign xbar_ready = ready & rst_n;
  assign xbar_accept = accept & {12{rst_n}};

  // Decode queue 3 * vc + type without an adder
  assign vc_hot = 4'd1 << line_vc;
  assign type_hot = 4'd1 << line_type;
  assign queue_hot = {{3{vc_hot[3]}}, {3{vc_hot[2]}}, {3{vc_hot[1]}}, {3{vc_hot[0]}}} & {4{type_hot[2:0]}};

  // Qualify the line by what it saw
  assign line_taken = line_valid & line_ready;
  assign header_taken = line_taken & line_sop & (type_hot[3] | (|(queue_hot & line_accept)));
  assign payload_taken = line_taken & ~line_sop;

  // Judge the header
  assign payload_bits = line_data[6];
  assign length = {line_data[17:16], line_data[31:24]};
  assign length_bad = (length == 10'd0) | (length > 10'd128);
  assign header_bad = type_hot[3] | (payload_bits & length_bad);
  assign header_valid = header_taken & ~header_bad;
  assign header_dropped = header_taken & header_bad;
  assign header_dwords = payload_bits ? length[7:0] : 8'd0;
  assign header_lines = header_dwords[7:4] + {3'd0, header_dwords[3:0] != 4'd0};

  assign header_stop = header_valid & (header_lines != 4'd0) & line_eop;
  assign header_poison = header_valid & (header_lines == 4'd0) & ~line_eop;
  assign open_stop = header_taken & open;

  // Match payload to the open TLP
  assign last_owed = owed == 4'd1;
  assign payload_write = payload_taken & open;
  assign payload_link = payload_write & ~last_owed;
  assign payload_stop = payload_write & ~last_owed & line_eop;
  assign payload_poison = payload_write & last_owed & ~line_eop;
  assign payload_stray = payload_taken & ~open & ~discard;

  // Count errors
  // A header that cuts the open TLP short can be bad itself, so a cycle can hold two.
  assign first_error = open_stop | header_dropped | header_stop | header_poison | payload_stop | payload_poison | payload_stray;
  assign second_error = open_stop & (header_dropped | header_stop | header_poison);
  assign malformed_count = {second_error, first_error & ~second_error};

  // Track the open TLP
  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      owed <= 4'd0;
      discard <= 1'b0;
    end else if (header_taken) begin
      open <= header_valid & (header_lines != 4'd0) & ~line_eop;
      owed <= header_lines;
      discard <= ~line_eop & (header_bad | (header_lines == 4'd0));
    end else if (payload_write) begin
      open <= ~line_eop & ~last_owed;
      owed <= owed - 4'd1;
      discard <= payload_poison;
    end else if (payload_taken) begin
      discard <= discard & ~line_eop;
    end
  end

  assign ingress_busy = line_valid | open | discard;

endmodule
