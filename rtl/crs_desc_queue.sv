// Descriptor queue: 128 descriptors, one half in each of two macros
module crs_desc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         test_scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [6:0]   wr_index,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [6:0]   rd_index,
  output logic [127:0] rd_data,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   fail
);

  logic       access;
  logic       write;
  logic [6:0] index;

  // Read first, then write
  assign wr_ready = !rd_valid;
  assign access = rd_valid | wr_valid;
  assign write = wr_valid & !rd_valid;
  assign index = rd_valid ? rd_index : wr_index;

  // Bits 63:0
  crs_mbist_collar #(
    .DEPTH      (128),
    .ADDR_WIDTH (7),
    .WIDTH      (64)
  ) collar_low (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .func_ce      (access),
    .func_we      (write),
    .func_addr    (index),
    .func_wdata   (wr_data[63:0]),
    .func_rdata   (rd_data[63:0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[0])
  );

  // Bits 127:64
  crs_mbist_collar #(
    .DEPTH      (128),
    .ADDR_WIDTH (7),
    .WIDTH      (64)
  ) collar_high (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .func_ce      (access),
    .func_we      (write),
    .func_addr    (index),
    .func_wdata   (wr_data[127:64]),
    .func_rdata   (rd_data[127:64]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[1])
  );

endmodule
