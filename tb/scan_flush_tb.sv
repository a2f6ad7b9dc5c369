// ==============================================================
// scan_flush_tb.sv  Scan shift flush of the bahia_cfar netlist
// ==============================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS  = 8;
  localparam real PERIOD  = 40.0;
  localparam int  MARGIN  = 64;
  localparam int  PATTERN = 256;
  localparam int  PAUSE   = 8;

  logic              clock     = 1'b0;
  logic              reset_n   = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // ------------------------------------------------------------
  // Netlist
  // ------------------------------------------------------------

  // Both clock ports take the one tester clock. Functional inputs stay
  // low, and functional outputs are left open.
  bahia_cfar dut (
    .clk_core      (clock),
    .rst_core_n    (reset_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .clk_cap       (clock),
    .rst_cap_n     (reset_n),
    .cap_in_data   (128'd0),
    .cap_in_valid  (1'b0),
    .cap_in_side   (8'd0),
    .cap_out_data  (),
    .cap_out_valid (),
    .cap_out_side  (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Tester cycle
  // ------------------------------------------------------------

  // Inputs change at the start of the cycle with the clock low, the
  // outputs are strobed 5 ns ahead of the rising edge at 20 ns.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] strobe);
    scan_in = data;
    #(PERIOD / 2 - 5.0);
    strobe = scan_out;
    #5.0 clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  endtask

  // Clock held low, with scan_en dropped in the middle as a tester does
  // around a capture cycle. Without an edge nothing may move.
  task automatic pause();
    #(PERIOD * PAUSE / 2);
    scan_en = 1'b0;
    #(PERIOD * PAUSE / 2);
    scan_en = 1'b1;
    #(PERIOD);
  endtask

  // One 32-bit Galois LFSR per chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      bits[k] = lfsr[k][0];
      lfsr[k] = (lfsr[k] >> 1) ^ (lfsr[k][0] ? 32'hA3000000 : 32'h0);
    end
    return bits;
  endfunction

  task automatic seed(input int base);
    for (int k = 0; k < CHAINS; k++) lfsr[k] = (32'(base) * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77) | 32'h1;
  endtask

  // ------------------------------------------------------------
  // Chain listing
  // ------------------------------------------------------------

  int expected [CHAINS];
  int longest;
  int errors = 0;

  // A line is a chain number, one space and an instance name. Verilator's
  // $sscanf takes a word for a number, so the line is split by hand.
  function automatic int listing_chain(string line);
    int space = -1;
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " && space < 0) space = i;
      else if (c == " " || c == "\t" || c == "\r") return -1;
      else if (space < 0 && (c < "0" || c > "9")) return -1;
    end
    if (space < 1 || space == line.len() - 1) return -1;
    return line.substr(0, space - 1).atoi();
  endfunction

  task automatic read_listing();
    string path, line;
    int    handle, chain, number;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= listing given");
      $fatal(1, "scan flush: no chain listing");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot read %s", path);
      $fatal(1, "scan flush: chain listing missing");
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      if (line.getc(line.len() - 1) == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      chain = listing_chain(line);
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL %s line %0d does not parse: %s", path, number, line);
        $fatal(1, "scan flush: unparsed chain listing");
      end
      expected[chain]++;
    end
    $fclose(handle);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = expected[k] > longest ? expected[k] : longest;
  endtask

  // ------------------------------------------------------------
  // Cell model check
  // ------------------------------------------------------------

  // The flop model comes from the Liberty and the clock gate model is
  // written below, so both are exercised on their own first.
  logic cell_clock = 1'b0, cell_d = 1'b0, cell_scd = 1'b0, cell_sce = 1'b0, cell_reset_n = 1'b1;
  logic cell_gate = 1'b0;
  logic cell_q, cell_gclk;

  sg13g2_sdfrbpq_1 cell_flop (
    .CLK (cell_clock), .D (cell_d), .SCD (cell_scd), .SCE (cell_sce), .RESET_B (cell_reset_n), .Q (cell_q)
  );

  sg13g2_slgcp_1 cell_gate_model (
    .CLK (cell_clock), .GATE (cell_gate), .SCE (cell_sce), .GCLK (cell_gclk)
  );

  task automatic cell_edge();
    #5 cell_clock = 1'b1;
    #5 cell_clock = 1'b0;
  endtask

  task automatic check_cells();
    int failures = 0;
    int pulses;

    // Flop data, scan data and asynchronous reset
    cell_sce = 1'b0; cell_d = 1'b1; cell_scd = 1'b0; cell_edge();
    if (cell_q !== 1'b1) failures++;
    cell_sce = 1'b1; cell_d = 1'b1; cell_scd = 1'b0; cell_edge();
    if (cell_q !== 1'b0) failures++;
    cell_scd = 1'b1; cell_edge();
    if (cell_q !== 1'b1) failures++;
    #2 cell_reset_n = 1'b0;
    #1 if (cell_q !== 1'b0) failures++;
    cell_edge();
    if (cell_q !== 1'b0) failures++;
    cell_reset_n = 1'b1;

    // Gate closed, open by GATE, open by SCE, and no glitch from a
    // GATE rise while the clock is high
    cell_sce = 1'b0; cell_gate = 1'b0;
    pulses = 0;
    repeat (2) begin #5 cell_clock = 1'b1; #1 pulses += int'(cell_gclk); #4 cell_clock = 1'b0; end
    if (pulses != 0) failures++;
    cell_gate = 1'b1; pulses = 0;
    repeat (2) begin #5 cell_clock = 1'b1; #1 pulses += int'(cell_gclk); #4 cell_clock = 1'b0; end
    if (pulses != 2) failures++;
    cell_gate = 1'b0; cell_sce = 1'b1; pulses = 0;
    repeat (2) begin #5 cell_clock = 1'b1; #1 pulses += int'(cell_gclk); #4 cell_clock = 1'b0; end
    if (pulses != 2) failures++;
    cell_sce = 1'b0;
    #5 cell_clock = 1'b1; #1 cell_gate = 1'b1;
    #1 if (cell_gclk !== 1'b0) failures++;
    #3 cell_clock = 1'b0;

    $display("%-4s cell models (sg13g2_sdfrbpq_1, sg13g2_slgcp_1)", failures ? "FAIL" : "PASS");
    if (failures) errors++;
  endtask

  // ------------------------------------------------------------
  // Flush and load
  // ------------------------------------------------------------

  logic [CHAINS-1:0] flush_in  [$];
  logic [CHAINS-1:0] flush_out [$];
  logic [CHAINS-1:0] load_in   [$];
  logic [CHAINS-1:0] unload_out[2][$];

  // Smallest delay at which scan_out repeats scan_in over the whole
  // flush, or -1. At least PATTERN bits take part in every comparison.
  function automatic int observed_delay(int chain);
    int cycles = flush_in.size();
    for (int delay = 0; delay <= cycles - PATTERN; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        match = flush_out[t][chain] == flush_in[t - delay][chain];
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  int failed_chains = 0;

  task automatic report();
    $display("%-5s %8s %8s %11s  %s", "chain", "expected", "observed", "load errors", "result");
    for (int k = 0; k < CHAINS; k++) begin
      int  delay = observed_delay(k);
      int  wrong = 0;
      bit  pass;
      // Unload cycle u shows the bit loaded at cycle longest - length + u
      for (int u = 0; u < expected[k]; u++) begin
        logic loaded = load_in[longest - expected[k] + u][k];
        wrong += int'(unload_out[0][u][k] !== loaded);
        wrong += int'(unload_out[1][u][k] !== ~loaded);
      end
      pass = expected[k] > 0 && delay == expected[k] && wrong == 0;
      $display("%-5d %8d %8s %11d  %s", k, expected[k], delay < 0 ? "none" : $sformatf("%0d", delay),
               wrong, pass ? "PASS" : "FAIL");
      if (!pass) failed_chains++;
    end
  endtask

  initial begin
    logic [CHAINS-1:0] data, strobe;

    read_listing();
    check_cells();

    // Resets pulse once with the clock stopped, then stay inactive
    #(PERIOD) reset_n = 1'b0;
    #(PERIOD) reset_n = 1'b1;
    #(PERIOD);

    // Random flush stream, longer than any chain by MARGIN + PATTERN
    seed(1);
    repeat (longest + MARGIN + PATTERN) begin
      data = next_bits();
      shift(data, strobe);
      flush_in.push_back(data);
      flush_out.push_back(strobe);
    end

    // Load a pattern, unload it while loading its complement, then
    // unload the complement, with a stopped clock between the passes
    pause();
    seed(2);
    repeat (longest) begin
      data = next_bits();
      shift(data, strobe);
      load_in.push_back(data);
    end
    for (int pass = 0; pass < 2; pass++) begin
      pause();
      for (int t = 0; t < longest; t++) begin
        shift(pass == 0 ? ~load_in[t] : '0, strobe);
        unload_out[pass].push_back(strobe);
      end
    end

    report();
    if (failed_chains || errors) begin
      $display("SCAN FLUSH FAILED: %0d of %0d chains, %0d other checks", failed_chains, CHAINS, errors);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASSED: %0d chains, %0.0f ns shift clock", CHAINS, PERIOD);
    $finish;
  end

endmodule

// ==============================================================
// Clock gate model
// ==============================================================

// The latch is open while CLK is low and takes GATE or SCE, and GCLK is
// CLK and the latch, as in the kit. Yosys reads no model of this cell
// from the Liberty, whose statetable it does not parse.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
