// Expected lanes, credits and ERROR bits of the testbench's mirror, on the vectors of tests/cases
`timescale 1ns/1ps

module crs_mirror_tb;
  import crs_tb_pkg::*;

  crs_traffic traffic;

  // words and records as read, applied once every draw is known
  int word_draw [$];
  int unsigned word_index [$];
  logic [63:0] word_data [$];
  logic [7:0] word_epoch [$];
  int record_draw [$];
  logic [31:0] record_prim [$];
  logic [31:0] record_index [$];
  bit record_last [$];
  int unsigned words_seen [MAX_DRAWS];

  function automatic void stop(string message);
    $display("MIRROR FAIL: %s", message);
    $fatal(1);
  endfunction

  function automatic void add_draw(int unsigned topology, int unsigned prims, int unsigned insts,
                                   int unsigned first_inst, logic [31:0] index_base, int unsigned draw_id,
                                   longint unsigned markers);
    int unsigned d;
    d = traffic.draw_total;
    if (d >= MAX_DRAWS)
      stop("too many draws");
    traffic.d_topology[d] = 2'(topology);
    traffic.d_prims[d] = prims;
    traffic.d_insts[d] = insts;
    traffic.d_first_inst[d] = 16'(first_inst);
    traffic.d_index_base[d] = index_base;
    traffic.d_draw_id[d] = 12'(draw_id);
    traffic.d_stride[d] = stride(prims);
    traffic.d_words[d] = word_count(prims, insts);
    if (traffic.d_words[d] > RING_WORDS)
      stop($sformatf("draw %0d is oversized, so its output is undefined", d));
    traffic.d_oversized[d] = 1'b0;
    traffic.d_stamp[d] = markers;
    traffic.d_stale[d] = 1'b0;
    traffic.d_forced[d] = traffic.full_replay;
    traffic.d_mask_start[d] = traffic.mask_used;
    if (traffic.mask_used + traffic.d_words[d] > MAX_MASK)
      stop("mask store full");
    for (int unsigned w = 0; w < traffic.d_words[d]; w++) begin
      traffic.mask_store[traffic.mask_used + w] = '0;
      traffic.word_epoch[traffic.mask_used + w] = 8'(markers);
    end
    traffic.mask_used += traffic.d_words[d];
    traffic.d_seg_count[d] = 0;
    traffic.d_extra_records[d] = 0;
    words_seen[d] = 0;
    traffic.draw_total = d + 1;
  endfunction

  // ERROR bits a draw raises, from its dropped records and its topology. Bits 0 and 2 stay clear
  // because the mirror stops on a missing or misplaced word and on an oversized draw.
  function automatic logic [3:0] draw_error(int unsigned d);
    logic [3:0] bits;
    bits = '0;
    bits[1] = traffic.d_extra_records[d] != 0;
    bits[3] = traffic.d_topology[d] == RESERVED_TOPOLOGY;
    return bits;
  endfunction

  initial begin
    string cases_path;
    string out_path;
    string line;
    string kind;
    int file;
    int out;
    int line_number;
    longint unsigned markers;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned e;
    int unsigned f;
    logic [31:0] h32;
    logic [63:0] h64;
    int d;
    int unsigned g;
    longint v;
    longint unsigned lanes;
    bit segmented;
    bit closed;

    if (!$value$plusargs("cases=%s", cases_path) || !$value$plusargs("out=%s", out_path))
      stop("give +cases=FILE and +out=FILE");
    file = $fopen(cases_path, "r");
    if (file == 0)
      stop($sformatf("cannot read %s", cases_path));
    traffic = new(1);
    markers = 0;
    line_number = 0;

    // read
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "marker": markers++;
        "draw": begin
          if ($sscanf(line, "draw %d %d %d %d %h %d", a, b, c, e, h32, f) != 6)
            stop($sformatf("line %0d: %s", line_number, line));
          add_draw(a, b, c, e, h32, f, markers);
        end
        "word": begin
          if ($sscanf(line, "word %d %d %h %d", d, a, h64, b) != 4)
            stop($sformatf("line %0d: %s", line_number, line));
          word_draw.push_back(d);
          word_index.push_back(a);
          word_data.push_back(h64);
          word_epoch.push_back(8'(b));
        end
        "record": begin
          if ($sscanf(line, "record %d %d %h %d", d, a, h32, b) != 4)
            stop($sformatf("line %0d: %s", line_number, line));
          record_draw.push_back(d);
          record_prim.push_back(32'(a));
          record_index.push_back(h32);
          record_last.push_back(b != 0);
        end
        "control": begin
          if ($sscanf(line, "control %d", a) != 1)
            stop($sformatf("line %0d: %s", line_number, line));
          traffic.full_replay = a[0];
        end
        default: stop($sformatf("line %0d: %s", line_number, line));
      endcase
    end
    $fclose(file);

    // words, and the replay rule: any epoch other than the stamp
    foreach (word_draw[n]) begin
      d = word_draw[n];
      if (d < 0 || d >= int'(traffic.draw_total) || word_index[n] >= traffic.d_words[d])
        stop($sformatf("word %0d of draw %0d has no place", word_index[n], d));
      g = traffic.d_mask_start[d] + word_index[n];
      traffic.mask_store[g] = word_data[n];
      traffic.word_epoch[g] = word_epoch[n];
      words_seen[d]++;
      if (word_epoch[n] != 8'(traffic.d_stamp[d]))
        traffic.d_stale[d] = 1'b1;
    end

    // records of each draw in turn; those of a list or empty draw, or past the last, are dropped and counted
    for (int unsigned n = 0; n < traffic.draw_total; n++) begin
      if (words_seen[n] != traffic.d_words[n])
        stop($sformatf("draw %0d has %0d words of %0d", n, words_seen[n], traffic.d_words[n]));
      segmented = (traffic.d_topology[n] == STRIP || traffic.d_topology[n] == FAN) && !traffic.draw_empty(n);
      traffic.d_seg_start[n] = traffic.records_used;
      closed = 1'b0;
      foreach (record_draw[r]) begin
        if (record_draw[r] != int'(n))
          continue;
        if (segmented && !closed && traffic.d_seg_count[n] < SEG_RECORDS) begin
          traffic.seg_prim_store[traffic.records_used] = record_prim[r];
          traffic.seg_index_store[traffic.records_used] = record_index[r];
          traffic.records_used++;
          traffic.d_seg_count[n]++;
          closed = record_last[r];
        end else begin
          traffic.d_extra_records[n]++;
        end
      end
      if (segmented && traffic.d_seg_count[n] == 0)
        stop($sformatf("strip or fan draw %0d has no record", n));
    end

    // expected stream
    out = $fopen(out_path, "w");
    if (out == 0)
      stop($sformatf("cannot write %s", out_path));
    lanes = 0;
    for (int unsigned n = 0; n < traffic.draw_total; n++) begin
      traffic.finish_draw(n);
      v = traffic.d_first_v[n];
      while (v >= 0) begin
        $fdisplay(out, "lane %0d %032h", n, traffic.expected_lane(n, v));
        lanes++;
        v = traffic.next_verdict(n, v + 1);
      end
      $fdisplay(out, "credit %0d %0d %0d", n, traffic.d_words[n], traffic.d_seg_count[n] + traffic.d_extra_records[n]);
      $fdisplay(out, "error %0d %0d", n, draw_error(n));
    end
    $fdisplay(out, "end %0d %0d", traffic.draw_total, lanes);
    $fclose(out);
    $display("mirror: %0d draws, %0d lanes", traffic.draw_total, lanes);
    $finish;
  end

endmodule
