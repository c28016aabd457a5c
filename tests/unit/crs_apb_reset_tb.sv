// Copies of crs_apb that see one core reset 10 ps either side of an apb_pclk edge
`timescale 1ns/1ps

module crs_apb_reset_tb;

  localparam real APB_PERIOD = 10.0;
  localparam real CORE_PERIOD = 1.111;
  localparam real SKEW = 0.010;
  localparam int SETTLE_EDGES = 20;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] ERROR_ADDRESS = 12'h014;
  localparam logic [31:0] STATUS_VALUE = 32'h0003_0501;

  logic apb_pclk = 1'b0;
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // core clock, its edges kept clear of the APB edges
  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  // copy 0 is a, copy 1 is b
  logic        core_rst [2];
  logic        psel [2];
  logic        penable [2];
  logic        pwrite [2];
  logic [11:0] paddr [2];
  logic [31:0] pwdata [2];
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        req [2];
  logic        req_write [2];
  logic [3:0]  req_addr [2];
  logic [3:0]  req_wdata [2];
  logic        ack [2];
  logic [31:0] ack_rdata [2];
  logic        ack_error [2];

  crs_apb a (
    .apb_pclk    (apb_pclk),
    .rst         (rst),
    .core_rst    (core_rst[0]),
    .test_mode   (1'b0),
    .apb_psel    (psel[0]),
    .apb_penable (penable[0]),
    .apb_pwrite  (pwrite[0]),
    .apb_paddr   (paddr[0]),
    .apb_pwdata  (pwdata[0]),
    .apb_prdata  (prdata[0]),
    .apb_pready  (pready[0]),
    .apb_pslverr (pslverr[0]),
    .req         (req[0]),
    .req_write   (req_write[0]),
    .req_addr    (req_addr[0]),
    .req_wdata   (req_wdata[0]),
    .ack         (ack[0]),
    .ack_rdata   (ack_rdata[0]),
    .ack_error   (ack_error[0])
  );

  crs_apb b (
    .apb_pclk    (apb_pclk),
    .rst         (rst),
    .core_rst    (core_rst[1]),
    .test_mode   (1'b0),
    .apb_psel    (psel[1]),
    .apb_penable (penable[1]),
    .apb_pwrite  (pwrite[1]),
    .apb_paddr   (paddr[1]),
    .apb_pwdata  (pwdata[1]),
    .apb_prdata  (prdata[1]),
    .apb_pready  (pready[1]),
    .apb_pslverr (pslverr[1]),
    .req         (req[1]),
    .req_write   (req_write[1]),
    .req_addr    (req_addr[1]),
    .req_wdata   (req_wdata[1]),
    .ack         (ack[1]),
    .ack_rdata   (ack_rdata[1]),
    .ack_error   (ack_error[1])
  );

  // Core side of the handshake, as crs_regs answers it: a request still high
  // from before a reset is served only after it has been seen low.
  for (genvar n = 0; n < 2; n++) begin : core_side
    logic meta;
    logic seen;
    logic armed;

    always_ff @(posedge clk) begin
      if (core_rst[n]) begin
        meta <= 1'b0;
        seen <= 1'b0;
        armed <= 1'b0;
        ack[n] <= 1'b0;
      end else begin
        meta <= req[n];
        seen <= meta;
        if (!seen)
          armed <= 1'b1;
        if (seen && armed && !ack[n])
          ack[n] <= 1'b1;
        else if (!seen)
          ack[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (seen && armed && !ack[n]) begin
        ack_rdata[n] <= req_write[n] || req_addr[n] != STATUS_ADDRESS[5:2] ? 32'd0 : STATUS_VALUE;
        ack_error[n] <= 1'b0;
      end
    end
  end

  // apb_pclk edges with the acknowledge of copy a high in a row
  int unsigned ack_edges = 0;

  always @(posedge apb_pclk)
    ack_edges <= ack[0] ? ack_edges + 1 : 0;

  int unsigned failures = 0;

  function automatic void complain(string message);
    $display("%s", message);
    failures++;
  endfunction

  // one APB access on one copy
  task automatic access(input int side, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int unsigned edges);
    @(posedge apb_pclk);
    psel[side] <= 1'b1;
    penable[side] <= 1'b0;
    pwrite[side] <= write;
    paddr[side] <= address;
    pwdata[side] <= wdata;
    @(posedge apb_pclk);
    penable[side] <= 1'b1;
    edges = 1;
    forever begin
      @(posedge apb_pclk);
      edges++;
      if (pready[side] === 1'b1)
        break;
      if (edges > 200) begin
        complain($sformatf("copy %s: access to %03h never completed", side == 0 ? "a" : "b", address));
        break;
      end
    end
    rdata = prdata[side];
    error = pslverr[side];
    psel[side] <= 1'b0;
    penable[side] <= 1'b0;
  endtask

  // the access cut by the reset, then a STATUS read and an ERROR write once the core is back
  bit released;

  task automatic copy_side(input int side, input string label);
    string name;
    logic [31:0] rdata;
    bit error;
    int unsigned edges;
    name = side == 0 ? "a" : "b";
    access(side, 1'b0, STATUS_ADDRESS, 32'd0, rdata, error, edges);
    if (error ? rdata !== 32'd0 : rdata !== STATUS_VALUE)
      complain($sformatf("%s, copy %s: cut access ended with PSLVERR %0d and data %08h", label, name, error, rdata));

    wait (released);
    repeat (3) @(posedge apb_pclk);
    access(side, 1'b0, STATUS_ADDRESS, 32'd0, rdata, error, edges);
    if (error || rdata !== STATUS_VALUE || edges > SETTLE_EDGES)
      complain($sformatf("%s, copy %s: STATUS after the reset: PSLVERR %0d, data %08h, %0d edges", label, name,
                         error, rdata, edges));
    access(side, 1'b1, ERROR_ADDRESS, 32'hF, rdata, error, edges);
    if (error || edges > SETTLE_EDGES)
      complain($sformatf("%s, copy %s: ERROR write after the reset: PSLVERR %0d, %0d edges", label, name, error,
                         edges));
  endtask

  // Registers of the access that differ between the copies. Such a register takes the raw
  // synchronizer output into its next state, so in silicon it can resolve apart from the rest.
  function automatic string split_registers();
    string names;
    names = "";
    if (a.state !== b.state)
      names = {names, " state"};
    if (a.req !== b.req)
      names = {names, " req"};
    if (a.served !== b.served)
      names = {names, " served"};
    if (a.apb_pready !== b.apb_pready)
      names = {names, " apb_pready"};
    if (a.apb_pslverr !== b.apb_pslverr)
      names = {names, " apb_pslverr"};
    if (a.apb_prdata !== b.apb_prdata)
      names = {names, " apb_prdata"};
    return names;
  endfunction

  // Waits for the chosen point of the access on copy a, then places the two resets
  // around the next edge and compares the copies just after it.
  task automatic reset_edge(input bit answered, input string label);
    string names;
    forever begin
      @(posedge apb_pclk);
      #0.001;
      if (!answered && a.state == a.PENDING)
        break;
      if (answered && a.state == a.WAITING && ack_edges >= 2)
        break;
    end
    #(APB_PERIOD - 0.001 - SKEW);
    core_rst[0] = 1'b1;
    #(2 * SKEW);
    core_rst[1] = 1'b1;
    #(APB_PERIOD / 2);
    names = split_registers();
    if (names != "")
      complain($sformatf("%s: registers split by a reset 10 ps either side of the edge:%s", label, names));
    else
      $display("%s: no register of the access split", label);
    #(4 * APB_PERIOD + 0.3);
    core_rst[0] = 1'b0;
    core_rst[1] = 1'b0;
    released = 1'b1;
  endtask

  task automatic run_case(input bit answered, input string label);
    released = 1'b0;
    fork
      copy_side(0, label);
      copy_side(1, label);
      reset_edge(answered, label);
    join
    repeat (10) @(posedge apb_pclk);
  endtask

  initial begin
    for (int n = 0; n < 2; n++) begin
      core_rst[n] = 1'b1;
      psel[n] = 1'b0;
      penable[n] = 1'b0;
      pwrite[n] = 1'b0;
      paddr[n] = '0;
      pwdata[n] = '0;
    end
    #23.3;
    rst = 1'b0;
    core_rst[0] = 1'b0;
    core_rst[1] = 1'b0;
    repeat (5) @(posedge apb_pclk);

    run_case(1'b0, "reset at the edge that leaves PENDING");
    run_case(1'b1, "reset at the edge that takes the acknowledge");

    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d complaints", failures);
    $finish;
  end

endmodule
