// Test-mode bypass on a macro's read data, kept apart from the logic behind it
module crs_test_bypass #(
  parameter int WIDTH = 64
) (
  input  logic             test_mode,
  input  logic [WIDTH-1:0] macro_rdata,
  input  logic [WIDTH-1:0] test_rdata,
  output logic [WIDTH-1:0] rdata
);

  assign rdata = test_mode ? test_rdata : macro_rdata;

endmodule
