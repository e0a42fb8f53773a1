// ASAP7 clock gate model

// Models the function of the kit cell ICGx1_ASAP7_75t_L for the four-state
// simulation only: the kit's own model uses timing-check delayed signals that
// Icarus does not read.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
