// SEC-DED (72,64) encoder

module egq_secded_enc (
  input  [63:0] data,
  output [7:0]  check
);

  // Build the Hsiao columns from weight-3 bytes, then weight-5 bytes, each ascending
  function [511:0] hsiao_columns;
    input integer count;
    integer target;
    integer value;
    integer bit_index;
    integer weight;
    integer column;
    begin
      hsiao_columns = 512'd0;
      column = 0;
      for (target = 3; target <= 5; target = target + 2) begin
        for (value = 0; value < 256; value = value + 1) begin
          weight = 0;
          for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            weight = weight + ((value >> bit_index) & 1);
          end
          if (weight == target && column < count) begin
            hsiao_columns[8 * column +: 8] = value[7:0];
            column = column + 1;
          end
        end
      end
    end
  endfunction

  localparam [511:0] COLUMNS = hsiao_columns(64);

  reg [7:0] parity;
  integer i;
  integer j;

  // Compute the check bits
  always @(*) begin
    parity = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      for (i = 0; i < 64; i = i + 1) begin
        if (COLUMNS[8 * i + j]) begin
          parity[j] = parity[j] ^ data[i];
        end
      end
    end
  end

  assign check = parity;

endmodule
