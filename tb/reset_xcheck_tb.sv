// ==============================================================
// reset_xcheck_tb.sv  Four-state reset check of the control outputs
// ==============================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // ============================================================
  // Run plan
  // ============================================================

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real CAP_PERIOD_NS  = 10.0;

  localparam int RESET_CYCLES        = 4;
  localparam int CORE_RELEASE_CYCLES = 3;
  localparam int CAP_RELEASE_CYCLES  = 2;

  localparam int SINK_WAIT_CYCLES = 100;
  localparam int IDLE_CYCLES      = 200;
  localparam int DRAIN_CYCLES     = 400;
  localparam int HANDSHAKE_LIMIT  = 2000;
  localparam int CYCLE_LIMIT      = 5000;

  localparam int SHOT_BEATS = 16;
  localparam int PEAK_BIN   = 8;
  localparam int CAP_BEATS  = 4;

  localparam logic [7:0]  SCALE_ADDRESS = 8'h05;
  localparam logic [15:0] SCALE_VALUE   = 16'h0040;

  localparam int SIGNALS   = 4;
  localparam int TREADY    = 0;
  localparam int TVALID    = 1;
  localparam int TLAST     = 2;
  localparam int CAP_VALID = 3;

  // ============================================================
  // Clocks and ports
  // ============================================================

  logic         clk_core = 1'b0;
  logic         clk_cap  = 1'b0;
  logic         rst_core_n;
  logic         rst_cap_n;

  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  logic [127:0] cap_in_data;
  logic         cap_in_valid = 1'b0;
  logic [7:0]   cap_in_side;
  wire  [127:0] cap_out_data;
  wire          cap_out_valid;
  wire  [7:0]   cap_out_side;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = 8'h00;
  wire  [7:0]   scan_out;

  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(CAP_PERIOD_NS / 2)  clk_cap  = !clk_cap;

  bahia_cfar dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .clk_cap       (clk_cap),
    .rst_cap_n     (rst_cap_n),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_in_side   (cap_in_side),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_side  (cap_out_side),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Options
  // ============================================================

  // +idle_payload=x leaves data, tlast, tuser and the waveform sideband
  // unknown whenever their valid is low, +idle_payload=zero drives 0.
  string idle_payload = "x";

  task automatic read_options();
    void'($value$plusargs("idle_payload=%s", idle_payload));
    if (idle_payload != "x" && idle_payload != "zero")
      $fatal(1, "idle_payload must be x or zero, not %s", idle_payload);
  endtask

  function automatic logic idle_bit();
    return (idle_payload == "zero") ? 1'b0 : 1'bx;
  endfunction

  task automatic ingress_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {64{idle_bit()}};
    s_axis_tlast  = idle_bit();
    s_axis_tuser  = idle_bit();
  endtask

  task automatic capture_idle();
    cap_in_valid = 1'b0;
    cap_in_data  = {128{idle_bit()}};
    cap_in_side  = {8{idle_bit()}};
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // The first assertion goes through the NBA region, after every process
  // waits on its event control, so each reset flop sees a falling edge at
  // time 0 and not only a low level at its first clock edge.
  initial begin : core_reset
    rst_core_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin : cap_reset
    rst_cap_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_cap);
    @(negedge clk_cap);
    rst_cap_n = 1'b1;
  end

  // ============================================================
  // Judgement
  // ============================================================

  int core_cycle   = 0;
  int cap_cycle    = 0;
  int core_release = 0;
  int cap_release  = 0;

  int edges_checked [SIGNALS];
  int edges_unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int last_unknown  [SIGNALS];
  int edges_held    [SIGNALS];
  int low_in_reset  [SIGNALS];

  initial begin
    for (int n = 0; n < SIGNALS; n++) begin
      edges_checked[n] = 0;
      edges_unknown[n] = 0;
      first_unknown[n] = 0;
      last_unknown[n]  = 0;
      edges_held[n]    = 0;
      low_in_reset[n]  = 0;
    end
  end

  function automatic string signal_name(int index);
    case (index)
      TREADY:  return "s_axis_tready";
      TVALID:  return "m_axis_tvalid";
      TLAST:   return "m_axis_tlast";
      default: return "cap_out_valid";
    endcase
  endfunction

  function automatic void judge(int index, logic value, bit held_low, int cycle);
    edges_checked[index]++;
    if ($isunknown(value)) begin
      edges_unknown[index]++;
      if (first_unknown[index] == 0) first_unknown[index] = cycle;
      last_unknown[index] = cycle;
    end
    if (held_low) begin
      edges_held[index]++;
      if (value === 1'b0) low_in_reset[index]++;
    end
  endfunction

  // Outputs are sampled at each rising edge before the edge updates them.
  // Every control output is judged at every edge from the first, low
  // while the reset is low and in its release window, and 0 or 1 after.
  always @(posedge clk_core) begin
    bit in_reset;

    core_cycle++;
    in_reset = rst_core_n !== 1'b1 || core_release < CORE_RELEASE_CYCLES;

    judge(TREADY, s_axis_tready, in_reset, core_cycle);
    judge(TVALID, m_axis_tvalid, in_reset, core_cycle);
    judge(TLAST,  m_axis_tlast,  in_reset, core_cycle);

    if (rst_core_n === 1'b1) core_release++;
    else core_release = 0;
  end

  always @(posedge clk_cap) begin
    bit in_reset;

    cap_cycle++;
    in_reset = rst_cap_n !== 1'b1 || cap_release < CAP_RELEASE_CYCLES;

    judge(CAP_VALID, cap_out_valid, in_reset, cap_cycle);

    if (rst_cap_n === 1'b1) cap_release++;
    else cap_release = 0;
  end

  // ============================================================
  // Egress sink and monitor
  // ============================================================

  // The sink is not ready from reset until SINK_WAIT_CYCLES after the
  // release, so any output register without a reset that holds its value
  // while stalled keeps an unknown start value past the release.
  localparam int SINK_LOW     = 0;
  localparam int SINK_HIGH    = 1;
  localparam int SINK_PATTERN = 2;

  int sink_mode      = SINK_LOW;
  int words_taken    = 0;
  int replies        = 0;
  int detections     = 0;
  int ends_of_shot   = 0;
  int unknown_words  = 0;
  int reply_mismatch = 0;

  always @(negedge clk_core) begin
    case (sink_mode)
      SINK_LOW:  m_axis_tready = 1'b0;
      SINK_HIGH: m_axis_tready = 1'b1;
      default:   m_axis_tready = (core_cycle % 4) != 0;
    endcase
  end

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words_taken++;
      if ($isunknown(m_axis_tdata)) begin
        unknown_words++;
      end else begin
        case (m_axis_tdata[31:30])
          2'b00: detections++;
          2'b01: ends_of_shot++;
          2'b10: begin
            replies++;
            if (m_axis_tdata !== {2'b10, 2'd1, 4'b0000, SCALE_ADDRESS, SCALE_VALUE}) reply_mismatch++;
          end
          default: unknown_words++;
        endcase
      end
    end
  end

  // ============================================================
  // Ingress traffic
  // ============================================================

  int  beats_sent = 0;
  bit  stalled    = 1'b0;

  task automatic send_beat(input logic [63:0] data, input logic last, input logic user);
    int waited = 0;

    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tuser  = user;

    do begin
      @(posedge clk_core);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < HANDSHAKE_LIMIT);

    if (s_axis_tready === 1'b1) beats_sent++;
    else stalled = 1'b1;
  endtask

  function automatic logic [63:0] command(logic [3:0] opcode, logic [1:0] tag,
                                          logic [7:0] address, logic [15:0] data);
    return {opcode, tag, 18'd0, address, 16'd0, data};
  endfunction

  // One register write, its read back, and a short shot with one peak per
  // channel. The envelope table stays unwritten, as after any power up.
  task automatic ingress_traffic();
    send_beat(command(4'd1, 2'd0, SCALE_ADDRESS, SCALE_VALUE), 1'b0, 1'b1);
    send_beat(command(4'd2, 2'd1, SCALE_ADDRESS, 16'd0), 1'b1, 1'b1);

    for (int bin = 0; bin < SHOT_BEATS && !stalled; bin++) begin
      logic [15:0] level = (bin == PEAK_BIN) ? 16'd5000 : 16'd100;
      send_beat({4{level}}, bin == SHOT_BEATS - 1, 1'b0);
    end

    @(negedge clk_core);
    ingress_idle();
  endtask

  int cap_taken = 0;

  always @(posedge clk_cap) begin
    if (cap_out_valid === 1'b1) cap_taken++;
  end

  task automatic capture_traffic();
    for (int beat = 0; beat < CAP_BEATS; beat++) begin
      @(negedge clk_cap);
      cap_in_valid = 1'b1;
      cap_in_data  = {4{32'(beat + 1)}};
      cap_in_side  = 8'(beat);
    end
    @(negedge clk_cap);
    capture_idle();
  endtask

  // ============================================================
  // Report
  // ============================================================

  bit finished = 1'b0;

  function automatic void report_line(bit pass, string name, string detail);
    $display("%-4s %-14s %s", pass ? "PASS" : "FAIL", name, detail);
  endfunction

  function automatic int report();
    int    failures = 0;
    string detail;
    bit    pass;

    $display("Reset X check, idle payload %s, %0d clk_core and %0d clk_cap edges",
             idle_payload, core_cycle, cap_cycle);

    for (int n = 0; n < SIGNALS; n++) begin
      pass = edges_checked[n] > 0 && edges_unknown[n] == 0 && low_in_reset[n] == edges_held[n];
      if (edges_unknown[n] > 0) begin
        detail = $sformatf("X or Z at %0d of %0d edges, edges %0d to %0d",
                           edges_unknown[n], edges_checked[n], first_unknown[n], last_unknown[n]);
      end else begin
        detail = $sformatf("known at %0d of %0d edges", edges_checked[n], edges_checked[n]);
      end
      detail = {detail, $sformatf(", low at %0d of %0d reset edges", low_in_reset[n], edges_held[n])};
      if (edges_checked[n] == 0) detail = "never judged";
      report_line(pass, signal_name(n), detail);
      if (!pass) failures++;
    end

    pass = !stalled && beats_sent == SHOT_BEATS + 2 && replies == 1 && reply_mismatch == 0 &&
           ends_of_shot == 4 && unknown_words == 0 && cap_taken == CAP_BEATS;
    report_line(pass, "traffic",
                $sformatf("%0d beats in, %0d words out (%0d replies, %0d detections, %0d ends of shot, %0d unknown), %0d waveform words",
                          beats_sent, words_taken, replies, detections, ends_of_shot, unknown_words, cap_taken));
    if (!pass) failures++;

    return failures;
  endfunction

  initial begin : stimulus
    int failures;

    read_options();
    ingress_idle();
    capture_idle();

    @(posedge rst_core_n);
    repeat (SINK_WAIT_CYCLES) @(negedge clk_core);
    sink_mode = SINK_HIGH;
    repeat (IDLE_CYCLES - SINK_WAIT_CYCLES) @(negedge clk_core);

    sink_mode = SINK_PATTERN;
    fork
      ingress_traffic();
      capture_traffic();
    join
    repeat (DRAIN_CYCLES) @(negedge clk_core);

    failures = report();
    finished = 1'b1;
    if (failures > 0) begin
      $display("RESET XCHECK FAILED (%0d of %0d lines)", failures, SIGNALS + 1);
      $fatal(1, "control outputs not known out of reset");
    end
    $display("RESET XCHECK PASSED");
    $finish;
  end

  // Cycle limit
  always @(posedge clk_core) begin
    if (core_cycle > CYCLE_LIMIT) begin
      report_line(1'b0, "run", $sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
      finished = 1'b1;
      $fatal(1, "RESET XCHECK FAILED");
    end
  end

  final begin
    if (!finished) $display("RESET XCHECK FAILED (simulation ended early)");
  end

endmodule
