module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module SDFHx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
