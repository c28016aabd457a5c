// Memory test on the gate-level netlist, run through the APB port of the whole block
`timescale 1ps/1ps
module bist_netlist_tb;

  localparam logic [11:0] BIST_ADDRESS = 12'h008;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h00C;
  localparam int CYCLE_LIMIT = 20000;
  localparam int POLL_LIMIT = 400;
  localparam int MARCH_ACCESSES = 2560;
  localparam int MARCH_LIMIT = 2600;

  // ports
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;

  logic         draw_valid = 1'b0;
  logic [127:0] draw_data = '0;
  logic         pp_surv_valid = 1'b0;
  logic [63:0]  pp_surv_data = '0;
  logic [5:0]   pp_surv_tag = '0;
  logic [11:0]  pp_surv_offset = '0;
  logic [7:0]   pp_surv_epoch = '0;
  logic         pp_seg_valid = 1'b0;
  logic [5:0]   pp_seg_tag = '0;
  logic [31:0]  pp_seg_prim = '0;
  logic [31:0]  pp_seg_index = '0;
  logic         pp_seg_last = 1'b0;
  logic         af_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  logic         draw_ready;
  logic         pp_surv_ready;
  logic         pp_seg_ready;
  logic         pp_credit_valid;
  logic [12:0]  pp_credit_words;
  logic         pp_credit_draw;
  logic [8:0]   pp_credit_segs;
  logic         af_valid;
  logic [511:0] af_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  kembs_crs dut (.*);

  // clocks, 900 MHz core and 100 MHz APB
  always #555 clk = ~clk;
  always #5000 apb_pclk = ~apb_pclk;

  // Core cycles, and the window in which all three readies are held low
  int cycle = 0;
  int write_cycle = -1;
  int hold_start = -1;
  int hold_end = -1;
  int held_outputs = 0;
  bit running = 1'b0;
  logic readies_low;

  assign readies_low = draw_ready === 1'b0 && pp_surv_ready === 1'b0 && pp_seg_ready === 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      if (hold_start < 0 && readies_low)
        hold_start <= cycle;
      if (hold_start >= 0 && hold_end < 0 && !readies_low)
        hold_end <= cycle;
      if (hold_start >= 0 && hold_end < 0 && readies_low && (af_valid !== 1'b0 || pp_credit_valid !== 1'b0))
        held_outputs <= held_outputs + 1;
    end
  end

  // One APB transfer, no wait states from the master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    if (write && write_cycle < 0)
      write_cycle = cycle;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 100)
        $fatal(1, "error: no PREADY for the access to %03h", address);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [19:0] expect_fail;
  logic [31:0] status;
  logic [31:0] fail_bits;
  logic        error;
  int          polls = 0;
  int          done_cycle;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;

    // both resets, released apart
    repeat (8) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    repeat (2) @(posedge apb_pclk);
    rst_n <= 1'b1;
    repeat (4) @(posedge apb_pclk);

    // start, then poll until done or refused
    running = 1'b1;
    apb_transfer(1'b1, BIST_ADDRESS, 32'h1, status, error);
    if (error !== 1'b0) begin
      $display("error: the start write ended with PSLVERR %b", error);
      errors++;
    end
    do begin
      apb_transfer(1'b0, BIST_ADDRESS, 32'h0, status, error);
      polls++;
    end while (error === 1'b0 && status[2:1] === 2'b00 && polls < POLL_LIMIT);
    done_cycle = cycle;
    apb_transfer(1'b0, BIST_FAIL_ADDRESS, 32'h0, fail_bits, error);
    if (error !== 1'b0) begin
      $display("error: the BIST_FAIL read ended with PSLVERR %b", error);
      errors++;
    end
    repeat (4) @(posedge clk);

    $display("cycles %0d from the start write to done, readies held %0d, %0d polls",
             done_cycle - write_cycle, hold_end - hold_start, polls);
    $display("fail_bits %05h expected %05h", fail_bits[19:0], expect_fail);

    // results
    if (status[2:0] !== 3'b010) begin
      $display("error: BIST register %h, expected done and neither busy nor refused", status);
      errors++;
    end
    if (status[3] !== (expect_fail == 20'd0)) begin
      $display("error: passed bit %b disagrees with the expected fail bits", status[3]);
      errors++;
    end
    if (fail_bits[19:0] !== expect_fail) begin
      $display("error: fail bits differ");
      errors++;
    end
    if (fail_bits[31:20] !== '0) begin
      $display("error: BIST_FAIL bits 31:20 read %h", fail_bits[31:20]);
      errors++;
    end
    if (done_cycle - write_cycle > CYCLE_LIMIT) begin
      $display("error: memory test longer than %0d cycles", CYCLE_LIMIT);
      errors++;
    end
    if (hold_start < 0 || hold_end < 0) begin
      $display("error: the readies did not drop and rise again around the test");
      errors++;
    end else if (hold_end - hold_start < MARCH_ACCESSES || hold_end - hold_start > MARCH_LIMIT) begin
      $display("error: readies held %0d cycles, outside %0d to %0d", hold_end - hold_start, MARCH_ACCESSES, MARCH_LIMIT);
      errors++;
    end
    if (held_outputs != 0) begin
      $display("error: af_valid or pp_credit_valid high in %0d cycles of the test", held_outputs);
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // Watchdog, in core cycles
  initial begin
    repeat (3 * CYCLE_LIMIT) @(posedge clk);
    $display("FAIL: no end of the memory test");
    $finish;
  end

endmodule
