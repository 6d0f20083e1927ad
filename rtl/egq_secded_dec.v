// SEC-DED (72,64) decoder

module egq_secded_dec (
  input  [71:0] codeword,
  output [63:0] data,
  output        corrected,
  output        uncorrectable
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

  wire [7:0] check;
  wire [7:0] syndrome;
  reg  [63:0] flip;
  wire        single_check;
  wire        single_data;
  integer i;

  // Recompute the check bits
  egq_secded_enc encode (
    .data  (codeword[63:0]),
    .check (check)
  );

  assign syndrome = check ^ codeword[71:64];

  // Locate a data error
  always @(*) begin
    for (i = 0; i < 64; i = i + 1) begin
      flip[i] = syndrome == COLUMNS[8 * i +: 8];
    end
  end

  assign data = codeword[63:0] ^ flip;

  // Classify the syndrome
  assign single_check = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign single_data = |flip;

  assign corrected = single_data | single_check;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
