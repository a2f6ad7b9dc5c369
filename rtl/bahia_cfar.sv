// ==============================================================
// bahia_cfar.sv  Four-channel OS-CFAR detector, top level
// ==============================================================

module bahia_cfar #(
  parameter int REF_CELLS = 6  // legal range 6 to 12
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic         clk_cap,
  input  logic         rst_cap_n,
  input  logic [127:0] cap_in_data,
  input  logic         cap_in_valid,
  input  logic [7:0]   cap_in_side,
  output logic [127:0] cap_out_data,
  output logic         cap_out_valid,
  output logic [7:0]   cap_out_side,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int REPLY_DEPTH = 8;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ============================================================
  // Resets
  // ============================================================

  logic       core_sync_n;
  logic       core_reset_n;
  logic [3:0] lane_reset_n;
  logic       cap_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  // The core reset fans out to about 15,000 registers across the die.
  // One more stage for the hub and for each lane keeps every release
  // path inside its region, and all regions leave reset on one edge.
  reset_sync #(
    .STAGES (1)
  ) u_hub_reset (
    .clk         (clk_core),
    .reset_in_n  (core_sync_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  for (genvar n = 0; n < 4; n++) begin : lane_reset
    reset_sync #(
      .STAGES (1)
    ) u_reset (
      .clk         (clk_core),
      .reset_in_n  (core_sync_n),
      .test_mode   (test_mode),
      .reset_out_n (lane_reset_n[n])
    );
  end

  reset_sync u_cap_reset (
    .clk         (clk_cap),
    .reset_in_n  (rst_cap_n),
    .test_mode   (test_mode),
    .reset_out_n (cap_reset_n)
  );

  // ============================================================
  // Ingress and envelope table
  // ============================================================

  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [15:0]      table_write_data;
  logic [15:0]      table_read_data;

  logic             step_valid;
  logic             step_flush;
  logic [3:0][15:0] step_data;
  logic [8:0]       step_bin;
  logic             step_first;
  logic             step_last;
  logic [7:0]       shot_number;
  logic [3:0][7:0]  shot_scale;
  logic [3:0][4:0]  shot_rank;
  logic [3:0][15:0] shot_strong;
  logic             shot_length_error;
  logic [3:0]       shot_config_error;
  logic [3:0]       envelope_valid;
  logic [4:0]       envelope_index;
  logic [15:0]      envelope_data;
  logic [3:0][1:0]  credit_return;
  logic [3:0]       shot_done;

  logic             reply_valid;
  logic [1:0]       reply_tag;
  logic [7:0]       reply_address;
  logic [15:0]      reply_data;
  logic             reply_pop;
  logic             reply_pop_stage;

  // The reply credit returns across the die one cycle late
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reply_pop_stage <= 1'b0;
    end else begin
      reply_pop_stage <= reply_pop;
    end
  end

  cfar_ingress #(
    .REF_CELLS   (REF_CELLS),
    .REPLY_DEPTH (REPLY_DEPTH)
  ) u_ingress (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .step_valid        (step_valid),
    .step_flush        (step_flush),
    .step_data         (step_data),
    .step_bin          (step_bin),
    .step_first        (step_first),
    .step_last         (step_last),
    .shot_number       (shot_number),
    .shot_scale        (shot_scale),
    .shot_rank         (shot_rank),
    .shot_strong       (shot_strong),
    .shot_length_error (shot_length_error),
    .shot_config_error (shot_config_error),
    .envelope_valid    (envelope_valid),
    .envelope_index    (envelope_index),
    .envelope_data     (envelope_data),
    .credit_return     (credit_return),
    .shot_done         (shot_done),
    .reply_valid       (reply_valid),
    .reply_tag         (reply_tag),
    .reply_address     (reply_address),
    .reply_data        (reply_data),
    .reply_pop         (reply_pop_stage)
  );

  sram_1p_256x16 envelope_table (
    .clk        (clk_core),
    .reset_n    (core_reset_n),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // ============================================================
  // Die crossing
  // ============================================================

  // Lanes 0 and 2 sit next to the ingress and lanes 1 and 3 next to the
  // egress. The step and envelope buses to the far lanes get one
  // register stage.
  logic [3:0]       lane_step_valid;
  logic [3:0]       lane_step_flush;
  logic [3:0][15:0] lane_step_data;
  logic [3:0][8:0]  lane_step_bin;
  logic [3:0]       lane_step_first;
  logic [3:0]       lane_step_last;
  logic [3:0][7:0]  lane_shot_number;
  logic [3:0][7:0]  lane_shot_scale;
  logic [3:0][4:0]  lane_shot_rank;
  logic [3:0][15:0] lane_shot_strong;
  logic [3:0]       lane_shot_length_error;
  logic [3:0]       lane_shot_config_error;
  logic [3:0]       lane_envelope_valid;
  logic [3:0][4:0]  lane_envelope_index;
  logic [3:0][15:0] lane_envelope_data;
  logic [3:0][1:0]  lane_credit_return;
  logic [3:0]       lane_shot_done;
  logic [3:0]       lane_word_valid;
  logic [3:0][28:0] lane_word_data;
  logic [3:0]       lane_word_old;
  logic [3:0][1:0]  lane_shot_closed;
  logic [3:0]       lane_word_ready;

  logic [3:0]       egress_word_valid;
  logic [3:0][28:0] egress_word_data;
  logic [3:0]       egress_word_old;
  logic [3:0]       slice_word_old;
  logic [3:0][1:0]  egress_shot_closed;
  logic [3:0]       egress_word_ready;

  for (genvar n = 0; n < 4; n++) begin : crossing
    if (n % 2 == 0) begin : west

      assign lane_step_valid[n]        = step_valid;
      assign lane_step_flush[n]        = step_flush;
      assign lane_step_data[n]         = step_data[n];
      assign lane_step_bin[n]          = step_bin;
      assign lane_step_first[n]        = step_first;
      assign lane_step_last[n]         = step_last;
      assign lane_shot_number[n]       = shot_number;
      assign lane_shot_scale[n]        = shot_scale[n];
      assign lane_shot_rank[n]         = shot_rank[n];
      assign lane_shot_strong[n]       = shot_strong[n];
      assign lane_shot_length_error[n] = shot_length_error;
      assign lane_shot_config_error[n] = shot_config_error[n];
      assign lane_envelope_valid[n]    = envelope_valid[n];
      assign lane_envelope_index[n]    = envelope_index;
      assign lane_envelope_data[n]     = envelope_data;
      assign credit_return[n]          = lane_credit_return[n];
      assign shot_done[n]              = lane_shot_done[n];

    end else begin : east

      logic        step_clk;
      logic        envelope_clk;
      logic        step_valid_stage;
      logic        step_flush_stage;
      logic        step_first_stage;
      logic        step_last_stage;
      logic [15:0] step_data_stage;
      logic [8:0]  step_bin_stage;
      logic [7:0]  shot_number_stage;
      logic [7:0]  shot_scale_stage;
      logic [4:0]  shot_rank_stage;
      logic [15:0] shot_strong_stage;
      logic        shot_length_error_stage;
      logic        shot_config_error_stage;
      logic        envelope_valid_stage;
      logic [4:0]  envelope_index_stage;
      logic [15:0] envelope_data_stage;
      logic [1:0]  credit_return_stage;
      logic        shot_done_stage;

      always_ff @(posedge clk_core or negedge lane_reset_n[n]) begin
        if (!lane_reset_n[n]) begin
          step_valid_stage     <= 1'b0;
          step_flush_stage     <= 1'b0;
          step_first_stage     <= 1'b0;
          step_last_stage      <= 1'b0;
          envelope_valid_stage <= 1'b0;
          credit_return_stage  <= 2'd0;
          shot_done_stage      <= 1'b0;
        end else begin
          step_valid_stage     <= step_valid;
          step_flush_stage     <= step_flush;
          step_first_stage     <= step_first;
          step_last_stage      <= step_last;
          envelope_valid_stage <= envelope_valid[n];
          credit_return_stage  <= lane_credit_return[n];
          shot_done_stage      <= lane_shot_done[n];
        end
      end

      clock_gate u_step_gate (
        .clk         (clk_core),
        .enable      (step_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
      );

      always_ff @(posedge step_clk) begin
        step_data_stage         <= step_data[n];
        step_bin_stage          <= step_bin;
        shot_number_stage       <= shot_number;
        shot_scale_stage        <= shot_scale[n];
        shot_rank_stage         <= shot_rank[n];
        shot_strong_stage       <= shot_strong[n];
        shot_length_error_stage <= shot_length_error;
        shot_config_error_stage <= shot_config_error[n];
      end

      clock_gate u_envelope_gate (
        .clk         (clk_core),
        .enable      (envelope_valid[n]),
        .test_enable (scan_en),
        .gated_clk   (envelope_clk)
      );

      always_ff @(posedge envelope_clk) begin
        envelope_index_stage <= envelope_index;
        envelope_data_stage  <= envelope_data;
      end

      assign lane_step_valid[n]        = step_valid_stage;
      assign lane_step_flush[n]        = step_flush_stage;
      assign lane_step_data[n]         = step_data_stage;
      assign lane_step_bin[n]          = step_bin_stage;
      assign lane_step_first[n]        = step_first_stage;
      assign lane_step_last[n]         = step_last_stage;
      assign lane_shot_number[n]       = shot_number_stage;
      assign lane_shot_scale[n]        = shot_scale_stage;
      assign lane_shot_rank[n]         = shot_rank_stage;
      assign lane_shot_strong[n]       = shot_strong_stage;
      assign lane_shot_length_error[n] = shot_length_error_stage;
      assign lane_shot_config_error[n] = shot_config_error_stage;
      assign lane_envelope_valid[n]    = envelope_valid_stage;
      assign lane_envelope_index[n]    = envelope_index_stage;
      assign lane_envelope_data[n]     = envelope_data_stage;
      assign credit_return[n]          = credit_return_stage;
      assign shot_done[n]              = shot_done_stage;

    end
  end

  // Word bus to the egress, one register slice per lane
  for (genvar n = 0; n < 4; n++) begin : word
    cfar_slice #(
      .WIDTH (30)
    ) u_slice (
      .clk       (clk_core),
      .reset_n   (lane_reset_n[n]),
      .in_valid  (lane_word_valid[n]),
      .in_data   ({lane_word_old[n], lane_word_data[n]}),
      .in_ready  (lane_word_ready[n]),
      .out_valid (egress_word_valid[n]),
      .out_data  ({slice_word_old[n], egress_word_data[n]}),
      .out_ready (egress_word_ready[n])
    );

    // A pass-0 word that entered the slice before its shot's last beat
    // becomes old while it waits there, so the lane's closed shots are
    // registered beside the slice. Bit 25 is the word's shot parity.
    always_ff @(posedge clk_core or negedge lane_reset_n[n]) begin
      if (!lane_reset_n[n]) begin
        egress_shot_closed[n] <= '0;
      end else begin
        egress_shot_closed[n] <= lane_shot_closed[n];
      end
    end

    assign egress_word_old[n] = slice_word_old[n] || egress_shot_closed[n][egress_word_data[n][25]];
  end

  // ============================================================
  // Lanes
  // ============================================================

  for (genvar n = 0; n < 4; n++) begin : lane
    cfar_lane #(
      .REF_CELLS (REF_CELLS)
    ) u_lane (
      .clk               (clk_core),
      .reset_n           (lane_reset_n[n]),
      .scan_en           (scan_en),
      .step_valid        (lane_step_valid[n]),
      .step_flush        (lane_step_flush[n]),
      .step_data         (lane_step_data[n]),
      .step_bin          (lane_step_bin[n]),
      .step_first        (lane_step_first[n]),
      .step_last         (lane_step_last[n]),
      .shot_number       (lane_shot_number[n]),
      .shot_scale        (lane_shot_scale[n]),
      .shot_rank         (lane_shot_rank[n]),
      .shot_strong       (lane_shot_strong[n]),
      .shot_length_error (lane_shot_length_error[n]),
      .shot_config_error (lane_shot_config_error[n]),
      .envelope_valid    (lane_envelope_valid[n]),
      .envelope_index    (lane_envelope_index[n]),
      .envelope_data     (lane_envelope_data[n]),
      .credit_return     (lane_credit_return[n]),
      .shot_done         (lane_shot_done[n]),
      .word_valid        (lane_word_valid[n]),
      .word_data         (lane_word_data[n]),
      .word_old          (lane_word_old[n]),
      .shot_closed       (lane_shot_closed[n]),
      .word_ready        (lane_word_ready[n])
    );
  end

  // ============================================================
  // Egress
  // ============================================================

  cfar_egress #(
    .REPLY_DEPTH (REPLY_DEPTH)
  ) u_egress (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (egress_word_valid),
    .word_data     (egress_word_data),
    .word_old      (egress_word_old),
    .word_ready    (egress_word_ready),
    .reply_valid   (reply_valid),
    .reply_tag     (reply_tag),
    .reply_address (reply_address),
    .reply_data    (reply_data),
    .reply_pop     (reply_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ============================================================
  // Capture pass-through
  // ============================================================

  cap_passthrough u_passthrough (
    .clk       (clk_cap),
    .reset_n   (cap_reset_n),
    .in_data   (cap_in_data),
    .in_valid  (cap_in_valid),
    .in_side   (cap_in_side),
    .out_data  (cap_out_data),
    .out_valid (cap_out_valid),
    .out_side  (cap_out_side)
  );

endmodule
