// Draw intake bench: queue writes, word counts, stamps, marker hold-back and errors
module crs_draw_intake_tb;

  parameter int ITEMS = 6000;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         draw_valid;
  logic         draw_ready;
  logic [127:0] draw_data;
  logic         hold_ports;
  logic         wr_valid;
  logic         wr_ready;
  logic [6:0]   wr_index;
  logic [127:0] wr_data;
  logic         side_push;
  logic [12:0]  side_words;
  logic [7:0]   side_stamp;
  logic         side_segmented;
  logic         side_empty;
  logic         window_oldest_valid;
  logic [7:0]   window_oldest_stamp;
  logic         draw_finished;
  logic [7:0]   epoch;
  logic         idle;
  logic         oversize_error;
  logic         topology_error;

  crs_draw_intake dut (
    .clk(clk), .rst(rst),
    .draw_valid(draw_valid), .draw_ready(draw_ready), .draw_data(draw_data), .hold_ports(hold_ports),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_index(wr_index), .wr_data(wr_data),
    .side_push(side_push), .side_words(side_words), .side_stamp(side_stamp),
    .side_segmented(side_segmented), .side_empty(side_empty), .side_full(1'b0),
    .side_valid(1'b0), .side_head_stamp(8'd0),
    .window_oldest_valid(window_oldest_valid), .window_oldest_stamp(window_oldest_stamp),
    .draw_finished(draw_finished), .epoch(epoch), .idle(idle),
    .oversize_error(oversize_error), .topology_error(topology_error)
  );

  // Stimulus list: descriptors and markers
  logic [127:0] item       [ITEMS];
  int           draw_count;
  int           stamp_ref  [ITEMS];
  int           words_ref  [ITEMS];
  bit           over_ref   [ITEMS];
  bit           topo_ref   [ITEMS];
  int           draw_item  [ITEMS];

  function automatic int stride_of(int prims);
    int stride;
    if (prims > 64) begin
      return ((prims + 63) / 64) * 64;
    end
    stride = 1;
    while (stride < prims) begin
      stride = stride * 2;
    end
    return stride;
  endfunction

  initial begin
    int seed;
    int epoch_model;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    epoch_model = 0;
    draw_count = 0;
    for (int n = 0; n < ITEMS; n++) begin
      logic [127:0] data;
      int prims;
      int instances;
      longint total;
      data = {$urandom, $urandom, $urandom, $urandom};
      // A long marker burst in the middle, with one draw held unretired
      if ((n >= 2000 && n < 2400) || $urandom_range(0, 5) == 0) begin
        data[0] = 1'b1;
        item[n] = data;
        epoch_model++;
        continue;
      end
      data[0] = 1'b0;
      case ($urandom_range(0, 9))
        0: prims = 0;
        1: prims = $urandom_range(65, 262144);
        2: prims = 64;
        default: prims = $urandom_range(1, 64);
      endcase
      case ($urandom_range(0, 9))
        0: instances = 0;
        1: instances = $urandom_range(4097, 65535);
        2: instances = 1;
        default: instances = $urandom_range(1, 400);
      endcase
      data[22:3] = 20'(prims);
      data[38:23] = 16'(instances);
      item[n] = data;
      total = (longint'(instances) * stride_of(prims) + 63) / 64;
      if (prims == 0 || instances == 0) begin
        total = 1;
      end
      over_ref[draw_count] = total > 4096;
      words_ref[draw_count] = total > 4096 ? 4096 : int'(total);
      topo_ref[draw_count] = data[2:1] == 2'd3;
      stamp_ref[draw_count] = epoch_model;
      draw_item[draw_count] = n;
      draw_count++;
    end
  end

  // Port driver
  int  sent;
  int  written;
  int  pushed;
  int  retired;
  int  errors;
  int  cycle;
  int  oversize_seen;
  int  topology_seen;

  always @(negedge clk) begin
    if (rst) begin
      draw_valid = 1'b0;
      hold_ports = 1'b0;
      wr_ready = 1'b1;
      draw_finished = 1'b0;
      window_oldest_valid = 1'b0;
    end else begin
      // a transfer offered stays until taken
      if (!draw_valid || accepted_last) begin
        draw_valid = sent < ITEMS && (sent >= 2000 && sent < 2400 ? 1'b1 : $urandom_range(0, 3) != 0);
        draw_data = item[sent < ITEMS ? sent : 0];
      end
      hold_ports = (cycle % 5000) >= 4900;
      wr_ready = $urandom_range(0, 3) != 0;

      // retire in order, but keep the draw before the burst until it ends
      draw_finished = 1'b0;
      if (retired < pushed && $urandom_range(0, 2) == 0
          && !(retired == last_before_burst && (lead_most < 254 || cycle < burst_hold_end))) begin
        draw_finished = 1'b1;
      end
      window_oldest_valid = retired < pushed;
      window_oldest_stamp = 8'(stamp_ref[retired]);
    end
  end

  bit accepted_last;
  int burst_hold_end = 0;
  int last_before_burst;
  int lead_most;
  int markers_taken;
  int draws_taken;

  initial begin
    #1;
    for (int draw = 0; draw < draw_count; draw++) begin
      if (draw_item[draw] < 2000) begin
        last_before_burst = draw;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      accepted_last <= draw_valid && draw_ready;
      if (draw_valid && draw_ready) begin
        sent <= sent + 1;

      end

      // queue writes in order
      if (wr_valid && wr_ready) begin
        logic [127:0] expected;
        expected = item[draw_item[written]];
        expected[127:99] = '0;
        if (expected[2:1] == 2'd3) begin
          expected[2:1] = 2'd0;
        end
        if (wr_index != 7'(written % 128) || wr_data != expected) begin
          $error("queue write %0d at %0d differs", written, wr_index);
          errors++;
        end
        if (written - retired >= 128) begin
          $error("queue overfilled at draw %0d", written);
          errors++;
        end
        written <= written + 1;
      end

      // side pushes
      if (side_push) begin
        if (side_words != 13'(words_ref[pushed]) || side_stamp != 8'(stamp_ref[pushed])) begin
          $error("draw %0d pushed with %0d words stamp %0d, expected %0d and %0d", pushed, side_words,
                 side_stamp, words_ref[pushed], stamp_ref[pushed]);
          errors++;
        end
        if (pushed >= written + 1) begin
          $error("draw %0d pushed before its queue write", pushed);
          errors++;
        end
        pushed <= pushed + 1;
      end
      if (draw_finished) begin
        retired <= retired + 1;
      end

      // epoch never 255 ahead of the oldest draw still to retire
      if (draw_valid && draw_ready) begin
        if (draw_data[0]) begin
          markers_taken <= markers_taken + 1;
        end else begin
          draws_taken <= draws_taken + 1;
        end
      end
      if (retired < draws_taken) begin
        if (markers_taken - stamp_ref[retired] > lead_most) begin
          lead_most <= markers_taken - stamp_ref[retired];
          burst_hold_end <= cycle + 300;
        end
        if (markers_taken - stamp_ref[retired] > 254) begin
          $error("%0d markers taken behind draw %0d", markers_taken - stamp_ref[retired], retired);
          errors++;
        end
      end
      if (epoch != 8'(markers_taken)) begin
        $error("epoch %0d after %0d markers", epoch, markers_taken);
        errors++;
      end
      oversize_seen <= oversize_seen + int'(oversize_error);
      topology_seen <= topology_seen + int'(topology_error);
      if (hold_ports && cycle % 5000 > 4901 && draw_ready) begin
        $error("ready high while the ports are held");
        errors++;
      end
    end
  end

  initial begin
    int over_total;
    int topo_total;
    errors = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    while ((pushed < draw_count || sent < ITEMS) && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    over_total = 0;
    topo_total = 0;
    for (int draw = 0; draw < draw_count; draw++) begin
      over_total += int'(over_ref[draw]);
      topo_total += int'(topo_ref[draw]);
    end
    if (pushed != draw_count || written != draw_count) begin
      $error("%0d draws written and %0d pushed of %0d", written, pushed, draw_count);
      errors++;
    end
    if (oversize_seen != over_total || topology_seen != topo_total) begin
      $error("%0d oversize and %0d topology errors, expected %0d and %0d", oversize_seen, topology_seen,
             over_total, topo_total);
      errors++;
    end
    if (lead_most != 254) begin
      $error("the epoch lead reached %0d, not 254", lead_most);
      errors++;
    end
    $display("draw intake: %0d items, %0d draws, %0d cycles, %0d errors", ITEMS, draw_count, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
