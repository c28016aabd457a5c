// Four-state reset check: no control output of the top is unknown after reset
`timescale 1ps/1ps
module xcheck_tb;

  localparam int CLK_HALF = 555;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int CONTROLS = 8;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;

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
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [15:0]  test_scan_in = '0;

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
  logic [15:0]  test_scan_out;

  kembs_crs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .draw_valid      (draw_valid),
    .draw_ready      (draw_ready),
    .draw_data       (draw_data),
    .pp_surv_valid   (pp_surv_valid),
    .pp_surv_ready   (pp_surv_ready),
    .pp_surv_data    (pp_surv_data),
    .pp_surv_tag     (pp_surv_tag),
    .pp_surv_offset  (pp_surv_offset),
    .pp_surv_epoch   (pp_surv_epoch),
    .pp_seg_valid    (pp_seg_valid),
    .pp_seg_ready    (pp_seg_ready),
    .pp_seg_tag      (pp_seg_tag),
    .pp_seg_prim     (pp_seg_prim),
    .pp_seg_index    (pp_seg_index),
    .pp_seg_last     (pp_seg_last),
    .pp_credit_valid (pp_credit_valid),
    .pp_credit_words (pp_credit_words),
    .pp_credit_draw  (pp_credit_draw),
    .pp_credit_segs  (pp_credit_segs),
    .af_valid        (af_valid),
    .af_ready        (af_ready),
    .af_data         (af_data),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out)
  );

  // Clocks, the APB clock out of phase with the core clock
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1700;
    forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
  end

  // Control outputs
  string names[CONTROLS] = '{"draw_ready", "pp_surv_ready", "pp_seg_ready", "pp_credit_valid",
                              "af_valid", "apb_pready", "apb_pslverr", "test_scan_out"};
  logic [CONTROLS-1:0] unknown;
  int first_unknown[CONTROLS];
  int data_unknown_cycles;
  bit checking = 1'b0;
  int cycle = 0;

  always_comb begin
    unknown[0] = $isunknown(draw_ready);
    unknown[1] = $isunknown(pp_surv_ready);
    unknown[2] = $isunknown(pp_seg_ready);
    unknown[3] = $isunknown(pp_credit_valid);
    unknown[4] = $isunknown(af_valid);
    unknown[5] = $isunknown(apb_pready);
    unknown[6] = $isunknown(apb_pslverr);
    unknown[7] = $isunknown(test_scan_out);
  end

  // Sampled at the falling edge, away from both clocks' rising edges
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i] && first_unknown[i] < 0)
          first_unknown[i] = cycle;
      end
      if ($isunknown({pp_credit_words, pp_credit_draw, pp_credit_segs, af_data, apb_prdata}))
        data_unknown_cycles++;
    end
  end

  initial begin
    int passed;
    int failed;
    for (int i = 0; i < CONTROLS; i++)
      first_unknown[i] = -1;
    data_unknown_cycles = 0;

    // Both resets fall from unknown before the first clock edge, as at power-up,
    // so that no register sees an unknown reset at that edge.
    #100;
    rst_n = 1'b0;
    apb_presetn = 1'b0;

    // both resets held, then released
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge apb_pclk);
    #300;
    apb_presetn = 1'b1;
    rst_n = 1'b1;

    // idle
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    // report
    passed = 0;
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0) begin
        passed++;
        $display("known    %s", names[i]);
      end else begin
        failed++;
        $error("unknown  %s after reset, first at cycle %0d", names[i], first_unknown[i]);
      end
    end
    $display("data outputs unknown in %0d of %0d cycles after reset (not checked)",
             data_unknown_cycles, IDLE_CYCLES);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
