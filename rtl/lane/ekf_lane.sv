// Lane partition
module ekf_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic [31:0]  sym_data,
  input  logic         cfg_first,
  input  logic         cfg_accept,
  input  logic         cfg_enable,
  input  logic [6:0]   cfg_length,
  input  logic [3:0]   cfg_alpha,
  input  logic         cfg_preview,
  input  logic         jm_valid,
  input  logic [127:0] jm_data,
  input  logic         jm_go,
  output logic         acc_valid,
  output logic [1:0]   acc_kind,
  output logic [31:0]  acc_a11,
  output logic [31:0]  acc_a22,
  output logic [31:0]  acc_a33,
  output logic [31:0]  acc_a12,
  output logic [31:0]  acc_a13,
  output logic [31:0]  acc_a23,
  output logic [31:0]  acc_b1,
  output logic [31:0]  acc_b2,
  output logic [31:0]  acc_b3,
  output logic [15:0]  stat_blocks,
  output logic [15:0]  stat_drops,
  output logic         stat_ready,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Identity in Q2.14, J11 and J22 real at 1.0
  localparam logic [127:0] IDENTITY = {16'h0000, 16'h4000, 32'h0, 32'h0, 16'h0000, 16'h4000};

  logic         reset_n;
  logic         sym_valid_q;
  logic [31:0]  sym_data_q;
  logic         cfg_first_q;
  logic         cfg_accept_q;
  logic         cfg_enable_q;
  logic [6:0]   cfg_length_q;
  logic [3:0]   cfg_alpha_q;
  logic         cfg_preview_q;
  logic         jm_valid_q;
  logic         jm_go_q;
  logic         matrix_clk;
  logic [127:0] matrix;
  logic         pipeline_clk;

  logic         write_enable;
  logic         write_bank;
  logic [5:0]   write_index;
  logic         issue;
  logic         issue_bank;
  logic [5:0]   issue_index;
  logic [6:0]   stage_valid;
  logic         pipeline_enable;
  logic         accumulate_first;
  logic         result_load;
  logic [3:0]   block_alpha;
  logic         init_write;
  logic [5:0]   init_address;
  logic         preview_write;
  logic         preview_first;
  logic         preview_last;
  logic         block_done;
  logic         beat_send;
  logic         beat_second;
  logic [151:0] beat_sums;

  logic [31:0]  symbol;
  logic [47:0]  y_derotated;
  logic [47:0]  y_sliced;
  logic [47:0]  errors;
  logic [5:0]   point_x;
  logic [5:0]   point_y;
  logic [7:0]   weight_codes;
  logic [15:0]  weight_shifts;

  // Register the pins
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    sym_valid_q <= sym_valid;
    sym_data_q <= sym_data;
    cfg_first_q <= cfg_first;
    cfg_accept_q <= cfg_accept;
    cfg_enable_q <= cfg_enable;
    cfg_length_q <= cfg_length;
    cfg_alpha_q <= cfg_alpha;
    cfg_preview_q <= cfg_preview;
    jm_valid_q <= jm_valid;
    jm_go_q <= jm_go;
  end

  // Load the matrix on a new one
  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (jm_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (!reset_n) begin
      matrix <= IDENTITY;
    end else begin
      matrix <= jm_data;
    end
  end

  // Check the matrix gate
  matrix_gate_edge: assert property (@(posedge matrix_clk) jm_valid || !reset_n || scan_en);
  matrix_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> matrix_clk);
  matrix_gate_hold: assert property (@(posedge clk) !(jm_valid || !reset_n || scan_en) |=> $stable(matrix));

  // Leave the chains to the scan insertion
  assign scan_out = 2'b00;

  lane_ctrl u_ctrl (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid_q),
    .cfg_first        (cfg_first_q),
    .cfg_accept       (cfg_accept_q),
    .cfg_enable       (cfg_enable_q),
    .cfg_length       (cfg_length_q),
    .cfg_alpha        (cfg_alpha_q),
    .cfg_preview      (cfg_preview_q),
    .jm_valid         (jm_valid_q),
    .jm_go            (jm_go_q),
    .beat_send        (beat_send),
    .beat_second      (beat_second),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_index      (write_index),
    .issue            (issue),
    .issue_bank       (issue_bank),
    .issue_index      (issue_index),
    .stage_valid      (stage_valid),
    .pipeline_enable  (pipeline_enable),
    .accumulate_first (accumulate_first),
    .result_load      (result_load),
    .block_alpha      (block_alpha),
    .init_write       (init_write),
    .init_address     (init_address),
    .preview_write    (preview_write),
    .preview_first    (preview_first),
    .preview_last     (preview_last),
    .block_done       (block_done),
    .acc_valid        (acc_valid),
    .acc_kind         (acc_kind),
    .stat_blocks      (stat_blocks),
    .stat_drops       (stat_drops),
    .stat_ready       (stat_ready)
  );

  lane_buffer u_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_index  (write_index),
    .write_symbol (sym_data_q),
    .issue        (issue),
    .issue_bank   (issue_bank),
    .issue_index  (issue_index),
    .symbol       (symbol)
  );

  lane_preview u_preview (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .preview_write (preview_write),
    .preview_first (preview_first),
    .preview_last  (preview_last),
    .write_symbol  (sym_data_q),
    .block_done    (block_done),
    .beat_send     (beat_send),
    .beat_second   (beat_second),
    .beat_sums     (beat_sums)
  );

  // Clock the datapath while symbols are in flight
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  lane_derotate u_derotate (
    .clk    (pipeline_clk),
    .symbol (symbol),
    .matrix (matrix),
    .y      (y_derotated)
  );

  lane_slicer u_slicer (
    .clk      (pipeline_clk),
    .y        (y_derotated),
    .y_sliced (y_sliced),
    .errors   (errors),
    .point_x  (point_x),
    .point_y  (point_y)
  );

  lane_stats u_stats (
    .clk           (clk),
    .pipeline_clk  (pipeline_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (stage_valid[3]),
    .modify_valid  (stage_valid[4]),
    .write_valid   (stage_valid[5]),
    .alpha         (block_alpha),
    .point_x       (point_x),
    .point_y       (point_y),
    .errors        (errors),
    .init_write    (init_write),
    .init_address  (init_address),
    .weight_codes  (weight_codes),
    .weight_shifts (weight_shifts)
  );

  lane_contrib u_contrib (
    .clk              (clk),
    .pipeline_clk     (pipeline_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .y                (y_sliced),
    .errors           (errors),
    .weight_codes     (weight_codes),
    .weight_shifts    (weight_shifts),
    .accumulate       (stage_valid[6]),
    .accumulate_first (accumulate_first),
    .result_load      (result_load),
    .beat_load        (beat_send),
    .beat_sums        (beat_sums),
    .acc_a11          (acc_a11),
    .acc_a22          (acc_a22),
    .acc_a33          (acc_a33),
    .acc_a12          (acc_a12),
    .acc_a13          (acc_a13),
    .acc_a23          (acc_a23),
    .acc_b1           (acc_b1),
    .acc_b2           (acc_b2),
    .acc_b3           (acc_b3)
  );

  // Check the pipeline gate
  pipeline_gate_edge: assert property (@(posedge pipeline_clk) (|stage_valid[5:0]) || !reset_n || scan_en);
  pipeline_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> pipeline_clk);

endmodule
