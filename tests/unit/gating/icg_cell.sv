// Clock gate cell, function only

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  // Pass the enable while the clock is low and hold it through the high phase
  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
