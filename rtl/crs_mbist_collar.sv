// Memory-test collar around one SRAM macro. Functional or test requests are
// chosen by bist_sel and loaded into registers that drive the macro pins, so
// the macro samples a request one cycle after it is presented. In test mode
// the write-data register stands in for the macro output, and the comparator
// behind that bypass keeps a sticky fail bit for the memory test.
module crs_mbist_collar #(
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  test_scan_en,

  input  logic                  func_ce,
  input  logic                  func_we,
  input  logic [ADDR_WIDTH-1:0] func_addr,
  input  logic [WIDTH-1:0]      func_wdata,
  output logic [WIDTH-1:0]      func_rdata,

  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic                  fail
);

  logic                  bist_skip;
  logic                  ce_q;
  logic                  we_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic [WIDTH-1:0]      wdata_n_q;
  logic                  macro_ce;
  logic                  macro_we;
  logic [WIDTH-1:0]      macro_rdata;
  logic                  check_skip;
  logic                  mismatch;

  // Upper test addresses on a short macro
  if (ADDR_WIDTH < 8) begin : short_macro
    logic skip_q1;
    logic skip_q2;

    assign bist_skip = |bist_addr[7:ADDR_WIDTH];

    always_ff @(posedge clk) begin
      skip_q1 <= bist_skip;
      skip_q2 <= skip_q1;
    end

    assign check_skip = skip_q2;
  end else begin : full_macro
    assign bist_skip = 1'b0;
    assign check_skip = 1'b0;
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (rst)
      ce_q <= 1'b0;
    else if (bist_sel)
      ce_q <= bist_ce & ~bist_skip;
    else
      ce_q <= func_ce;
  end

  // The write data is held inverted, so that the scan flop's inverting output
  // drives the macro pin without an inverter of its own.
  always_ff @(posedge clk) begin
    if (bist_sel) begin
      we_q <= bist_we;
      addr_q <= bist_addr[ADDR_WIDTH-1:0];
      wdata_n_q <= ~{WIDTH{bist_data}};
    end else begin
      we_q <= func_we;
      addr_q <= func_addr;
      wdata_n_q <= ~func_wdata;
    end
  end

  // Shifting must never write or read the macro.
  assign macro_ce = ce_q & ~(test_mode & test_scan_en);
  assign macro_we = we_q & ~(test_mode & test_scan_en);

  // Macro
  if (WIDTH == 32) begin : ram
    crs_sram_256x32 sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (addr_q),
      .wdata (~wdata_n_q),
      .rdata (macro_rdata)
    );
  end else if (DEPTH == 128) begin : ram
    crs_sram_128x64 sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (addr_q),
      .wdata (~wdata_n_q),
      .rdata (macro_rdata)
    );
  end else begin : ram
    crs_sram_256x64 sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (addr_q),
      .wdata (~wdata_n_q),
      .rdata (macro_rdata)
    );
  end

  // Test-mode bypass
  crs_test_bypass #(.WIDTH(WIDTH)) bypass (
    .test_mode   (test_mode),
    .macro_rdata (macro_rdata),
    .test_rdata  (~wdata_n_q),
    .rdata       (func_rdata)
  );

  // Sticky compare
  assign mismatch = bist_expect ? !(&func_rdata) : |func_rdata;

  always_ff @(posedge clk) begin
    if (rst || bist_clear)
      fail <= 1'b0;
    else if (bist_check && !check_skip && mismatch)
      fail <= 1'b1;
  end

endmodule
