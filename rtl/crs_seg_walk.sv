// Segment walk: fetches the segment records of strip and fan draws, one a
// cycle, into an eight-record buffer from the moment the draw is issued, and
// runs on into the next queued draw once a short draw has all its records.
// For each lane it finds the record whose range holds the lane's primitive. A
// draw with more than eight records keeps a sliding window that follows the
// earliest unresolved lane, and starts again from record 0 when a lane has
// moved on to the next instance.
module crs_seg_walk (
  input  logic              clk,
  input  logic              rst,

  // draws issued with records
  input  logic              walk_push,
  input  logic [7:0]        walk_seg_base,
  input  logic [8:0]        walk_seg_count,
  output logic              walk_room,
  input  logic              walk_pop,

  // segment store read port
  output logic              seg_rd_valid,
  output logic [7:0]        seg_rd_index,
  input  logic [31:0]       seg_rd_prim,
  input  logic [31:0]       seg_rd_offset,

  // lane look-up
  input  logic [3:0]        lookup_valid,
  input  logic [3:0][17:0]  lookup_prim,
  output logic [3:0]        lookup_found,
  output logic [3:0][17:0]  lookup_first,
  output logic [3:0][31:0]  lookup_base
);

  localparam int DRAWS   = 8;
  localparam int RECORDS = 8;

  // Draw queue

  logic [DRAWS-1:0][7:0] queue_base;
  logic [DRAWS-1:0][8:0] queue_count;
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [3:0]            queued;

  always_ff @(posedge clk) begin
    if (walk_push) begin
      queue_base[queue_write]  <= walk_seg_base;
      queue_count[queue_write] <= walk_seg_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queued      <= 4'd0;
    end else begin
      if (walk_push)
        queue_write <= queue_write + 3'd1;
      if (walk_pop)
        queue_read <= queue_read + 3'd1;
      queued <= queued + 4'(walk_push) - 4'(walk_pop);
    end
  end

  // One push can land while a ready raised from this flag is still in use.
  assign walk_room = queued < 4'(DRAWS - 1);

  // Active draw, taken straight from the push when the queue is empty

  logic       active;
  logic [7:0] active_base;
  logic [8:0] active_count;
  logic       next_valid;
  logic [7:0] next_base;
  logic [8:0] next_count;
  logic [2:0] next_read;

  assign active       = (queued != 4'd0) | walk_push;
  assign active_base  = (queued != 4'd0) ? queue_base[queue_read]  : walk_seg_base;
  assign active_count = (queued != 4'd0) ? queue_count[queue_read] : walk_seg_count;
  assign next_read    = queue_read + 3'd1;
  assign next_valid   = queued > 4'd1;
  assign next_base    = queue_base[next_read];
  assign next_count   = queue_count[next_read];

  // Window of records: [oldest, landed) buffered, [landed, fetched) in flight.
  // Counts are offsets from the active draw's record 0, which sits in slot
  // first_slot. Once every record of a short draw is fetched, the fetch runs
  // on into the next queued draw, whose records follow in the buffer.

  logic [8:0] fetched;
  logic [9:0] landed;
  logic [8:0] oldest;
  logic [2:0] first_slot;
  logic [1:0] flight;
  logic       restart;
  logic       evict;
  logic       fetch;
  logic       fetch_next;
  logic       fetched_all;
  logic       sliding;
  logic       carry;
  logic [8:0] span;
  logic [8:0] next_offset;
  logic [8:0] active_landed;
  logic [8:0] window_fill;

  assign sliding       = active_count > 9'(RECORDS);
  assign fetched_all   = fetched >= active_count;
  assign carry         = fetched_all & ~sliding;
  assign span          = fetched - oldest;
  assign next_offset   = fetched - active_count;
  assign active_landed = landed[9] ? 9'd0 : ((landed[8:0] > active_count) ? active_count : landed[8:0]);
  assign window_fill   = active_landed - oldest;

  // A read that meets a pop or a restart is issued anyway and dropped at
  // landing, to keep the read request free of the look-up logic.
  assign fetch_next = carry & next_valid & (next_offset < next_count);
  assign fetch      = active & (~fetched_all | fetch_next) & (span < 9'(RECORDS));

  assign seg_rd_valid = fetch;
  assign seg_rd_index = fetched_all ? next_base + next_offset[7:0] : active_base + fetched[7:0];

  // Buffer

  logic [RECORDS-1:0][17:0] record_first;
  logic [RECORDS-1:0][31:0] record_base;
  logic [RECORDS-1:0]       present;
  logic [RECORDS-1:0]       newest;
  logic                     complete;
  logic                     land;
  logic [2:0]               land_slot;

  // Reads of a popped draw come back with a negative offset and are dropped.
  assign land      = flight[1] & ~landed[9];
  assign land_slot = first_slot + landed[2:0];

  // The base is the index offset less the first primitive, so that an index
  // is found by adding the primitive itself.
  always_ff @(posedge clk) begin
    if (land) begin
      record_first[land_slot] <= seg_rd_prim[17:0];
      record_base[land_slot]  <= seg_rd_offset - seg_rd_prim;
    end
  end

  assign complete = active_landed == active_count;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      logic [2:0] distance;
      distance   = 3'(k) - first_slot - oldest[2:0];
      present[k] = {6'd0, distance} < window_fill;
      newest[k]  = (window_fill != 9'd0) & (distance == 3'(active_landed[2:0] - oldest[2:0] - 3'd1));
    end
  end

  // Look-up

  logic [3:0][RECORDS-1:0] reached;
  logic [3:0][RECORDS-1:0] chosen;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < RECORDS; k++)
        reached[lane][k] = present[k] & (record_first[k] <= lookup_prim[lane]);
      for (int k = 0; k < RECORDS; k++)
        chosen[lane][k] = reached[lane][k] &
                          (newest[k] ? complete : ~reached[lane][(k + 1) % RECORDS]);
      lookup_found[lane] = |chosen[lane];
      lookup_first[lane] = 18'd0;
      lookup_base[lane]  = 32'd0;
      for (int k = 0; k < RECORDS; k++) begin
        lookup_first[lane] = lookup_first[lane] | (chosen[lane][k] ? record_first[k] : 18'd0);
        lookup_base[lane]  = lookup_base[lane]  | (chosen[lane][k] ? record_base[k]  : 32'd0);
      end
    end
  end

  // Walk position: the earliest lane still waiting for its record

  logic [RECORDS-1:0] target_reached;
  logic               target_valid;
  logic [2:0]         second;

  always_comb begin
    target_valid   = 1'b0;
    target_reached = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lookup_valid[lane]) begin
        target_valid   = 1'b1;
        target_reached = reached[lane];
      end
    end
  end

  assign second  = first_slot + oldest[2:0] + 3'd1;
  assign evict   = sliding & target_valid & (window_fill > 9'd1) & target_reached[second];
  assign restart = sliding & target_valid & (oldest != 9'd0) & ~|target_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched    <= 9'd0;
      landed     <= 10'd0;
      oldest     <= 9'd0;
      first_slot <= 3'd0;
      flight     <= 2'd0;
    end else if (walk_pop & carry) begin
      fetched    <= fetched + 9'(fetch) - active_count;
      landed     <= landed + 10'(flight[1]) - {1'b0, active_count};
      oldest     <= 9'd0;
      first_slot <= first_slot + active_count[2:0];
      flight     <= {flight[0], fetch};
    end else if (walk_pop | restart) begin
      fetched    <= 9'd0;
      landed     <= 10'd0;
      oldest     <= 9'd0;
      flight     <= 2'd0;
    end else begin
      flight <= {flight[0], fetch};
      if (fetch)
        fetched <= fetched + 9'd1;
      if (flight[1])
        landed <= landed + 10'd1;
      if (evict)
        oldest <= oldest + 9'd1;
    end
  end

endmodule
