// Segment walk: fetches the segment records of strip and fan draws, one a
// cycle, into an eight-slot buffer from the moment the draw is issued, and
// finds for each lane the record whose range holds the lane's primitive. We
// hold a draw of up to eight records whole. A longer one keeps records 0 to 2
// resident and cycles the other five slots over records 3 and up, so that
// each new instance starts on the resident records while the rest is fetched
// again. Slots that the draw's last instance has passed take the first
// records of the next queued draw, and once a whole next draw has all its
// records, those of the draw after it.
module crs_seg_walk (
  input  logic              clk,
  input  logic              rst,

  // draws issued with records
  input  logic              walk_push,
  input  logic [7:0]        walk_seg_base,
  input  logic [8:0]        walk_seg_count,
  output logic              walk_room,
  input  logic              walk_pop,

  // instances of the same draws, in order, once the descriptor is read
  input  logic              walk_info_valid,
  input  logic [15:0]       walk_first_inst,
  input  logic [15:0]       walk_inst_count,

  // segment store read port
  output logic              seg_rd_valid,
  output logic [7:0]        seg_rd_index,
  input  logic [31:0]       seg_rd_prim,
  input  logic [31:0]       seg_rd_offset,

  // lane look-up
  input  logic              lookup_full,
  input  logic [3:0]        lookup_valid,
  input  logic [3:0][17:0]  lookup_prim,
  input  logic [3:0][15:0]  lookup_inst,
  output logic [3:0]        lookup_found,
  output logic [3:0][17:0]  lookup_first,
  output logic [3:0][31:0]  lookup_base
);

  localparam int DRAWS   = 8;
  localparam int RECORDS = 8;
  localparam int HEAD    = 3;
  localparam int TAIL    = RECORDS - HEAD;

  // Draw queue

  logic [DRAWS-1:0][7:0]  queue_base;
  logic [DRAWS-1:0][8:0]  queue_count;
  logic [DRAWS-1:0][15:0] queue_last;
  logic [DRAWS-1:0]       queue_single;
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [2:0]             info_write;
  logic [3:0]             queued;
  logic                   info_valid;
  logic [15:0]            info_first;
  logic [15:0]            info_count;

  always_ff @(posedge clk) begin
    if (walk_push) begin
      queue_base[queue_write]   <= walk_seg_base;
      queue_count[queue_write]  <= walk_seg_count;
      queue_single[queue_write] <= 1'b0;
    end
    if (info_valid) begin
      queue_last[info_write]   <= info_first + info_count - 16'd1;
      queue_single[info_write] <= info_count == 16'd1;
    end
    info_first <= walk_first_inst;
    info_count <= walk_inst_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      info_write  <= 3'd0;
      info_valid  <= 1'b0;
      queued      <= 4'd0;
    end else begin
      if (walk_push)
        queue_write <= queue_write + 3'd1;
      if (walk_pop)
        queue_read <= queue_read + 3'd1;
      if (info_valid)
        info_write <= info_write + 3'd1;
      info_valid <= walk_info_valid;
      queued     <= queued + 4'(walk_push) - 4'(walk_pop);
    end
  end

  // One push can land while a ready raised from this flag is still in use.
  assign walk_room = queued < 4'(DRAWS - 1);

  // Active draw, taken straight from the push when the queue is empty. The
  // next_ fields are those of the draw read ahead, which moves on to the draw
  // after the next one (read_far) once a whole next draw has all its records.

  logic        active;
  logic [7:0]  active_base;
  logic [8:0]  active_count;
  logic [15:0] active_last;
  logic        active_single;
  logic        next_valid;
  logic [7:0]  next_base;
  logic [8:0]  next_count;
  logic [2:0]  next_read;
  logic        read_far;
  logic [3:0]  next_span;

  assign active       = (queued != 4'd0) | walk_push;
  assign active_base  = (queued != 4'd0) ? queue_base[queue_read]  : walk_seg_base;
  assign active_count = (queued != 4'd0) ? queue_count[queue_read] : walk_seg_count;
  assign active_last  = queue_last[queue_read];
  assign active_single = (queued != 4'd0) & queue_single[queue_read];
  assign next_read    = queue_read + (read_far ? 3'd2 : 3'd1);
  assign next_valid   = queued > (read_far ? 4'd2 : 4'd1);
  assign next_base    = queue_base[next_read];
  assign next_count   = queue_count[next_read];

  // Slots. Record r of the active draw sits in slot first_slot + r, except
  // that a sliding draw puts records 3 and up in its five tail slots in turn.
  // held marks a slot taken by a fetch, live one that the look-up may use,
  // ahead one landed for the next draw, beyond one for the draw after it.

  logic [RECORDS-1:0]       held;
  logic [RECORDS-1:0]       live;
  logic [RECORDS-1:0]       ahead;
  logic [RECORDS-1:0]       beyond;
  logic [RECORDS-1:0]       head;
  logic [2:0]               first_slot;
  logic                     sliding;

  assign sliding = active_count > 9'(RECORDS);

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      logic [2:0] distance;
      distance = 3'(k) - first_slot;
      head[k]  = sliding & (distance < 3'(HEAD));
    end
  end

  // Fetch: the active draw first, then the draw read ahead into free slots

  logic [8:0] fetched;
  logic [2:0] tail_fetch;
  logic [8:0] next_fetched;
  logic       final_seen;
  logic       active_more;
  logic       active_tail;
  logic [2:0] active_slot;
  logic       next_more;
  logic       next_open;
  logic [2:0] tail_base;
  logic [3:0] next_spot;
  logic [2:0] next_offset;
  logic [2:0] next_first;
  logic [2:0] next_slot;
  logic       reuse;
  logic       fetch_active;
  logic       fetch_next;
  logic       fetch;
  logic [2:0] fetch_slot;
  logic       wrap;
  logic [8:0] fetch_after;

  assign active_more = fetched < active_count;
  assign active_tail = sliding & (fetched >= 9'(HEAD));
  assign active_slot = first_slot + (active_tail ? 3'(HEAD) + tail_fetch : fetched[2:0]);

  // A sliding draw's tail slots are taken only once it has fetched its last
  // record, or its own fetch could find them gone. The draw after the next
  // waits for the active draw's last record in any case.
  assign next_open = ~active_more | (sliding & ~read_far & (next_fetched < 9'(HEAD)));
  assign next_more = (next_fetched < next_count) & (next_fetched < 9'(RECORDS));

  // A sliding draw behind a sliding one starts its tail at the active tail
  // slot that goes first, so that its records 3 to 7 take the slots in the
  // order the active draw frees them.
  assign tail_base   = (sliding & ~read_far & (next_count > 9'(RECORDS))) ? tail_fetch : 3'd0;
  assign next_spot   = 4'(tail_base) + 4'(next_fetched[2:0]);
  assign next_offset = (next_fetched < 9'(HEAD))        ? next_fetched[2:0]
                     : (next_spot >= 4'(RECORDS))       ? 3'(next_spot - 4'(TAIL))
                     :                                    next_spot[2:0];
  assign next_first  = first_slot + (sliding ? 3'd0 : active_count[2:0]) +
                       (read_far ? next_span[2:0] : 3'd0);
  assign next_slot   = next_first + next_offset;

  assign fetch_active = active & active_more & (~held[active_slot] | reuse);
  assign fetch_next   = ~fetch_active & next_valid & next_open & next_more & ~held[next_slot];
  assign fetch        = fetch_active | fetch_next;
  assign fetch_slot   = fetch_active ? active_slot : next_slot;

  assign seg_rd_valid = fetch;
  assign seg_rd_index = fetch_active ? active_base + fetched[7:0] : next_base + next_fetched[7:0];

  // A sliding draw wraps to record 3 until a lane of its last instance has
  // its record in the tail. Only then is the rest of that instance sure to lie
  // ahead of the fetch. A draw of one instance never wraps.
  assign wrap        = sliding & ~final_seen & ~active_single & (fetched == active_count - 9'd1);
  assign fetch_after = wrap ? 9'(HEAD) : fetched + 9'd1;

  // Reads in flight, with their slot and the slot of the record before

  logic [1:0]      flight;
  logic [1:0]      flight_next;
  logic [1:0]      flight_far;
  logic [1:0]      flight_end;
  logic [1:0]      flight_start;
  logic [1:0]      flight_chain;
  logic [1:0][2:0] flight_slot;
  logic [1:0][2:0] flight_prev;
  logic            fetch_end;
  logic            fetch_start;
  logic            fetch_chain;
  logic [2:0]      fetch_prev;

  always_comb begin
    if (fetch_active) begin
      fetch_end   = fetched == active_count - 9'd1;
      fetch_start = active_tail & (fetched == 9'(HEAD));
      fetch_chain = fetched != 9'd0;
      if (~active_tail)
        fetch_prev = active_slot - 3'd1;
      else if (fetched == 9'(HEAD))
        fetch_prev = first_slot + 3'(HEAD - 1);
      else
        fetch_prev = first_slot + 3'(HEAD) + ((tail_fetch == 3'd0) ? 3'(TAIL - 1)
                                                                    : tail_fetch - 3'd1);
    end else begin
      fetch_end   = next_fetched == next_count - 9'd1;
      fetch_start = (next_count > 9'(RECORDS)) & (next_fetched == 9'(HEAD));
      fetch_chain = next_fetched != 9'd0;
      if (next_fetched == 9'(HEAD))
        fetch_prev = next_slot - next_offset + 3'(HEAD - 1);
      else if (next_offset == 3'(HEAD))
        fetch_prev = next_slot + 3'(TAIL - 1);
      else
        fetch_prev = next_slot - 3'd1;
    end
  end

  // Buffer

  logic [RECORDS-1:0][17:0] record_first;
  logic [RECORDS-1:0][17:0] record_final;
  logic [RECORDS-1:0][31:0] record_base;
  logic [RECORDS-1:0]       record_end;
  logic [RECORDS-1:0]       record_start;
  logic [RECORDS-1:0]       bounded;
  logic                     land;
  logic [2:0]               land_slot;
  logic                     head_free;
  logic                     bound_write;

  assign land      = flight[1];
  assign land_slot = flight_slot[1];

  // A record is bounded once the record after it lands. A stray record 3 of
  // a draw whose head has been handed on must leave that slot alone.
  assign bound_write = land & flight_chain[1] & ~(flight_start[1] & ~flight_next[1] & head_free);

  // The base is the index offset less the first primitive, so that an index
  // is found by adding the primitive itself.
  always_ff @(posedge clk) begin
    if (land) begin
      record_first[land_slot] <= seg_rd_prim[17:0];
      record_base[land_slot]  <= seg_rd_offset - seg_rd_prim;
      record_end[land_slot]   <= flight_end[1];
      record_start[land_slot] <= flight_start[1];
    end
    if (bound_write)
      record_final[flight_prev[1]] <= seg_rd_prim[17:0] - 18'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bounded <= '0;
    end else begin
      for (int k = 0; k < RECORDS; k++) begin
        if (land && land_slot == 3'(k))
          bounded[k] <= 1'b0;
        else if (bound_write && flight_prev[1] == 3'(k))
          bounded[k] <= 1'b1;
      end
    end
  end

  // Look-up

  logic [3:0][RECORDS-1:0] reached;
  logic [3:0][RECORDS-1:0] below;
  logic [3:0][RECORDS-1:0] chosen;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < RECORDS; k++) begin
        reached[lane][k] = record_first[k] <= lookup_prim[lane];
        below[lane][k]   = lookup_prim[lane] <= record_final[k];
        chosen[lane][k]  = live[k] & reached[lane][k] &
                           (record_end[k] | (bounded[k] & below[lane][k]));
      end
      lookup_found[lane] = |chosen[lane];
      lookup_first[lane] = 18'd0;
      lookup_base[lane]  = 32'd0;
      for (int k = 0; k < RECORDS; k++) begin
        lookup_first[lane] = lookup_first[lane] | (chosen[lane][k] ? record_first[k] : 18'd0);
        lookup_base[lane]  = lookup_base[lane]  | (chosen[lane][k] ? record_base[k]  : 32'd0);
      end
    end
  end

  // Walk position: the earliest lane still waiting for its record. A slot
  // covers it when the record may hold its primitive.

  logic               target_valid;
  logic [1:0]         target;
  logic [RECORDS-1:0] covers;
  logic               in_head;
  logic               final_now;

  always_comb begin
    target_valid = 1'b0;
    target       = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lookup_valid[lane]) begin
        target_valid = 1'b1;
        target       = 2'(lane);
      end
    end
    for (int k = 0; k < RECORDS; k++)
      covers[k] = live[k] & reached[target][k] & (record_end[k] | ~bounded[k] | below[target][k]);
  end

  assign in_head   = |(covers & head);
  assign final_now = target_valid & (lookup_inst[target] == active_last);

  // Release. The oldest slot goes once no lane still needs it, either because
  // the waiting lane has moved past it or because it is bounded and lane 3 is
  // at or past its last primitive. In the second case every lane in the slot
  // finds it in this cycle, and a beat over several short records frees each
  // as soon as its bound lands, which the fetch five records on needs. A
  // sliding draw's tail goes round at every instance, and a lane back on the
  // resident records releases the tail up to record 3. A whole draw releases
  // only in its last instance, since any other instance needs every record
  // again.

  logic [8:0] oldest;
  logic [2:0] tail_oldest;
  logic [2:0] oldest_slot;
  logic       oldest_live;
  logic       oldest_done;
  logic       lane_done;
  logic       lane_final;
  logic       evict;
  logic       release_head;

  assign oldest_slot = first_slot + (sliding ? 3'(HEAD) + tail_oldest : oldest[2:0]);
  assign oldest_live = live[oldest_slot];
  assign oldest_done = target_valid & (in_head ? ~record_start[oldest_slot] : ~covers[oldest_slot]);
  assign lane_done   = lookup_full & bounded[oldest_slot] &
                       (lookup_prim[3] >= record_final[oldest_slot]);
  assign lane_final  = lookup_inst[3] == active_last;

  // A read lands two cycles after it issues, so a tail slot that lane 3 has
  // passed can take the next read in the cycle it is freed. The read of the
  // last record waits for the slot to go while it can still wrap, since an
  // early one can wrap the fetch before the last instance reaches the tail.
  assign reuse = active_tail & ((fetched != active_count - 9'd1) | active_single | final_seen) &
                 (tail_fetch == tail_oldest) & oldest_live & lane_done;

  assign evict = oldest_live & (sliding ? (lane_done | oldest_done)
                                        : ((lane_done & lane_final) | (final_now & oldest_done)));

  // A sliding draw hands its resident records on once the last instance is
  // past them, and only once they have all landed.
  assign release_head = sliding & final_now & ~in_head & ~head_free & ((live & head) == head);

  // State

  logic [8:0] next_taken;
  logic       next_done;
  logic [3:0] next_tail_spot;
  logic [2:0] next_tail;

  // The next draw's records 3 to 7 went to its tail slots from tail_base on.
  assign next_taken     = next_fetched + 9'(fetch_next);
  assign next_done      = next_valid & (next_taken == next_count) & (next_count <= 9'(RECORDS));
  assign next_tail_spot = 4'(tail_base) + 4'(next_taken[3:0] - 4'(HEAD));
  assign next_tail      = ~(next_valid & (next_taken >= 9'(HEAD))) ? tail_base
                        : (next_tail_spot >= 4'(TAIL))             ? 3'(next_tail_spot - 4'(TAIL))
                        :                                            next_tail_spot[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched      <= 9'd0;
      tail_fetch   <= 3'd0;
      next_fetched <= 9'd0;
      oldest       <= 9'd0;
      tail_oldest  <= 3'd0;
      first_slot   <= 3'd0;
      final_seen   <= 1'b0;
      head_free    <= 1'b0;
      held         <= '0;
      live         <= '0;
      ahead        <= '0;
      beyond       <= '0;
      read_far     <= 1'b0;
      flight       <= 2'd0;
      flight_next  <= 2'd0;
      flight_far   <= 2'd0;
    end else if (walk_pop) begin
      // the reads and records of the draws ahead carry on, the rest is dropped
      fetched      <= read_far ? 9'(next_span) : next_valid ? next_taken : 9'd0;
      tail_fetch   <= next_tail;
      next_fetched <= (read_far & ~next_done) ? next_taken : 9'd0;
      read_far     <= read_far & next_done;
      oldest       <= 9'd0;
      tail_oldest  <= tail_base;
      first_slot   <= first_slot + (sliding ? 3'd0 : active_count[2:0]);
      final_seen   <= 1'b0;
      head_free    <= 1'b0;
      flight       <= {flight[0] & flight_next[0], fetch_next};
      flight_next  <= {flight_far[0], fetch_next & read_far};
      flight_far   <= 2'd0;
      for (int k = 0; k < RECORDS; k++) begin
        logic landing;
        landing   = land & flight_next[1] & (land_slot == 3'(k));
        live[k]   <= ahead[k] | (landing & ~flight_far[1]);
        ahead[k]  <= beyond[k] | (landing & flight_far[1]);
        beyond[k] <= 1'b0;
        held[k]   <= ahead[k] | beyond[k] | landing |
                     (flight[0] & flight_next[0] & (flight_slot[0] == 3'(k))) |
                     (fetch_next & (next_slot == 3'(k)));
      end
    end else begin
      if (fetch_active) begin
        fetched <= fetch_after;
        if (active_tail)
          tail_fetch <= (tail_fetch == 3'(TAIL - 1)) ? 3'd0 : tail_fetch + 3'd1;
      end
      if (fetch_next)
        next_fetched <= next_fetched + 9'd1;
      if (~read_far & next_done) begin
        next_fetched <= 9'd0;
        read_far     <= 1'b1;
      end
      flight_far <= {flight_far[0], fetch_next & read_far};
      if (evict) begin
        if (sliding)
          tail_oldest <= (tail_oldest == 3'(TAIL - 1)) ? 3'd0 : tail_oldest + 3'd1;
        else
          oldest <= oldest + 9'd1;
      end
      if (final_now & |(covers & ~head))
        final_seen <= 1'b1;
      if (release_head)
        head_free <= 1'b1;
      flight      <= {flight[0], fetch};
      flight_next <= {flight_next[0], fetch_next};
      for (int k = 0; k < RECORDS; k++) begin
        logic free;
        free = (evict & (oldest_slot == 3'(k))) | (release_head & head[k]);
        if (land && land_slot == 3'(k)) begin
          live[k]   <= ~flight_next[1];
          ahead[k]  <= flight_next[1] & ~flight_far[1];
          beyond[k] <= flight_far[1];
        end else if (free) begin
          live[k] <= 1'b0;
        end
        if (fetch && fetch_slot == 3'(k))
          held[k] <= 1'b1;
        else if (free)
          held[k] <= 1'b0;
      end
    end
  end

  // size of the next draw while we read past it
  always_ff @(posedge clk) begin
    if (next_done & (walk_pop | ~read_far))
      next_span <= next_count[3:0];
    flight_slot  <= {flight_slot[0], fetch_slot};
    flight_prev  <= {flight_prev[0], fetch_prev};
    flight_end   <= {flight_end[0], fetch_end};
    flight_start <= {flight_start[0], fetch_start};
    flight_chain <= {flight_chain[0], fetch_chain};
  end

endmodule
