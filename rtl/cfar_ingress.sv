// ==============================================================
// cfar_ingress.sv  Stream parser, commands and envelope copy
// ==============================================================

module cfar_ingress #(
  parameter int REF_CELLS   = 8,  // legal range 6 to 12
  parameter int REPLY_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Input stream
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,

  // Envelope table
  output logic             table_enable,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [15:0]      table_write_data,
  input  logic [15:0]      table_read_data,

  // Window steps
  output logic             step_valid,
  output logic             step_flush,
  output logic [3:0][15:0] step_data,
  output logic [8:0]       step_bin,
  output logic             step_first,
  output logic             step_last,
  output logic [7:0]       shot_number,
  output logic [3:0][7:0]  shot_scale,
  output logic [3:0][4:0]  shot_rank,
  output logic [3:0][15:0] shot_strong,
  output logic             shot_length_error,
  output logic [3:0]       shot_config_error,

  // Envelope copy
  output logic [3:0]       envelope_valid,
  output logic [4:0]       envelope_index,
  output logic [15:0]      envelope_data,

  // Lane returns
  input  logic [3:0][1:0]  credit_return,
  input  logic [3:0]       shot_done,

  // Replies
  output logic             reply_valid,
  output logic [1:0]       reply_tag,
  output logic [7:0]       reply_address,
  output logic [15:0]      reply_data,
  input  logic             reply_pop
);

  localparam int          CREDITS     = 16;
  localparam int          FLUSH_STEPS = REF_CELLS + 2;
  localparam logic [4:0]  RANK_MAX    = 5'(2 * REF_CELLS);
  localparam logic [4:0]  RANK_RESET  = 5'(REF_CELLS + REF_CELLS / 2);
  localparam int          REPLY_BITS  = $clog2(REPLY_DEPTH + 1);

  localparam logic [3:0]  OP_REGISTER_WRITE = 4'd1;
  localparam logic [3:0]  OP_REGISTER_READ  = 4'd2;
  localparam logic [3:0]  OP_TABLE_WRITE    = 4'd3;
  localparam logic [3:0]  OP_TABLE_READ     = 4'd4;

  // ============================================================
  // Input register
  // ============================================================

  // Ready at the port comes from registers, so no port-to-port path
  // passes through the command decode or the credits.
  logic        running;
  logic        input_ready;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_user;

  cfar_slice #(
    .WIDTH (66)
  ) u_input (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axis_tvalid && running),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .in_ready  (input_ready),
    .out_valid (beat_valid),
    .out_data  ({beat_user, beat_last, beat_data}),
    .out_ready (beat_ready)
  );

  assign s_axis_tready = input_ready && running;

  // ============================================================
  // Beat decode
  // ============================================================

  logic [3:0]  opcode;
  logic [1:0]  command_tag;
  logic [7:0]  command_address;
  logic [15:0] command_data;
  logic        command_read;

  assign opcode          = beat_data[63:60];
  assign command_tag     = beat_data[59:58];
  assign command_address = beat_data[39:32];
  assign command_data    = beat_data[15:0];
  assign command_read    = opcode == OP_REGISTER_READ || opcode == OP_TABLE_READ;

  // ============================================================
  // Ready and accept
  // ============================================================

  logic [8:0]            bin_count;
  logic                  shot_open;
  logic                  discarding;
  logic [3:0]            flush_count;
  logic [3:0][4:0]       credits;
  logic [3:0]            shot_outstanding;
  logic [REPLY_BITS-1:0] reply_credits;
  logic                  copy_busy;

  logic        credits_available;
  logic        flushing;
  logic        ends_shot;
  logic        accept;
  logic        command_accept;
  logic        data_accept;
  logic        data_step;
  logic        flush_step;
  logic        take_credit;
  logic        shot_first;
  logic        shot_end;

  // A credit returned in this cycle can be spent at once, which takes
  // one cycle off the credit loop.
  always_comb begin
    credits_available = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (credits[n] == '0 && credit_return[n] == '0) begin
        credits_available = 1'b0;
      end
    end
  end

  assign flushing  = flush_count != '0;
  assign ends_shot = !discarding && (beat_last || bin_count == 9'd511);

  always_comb begin
    if (!running || flushing) begin
      beat_ready = 1'b0;
    end else if (beat_user) begin
      beat_ready = !copy_busy && (!command_read || reply_credits != '0);
    end else if (discarding) begin
      beat_ready = 1'b1;
    end else begin
      beat_ready = credits_available && !(ends_shot && shot_outstanding != '0);
    end
  end

  assign accept         = beat_valid && beat_ready;
  assign command_accept = accept && beat_user;
  assign data_accept    = accept && !beat_user;
  assign data_step      = data_accept && !discarding;
  assign flush_step     = flushing && credits_available;
  assign take_credit    = data_step || flush_step;
  assign shot_first     = data_step && !shot_open;
  assign shot_end       = data_step && ends_shot;

  // ============================================================
  // Shot sequencing
  // ============================================================

  logic [7:0] shot_counter;
  logic       command_in_shot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running         <= 1'b0;
      bin_count       <= '0;
      shot_open       <= 1'b0;
      discarding      <= 1'b0;
      flush_count     <= '0;
      shot_counter    <= '0;
      command_in_shot <= 1'b0;
    end else begin
      // The credits read full during reset, so ready waits for this flag
      running <= 1'b1;

      if (data_step) begin
        bin_count <= ends_shot ? 9'd0 : bin_count + 1'b1;
        shot_open <= !ends_shot;
      end

      // Beat 511 without tlast starts a discard up to the next tlast
      if (data_accept) begin
        discarding <= discarding ? !beat_last : ends_shot && !beat_last;
      end

      if (shot_end) begin
        flush_count <= 4'(FLUSH_STEPS);
      end else if (flush_step) begin
        flush_count <= flush_count - 1'b1;
      end

      if (shot_end) begin
        shot_counter <= shot_counter + 1'b1;
      end

      if (shot_first) begin
        command_in_shot <= 1'b0;
      end else if (command_accept && shot_open) begin
        command_in_shot <= 1'b1;
      end
    end
  end

  // ============================================================
  // Credits and shots outstanding
  // ============================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits          <= {4{5'(CREDITS)}};
      shot_outstanding <= '0;
      reply_credits    <= REPLY_BITS'(REPLY_DEPTH);
    end else begin
      for (int n = 0; n < 4; n++) begin
        credits[n] <= credits[n] - 5'(take_credit) + 5'(credit_return[n]);
        if (shot_end) begin
          shot_outstanding[n] <= 1'b1;
        end else if (shot_done[n]) begin
          shot_outstanding[n] <= 1'b0;
        end
      end
      reply_credits <= reply_credits - REPLY_BITS'(command_accept && command_read) + REPLY_BITS'(reply_pop);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : credit_check
    assert property (@(posedge clk) disable iff (!reset_n) credits[n] <= 5'(CREDITS));
    assert property (@(posedge clk) disable iff (!reset_n) !shot_done[n] || shot_outstanding[n]);
  end
  assert property (@(posedge clk) disable iff (!reset_n) reply_credits <= REPLY_BITS'(REPLY_DEPTH));

  // ============================================================
  // Per-channel registers
  // ============================================================

  logic [3:0][2:0]  channel_code;
  logic [3:0][7:0]  channel_scale;
  logic [3:0][4:0]  channel_rank;
  logic [3:0][15:0] channel_strong;
  logic             register_write;
  logic [1:0]       register_channel;
  logic [1:0]       register_select;
  logic             register_clk;

  assign register_write   = command_accept && opcode == OP_REGISTER_WRITE && command_address[7:4] == 4'd0;
  assign register_channel = command_address[3:2];
  assign register_select  = command_address[1:0];

  // The gate also opens during reset. A simulation that starts with the
  // reset already low has no reset edge, and these registers would keep
  // their initial values.
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 4; n++) begin
        channel_code[n]   <= 3'(n);
        channel_scale[n]  <= 8'h30;
        channel_rank[n]   <= RANK_RESET;
        channel_strong[n] <= 16'hffff;
      end
    end else if (register_write) begin
      case (register_select)
        2'd0:    channel_code[register_channel]   <= command_data[2:0];
        2'd1:    channel_scale[register_channel]  <= command_data[7:0];
        2'd2:    channel_rank[register_channel]   <= command_data[4:0];
        default: channel_strong[register_channel] <= command_data;
      endcase
    end
  end

  // Read back
  logic [15:0] register_read_data;

  always_comb begin
    case (register_select)
      2'd0:    register_read_data = {13'd0, channel_code[register_channel]};
      2'd1:    register_read_data = {8'd0, channel_scale[register_channel]};
      2'd2:    register_read_data = {11'd0, channel_rank[register_channel]};
      default: register_read_data = channel_strong[register_channel];
    endcase
    if (command_address[7:4] != 4'd0) begin
      register_read_data = 16'd0;
    end
  end

  // Rank clamp
  logic [3:0][4:0] clamped_rank;
  logic [3:0]      rank_error;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      clamped_rank[n] = channel_rank[n];
      rank_error[n]   = 1'b0;
      if (channel_rank[n] == 5'd0) begin
        clamped_rank[n] = 5'd1;
        rank_error[n]   = 1'b1;
      end else if (channel_rank[n] > RANK_MAX) begin
        clamped_rank[n] = RANK_MAX;
        rank_error[n]   = 1'b1;
      end
    end
  end

  // ============================================================
  // Step bus
  // ============================================================

  logic            step_clk;
  logic            shot_clk;
  logic [3:0][2:0] shot_code;
  logic [3:0]      shot_rank_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
      step_flush <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      step_valid <= take_credit;
      step_flush <= flush_step;
      step_first <= shot_first;
      step_last  <= shot_end;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (take_credit),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // A flush step carries the full-scale value of a cell beyond the shot
  always_ff @(posedge step_clk) begin
    for (int n = 0; n < 4; n++) begin
      step_data[n] <= flush_step ? 16'hffff : beat_data[16*n +: 16];
    end
    if (data_step) begin
      step_bin <= bin_count;
    end
  end

  // Shot parameters, sampled at the first beat
  clock_gate u_shot_gate (
    .clk         (clk),
    .enable      (shot_first),
    .test_enable (scan_en),
    .gated_clk   (shot_clk)
  );

  always_ff @(posedge shot_clk) begin
    shot_number     <= shot_counter;
    shot_scale      <= channel_scale;
    shot_rank       <= clamped_rank;
    shot_strong     <= channel_strong;
    shot_code       <= channel_code;
    shot_rank_error <= rank_error;
  end

  // Shot flags, valid with the last step
  always_ff @(posedge clk) begin
    if (shot_end) begin
      shot_length_error <= !(bin_count == 9'd511 && beat_last);
      for (int n = 0; n < 4; n++) begin
        if (shot_first) begin
          shot_config_error[n] <= rank_error[n];
        end else begin
          shot_config_error[n] <= shot_rank_error[n] || command_in_shot;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !take_credit || credits_available);
  assert property (@(posedge clk) disable iff (!reset_n) !shot_end || shot_outstanding == '0);

  // ============================================================
  // Envelope copy
  // ============================================================

  // The copy runs from the shot end until the last entry has left the
  // table, 128 reads and the three cycles of read latency.
  logic            copy_clk;
  logic            copy_reading;
  logic [6:0]      copy_count;
  logic [3:0][2:0] copy_code;
  logic [2:0]      copy_pipe_valid;
  logic [2:0][1:0] copy_pipe_lane;
  logic [2:0][4:0] copy_pipe_index;
  logic            copy_last;

  assign copy_last = copy_pipe_valid[2] && copy_pipe_lane[2] == 2'd3 && copy_pipe_index[2] == 5'd31;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_busy       <= 1'b0;
      copy_reading    <= 1'b0;
      copy_count      <= '0;
      copy_pipe_valid <= '0;
      envelope_valid  <= '0;
    end else begin
      if (shot_end) begin
        copy_busy <= 1'b1;
      end else if (copy_last) begin
        copy_busy <= 1'b0;
      end

      if (shot_end) begin
        copy_reading <= 1'b1;
      end else if (copy_count == 7'd127) begin
        copy_reading <= 1'b0;
      end

      if (copy_reading) begin
        copy_count <= copy_count + 1'b1;
      end

      copy_pipe_valid <= {copy_pipe_valid[1:0], copy_reading};

      for (int n = 0; n < 4; n++) begin
        envelope_valid[n] <= copy_pipe_valid[2] && copy_pipe_lane[2] == 2'(n);
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_busy || shot_end),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // A one-beat shot ends at its first beat, before shot_code is loaded
  always_ff @(posedge copy_clk) begin
    if (shot_end) begin
      copy_code <= shot_first ? channel_code : shot_code;
    end
    copy_pipe_lane  <= {copy_pipe_lane[1:0], copy_count[6:5]};
    copy_pipe_index <= {copy_pipe_index[1:0], copy_count[4:0]};
    envelope_index  <= copy_pipe_index[2];
    envelope_data   <= table_read_data;
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(shot_end && copy_busy));

  // ============================================================
  // Table access
  // ============================================================

  logic table_command;

  assign table_command    = command_accept && (opcode == OP_TABLE_WRITE || opcode == OP_TABLE_READ);
  assign table_enable     = table_command || copy_reading;
  assign table_write      = table_command && opcode == OP_TABLE_WRITE;
  assign table_address    = copy_reading ? {copy_code[copy_count[6:5]], copy_count[4:0]} : command_address;
  assign table_write_data = command_data;

  assert property (@(posedge clk) disable iff (!reset_n) !(table_command && copy_reading));

  // ============================================================
  // Replies
  // ============================================================

  // Register reads wait as long as table reads, so replies leave in
  // command order.
  logic             reply_clk;
  logic             read_accept;
  logic [2:0]       reply_pipe_valid;
  logic [2:0]       reply_pipe_table;
  logic [2:0][1:0]  reply_pipe_tag;
  logic [2:0][7:0]  reply_pipe_address;
  logic [2:0][15:0] reply_pipe_data;

  assign read_accept = command_accept && command_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_pipe_valid <= '0;
    end else begin
      reply_pipe_valid <= {reply_pipe_valid[1:0], read_accept};
    end
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (read_accept || reply_pipe_valid[1:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_pipe_table   <= {reply_pipe_table[1:0], opcode == OP_TABLE_READ};
    reply_pipe_tag     <= {reply_pipe_tag[1:0], command_tag};
    reply_pipe_address <= {reply_pipe_address[1:0], command_address};
    reply_pipe_data    <= {reply_pipe_data[1:0], register_read_data};
  end

  assign reply_valid   = reply_pipe_valid[2];
  assign reply_tag     = reply_pipe_tag[2];
  assign reply_address = reply_pipe_address[2];
  assign reply_data    = reply_pipe_table[2] ? table_read_data : reply_pipe_data[2];

endmodule
