// Reset synchronizer: asserts asynchronously, releases on the second edge
module crs_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out,
  output logic sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Scan drives the reset straight from the port.
  assign rst_n_out = test_mode ? arst_n : stable;

  // Synchronized reset without the scan bypass, for gates that must not
  // wait on test_mode
  assign sync_n = stable;

endmodule
