// ==============================================================
// bahia_cfar_tb.sv  Self-checking testbench of bahia_cfar
// ==============================================================

module bahia_cfar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ============================================================
  // Limits and file formats
  // ============================================================

  localparam int STIM_DEPTH   = 32768;
  localparam int EXP_DEPTH    = 32768;
  localparam int MAX_SHOTS    = 512;
  localparam int MAX_REPLIES  = 4096;
  localparam int SHOW_LIMIT   = 12;
  localparam int ERROR_LIMIT  = 64;
  localparam longint CYCLE_LIMIT = 400000;
  localparam longint STALL_LIMIT = 20000;

  // Cycles after a reset rises in which its domain is still held
  localparam int CORE_RELEASE_CYCLES = 3;
  localparam int CAP_RELEASE_CYCLES  = 2;

  localparam logic [3:0] OP_BEAT    = 4'd0;
  localparam logic [3:0] OP_IDLE    = 4'd1;
  localparam logic [3:0] OP_RESET   = 4'd2;
  localparam logic [3:0] OP_READY   = 4'd3;
  localparam logic [3:0] OP_CAP     = 4'd4;
  localparam logic [3:0] OP_DRAIN   = 4'd5;
  localparam logic [3:0] OP_LIMIT   = 4'd6;
  localparam logic [3:0] OP_FIGURES = 4'd7;
  localparam logic [3:0] OP_TEST    = 4'd8;
  localparam logic [3:0] OP_END     = 4'd15;

  localparam logic [3:0] ENTRY_WORD  = 4'd1;
  localparam logic [3:0] ENTRY_REPLY = 4'd2;
  localparam logic [3:0] ENTRY_SHOT  = 4'd3;
  localparam logic [3:0] ENTRY_END   = 4'd15;

  localparam logic [3:0] READY_HIGH   = 4'd0;
  localparam logic [3:0] READY_RANDOM = 4'd1;
  localparam logic [3:0] READY_LOW    = 4'd2;

  // ============================================================
  // Clocks and ports
  // ============================================================

  real core_period_ns = 8.333;
  real cap_period_ns  = 10.0;

  logic clk_core = 1'b0;
  logic clk_cap  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cap_n  = 1'b1;

  logic [63:0]  s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  logic [127:0] cap_in_data  = '0;
  logic         cap_in_valid = 1'b0;
  logic [7:0]   cap_in_side  = '0;
  wire  [127:0] cap_out_data;
  wire          cap_out_valid;
  wire  [7:0]   cap_out_side;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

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
  // Test data
  // ============================================================

  logic [79:0] stimulus [STIM_DEPTH];
  logic [63:0] expected [EXP_DEPTH];
  string       test_name = "";

  int          shots_total = 0;
  int          shot_epoch     [MAX_SHOTS];
  logic [7:0]  shot_number    [MAX_SHOTS];
  logic        shot_partial   [MAX_SHOTS];
  int          word_first     [4][MAX_SHOTS];
  int          word_total     [4][MAX_SHOTS];
  int          word_taken     [4][MAX_SHOTS];
  int          eos_seen       [MAX_SHOTS];
  longint      first_beat_cycle [MAX_SHOTS];
  longint      last_beat_cycle  [MAX_SHOTS];

  int          replies_total = 0;
  logic [31:0] reply_word  [MAX_REPLIES];
  int          reply_epoch [MAX_REPLIES];
  int          reply_next = 0;

  int          epoch = 0;
  int          head [4] = '{0, 0, 0, 0};

  // ============================================================
  // Run state
  // ============================================================

  longint core_cycle = 0;
  longint cap_cycle  = 0;
  longint last_progress = 0;
  int     errors = 0;
  bit     checking = 1'b0;
  bit     cap_checking = 1'b0;
  bit     finished = 1'b0;

  bit     ingress_taken = 1'b0;
  longint ingress_cycle = 0;
  int     shots_started = 0;

  int     core_release = 0;
  bit     ready_rise_seen = 1'b0;
  bit     egress_waiting = 1'b0;
  logic [31:0] egress_held = '0;
  logic   egress_held_last = 1'b0;

  logic [3:0] ready_mode = READY_HIGH;
  logic [3:0] ready_resume = READY_HIGH;
  int     ready_probability = 255;
  int     ready_low_left = 0;

  int     cap_probability = 128;
  bit     cap_reset_request = 1'b0;
  int     cap_reset_hold = 4;
  int     cap_reset_left = 0;
  int     cap_release = 0;
  logic [136:0] cap_history [2] = '{'0, '0};
  bit     cap_history_lost [2] = '{1'b1, 1'b1};

  longint latency_max = 0;
  longint latency_limit = 0;
  longint shot_cycles_limit = 0;
  int     words_taken = 0;
  bit     print_figures = 1'b0;

  logic [63:0] core_random = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] cap_random  = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] value = state;
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // ============================================================
  // Failure reporting
  // ============================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOW_LIMIT)
      $display("MISMATCH %0d at core cycle %0d (%0.3f ns): %s", errors, core_cycle, $realtime, message);
  endfunction

  function automatic string describe(logic [31:0] word);
    case (word[31:30])
      2'b00: return $sformatf("%08h (detection ch%0d pass %0d parity %0d bin %0d amp %0d)",
                              word, word[29:28], word[27:26], word[25], word[24:16], word[15:0]);
      2'b01: return $sformatf("%08h (end of shot ch%0d shot %0d strong %0d len %0d cfg %0d count %0d)",
                              word, word[29:28], word[27:20], word[19:18], word[17], word[16], word[9:0]);
      2'b10: return $sformatf("%08h (reply tag %0d addr %02h data %04h)",
                              word, word[29:28], word[23:16], word[15:0]);
      default: return $sformatf("%08h (unknown type)", word);
    endcase
  endfunction

  // ============================================================
  // Loading
  // ============================================================

  task automatic load_files();
    string stim_file;
    string exp_file;
    int    channel;
    int    shot;

    for (int index = 0; index < STIM_DEPTH; index++) stimulus[index] = '1;
    for (int index = 0; index < EXP_DEPTH; index++) expected[index] = '1;
    for (int index = 0; index < MAX_SHOTS; index++) begin
      shot_epoch[index] = -1;
      shot_number[index] = '0;
      shot_partial[index] = 1'b0;
      eos_seen[index] = 0;
      first_beat_cycle[index] = -1;
      last_beat_cycle[index] = -1;
      for (int lane = 0; lane < 4; lane++) begin
        word_first[lane][index] = 0;
        word_total[lane][index] = 0;
        word_taken[lane][index] = 0;
      end
    end
    for (int index = 0; index < MAX_REPLIES; index++) begin
      reply_word[index] = '0;
      reply_epoch[index] = -1;
    end

    stim_file = {"tests/cases/", test_name, ".stim"};
    exp_file = {"tests/cases/", test_name, ".exp"};
    $readmemh(stim_file, stimulus);
    $readmemh(exp_file, expected);

    for (int index = 0; index < EXP_DEPTH; index++) begin
      logic [63:0] entry = expected[index];
      if (entry[63:60] == ENTRY_END) break;
      case (entry[63:60])
        ENTRY_SHOT: begin
          shot = int'(entry[59:44]);
          shot_epoch[shot] = int'(entry[43:40]);
          shot_number[shot] = entry[39:32];
          shot_partial[shot] = entry[0];
          shots_total = shot + 1;
        end
        ENTRY_WORD: begin
          shot = int'(entry[59:44]);
          channel = int'(entry[29:28]);
          if (word_total[channel][shot] == 0) word_first[channel][shot] = index;
          word_total[channel][shot]++;
        end
        ENTRY_REPLY: begin
          reply_word[replies_total] = entry[31:0];
          reply_epoch[replies_total] = int'(entry[43:40]);
          replies_total++;
        end
        default: begin
          fail($sformatf("%s: bad entry %0d: %016h", exp_file, index, entry));
          break;
        end
      endcase
    end

    if (stimulus[0] === '1 || expected[0] === '1)
      fail($sformatf("cannot read %s or %s", stim_file, exp_file));
    $display("run %s: %0d shots, %0d replies expected", test_name, shots_total, replies_total);
  endtask

  // ============================================================
  // Expected-word bookkeeping
  // ============================================================

  function automatic bit shot_complete(int channel, int shot);
    return word_taken[channel][shot] == word_total[channel][shot];
  endfunction

  function automatic void advance_head(int channel);
    while (head[channel] < shots_total && shot_epoch[head[channel]] == epoch
           && !shot_partial[head[channel]] && shot_complete(channel, head[channel]))
      head[channel]++;
  endfunction

  // A core reset drops what was still owed from before it.
  function automatic void start_epoch();
    int first = shots_total;
    epoch++;
    for (int shot = 0; shot < shots_total; shot++)
      if (shot_epoch[shot] >= epoch) begin
        first = shot;
        break;
      end
    for (int channel = 0; channel < 4; channel++) head[channel] = first;
    while (reply_next < replies_total && reply_epoch[reply_next] < epoch) reply_next++;
  endfunction

  function automatic void take_reply(logic [31:0] word);
    if (reply_next >= replies_total || reply_epoch[reply_next] != epoch) begin
      fail($sformatf("unexpected reply %s", describe(word)));
      return;
    end
    if (word !== reply_word[reply_next])
      fail($sformatf("reply %0d: expected %s, got %s", reply_next,
                     describe(reply_word[reply_next]), describe(word)));
    reply_next++;
  endfunction

  function automatic void take_lane_word(logic [31:0] word);
    int          channel = int'(word[29:28]);
    int          shot = head[channel];
    int          target;
    logic [31:0] want;

    if (shot >= shots_total || shot_epoch[shot] != epoch) begin
      fail($sformatf("ch%0d: word with no shot owed: %s", channel, describe(word)));
      return;
    end

    // a detection of the other parity belongs to the next shot
    target = shot;
    if (word[31:30] == 2'b00 && word[25] != shot_number[shot][0]) begin
      target = shot + 1;
      if (target >= shots_total || shot_epoch[target] != epoch
          || shot_complete(channel, target)) begin
        fail($sformatf("ch%0d shot %0d: word of no owed shot: %s", channel,
                       shot_number[shot], describe(word)));
        return;
      end
      want = expected[word_first[channel][target] + word_taken[channel][target]][31:0];
      if (want[31:30] != 2'b00 || want[27:26] != 2'd0) begin
        fail($sformatf("ch%0d: word of shot %0d before the end of shot %0d: expected %s, got %s",
                       channel, shot_number[target], shot_number[shot], describe(want),
                       describe(word)));
        word_taken[channel][target]++;
        return;
      end
    end

    if (shot_complete(channel, target)) begin
      fail($sformatf("ch%0d: extra word %s", channel, describe(word)));
      return;
    end
    want = expected[word_first[channel][target] + word_taken[channel][target]][31:0];
    if (word !== want)
      fail($sformatf("ch%0d shot %0d word %0d: expected %s, got %s", channel,
                     shot_number[target], word_taken[channel][target], describe(want),
                     describe(word)));
    word_taken[channel][target]++;

    if (want[31:30] == 2'b01 && word === want) begin
      eos_seen[target]++;
      if (eos_seen[target] == 4 && last_beat_cycle[target] >= 0
          && core_cycle - last_beat_cycle[target] > latency_max)
        latency_max = core_cycle - last_beat_cycle[target];
    end
    advance_head(channel);
  endfunction

  function automatic void take_word(logic [31:0] word, logic last);
    words_taken++;
    if (last !== (word[31:30] != 2'b00))
      fail($sformatf("tlast %0d on %s", last, describe(word)));
    case (word[31:30])
      2'b10:   take_reply(word);
      2'b11:   fail($sformatf("word of unknown type %s", describe(word)));
      default: take_lane_word(word);
    endcase
  endfunction

  function automatic bit all_owed_taken(int shots, int replies);
    for (int channel = 0; channel < 4; channel++)
      if (head[channel] < shots) return 1'b0;
    return reply_next >= replies;
  endfunction

  // ============================================================
  // Clocks
  // ============================================================

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("clk_core period %0.3f ns, clk_cap period %0.3f ns", core_period_ns, cap_period_ns);
    fork
      forever begin
        #(core_period_ns / 2.0) clk_core = 1'b1;
        #(core_period_ns - core_period_ns / 2.0) clk_core = 1'b0;
      end
      forever begin
        #(cap_period_ns / 2.0) clk_cap = 1'b1;
        #(cap_period_ns / 2.0) clk_cap = 1'b0;
      end
    join_none
  end

  // ============================================================
  // Core-domain monitor
  // ============================================================

  always @(posedge clk_core) begin
    core_cycle++;
    if (checking) begin
      // A flop that starts at a random value sees no reset edge when the run
      // begins in reset, so the first clock edge is left unjudged.
      if (!rst_core_n || (!test_mode && core_release < CORE_RELEASE_CYCLES)) begin
        if (core_cycle > 1 && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high in core reset or %0d cycles after it", CORE_RELEASE_CYCLES));
        if (core_cycle > 1 && m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high in core reset or %0d cycles after it, %s",
                         CORE_RELEASE_CYCLES, describe(m_axis_tdata)));
        egress_waiting = 1'b0;
      end else begin
        // ingress
        if (core_release <= 4 && s_axis_tready === 1'b1) ready_rise_seen = 1'b1;
        if (core_release == 4 && !ready_rise_seen)
          fail("s_axis_tready still low four cycles after core reset");
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
          ingress_taken = 1'b1;
          ingress_cycle = core_cycle;
          last_progress = core_cycle;
        end

        // egress
        if (egress_waiting && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== egress_held
                               || m_axis_tlast !== egress_held_last))
          fail($sformatf("egress word changed while waiting: held %s, now valid %0d %s",
                         describe(egress_held), m_axis_tvalid, describe(m_axis_tdata)));
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          take_word(m_axis_tdata, m_axis_tlast);
          last_progress = core_cycle;
        end
        if (m_axis_tvalid === 1'b0 || m_axis_tvalid === 1'b1) begin
          egress_waiting = m_axis_tvalid && !m_axis_tready;
          egress_held = m_axis_tdata;
          egress_held_last = m_axis_tlast;
        end else begin
          fail("m_axis_tvalid unknown");
        end
      end
      if (!rst_core_n) begin
        core_release = 0;
        ready_rise_seen = 1'b0;
      end else if (core_release < 1000) begin
        core_release++;
      end
    end

    // watchdog
    if (core_cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (errors >= ERROR_LIMIT) finish_run();
  end

  // ============================================================
  // Egress ready
  // ============================================================

  always @(negedge clk_core) begin
    core_random = next_random(core_random);
    case (ready_mode)
      READY_HIGH:   m_axis_tready = 1'b1;
      READY_RANDOM: m_axis_tready = int'(core_random[7:0]) < ready_probability;
      default: begin
        m_axis_tready = 1'b0;
        if (ready_low_left > 0) ready_low_left--;
        if (ready_low_left == 0) ready_mode = ready_resume;
      end
    endcase
  end

  // ============================================================
  // Ingress driver
  // ============================================================

  task automatic drive_beat(logic [79:0] item);
    s_axis_tuser = item[75];
    s_axis_tlast = item[74];
    s_axis_tdata = item[63:0];
    s_axis_tvalid = 1'b1;
    ingress_taken = 1'b0;
    do @(negedge clk_core); while (!ingress_taken);
    s_axis_tvalid = 1'b0;
    if (item[73]) begin
      if (shots_started < MAX_SHOTS) first_beat_cycle[shots_started] = ingress_cycle;
      shots_started++;
    end
    if (item[72] && shots_started > 0 && shots_started <= MAX_SHOTS)
      last_beat_cycle[shots_started - 1] = ingress_cycle;
  endtask

  // The first reset is asserted before the first clock edge, so it is
  // held one cycle longer to give the full count of cycles.
  task automatic core_reset(int hold);
    int cycles = core_cycle == 0 ? hold + 1 : hold;
    rst_core_n = 1'b0;
    s_axis_tvalid = 1'b0;
    start_epoch();
    checking = 1'b1;
    last_progress = core_cycle;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  initial begin : driver
    logic [79:0] item;
    int          pc = 0;
    logic [3:0]  mode;

    #1;
    load_files();

    forever begin
      item = stimulus[pc];
      pc++;
      case (item[79:76])
        OP_BEAT: drive_beat(item);
        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (int'(item[31:0])) @(negedge clk_core);
        end
        OP_RESET: begin
          if (item[33] && cap_cycle == 0) begin
            rst_cap_n = 1'b0;
            cap_reset_left = int'(item[31:0]) + 1;
            cap_checking = 1'b1;
          end else if (item[33]) begin
            cap_reset_hold = int'(item[31:0]);
            cap_reset_request = 1'b1;
          end
          if (item[32]) core_reset(int'(item[31:0]));
        end
        OP_READY: begin
          mode = item[35:32];
          if (mode == READY_LOW) begin
            if (ready_mode != READY_LOW) ready_resume = ready_mode;
            ready_low_left = int'(item[31:8]);
          end else begin
            ready_probability = int'(item[7:0]) + 1;
          end
          ready_mode = mode;
        end
        OP_CAP: cap_probability = int'(item[7:0]) + 1;
        OP_DRAIN: begin
          s_axis_tvalid = 1'b0;
          while (!all_owed_taken(int'(item[47:32]), int'(item[31:0]))) @(negedge clk_core);
        end
        OP_LIMIT: begin
          if (item[35:32] == 4'd0) latency_limit = longint'(item[31:0]);
          else shot_cycles_limit = longint'(item[31:0]);
        end
        OP_FIGURES: print_figures = 1'b1;
        OP_TEST: test_mode = item[0];
        OP_END: begin
          s_axis_tvalid = 1'b0;
          while (!all_owed_taken(shots_total, replies_total)) @(negedge clk_core);
          repeat (20) @(negedge clk_core);
          finish_run();
        end
        default: begin
          fail($sformatf("stimulus line %0d: bad item %020h", pc - 1, item));
          finish_run();
        end
      endcase
    end
  end

  // ============================================================
  // Pass-through traffic and check
  // ============================================================

  always @(negedge clk_cap) begin
    cap_random = next_random(cap_random);
    cap_in_valid = int'(cap_random[7:0]) < cap_probability;
    cap_in_side = cap_random[15:8];
    cap_in_data[63:0] = cap_random ^ {cap_random[31:0], cap_random[63:32]};
    cap_random = next_random(cap_random);
    cap_in_data[127:64] = cap_random;

    // a word is offered in the first cycle after each release
    if (cap_reset_request && cap_reset_left == 0) begin
      rst_cap_n = 1'b0;
      cap_reset_left = cap_reset_hold;
      cap_reset_request = 1'b0;
      cap_checking = 1'b1;
    end else if (cap_reset_left > 0) begin
      cap_reset_left--;
      if (cap_reset_left == 0) begin
        rst_cap_n = 1'b1;
        cap_in_valid = 1'b1;
      end
    end
  end

  always @(posedge clk_cap) begin
    cap_cycle++;
    if (cap_checking) begin
      if (!rst_cap_n || (!test_mode && cap_release < CAP_RELEASE_CYCLES)) begin
        if (cap_cycle > 1 && cap_out_valid !== 1'b0) fail("cap_out_valid high during capture reset");
      end else if (cap_history_lost[1]) begin
        if (cap_out_valid !== 1'b0)
          fail($sformatf("cap_out_valid high two cycles after a word offered in reset (cap cycle %0d)",
                         cap_cycle));
      end else if (cap_out_valid !== cap_history[1][136]
                   || (cap_out_valid === 1'b1
                       && {cap_out_side, cap_out_data} !== cap_history[1][135:0])) begin
        fail($sformatf("pass-through at cap cycle %0d: expected valid %0d side %02h data %032h, got valid %0d side %02h data %032h",
                       cap_cycle, cap_history[1][136], cap_history[1][135:128],
                       cap_history[1][127:0], cap_out_valid, cap_out_side, cap_out_data));
      end

      cap_history[1] = cap_history[0];
      cap_history_lost[1] = cap_history_lost[0];
      cap_history[0] = {cap_in_valid, cap_in_side, cap_in_data};
      cap_history_lost[0] = !rst_cap_n || (!test_mode && cap_release < CAP_RELEASE_CYCLES);

      if (!rst_cap_n) cap_release = 0;
      else if (cap_release < 1000) cap_release++;
    end
  end

  // ============================================================
  // End of run
  // ============================================================

  function automatic longint mean_shot_cycles();
    longint count = 0;
    longint first = -1;
    longint last = -1;
    for (int shot = 0; shot < shots_started && shot < MAX_SHOTS; shot++)
      if (first_beat_cycle[shot] >= 0) begin
        if (first < 0) first = first_beat_cycle[shot];
        last = first_beat_cycle[shot];
        count++;
      end
    if (count < 2) return 0;
    return (last - first + (count - 1) / 2) / (count - 1);
  endfunction

  task automatic finish_run();
    longint shot_cycles;
    int     missing = 0;

    if (finished) return;
    finished = 1'b1;

    // owed words of the last epoch
    for (int shot = 0; shot < shots_total; shot++) begin
      if (shot_epoch[shot] != epoch) continue;
      for (int channel = 0; channel < 4; channel++)
        if (!shot_complete(channel, shot)) begin
          missing += word_total[channel][shot] - word_taken[channel][shot];
          if (missing <= 4)
            fail($sformatf("ch%0d shot %0d: %0d words never sent, next %s", channel,
                           shot_number[shot], word_total[channel][shot] - word_taken[channel][shot],
                           describe(expected[word_first[channel][shot]
                                             + word_taken[channel][shot]][31:0])));
        end
    end
    if (missing > 4) fail($sformatf("%0d owed words in all were never sent", missing));
    if (reply_next < replies_total)
      fail($sformatf("%0d replies never sent, next %s", replies_total - reply_next,
                     describe(reply_word[reply_next])));

    // figures
    shot_cycles = mean_shot_cycles();
    $display("run %s: %0d words taken, shot_cycles %0d, latency_cycles %0d, %0d core cycles",
             test_name, words_taken, shot_cycles, latency_max, core_cycle);
    if (print_figures) begin
      $display("FIGURE shot_cycles %0d", shot_cycles);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (latency_limit > 0 && latency_max > latency_limit)
      fail($sformatf("latency %0d cycles above %0d", latency_max, latency_limit));
    if (shot_cycles_limit > 0 && shot_cycles > shot_cycles_limit)
      fail($sformatf("shot cycles %0d above %0d", shot_cycles, shot_cycles_limit));
    $finish;
  endtask

  // $error would stop the run at once, so the verdict comes from the final block.
  final begin
    if (!finished) fail("run ended before its last stimulus");
    if (errors > 0) begin
      $error("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
