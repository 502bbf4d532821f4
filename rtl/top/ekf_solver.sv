// Information-form solve and next prior
module ekf_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lambda_valid,
  input  logic signed [36:0] lambda_a11,
  input  logic signed [36:0] lambda_a22,
  input  logic signed [36:0] lambda_a33,
  input  logic signed [36:0] lambda_a12,
  input  logic signed [36:0] lambda_a13,
  input  logic signed [36:0] lambda_a23,
  input  logic signed [35:0] lambda_b1,
  input  logic signed [35:0] lambda_b2,
  input  logic signed [35:0] lambda_b3,
  input  logic [21:0]        block_proc_noise,
  input  logic [6:0]         block_det_floor,
  input  logic signed [7:0]  block_p_clamp,
  output logic               prior_ready,
  output logic signed [34:0] prior_a11,
  output logic signed [34:0] prior_a22,
  output logic signed [34:0] prior_a33,
  output logic signed [34:0] prior_a12,
  output logic signed [34:0] prior_a13,
  output logic signed [34:0] prior_a23,
  output logic               delta_valid,
  output logic signed [15:0] delta1,
  output logic signed [15:0] delta2,
  output logic signed [15:0] delta3,
  output logic               held,
  output logic               clamped,
  output logic signed [7:0]  p_exponent,
  output logic [15:0]        p_trace
);

  // Matrices travel in the order 11, 22, 33, 12, 13, 23. A solve runs steps
  // 0 to 11 from lambda_valid, and the inversion of the next prior follows
  // through the same steps 13 cycles later, with one more step to scale the
  // diagonal.
  logic [12:1] solve_step;
  logic [12:0] prior_step;
  logic [8:0]  step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_step <= '0;
      prior_step <= '0;
    end else begin
      solve_step <= {solve_step[11:1], lambda_valid};
      prior_step <= {prior_step[11:0], solve_step[12]};
    end
  end

  assign step[0] = lambda_valid || prior_step[0];
  assign step[8:1] = solve_step[8:1] | prior_step[8:1];
  assign delta_valid = solve_step[12];

  // prior handshake with the root
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_ready <= 1'b1;
    end else if (lambda_valid) begin
      prior_ready <= 1'b0;
    end else if (prior_step[12]) begin
      prior_ready <= 1'b1;
    end
  end

  // block parameters
  logic              block_clk;
  logic [21:0]       proc_noise;
  logic [6:0]        det_floor;
  logic signed [7:0] p_clamp;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (lambda_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    proc_noise <= block_proc_noise;
    det_floor <= block_det_floor;
    p_clamp <= block_p_clamp;
  end

  // Check the block gate
  block_gate_edge: assert property (@(posedge block_clk) lambda_valid || !rst_n || scan_en);
  block_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> block_clk);
  block_gate_hold: assert property (@(posedge clk) !(lambda_valid || !rst_n || scan_en)
    |=> $stable({proc_noise, det_floor, p_clamp}));

  // normalize the matrix (steps 0 and 3) and the vector (steps 0 and 6)
  logic [9*37-1:0]   sums;
  logic [6*33-1:0]   noisy;
  logic [6*37-1:0]   invert_values;
  logic [6*37-1:0]   matrix_values;
  logic [6*18-1:0]   matrix_mantissas;
  logic [4:0]        matrix_shift;
  logic [3*37-1:0]   vector_values;
  logic [3*18-1:0]   vector_mantissas;
  logic [4:0]        vector_shift;

  always_comb begin
    if (prior_step[0]) begin
      for (int k = 0; k < 6; k++) begin
        invert_values[k*37 +: 37] = 37'($signed(noisy[k*33 +: 33]));
      end
    end else begin
      invert_values = {lambda_a23, lambda_a13, lambda_a12, lambda_a33, lambda_a22, lambda_a11};
    end
  end

  // Cofactors sit in sums 0, 1, 2, 4, 6 and 7, the vector in 2, 4 and 7.
  // The input selects are flops of their own, as they fan out widely.
  logic cofactor_input;
  logic vector_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cofactor_input <= 1'b0;
      vector_input <= 1'b0;
    end else begin
      cofactor_input <= step[2];
      vector_input <= step[5];
    end
  end

  assign matrix_values = cofactor_input ? {sums[7*37 +: 37], sums[6*37 +: 37], sums[4*37 +: 37], sums[2*37 +: 37], sums[1*37 +: 37], sums[0*37 +: 37]} : invert_values;
  assign vector_values = vector_input ? {sums[7*37 +: 37], sums[4*37 +: 37], sums[2*37 +: 37]} : {37'(lambda_b3), 37'(lambda_b2), 37'(lambda_b1)};

  solver_normalize #(
    .COUNT (6),
    .WIDTH (37)
  ) u_matrix_normalize (
    .values    (matrix_values),
    .mantissas (matrix_mantissas),
    .shift     (matrix_shift)
  );

  solver_normalize #(
    .COUNT (3),
    .WIDTH (37)
  ) u_vector_normalize (
    .values    (vector_values),
    .mantissas (vector_mantissas),
    .shift     (vector_shift)
  );

  logic              lm_clk;
  logic              cm_clk;
  logic              bm_clk;
  logic              vector_shift_clk;
  logic [3*18-1:0]   lm_row;
  logic [6*18-1:0]   cm;
  logic [3*18-1:0]   bm;
  logic [4:0]        shift_l;
  logic [4:0]        shift_c;
  logic [4:0]        shift_b;
  logic [4:0]        shift_u;

  clock_gate u_lm_gate (
    .clk         (clk),
    .enable      (step[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lm_clk)
  );

  clock_gate u_cm_gate (
    .clk         (clk),
    .enable      (step[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cm_clk)
  );

  clock_gate u_bm_gate (
    .clk         (clk),
    .enable      (lambda_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bm_clk)
  );

  clock_gate u_vector_shift_gate (
    .clk         (clk),
    .enable      (solve_step[6] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_shift_clk)
  );

  // The product bank registers its own operands. Only the first row of Lm
  // is kept here, for the determinant.
  always_ff @(posedge lm_clk) begin
    lm_row <= {matrix_mantissas[4*18 +: 18], matrix_mantissas[3*18 +: 18], matrix_mantissas[0*18 +: 18]};
    shift_l <= matrix_shift;
  end

  always_ff @(posedge cm_clk) begin
    cm <= matrix_mantissas;
    shift_c <= matrix_shift;
  end

  always_ff @(posedge bm_clk) begin
    bm <= vector_mantissas;
    shift_b <= vector_shift;
  end

  always_ff @(posedge vector_shift_clk) begin
    shift_u <= vector_shift;
  end

  // Check the lm gate
  lm_gate_edge: assert property (@(posedge lm_clk) lambda_valid || prior_step[0] || !rst_n || scan_en);
  lm_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> lm_clk);
  lm_gate_hold: assert property (@(posedge clk) !(lambda_valid || prior_step[0] || !rst_n || scan_en)
    |=> $stable({lm_row, shift_l}));

  // Check the cm gate
  cm_gate_edge: assert property (@(posedge cm_clk) solve_step[3] || prior_step[3] || !rst_n || scan_en);
  cm_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> cm_clk);
  cm_gate_hold: assert property (@(posedge clk) !(solve_step[3] || prior_step[3] || !rst_n || scan_en)
    |=> $stable({cm, shift_c}));

  // Check the bm gate
  bm_gate_edge: assert property (@(posedge bm_clk) lambda_valid || !rst_n || scan_en);
  bm_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> bm_clk);
  bm_gate_hold: assert property (@(posedge clk) !(lambda_valid || !rst_n || scan_en) |=> $stable({bm, shift_b}));

  // Check the vector shift gate
  vector_shift_gate_edge: assert property (@(posedge vector_shift_clk) solve_step[6] || !rst_n || scan_en);
  vector_shift_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> vector_shift_clk);

  // Products load their operands in steps 0 (cofactors), 3 (determinant and
  // vector), 6 (seed) and 8 (correction), multiply in the next step and sum
  // in the one after.
  logic               positive;
  logic [5:0]         leading_one;
  logic [17:0]        seed_next;
  logic signed [11:0] correction;

  solver_products u_products (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .operand_phase ({step[8], step[6], step[3], step[0]}),
    .prior_lanes   (prior_step[6]),
    .matrix        (matrix_mantissas),
    .vector        (vector_mantissas),
    .lm_row        (lm_row),
    .cm            (cm),
    .bm            (bm),
    .seed          (seed_next),
    .correction    (correction),
    .sums          (sums)
  );

  // reciprocal of the determinant in sum 0 (steps 6 to 8)
  solver_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seed_load       (step[6]),
    .error_load      (step[7]),
    .determinant     (sums[36:0]),
    .positive        (positive),
    .leading_one     (leading_one),
    .seed_next       (seed_next),
    .correction      (correction)
  );

  // hold decision, output shift and exponent (step 7)
  logic signed [7:0] exponent;
  logic [6:0]        magnitude;
  logic signed [8:0] solve_shift;
  logic signed [8:0] prior_shift;
  logic signed [8:0] block_exponent;
  logic              hold_clk;
  logic              hold;
  logic signed [7:0] scale_shift;
  logic signed [7:0] solve_exponent;

  assign magnitude = 7'(leading_one) + 7'(3 * shift_l) + 7'(shift_c);
  assign solve_shift = 9'(shift_u) + 9'(shift_b) - 9'(shift_l) - 9'(leading_one) - 9'sd2;
  assign prior_shift = -9'sd18 - 9'(leading_one) - 9'(shift_l) - 9'(exponent);
  assign block_exponent = -9'(leading_one) - 9'(shift_l);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step[7] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= !positive || (solve_step[7] && magnitude < det_floor);
    scale_shift <= prior_step[7] ? 8'(prior_shift) : 8'(solve_shift);
    solve_exponent <= 8'(block_exponent);
  end

  // Check the hold gate
  hold_gate_edge: assert property (@(posedge hold_clk) solve_step[7] || prior_step[7] || !rst_n || scan_en);
  hold_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> hold_clk);
  hold_gate_hold: assert property (@(posedge clk) !(solve_step[7] || prior_step[7] || !rst_n || scan_en)
    |=> $stable({hold, scale_shift, solve_exponent}));

  // Scale by the output shift. Step 11 scales the vector of a solve or the
  // off-diagonal of a prior, step 12 of a prior the diagonal.
  logic [3*37-1:0]    scale_input;
  logic signed [34:0] scaled [3];
  logic [2:0]         wider_than_14;

  assign scale_input = prior_step[12] ? {sums[7*37 +: 37], sums[5*37 +: 37], sums[2*37 +: 37]} : {sums[4*37 +: 37], sums[1*37 +: 37], sums[0*37 +: 37]};

  for (genvar k = 0; k < 3; k++) begin : g_scale
    solver_scale u_scale (
      .value     (scale_input[k*37 +: 37]),
      .shift     (scale_shift),
      .scaled    (scaled[k]),
      .wider_than_14 (wider_than_14[k])
    );
  end

  // increment, clamped to 0.125 rad
  logic signed [15:0] increment [3];

  for (genvar k = 0; k < 3; k++) begin : g_increment
    always_comb begin
      if (hold) begin
        increment[k] = '0;
      end else if (wider_than_14[k]) begin
        increment[k] = scale_input[k*37+36] ? -16'sd8192 : 16'sd8192;
      end else begin
        increment[k] = 16'($signed(scaled[k][13:0]));
      end
    end
  end

  // Cm * R >>> 18 always fits 18 bits, so the saturation of the posterior needs no logic.
  logic signed [17:0] posterior_next [6];
  logic signed [17:0] posterior [6];
  logic signed [17:0] diagonal [3];
  logic signed [19:0] trace;

  assign posterior_next[0] = sums[2*37+18 +: 18];
  assign posterior_next[1] = sums[5*37+18 +: 18];
  assign posterior_next[2] = sums[7*37+18 +: 18];
  assign posterior_next[3] = sums[3*37+18 +: 18];
  assign posterior_next[4] = sums[8*37+18 +: 18];
  assign posterior_next[5] = sums[6*37+18 +: 18];

  for (genvar k = 0; k < 3; k++) begin : g_diagonal
    assign diagonal[k] = hold ? posterior[k] : posterior_next[k];
  end

  // The sum of three diagonals over 16 stays inside 16 bits, so it needs no saturation.
  assign trace = 20'(diagonal[0]) + 20'(diagonal[1]) + 20'(diagonal[2]);

  // block outputs
  logic              output_clk;
  logic signed [7:0] exponent_next;

  assign exponent_next = hold ? exponent : solve_exponent;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (solve_step[11] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    delta1 <= increment[0];
    delta2 <= increment[1];
    delta3 <= increment[2];
    held <= hold;
    p_exponent <= exponent_next;
    p_trace <= trace[19:4];
  end

  // Check the output gate
  output_gate_edge: assert property (@(posedge output_clk) solve_step[11] || !rst_n || scan_en);
  output_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> output_clk);
  output_gate_hold: assert property (@(posedge clk) !(solve_step[11] || !rst_n || scan_en)
    |=> $stable({delta1, delta2, delta3, held, p_exponent, p_trace}));

  // posterior covariance, kept for held blocks
  logic posterior_clk;

  clock_gate u_posterior_gate (
    .clk         (clk),
    .enable      ((solve_step[11] && !hold) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (posterior_clk)
  );

  always_ff @(posedge posterior_clk) begin
    if (!rst_n) begin
      posterior[0] <= 18'sd65536;
      posterior[1] <= 18'sd65536;
      posterior[2] <= 18'sd65536;
      posterior[3] <= '0;
      posterior[4] <= '0;
      posterior[5] <= '0;
      exponent <= -8'sd16;
    end else begin
      for (int k = 0; k < 6; k++) begin
        posterior[k] <= posterior_next[k];
      end
      exponent <= solve_exponent;
    end
  end

  // Check the posterior gate
  posterior_gate_edge: assert property (@(posedge posterior_clk) (solve_step[11] && !hold) || !rst_n || scan_en);
  posterior_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> posterior_clk);
  posterior_gate_hold: assert property (@(posedge clk) !((solve_step[11] && !hold) || !rst_n || scan_en)
    |=> $stable({posterior[0], posterior[1], posterior[2], posterior[3], posterior[4], posterior[5], exponent}));

  // process noise and clamp (steps 11 and 12 of the solve)
  logic [6*18-1:0] posterior_bits;

  for (genvar k = 0; k < 6; k++) begin : g_posterior
    assign posterior_bits[k*18 +: 18] = posterior[k];
  end

  solver_prior u_prior (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .noise_load (solve_step[11]),
    .sum_load   (solve_step[12]),
    .proc_noise (proc_noise),
    .p_clamp    (p_clamp),
    .exponent   (exponent_next),
    .posterior  (posterior_bits),
    .sum        (noisy),
    .clamped    (clamped)
  );

  // next prior, kept when its determinant is not positive
  logic off_diagonal_clk;
  logic diagonal_clk;

  clock_gate u_off_diagonal_gate (
    .clk         (clk),
    .enable      ((prior_step[11] && !hold) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (off_diagonal_clk)
  );

  clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      ((prior_step[12] && !hold) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (diagonal_clk)
  );

  always_ff @(posedge off_diagonal_clk) begin
    if (!rst_n) begin
      prior_a12 <= '0;
      prior_a13 <= '0;
      prior_a23 <= '0;
    end else begin
      prior_a12 <= scaled[0];
      prior_a13 <= scaled[1];
      prior_a23 <= scaled[2];
    end
  end

  always_ff @(posedge diagonal_clk) begin
    if (!rst_n) begin
      prior_a11 <= 35'sd1;
      prior_a22 <= 35'sd1;
      prior_a33 <= 35'sd1;
    end else begin
      prior_a11 <= scaled[0];
      prior_a22 <= scaled[1];
      prior_a33 <= scaled[2];
    end
  end

  // Check the off-diagonal gate
  off_diagonal_gate_edge: assert property (@(posedge off_diagonal_clk) (prior_step[11] && !hold) || !rst_n || scan_en);
  off_diagonal_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> off_diagonal_clk);
  off_diagonal_gate_hold: assert property (@(posedge clk) !((prior_step[11] && !hold) || !rst_n || scan_en)
    |=> $stable({prior_a12, prior_a13, prior_a23}));

  // Check the diagonal gate
  diagonal_gate_edge: assert property (@(posedge diagonal_clk) (prior_step[12] && !hold) || !rst_n || scan_en);
  diagonal_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> diagonal_clk);
  diagonal_gate_hold: assert property (@(posedge clk) !((prior_step[12] && !hold) || !rst_n || scan_en)
    |=> $stable({prior_a11, prior_a22, prior_a33}));

  // the root holds a block until the prior is ready
  assert property (@(posedge clk) disable iff (!rst_n) lambda_valid |-> prior_ready && solve_step == '0 && prior_step == '0);

endmodule
