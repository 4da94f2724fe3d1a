module ICGx4_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The cell is reduced to the enable that it latches while the clock is low. Two designs whose
  // gates see equal enables in every cycle give equal gated clocks.
  assign GCLK = ENA | SE;

endmodule
