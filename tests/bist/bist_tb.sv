// Memory-test bench: the three stores, crs_mbist and crs_regs
`timescale 1ps/1ps
module bist_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req = 1'b0;
  logic        apb_in_reset = 1'b1;
  logic        req_write = 1'b0;
  logic [3:0]  req_addr = 4'd0;
  logic [3:0]  req_wdata = 4'd0;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        hold_ports;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [19:0] bist_fail;
  logic        mask_wr_ready;
  logic [63:0] mask_rd_data0;
  logic [63:0] mask_rd_data1;
  logic        queue_wr_ready;
  logic [127:0] queue_rd_data;
  logic        seg_wr_ready;
  logic [31:0] seg_rd_prim;
  logic [31:0] seg_rd_offset;

  always #555 clk = ~clk;

  // Memories with their functional ports idle
  crs_mask_store mask_store (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .test_scan_en (1'b0),
    .wr_valid     (1'b0),
    .wr_ready     (mask_wr_ready),
    .wr_addr      (12'd0),
    .wr_data      (64'd0),
    .rd_valid     (1'b0),
    .rd_addr      (12'd0),
    .rd_data0     (mask_rd_data0),
    .rd_data1     (mask_rd_data1),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail[15:0])
  );

  crs_desc_queue desc_queue (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .test_scan_en (1'b0),
    .wr_valid     (1'b0),
    .wr_ready     (queue_wr_ready),
    .wr_index     (7'd0),
    .wr_data      (128'd0),
    .rd_valid     (1'b0),
    .rd_index     (7'd0),
    .rd_data      (queue_rd_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail[17:16])
  );

  crs_seg_store seg_store (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .test_scan_en (1'b0),
    .wr_valid     (1'b0),
    .wr_ready     (seg_wr_ready),
    .wr_index     (8'd0),
    .wr_prim      (32'd0),
    .wr_offset    (32'd0),
    .rd_valid     (1'b0),
    .rd_index     (8'd0),
    .rd_prim      (seg_rd_prim),
    .rd_offset    (seg_rd_offset),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail[19:18])
  );

  // Engine and register side
  crs_mbist mbist (
    .clk         (clk),
    .rst         (rst),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  crs_regs regs (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .apb_in_reset   (apb_in_reset),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .hold_ports     (hold_ports),
    .intake_idle    (1'b1),
    .expansion_idle (1'b1),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .epoch          (8'd0),
    .window_count   (7'd0),
    .error_pulse    (4'd0),
    .retired_count  (7'd0),
    .replay_pulse   (1'b0),
    .prims_sent     (3'd0),
    .stall          (1'b0)
  );

  // Cycle counts
  int cycle = 0;
  int write_cycle = -1;
  int start_cycle = -1;
  int done_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req && write_cycle < 0)
      write_cycle <= cycle;
    if (bist_start && start_cycle < 0)
      start_cycle <= cycle;
    if (bist_done && done_cycle < 0)
      done_cycle <= cycle;
  end

  // Register access through the handshake
  task automatic access(input logic write, input logic [3:0] addr, input logic [3:0] data, output logic [31:0] value);
    @(posedge clk);
    req_write <= write;
    req_addr <= addr;
    req_wdata <= data;
    @(posedge clk);
    req <= 1'b1;
    wait (ack);
    value = ack_rdata;
    @(posedge clk);
    req <= 1'b0;
    wait (!ack);
  endtask

  logic [31:0] expect_fail;
  logic [31:0] status;
  logic [31:0] fail_bits;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = 32'd0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // the APB side lets the core reset go later, and the core arms only then
    apb_in_reset <= 1'b0;
    repeat (4) @(posedge clk);

    // Start and wait for the end
    access(1'b1, 4'h2, 4'h1, status);
    wait (done_cycle >= 0);
    repeat (2) @(posedge clk);

    access(1'b0, 4'h2, 4'h0, status);
    access(1'b0, 4'h3, 4'h0, fail_bits);

    $display("cycles %0d from the start write, %0d in the march", done_cycle - write_cycle, done_cycle - start_cycle);
    $display("fail_bits %05h expected %05h", fail_bits[19:0], expect_fail[19:0]);

    if (done_cycle - write_cycle > 20000) begin
      $display("error: memory test longer than 20,000 cycles");
      errors++;
    end
    if (done_cycle - start_cycle > 2600) begin
      $display("error: march longer than 2,600 cycles");
      errors++;
    end
    if (status[2:0] !== 3'b010) begin
      $display("error: BIST register %h, expected done and neither busy nor refused", status);
      errors++;
    end
    if (status[3] !== (expect_fail[19:0] == 20'd0)) begin
      $display("error: passed bit %b disagrees with the expected fail bits", status[3]);
      errors++;
    end
    if (fail_bits[19:0] !== expect_fail[19:0]) begin
      $display("error: fail bits differ");
      errors++;
    end
    if (hold_ports) begin
      $display("error: ports still held after the test");
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (30000) @(posedge clk);
    $display("FAIL: no end of the memory test");
    $finish;
  end

endmodule
