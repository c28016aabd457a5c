// March C- engine for all 20 macros at once. A start pulse runs the six
// elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
// over 256 addresses, one operation a cycle, and the 128-word collars skip
// the upper half themselves. Every read is compared in the collars two
// cycles after it is issued, and done pulses once the last compare is in.
module crs_mbist (
  input  logic       clk,
  input  logic       rst,

  input  logic       bist_start,
  output logic       bist_busy,
  output logic       bist_done,

  output logic       bist_sel,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic       descending;
  logic       write_op;
  logic       op_value;
  logic       last_op;
  logic       element_end;
  logic       read_q;
  logic       read_expect_q;
  logic       last_q;
  logic       check_q;
  logic       check_expect_q;
  logic       check_last_q;
  logic       final_check;

  // The collar select fans out to every collar multiplexer, so it keeps a
  // flop of its own, apart from the status.
  (* keep *) logic select_q;

  // Operation of the current step
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    write_op = element == 3'd0 || phase;
    case (element)
      3'd1:    op_value = phase;
      3'd2:    op_value = !phase;
      3'd3:    op_value = phase;
      3'd4:    op_value = !phase;
      default: op_value = 1'b0;
    endcase
  end

  assign element_end = (descending ? address == 8'd0 : address == 8'd255) && (phase || element == 3'd0 || element == 3'd5);
  assign last_op = element == 3'd5 && element_end;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (bist_start && !bist_busy) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (last_op) begin
        running <= 1'b0;
      end else if (element_end) begin
        element <= element + 3'd1;
        phase <= 1'b0;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (write_op || element == 3'd5) begin
        phase <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // Test bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      read_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      bist_ce <= running;
      read_q <= running && !write_op;
      last_q <= running && last_op;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= write_op;
    bist_addr <= address;
    bist_data <= op_value;
    read_expect_q <= op_value;
  end

  // Compare two cycles after the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      bist_check <= 1'b0;
      check_last_q <= 1'b0;
      final_check <= 1'b0;
    end else begin
      check_q <= read_q;
      bist_check <= check_q;
      check_last_q <= last_q;
      final_check <= check_last_q;
    end
  end

  always_ff @(posedge clk) begin
    check_expect_q <= read_expect_q;
    bist_expect <= check_expect_q;
  end

  // Status and select
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      select_q <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_clear <= bist_start && !bist_busy;
      bist_done <= final_check;
      if (bist_start && !bist_busy) begin
        bist_busy <= 1'b1;
        select_q <= 1'b1;
      end else if (final_check) begin
        bist_busy <= 1'b0;
        select_q <= 1'b0;
      end
    end
  end

  assign bist_sel = select_q;

endmodule
