// Reduction root
module reduce_root #(
  parameter int WEST_WIDTH = 32,
  parameter int EAST_WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         sums_valid,
  input  logic [1:0]                   sums_kind,
  input  logic [9*WEST_WIDTH-1:0]      west_sums,
  input  logic [9*EAST_WIDTH-1:0]      east_sums,
  input  logic                         prior_ready,
  input  logic signed [34:0]           prior_a11,
  input  logic signed [34:0]           prior_a22,
  input  logic signed [34:0]           prior_a33,
  input  logic signed [34:0]           prior_a12,
  input  logic signed [34:0]           prior_a13,
  input  logic signed [34:0]           prior_a23,
  input  logic                         prior_reset,
  output logic                         lambda_valid,
  output logic signed [36:0]           lambda_a11,
  output logic signed [36:0]           lambda_a22,
  output logic signed [36:0]           lambda_a33,
  output logic signed [36:0]           lambda_a12,
  output logic signed [36:0]           lambda_a13,
  output logic signed [36:0]           lambda_a23,
  output logic signed [35:0]           lambda_b1,
  output logic signed [35:0]           lambda_b2,
  output logic signed [35:0]           lambda_b3,
  output logic                         beats_valid,
  output logic [16*22-1:0]             beat_sums
);

  logic          waiting;
  logic          block_valid;
  logic          fire;
  logic          gated_clk;
  logic [34:0]   prior [6];
  logic [34:0]   prior_term [6];
  logic [36:0]   matrix_next [6];
  logic [35:0]   vector_next [3];

  // Hold the sums until the prior is ready
  assign block_valid = sums_valid & (sums_kind == 2'b00);
  assign fire = (block_valid | waiting) & prior_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      lambda_valid <= 1'b0;
    end else begin
      waiting <= (block_valid | waiting) & ~prior_ready;
      lambda_valid <= fire;
    end
  end

  // Add the halves and the prior, which is the reset prior for a block whose matrix came from its preview
  // The beats of a preview take the same adders with no prior.
  assign prior[0] = prior_a11;
  assign prior[1] = prior_a22;
  assign prior[2] = prior_a33;
  assign prior[3] = prior_a12;
  assign prior[4] = prior_a13;
  assign prior[5] = prior_a23;

  for (genvar k = 0; k < 6; k++) begin : g_prior
    localparam logic [34:0] RESET_PRIOR = (k < 3) ? 35'd1 : 35'd0;

    assign prior_term[k] = (sums_kind != 2'b00) ? 35'd0 : prior_reset ? RESET_PRIOR : prior[k];
  end

  for (genvar k = 0; k < 6; k++) begin : g_matrix
    logic [WEST_WIDTH-1:0] west;
    logic [EAST_WIDTH-1:0] east;

    assign west = west_sums[k*WEST_WIDTH +: WEST_WIDTH];
    assign east = east_sums[k*EAST_WIDTH +: EAST_WIDTH];
    assign matrix_next[k] = {{(37-WEST_WIDTH){west[WEST_WIDTH-1]}}, west}
                          + {{(37-EAST_WIDTH){east[EAST_WIDTH-1]}}, east}
                          + {{2{prior_term[k][34]}}, prior_term[k]};
  end

  for (genvar k = 0; k < 3; k++) begin : g_vector
    logic [WEST_WIDTH-1:0] west;
    logic [EAST_WIDTH-1:0] east;

    assign west = west_sums[(k+6)*WEST_WIDTH +: WEST_WIDTH];
    assign east = east_sums[(k+6)*EAST_WIDTH +: EAST_WIDTH];
    assign vector_next[k] = {{(36-WEST_WIDTH){west[WEST_WIDTH-1]}}, west}
                          + {{(36-EAST_WIDTH){east[EAST_WIDTH-1]}}, east};
  end

  // Register lambda when the block fires
  clock_gate u_gate (
    .clk         (clk),
    .enable      (fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    lambda_a11 <= matrix_next[0];
    lambda_a22 <= matrix_next[1];
    lambda_a33 <= matrix_next[2];
    lambda_a12 <= matrix_next[3];
    lambda_a13 <= matrix_next[4];
    lambda_a23 <= matrix_next[5];
    lambda_b1 <= vector_next[0];
    lambda_b2 <= vector_next[1];
    lambda_b3 <= vector_next[2];
  end

  // Check the lambda gate
  gate_edge: assert property (@(posedge gated_clk) ((block_valid || waiting) && prior_ready) || !rst_n || scan_en);
  gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> gated_clk);
  gate_hold: assert property (@(posedge clk) !(((block_valid || waiting) && prior_ready) || !rst_n || scan_en)
    |=> $stable({lambda_a11, lambda_a22, lambda_a33, lambda_a12, lambda_a13, lambda_a23,
                 lambda_b1, lambda_b2, lambda_b3}));

  // Keep the two beats of a preview, eight sums each
  // The sums of the enabled lanes fit 21 bits (P) and 22 bits (Q), so their low 22 bits are exact. The beat
  // registers and clocks are arrays, because the simulator mixes up a signal that each loop iteration declares
  // under the same name.
  logic [1:0]         beat_load;
  logic [1:0]         beat_clk;
  logic [1:0][175:0]  beat_hold;

  for (genvar h = 0; h < 2; h++) begin : g_beat
    assign beat_load[h] = sums_valid && sums_kind == {1'b1, 1'(h)};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load[h] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[h])
    );

    always_ff @(posedge beat_clk[h]) begin
      for (int k = 0; k < 6; k++) begin
        beat_hold[h][22*k +: 22] <= matrix_next[k][21:0];
      end
      beat_hold[h][22*6 +: 22] <= vector_next[0][21:0];
      beat_hold[h][22*7 +: 22] <= vector_next[1][21:0];
    end

    // Check the beat gate and the width of the sums
    gate_edge: assert property (@(posedge beat_clk[h]) beat_load[h] || !rst_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> beat_clk[h]);
    gate_hold: assert property (@(posedge clk) !(beat_load[h] || !rst_n || scan_en) |=> $stable(beat_hold[h]));

    for (genvar k = 0; k < 8; k++) begin : g_width
      if (k < 6) begin : g_matrix_width
        assert property (@(posedge clk) disable iff (!rst_n) beat_load[h]
          |-> (matrix_next[k][36:21] == '0) || (&matrix_next[k][36:21]));
      end else begin : g_vector_width
        assert property (@(posedge clk) disable iff (!rst_n) beat_load[h]
          |-> (vector_next[k-6][35:21] == '0) || (&vector_next[k-6][35:21]));
      end
    end
  end

  assign beat_sums = beat_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_valid <= 1'b0;
    end else begin
      beats_valid <= sums_valid & (sums_kind == 2'b11);
    end
  end

  // Check that nothing arrives while a block waits, and that the beats come in order
  assert property (@(posedge clk) disable iff (!rst_n) !(sums_valid && waiting));
  assert property (@(posedge clk) disable iff (!rst_n) sums_valid |-> sums_kind != 2'b01);

endmodule
