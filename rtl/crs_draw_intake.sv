// Draw port, epoch counter and descriptor intake.
//
// Epoch markers are counted as the port takes them, and each descriptor is stamped
// with the count at that moment, so markers go no further than the port. A
// descriptor is written into the queue straight from the port register, and its
// word count is worked out over that cycle and the next (the stride multiply is
// split in two), at the end of which it is pushed into the side table.

module crs_draw_intake (
  input  logic         clk,
  input  logic         rst,

  // draw port
  input  logic         draw_valid,
  output logic         draw_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] draw_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hold_ports,

  // descriptor queue
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [6:0]   wr_index,
  output logic [127:0] wr_data,

  // side table
  output logic         side_push,
  output logic [12:0]  side_words,
  output logic [7:0]   side_stamp,
  output logic         side_segmented,
  output logic         side_empty,
  input  logic         side_full,
  input  logic         side_valid,
  input  logic [7:0]   side_head_stamp,

  // retire side
  input  logic         window_oldest_valid,
  input  logic [7:0]   window_oldest_stamp,
  input  logic         draw_finished,

  output logic [7:0]   epoch,
  output logic         idle,
  output logic         oversize_error,
  output logic         topology_error
);

  // Port register and skid, holding descriptor bits 98:1 and the stamp
  localparam int FIELD_BITS = 106;

  logic                  port_valid;
  logic [FIELD_BITS-1:0] port_data;
  logic                  skid_valid;
  logic [FIELD_BITS-1:0] skid_data;
  logic [FIELD_BITS-1:0] port_fields;
  logic                  accept;
  logic                  accept_marker;
  logic                  accept_draw;
  logic                  port_take;
  logic                  port_free;
  logic                  skid_next;
  logic                  marker_limit;

  assign accept        = draw_valid && draw_ready;
  assign accept_marker = accept && draw_data[0];
  assign accept_draw   = accept && !draw_data[0];
  assign port_fields   = {epoch, draw_data[98:1]};
  assign port_free     = !port_valid || port_take;
  assign skid_next     = !port_free && (skid_valid || accept_draw);

  // The ready is registered, so a descriptor taken while the port register waits lands in the skid.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      draw_ready <= 1'b0;
      epoch      <= '0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || accept_draw;
      end
      skid_valid <= skid_next;
      draw_ready <= !hold_ports && !skid_next && !marker_limit;
      if (accept_marker) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data <= skid_valid ? skid_data : port_fields;
    end
    if (accept_draw) begin
      skid_data <= port_fields;
    end
  end

  // Port register fields
  logic [1:0]  port_topology;
  logic [19:0] port_prims;
  logic [15:0] port_instances;
  logic [7:0]  port_stamp;
  logic        port_reserved;

  assign port_topology  = port_data[1:0];
  assign port_prims     = port_data[21:2];
  assign port_instances = port_data[37:22];
  assign port_stamp     = port_data[105:98];
  assign port_reserved  = port_topology == 2'd3;

  // Queue write
  logic [7:0] queue_count;
  logic [6:0] queue_next;
  logic       queue_room;
  logic       stage1_free;

  assign queue_room = !queue_count[7];
  assign wr_valid   = port_valid && stage1_free && queue_room;
  assign wr_index   = queue_next;
  assign port_take  = wr_valid && wr_ready;

  // Reserved bits go in as zero, and topology 3 as a list.
  assign wr_data = {29'd0, port_data[97:2], port_reserved ? 2'd0 : port_topology, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_next  <= '0;
    end else begin
      queue_count <= queue_count + 8'(port_take) - 8'(draw_finished);
      if (port_take) begin
        queue_next <= queue_next + 7'd1;
      end
    end
  end

  // Stage 1: stride and partial products
  //
  // The stride is prims rounded up to a power of two up to 64, and to a multiple
  // of 64 above, so a large draw takes instances * (prims / 64 rounded up) words.
  logic        stage1_valid;
  logic [7:0]  stage1_stamp;
  logic        stage1_segmented;
  logic        stage1_empty;
  logic        stage1_small;
  logic        stage1_reserved;
  logic        stage1_carry;
  logic [15:0] stage1_instances;
  logic [21:0] stage1_low;
  logic [21:0] stage1_high;
  logic [16:0] stage1_small_words;
  logic        stage2_free;
  logic [2:0]  port_shift;
  logic [2:0]  per_word_shift;
  logic [6:0]  small_round;
  logic [16:0] small_sum;

  // Small strides are 2^shift bits, shift = ceil(log2(prims)).
  always_comb begin
    port_shift = 3'd6;
    for (int bits = 5; bits >= 0; bits--) begin
      if (port_prims[6:0] <= 7'(1 << bits)) begin
        port_shift = 3'(bits);
      end
    end
  end

  assign per_word_shift = 3'd6 - port_shift;
  assign small_round    = ~(7'h7f << per_word_shift);
  assign small_sum      = 17'(port_instances) + 17'(small_round);
  assign stage1_free    = !stage1_valid || stage2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_free) begin
      stage1_stamp       <= port_stamp;
      stage1_segmented   <= (port_topology == 2'd1 || port_topology == 2'd2) && port_prims != '0 && port_instances != '0;
      stage1_empty       <= port_prims == '0 || port_instances == '0;
      stage1_small       <= port_prims <= 20'd64;
      stage1_reserved    <= port_reserved;
      stage1_carry       <= port_prims[5:0] != '0;
      stage1_instances   <= port_instances;
      stage1_low         <= 22'(port_instances[7:0]) * 22'(port_prims[19:6]);
      stage1_high        <= 22'(port_instances[15:8]) * 22'(port_prims[19:6]);
      stage1_small_words <= small_sum >> per_word_shift;
    end
  end

  // Stage 2: word count, pushed into the side table
  logic [30:0] product;
  logic [30:0] words_raw;
  logic        oversize;

  assign product   = 31'(stage1_low) + {1'b0, stage1_high, 8'd0} + (stage1_carry ? 31'(stage1_instances) : 31'd0);
  assign words_raw = stage1_empty ? 31'd1 : (stage1_small ? 31'(stage1_small_words) : product);
  assign oversize  = words_raw > 31'd4096;

  assign side_push      = stage1_valid && !side_full;
  assign stage2_free    = !side_full;
  assign side_words     = oversize ? 13'd4096 : words_raw[12:0];
  assign side_stamp     = stage1_stamp;
  assign side_segmented = stage1_segmented;
  assign side_empty     = stage1_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      oversize_error <= 1'b0;
      topology_error <= 1'b0;
    end else begin
      oversize_error <= side_push && oversize;
      topology_error <= side_push && stage1_reserved;
    end
  end

  // Oldest draw still to retire
  logic       settled_valid;
  logic [7:0] settled_stamp;
  logic       pushed_valid;
  logic [7:0] pushed_stamp;
  logic       oldest_valid;
  logic [7:0] oldest_stamp;

  // Draws past the side table are seen a cycle late, which only makes the oldest stamp older.
  // The draw pushed in that cycle is kept aside for the cycle, so that no draw is missed.
  always_ff @(posedge clk) begin
    if (rst) begin
      settled_valid <= 1'b0;
      pushed_valid  <= 1'b0;
    end else begin
      settled_valid <= window_oldest_valid || side_valid;
      pushed_valid  <= side_push;
    end
    settled_stamp <= window_oldest_valid ? window_oldest_stamp : side_head_stamp;
    pushed_stamp  <= stage1_stamp;
  end

  always_comb begin
    oldest_valid = 1'b1;
    if (settled_valid) begin
      oldest_stamp = settled_stamp;
    end else if (pushed_valid) begin
      oldest_stamp = pushed_stamp;
    end else if (stage1_valid) begin
      oldest_stamp = stage1_stamp;
    end else if (port_valid) begin
      oldest_stamp = port_stamp;
    end else begin
      oldest_valid = 1'b0;
      oldest_stamp = port_stamp;
    end
  end

  // Marker hold-back: the ready drops once one more marker would put the epoch 255 ahead.
  logic [7:0] epoch_lead;

  assign epoch_lead   = epoch - oldest_stamp;
  assign marker_limit = oldest_valid && (accept_marker ? epoch_lead >= 8'd253 : epoch_lead >= 8'd254);

  assign idle = !port_valid && !skid_valid && !stage1_valid && queue_count == '0;

endmodule
