// Survivor-mask ring of 4,096 words in 16 word-interleaved banks. Each cycle
// it takes one write and one read of two consecutive words, which always lie
// in different banks. The read wins a bank, and the write then waits with
// wr_ready low. The read crossbar is an AND-OR over the banks, selected by a
// one-hot bank index registered along with the request. Each bank's read
// word is also tested for zero beside the crossbar and selected as one more
// bit, so the replay sees whether a landing word is empty without an OR
// behind the crossbar.
module crs_mask_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        test_scan_en,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [11:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  input  logic [11:0] rd_addr,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1,
  output logic        rd_nonzero0,
  output logic        rd_nonzero1,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [15:0] fail
);

  logic [3:0]  read_bank0;
  logic [3:0]  read_bank1;
  logic [7:0]  read_row;
  logic [7:0]  read_row_next;
  logic [3:0]  write_bank;
  logic        conflict;
  logic [15:0] read_hit;
  logic [15:0] write_hit;
  logic [63:0] bank_rdata [16];
  logic [15:0] bank_nonzero;
  logic [3:0]  select_q1;
  logic [15:0] select_q2;

  // Request decode
  assign read_bank0 = rd_addr[3:0];
  assign read_bank1 = rd_addr[3:0] + 4'd1;
  assign read_row = rd_addr[11:4];
  assign read_row_next = rd_addr[11:4] + 8'd1;
  assign write_bank = wr_addr[3:0];

  assign conflict = rd_valid && (write_bank == read_bank0 || write_bank == read_bank1);
  assign wr_ready = !conflict;

  // Banks
  for (genvar bank = 0; bank < 16; bank++) begin : banks
    logic [7:0] row;

    assign read_hit[bank] = rd_valid && (read_bank0 == bank || read_bank1 == bank);
    assign write_hit[bank] = wr_valid && write_bank == bank && !read_hit[bank];

    // The second word of a read at bank 15 wraps to the next row of bank 0.
    if (bank == 0) begin : wrap
      assign row = read_hit[bank] ? (read_bank0 == 4'd15 ? read_row_next : read_row) : wr_addr[11:4];
    end else begin : plain
      assign row = read_hit[bank] ? read_row : wr_addr[11:4];
    end

    crs_mbist_collar #(
      .DEPTH      (256),
      .ADDR_WIDTH (8),
      .WIDTH      (64)
    ) collar (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .test_scan_en (test_scan_en),
      .func_ce      (read_hit[bank] | write_hit[bank]),
      .func_we      (write_hit[bank]),
      .func_addr    (row),
      .func_wdata   (wr_data),
      .func_rdata   (bank_rdata[bank]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .fail         (fail[bank])
    );

    assign bank_nonzero[bank] = |bank_rdata[bank];
  end

  // Crossbar select, one-hot on the first word's bank
  always_ff @(posedge clk) begin
    select_q1 <= read_bank0;
    for (int bank = 0; bank < 16; bank++)
      select_q2[bank] <= select_q1 == 4'(bank);
  end

  // Word flags, selected like the words
  assign rd_nonzero0 = |(bank_nonzero & select_q2);
  assign rd_nonzero1 = |({bank_nonzero[0], bank_nonzero[15:1]} & select_q2);

  // Read crossbar
  always_comb begin
    rd_data0 = '0;
    rd_data1 = '0;
    for (int bank = 0; bank < 16; bank++) begin
      rd_data0 |= bank_rdata[bank] & {64{select_q2[bank]}};
      rd_data1 |= bank_rdata[(bank + 1) % 16] & {64{select_q2[bank]}};
    end
  end

endmodule
