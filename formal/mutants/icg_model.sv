// Stand-in for the kit's clock gate cell, left unconnected in the gated-clock views
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
