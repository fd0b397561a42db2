module tap_adapt #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         s_ref_tvalid,
  input  logic [15:0]  s_ref_tdata,
  input  logic         s_res_tvalid,
  input  logic [31:0]  s_res_tdata,
  output logic [111:0] tap_i,
  output logic [111:0] tap_q,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 16 / NUM_LANES;
  localparam int BANK_WIDTH = (BANKS > 2) ? 2 : 1;

  if (NUM_LANES != 4 && NUM_LANES != 8 && NUM_LANES != 16) begin : gen_lane_count_check
    $fatal(1, "NUM_LANES must be 4, 8 or 16");
  end

  logic compute_reset_n;
  logic compute_reset;
  logic preset_n_sync;
  logic core_reset_n_sync;
  logic freeze;
  logic freeze_sync;
  logic commit_req;
  logic commit_take;
  logic commit_ack;
  logic read_req;
  logic read_take;
  logic read_ack;
  logic [4:0] read_addr;
  logic [63:0] read_data;
  logic [12:0] stage_window;
  logic [7:0] stage_holdoff;
  logic [2:0] stage_step;
  logic [27:0] stage_deadband;
  logic [3:0] stage_dither_shift;
  logic stage_dither_en;
  logic [95:0] stage_delay;
  logic config_valid;
  logic [12:0] pending_window;
  logic [7:0] pending_holdoff;
  logic [NUM_LANES-1:0][5:0] lane_delay;
  logic [2:0] update_step;
  logic [27:0] update_deadband;
  logic [3:0] update_dither_shift;
  logic update_dither_en;
  logic frozen;
  logic mismatch;
  logic history_shift;
  logic history_enable_next;
  logic history_enable_q;
  logic history_clk;
  logic lane_enable_next;
  logic first_c0;
  logic last_c0;
  logic [BANK_WIDTH-1:0] bank_c0;
  logic valid_c4;
  logic first_c4;
  logic last_c3;
  logic last_c4;
  logic last_c5;
  logic [BANK_WIDTH-1:0] bank_c5;
  logic last_c6;
  logic [BANK_WIDTH-1:0] bank_c6;
  logic reference_valid;
  logic [15:0] reference_data;
  logic residual_valid;
  logic [NUM_LANES/2-1:0][19:0] residual_broadcast;
  logic [7:0][7:0][15:0] history_segments;
  logic [7:0][NUM_LANES-1:0][15:0] selected;
  logic [NUM_LANES-1:0][31:0] sum_i;
  logic [NUM_LANES-1:0][31:0] sum_q;
  logic [15:0][6:0] code_i;
  logic [15:0][6:0] code_q;

  // resets
  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(compute_reset_n)
  );

  assign compute_reset = !compute_reset_n;

  reset_sync u_pclk_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(preset_n_sync)
  );

  reset_sync u_pclk_core_reset (
    .clk      (pclk),
    .rst_n_in (rst_n),
    .rst_n_out(core_reset_n_sync)
  );

  // register file and crossings
  tap_adapt_apb #(
    .NUM_LANES(NUM_LANES)
  ) u_apb (
    .pclk               (pclk),
    .preset_n_sync      (preset_n_sync),
    .core_reset_n_sync  (core_reset_n_sync),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .freeze             (freeze),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .stage_window       (stage_window),
    .stage_holdoff      (stage_holdoff),
    .stage_step         (stage_step),
    .stage_deadband     (stage_deadband),
    .stage_dither_shift (stage_dither_shift),
    .stage_dither_en    (stage_dither_en),
    .stage_delay        (stage_delay),
    .read_req           (read_req),
    .read_addr          (read_addr),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .status_config_valid(config_valid),
    .status_frozen      (frozen),
    .status_mismatch    (mismatch)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_freeze_sync (
    .clk(clk),
    .d  (freeze),
    .q  (freeze_sync)
  );

  tap_adapt_handshake u_commit_handshake (
    .clk (clk),
    .rst (compute_reset),
    .req (commit_req),
    .take(commit_take),
    .ack (commit_ack)
  );

  tap_adapt_handshake u_read_handshake (
    .clk (clk),
    .rst (compute_reset),
    .req (read_req),
    .take(read_take),
    .ack (read_ack)
  );

  // control
  tap_adapt_sequencer #(
    .NUM_LANES(NUM_LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst                (compute_reset),
    .freeze             (freeze_sync),
    .config_valid       (config_valid),
    .commit_take        (commit_take),
    .window_length      (pending_window),
    .holdoff            (pending_holdoff),
    .reference_valid    (reference_valid),
    .residual_valid     (residual_valid),
    .frozen             (frozen),
    .mismatch           (mismatch),
    .history_shift      (history_shift),
    .history_enable_next(history_enable_next),
    .lane_enable_next   (lane_enable_next),
    .first_c0           (first_c0),
    .last_c0            (last_c0),
    .bank_c0            (bank_c0),
    .valid_c4           (valid_c4),
    .first_c4           (first_c4),
    .last_c3            (last_c3),
    .last_c4            (last_c4),
    .last_c5            (last_c5),
    .bank_c5            (bank_c5),
    .last_c6            (last_c6),
    .bank_c6            (bank_c6)
  );

  tap_adapt_config #(
    .NUM_LANES(NUM_LANES)
  ) u_config (
    .clk                (clk),
    .rst                (compute_reset),
    .commit_take        (commit_take),
    .stage_window       (stage_window),
    .stage_holdoff      (stage_holdoff),
    .stage_step         (stage_step),
    .stage_deadband     (stage_deadband),
    .stage_dither_shift (stage_dither_shift),
    .stage_dither_en    (stage_dither_en),
    .stage_delay        (stage_delay),
    .first_c0           (first_c0),
    .last_c0            (last_c0),
    .bank_c0            (bank_c0),
    .config_valid       (config_valid),
    .pending_window     (pending_window),
    .pending_holdoff    (pending_holdoff),
    .lane_delay         (lane_delay),
    .update_step        (update_step),
    .update_deadband    (update_deadband),
    .update_dither_shift(update_dither_shift),
    .update_dither_en   (update_dither_en)
  );

  // history root gate, open during reset
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      history_enable_q <= 1'b1;
    end else begin
      history_enable_q <= history_enable_next;
    end
  end

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (history_enable_q),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  // input and history
  tap_adapt_input #(
    .NUM_LANES(NUM_LANES)
  ) u_input (
    .clk               (clk),
    .history_clk       (history_clk),
    .rst               (compute_reset),
    .s_ref_tvalid      (s_ref_tvalid),
    .s_ref_tdata       (s_ref_tdata),
    .s_res_tvalid      (s_res_tvalid),
    .s_res_tdata       (s_res_tdata),
    .reference_valid   (reference_valid),
    .reference_data    (reference_data),
    .residual_valid    (residual_valid),
    .residual_broadcast(residual_broadcast)
  );

  tap_adapt_history u_history (
    .clk     (history_clk),
    .shift   (history_shift),
    .sample  (reference_data),
    .segments(history_segments)
  );

  for (genvar segment = 0; segment < 8; segment++) begin : gen_select
    tap_adapt_segment_select #(
      .NUM_LANES(NUM_LANES),
      .SEGMENT  (segment)
    ) u_select (
      .samples (history_segments[segment]),
      .delay   (lane_delay),
      .selected(selected[segment])
    );
  end

  // lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    logic lane_enable_q;
    logic lane_clk;
    logic [7:0][15:0] segment_samples;

    // lane root gate, open during reset
    // kept once per lane so that each gate has its own enable flop beside it
    (* keep *)
    always_ff @(posedge clk) begin
      if (compute_reset) begin
        lane_enable_q <= 1'b1;
      end else begin
        lane_enable_q <= lane_enable_next;
      end
    end

    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_enable_q),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    for (genvar segment = 0; segment < 8; segment++) begin : gen_segment
      assign segment_samples[segment] = selected[segment][lane];
    end

    tap_adapt_lane u_lane (
      .clk            (lane_clk),
      .valid_c4       (valid_c4),
      .first_c4       (first_c4),
      .segment_samples(segment_samples),
      .residual       (residual_broadcast[lane / 2]),
      .sum_i          (sum_i[lane]),
      .sum_q          (sum_q[lane])
    );
  end

  // gradients and update
  tap_adapt_gradient_bank #(
    .NUM_LANES(NUM_LANES)
  ) u_gradient (
    .clk      (clk),
    .rst      (compute_reset),
    .sum_i    (sum_i),
    .sum_q    (sum_q),
    .last_c5  (last_c5),
    .bank_c5  (bank_c5),
    .read_take(read_take),
    .read_addr(read_addr),
    .code_i   (code_i),
    .code_q   (code_q),
    .read_data(read_data)
  );

  tap_adapt_update #(
    .NUM_LANES(NUM_LANES)
  ) u_update (
    .clk         (clk),
    .rst         (compute_reset),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .last_c3     (last_c3),
    .last_c4     (last_c4),
    .last_c5     (last_c5),
    .last_c6     (last_c6),
    .bank_c6     (bank_c6),
    .step        (update_step),
    .deadband    (update_deadband),
    .dither_shift(update_dither_shift),
    .dither_en   (update_dither_en),
    .test_enable (scan_en),
    .code_i      (code_i),
    .code_q      (code_q)
  );

  assign tap_i = code_i;
  assign tap_q = code_q;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
