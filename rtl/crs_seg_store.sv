// Segment ring: 256 records of first primitive and index offset
module crs_seg_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        test_scan_en,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [7:0]  wr_index,
  input  logic [31:0] wr_prim,
  input  logic [31:0] wr_offset,

  input  logic        rd_valid,
  input  logic [7:0]  rd_index,
  output logic [31:0] rd_prim,
  output logic [31:0] rd_offset,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  fail
);

  logic       access;
  logic       write;
  logic [7:0] index;

  // Read first, then write
  assign wr_ready = !rd_valid;
  assign access = rd_valid | wr_valid;
  assign write = wr_valid & !rd_valid;
  assign index = rd_valid ? rd_index : wr_index;

  // First primitive
  crs_mbist_collar #(
    .DEPTH      (256),
    .ADDR_WIDTH (8),
    .WIDTH      (32)
  ) collar_prim (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .func_ce      (access),
    .func_we      (write),
    .func_addr    (index),
    .func_wdata   (wr_prim),
    .func_rdata   (rd_prim),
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

  // Index offset
  crs_mbist_collar #(
    .DEPTH      (256),
    .ADDR_WIDTH (8),
    .WIDTH      (32)
  ) collar_offset (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .func_ce      (access),
    .func_we      (write),
    .func_addr    (index),
    .func_wdata   (wr_offset),
    .func_rdata   (rd_offset),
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
