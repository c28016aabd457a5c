// Scan lockup latch, open while clk is low
module crs_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
