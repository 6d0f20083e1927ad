// Payload line allocator

module egq_line_alloc (
  input            clk,
  input            rst_n,

  output reg [6:0] free_line,
  input            pop,

  input            mark_valid,
  input      [6:0] mark_line,
  input            mark_link,
  input      [6:0] mark_next,
  input            mark_poison,
  input            stop_valid,
  input      [6:0] stop_line,

  input      [6:0] look_line,
  output           look_written,
  output           look_link,
  output           look_stop,
  output           look_poison,
  output     [6:0] look_next,

  input            release_valid,
  input      [6:0] release_line
);

  reg [127:0] free;
  reg [127:0] written;
  reg [127:0] linked;
  reg [127:0] stopped;
  reg [127:0] poisoned;
  reg [895:0] next_line;

  wire [127:0] released;
  wire [127:0] head;
  wire [127:0] free_released;
  wire [127:0] free_after;
  wire [6:0]   first_free;
  wire [6:0]   second_free;
  wire [127:0] mark_hit;
  wire [127:0] stop_hit;
  wire [127:0] line_enable;

  // Find the lowest set bit, by groups of eight
  function [6:0] lowest_set;
    input [127:0] bits;
    reg   [15:0]  group_any;
    reg   [47:0]  group_low;
    reg   [3:0]   group;
    integer g;
    integer b;
    begin
      for (g = 0; g < 16; g = g + 1) begin
        group_any[g] = |bits[8 * g +: 8];
        group_low[3 * g +: 3] = 3'd0;
        for (b = 7; b >= 0; b = b - 1) begin
          if (bits[8 * g + b]) begin
            group_low[3 * g +: 3] = b[2:0];
          end
        end
      end
      group = 4'd0;
      for (g = 15; g >= 0; g = g - 1) begin
        if (group_any[g]) begin
          group = g[3:0];
        end
      end
      lowest_set = {group, group_low[3 * group +: 3]};
    end
  endfunction

  // Decode line numbers
  assign released = {127'd0, release_valid} << release_line;
  assign head = 128'd1 << free_line;
  assign mark_hit = {127'd0, mark_valid} << mark_line;
  assign stop_hit = {127'd0, stop_valid} << stop_line;

  // Look up both outcomes
  // Pop comes late in the cycle, so it only selects.
  assign free_released = free | released;
  assign free_after = pop ? (free_released & ~head) : free_released;
  assign first_free = lowest_set(free_released);
  assign second_free = lowest_set(free_released & ~head);

  // Update the free list
  always @(posedge clk) begin
    if (!rst_n) begin
      free <= {128{1'b1}};
      free_line <= 7'd0;
    end else if (pop | release_valid) begin
      free <= free_after;
      free_line <= pop ? second_free : first_free;
    end
  end

  assign line_enable = mark_hit | stop_hit | released;

  // Set and clear each line
  genvar line;
  generate
    for (line = 0; line < 128; line = line + 1) begin : per_line
      always @(posedge clk) begin
        if (!rst_n) begin
          written[line] <= 1'b0;
          linked[line] <= 1'b0;
          poisoned[line] <= 1'b0;
          stopped[line] <= 1'b0;
          next_line[7 * line +: 7] <= 7'd0;
        end else if (line_enable[line]) begin
          written[line] <= mark_hit[line];
          linked[line] <= mark_hit[line] & mark_link;
          poisoned[line] <= mark_hit[line] & mark_poison;
          stopped[line] <= stop_hit[line];
          next_line[7 * line +: 7] <= mark_next;
        end
      end
    end
  endgenerate

  // Serve the read unit
  assign look_written = written[look_line];
  assign look_link = linked[look_line];
  assign look_stop = stopped[look_line];
  assign look_poison = poisoned[look_line];
  assign look_next = next_line[7 * look_line +: 7];

endmodule
