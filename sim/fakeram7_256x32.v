// Behavioural model of the fakeram7_256x32 macro, for simulation only
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // Stuck cell for the memory-test bench only: +stuck_macro gives the tail of
  // this instance's path, +stuck_addr, +stuck_bit and +stuck_value the cell.
  reg     stuck_enable;
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;
  string  path;
  string  suffix;

  initial begin
    stuck_enable = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", suffix)) begin
      if (suffix.len() > 0 && suffix.len() < path.len()) begin
        if (path.substr(path.len() - suffix.len() - 1, path.len() - 1) == {".", suffix}) begin
          stuck_enable = 1'b1;
          if (!$value$plusargs("stuck_addr=%d", stuck_addr))
            stuck_addr = 0;
          if (!$value$plusargs("stuck_bit=%d", stuck_bit))
            stuck_bit = 0;
          if (!$value$plusargs("stuck_value=%d", stuck_value))
            stuck_value = 0;
          $display("%m: cell %0d bit %0d stuck at %0d", stuck_addr, stuck_bit, stuck_value);
        end
      end
    end
  end

  // A write access returns the old word, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck_enable && addr_in == stuck_addr[7:0])
        rd_out[stuck_bit] <= stuck_value[0];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
