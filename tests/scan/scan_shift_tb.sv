// Scan shift and capture on a gate-level netlist, against the chain description
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam real HALF_PERIOD = 5.0;
  localparam int REPORT_LIMIT = 5;

  // ports
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;

  logic         draw_valid;
  logic [127:0] draw_data;
  logic         pp_surv_valid;
  logic [63:0]  pp_surv_data;
  logic [5:0]   pp_surv_tag;
  logic [11:0]  pp_surv_offset;
  logic [7:0]   pp_surv_epoch;
  logic         pp_seg_valid;
  logic [5:0]   pp_seg_tag;
  logic [31:0]  pp_seg_prim;
  logic [31:0]  pp_seg_index;
  logic         pp_seg_last;
  logic         af_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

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

  // The macros' read data is unknown throughout, so a capture that sees it
  // through a collar's bypass multiplexer leaves an unknown in a scan flop.
  initial begin
    force dut.\mask_store.banks[0].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[1].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[2].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[3].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[4].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[5].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[6].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[7].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[8].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[9].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[10].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[11].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[12].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[13].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[14].collar.ram.sram.macro .rd_out = 'x;
    force dut.\mask_store.banks[15].collar.ram.sram.macro .rd_out = 'x;
    force dut.\desc_queue.collar_low.ram.sram.macro .rd_out = 'x;
    force dut.\desc_queue.collar_high.ram.sram.macro .rd_out = 'x;
    force dut.\seg_store.collar_prim.ram.sram.macro .rd_out = 'x;
    force dut.\seg_store.collar_offset.ram.sram.macro .rd_out = 'x;
  end

  // chain description
  int    chain_length [CHAINS];
  bit    output_parity [CHAINS];
  bit    chain_seen [CHAINS];
  bit    on_apb [CHAINS][MAX_LENGTH];
  string cell_name [CHAINS][MAX_LENGTH];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    length;
    int    parity;
    int    position;
    int    cells [CHAINS];
    string line;
    string place;
    string name;
    string clock;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read the chain description %s", path);
    foreach (cells[index])
      cells[index] = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1 || line.getc(0) == "#")
        continue;
      if ($sscanf(line, "chain %d length %d output_parity %d", chain, length, parity) == 3) begin
        if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH || chain_seen[chain])
          $fatal(1, "scan: bad chain line in %s: %s", path, line);
        chain_seen[chain] = 1'b1;
        chain_length[chain] = length;
        output_parity[chain] = parity[0];
      end else if ($sscanf(line, "%d %s %s %s %d", chain, place, name, clock, parity) == 5) begin
        if (chain < 0 || chain >= CHAINS || !chain_seen[chain])
          $fatal(1, "scan: cell line ahead of its chain in %s: %s", path, line);
        if (place == "-")
          continue;
        position = place.atoi();
        if (position != cells[chain] || position >= chain_length[chain])
          $fatal(1, "scan: position out of order in %s: %s", path, line);
        if (clock == "apb_pclk")
          on_apb[chain][position] = 1'b1;
        else if (clock == "clk")
          on_apb[chain][position] = 1'b0;
        else
          $fatal(1, "scan: clock %s of %s is neither clk nor apb_pclk", clock, name);
        cell_name[chain][position] = name;
        cells[chain]++;
      end else begin
        $fatal(1, "scan: line not understood in %s: %s", path, line);
      end
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!chain_seen[index])
        $fatal(1, "scan: chain %0d missing from %s", index, path);
      if (cells[index] != chain_length[index])
        $fatal(1, "scan: chain %0d lists %0d flops, length %0d", index, cells[index], chain_length[index]);
      if (chain_length[index] > longest)
        longest = chain_length[index];
    end
  endtask

  // stimulus and results
  bit scan_bits [CHAINS][];
  int capture_start;
  bit capture_core;
  bit capture_apb;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int captured [CHAINS];
  int captured_unknown [CHAINS];
  int held_wrong [CHAINS];
  int changed;
  int missed_captures;
  int reports;

  function automatic string capture_name();
    return capture_core ? "clk" : "apb_pclk";
  endfunction

  function automatic void report(input string message);
    if (reports < REPORT_LIMIT)
      $display("scan: %s", message);
    reports++;
  endfunction

  task automatic randomize_inputs();
    draw_valid = $urandom;
    draw_data = {$urandom, $urandom, $urandom, $urandom};
    pp_surv_valid = $urandom;
    pp_surv_data = {$urandom, $urandom};
    pp_surv_tag = $urandom;
    pp_surv_offset = $urandom;
    pp_surv_epoch = $urandom;
    pp_seg_valid = $urandom;
    pp_seg_tag = $urandom;
    pp_seg_prim = $urandom;
    pp_seg_index = $urandom;
    pp_seg_last = $urandom;
    af_ready = $urandom;
    apb_psel = $urandom;
    apb_penable = $urandom;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // Each scan output is judged just before the rising edge. Bit t of the
  // stream leaves a chain of length L at cycle t + L, inverted by its parity.
  task automatic check_outputs(input int cycle);
    for (int index = 0; index < CHAINS; index++) begin
      int   length;
      logic seen;
      logic expected;
      int   position;

      length = chain_length[index];
      if (cycle < length)
        continue;
      seen = test_scan_out[index];
      expected = scan_bits[index][cycle - length] ^ output_parity[index];

      if (capture_start >= 0 && cycle >= capture_start && cycle < capture_start + length) begin
        position = length - 1 - (cycle - capture_start);
        if (on_apb[index][position] ? capture_apb : capture_core) begin
          captured[index]++;
          if ($isunknown(seen)) begin
            captured_unknown[index]++;
            report($sformatf("chain %0d position %0d (%s) captured an unknown in the %s capture",
                             index, position, cell_name[index][position], capture_name()));
          end else if (seen !== expected) begin
            changed++;
          end
        end else if (seen !== expected) begin
          held_wrong[index]++;
          report($sformatf("chain %0d position %0d (%s) changed in the %s capture without its clock",
                           index, position, cell_name[index][position], capture_name()));
        end
      end else begin
        compared[index]++;
        if ($isunknown(seen)) begin
          unknown[index]++;
          report($sformatf("chain %0d gives an unknown at cycle %0d", index, cycle));
        end else if (seen !== expected) begin
          mismatched[index]++;
          report($sformatf("chain %0d gives %b at cycle %0d, expected %b", index, seen, cycle, expected));
        end
      end
    end
  endtask

  task automatic shift(input int first, input int count);
    for (int cycle = first; cycle < first + count; cycle++) begin
      for (int index = 0; index < CHAINS; index++)
        test_scan_in[index] = scan_bits[index][cycle];
      #(HALF_PERIOD - 1.0);
      check_outputs(cycle);
      #1.0;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      apb_pclk = 1'b0;
    end
  endtask

  // One capture pulse of one clock with scan enable low; the functional
  // inputs take new values first.
  task automatic capture(input int cycle, input bit core, input bit apb);
    int earlier;

    capture_start = cycle;
    capture_core = core;
    capture_apb = apb;
    randomize_inputs();
    test_scan_en = 1'b0;
    #HALF_PERIOD;
    clk = core;
    apb_pclk = apb;
    #HALF_PERIOD;
    clk = 1'b0;
    apb_pclk = 1'b0;
    #HALF_PERIOD;
    test_scan_en = 1'b1;
    #HALF_PERIOD;
    earlier = changed;
    shift(cycle, longest);
    $display("scan capture %s: %0d flops changed from their loaded value", capture_name(), changed - earlier);
    if (changed == earlier) begin
      $display("scan capture %s: no flop changed, so the capture did not happen", capture_name());
      missed_captures++;
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    captures;
    int    shift_passed;
    int    shift_failed;
    int    capture_passed;
    int    capture_failed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("captures=%d", captures))
      captures = 256;
    void'($urandom(seed));
    read_chains(path);
    foreach (scan_bits[index]) begin
      scan_bits[index] = new[(2 + captures) * longest];
      for (int cycle = 0; cycle < scan_bits[index].size(); cycle++)
        scan_bits[index][cycle] = $urandom;
    end
    randomize_inputs();
    capture_start = -1;
    $display("scan: %0d chains, longest %0d flops, %0d captures, seed %0d", CHAINS, longest, captures, seed);

    // load one pattern, then unload it while loading a second
    shift(0, 2 * longest);

    // Captures, each unloaded while the next pattern loads. Every eighth
    // pulses apb_pclk, which clocks few flops, and the rest clk.
    for (int round = 0; round < captures; round++)
      capture((2 + round) * longest, round % 8 != 7, round % 8 == 7);

    // results
    for (int index = 0; index < CHAINS; index++) begin
      bit shift_ok;
      bit capture_ok;

      shift_ok = compared[index] >= chain_length[index] && mismatched[index] == 0 && unknown[index] == 0;
      capture_ok = captured_unknown[index] == 0 && held_wrong[index] == 0 && missed_captures == 0;
      $display("scan chain %0d: %0d flops, parity %0d, %0d bits shifted, %0d wrong, %0d unknown, %0d captured, %0d unknown, %0d wrongly held",
               index, chain_length[index], output_parity[index], compared[index], mismatched[index], unknown[index],
               captured[index], captured_unknown[index], held_wrong[index]);
      if (shift_ok)
        shift_passed++;
      else
        shift_failed++;
      if (capture_ok)
        capture_passed++;
      else
        capture_failed++;
    end
    if (reports > REPORT_LIMIT)
      $display("scan: %0d more faults not shown", reports - REPORT_LIMIT);
    $display("scan shift: %0d passed, %0d failed", shift_passed, shift_failed);
    $display("scan capture: %0d passed, %0d failed", capture_passed, capture_failed);
    $finish;
  end

endmodule
