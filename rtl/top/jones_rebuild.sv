// Jones matrix rotation by the solved increment or the preview angles
module jones_rebuild (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               delta_valid,
  input  logic signed [15:0] delta1,
  input  logic signed [15:0] delta2,
  input  logic signed [15:0] delta3,
  input  logic               preview_valid,
  input  logic signed [16:0] beta1,
  input  logic signed [16:0] beta2,
  input  logic signed [16:0] beta3,
  input  logic               commit,
  input  logic               commit_preview,
  input  logic               select_preview,
  output logic               word_next,
  output logic               word_valid,
  output logic signed [15:0] p_real,
  output logic signed [15:0] p_imag,
  output logic signed [15:0] q_real,
  output logic signed [15:0] q_imag,
  output logic [127:0]       jm_data,
  output logic [31:0]        frame_p,
  output logic [31:0]        frame_q
);

  // The matrix is J = [[p, -conj(q)], [q, conj(p)]] in Q2.14. A pass rotates the base, the matrix of the last
  // decided block, by the block's increment (the loop pass) or by the preview angles (the preview pass). Stages
  // 1 to 4 follow the start, and the result is registered in stage 5, p and q of the loop pass for the state word.
  logic [5:1] stage;
  logic [5:1] preview_stage;
  logic       loop_deferred;
  logic       loop_start;
  logic       start;

  // Give the preview pass the update when both come in one cycle, and run the loop pass one cycle later
  // The solver holds the increment until its next block, so the deferred pass still reads it.
  assign loop_start = (delta_valid & ~preview_valid) | loop_deferred;
  assign start = loop_start | preview_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      preview_stage <= '0;
      loop_deferred <= 1'b0;
    end else begin
      stage <= {stage[4:1], start};
      preview_stage <= {preview_stage[4:1], preview_valid};
      loop_deferred <= delta_valid & preview_valid;
    end
  end

  assign word_next = stage[4] & ~preview_stage[4];
  assign word_valid = stage[5] & ~preview_stage[5];

  // Base matrix, the identity after reset and the decided matrix of each block after that
  logic               base_clk;
  logic               commit_q;
  logic signed [15:0] base_real [2];
  logic signed [15:0] base_imag [2];
  logic signed [15:0] preview_real [2];
  logic signed [15:0] preview_imag [2];

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      base_real[0] <= 16'sd16384;
      base_imag[0] <= '0;
      base_real[1] <= '0;
      base_imag[1] <= '0;
    end else if (commit_preview) begin
      base_real <= preview_real;
      base_imag <= preview_imag;
    end else begin
      base_real[0] <= p_real;
      base_imag[0] <= p_imag;
      base_real[1] <= q_real;
      base_imag[1] <= q_imag;
    end
  end

  // Check the base gate
  base_gate_edge: assert property (@(posedge base_clk) commit || !rst_n || scan_en);
  base_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> base_clk);
  base_gate_hold: assert property (@(posedge clk) !(commit || !rst_n || scan_en)
    |=> $stable({base_real[0], base_real[1], base_imag[0], base_imag[1]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  assign frame_p = {base_imag[0], base_real[0]};
  assign frame_q = {base_imag[1], base_real[1]};

  // Norm step s = (3 * 2^28 - |p|^2 - |q|^2) >>> 13 of the base in Q.16, formed off the loop after reset and
  // after every decision. One element is squared a cycle, as two partial products split at bit 8, and summed in the next.
  logic               norm_start;
  logic               norm_trigger;
  logic [4:0]         norm_phase;
  logic               square_clk;
  logic               norm_clk;
  logic               step_clk;
  logic signed [15:0] square_input;
  logic signed [23:0] square_high;
  logic signed [23:0] square_low;
  logic [32:0]        norm_base;
  logic [32:0]        norm;
  logic signed [19:0] norm_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_start <= 1'b1;
      norm_phase <= '0;
    end else begin
      norm_start <= 1'b0;
      norm_phase <= {norm_phase[3:0], norm_trigger};
    end
  end

  assign norm_trigger = commit_q || norm_start;

  // Square pr, pi, qr and qi in turn
  assign square_input = ({16{norm_trigger}} & base_real[0]) | ({16{norm_phase[0]}} & base_imag[0])
                      | ({16{norm_phase[1]}} & base_real[1]) | ({16{norm_phase[2]}} & base_imag[1]);

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (norm_trigger || (|norm_phase[2:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_high <= 24'(square_input * $signed(square_input[15:8]));
    square_low <= 24'(square_input * $signed({1'b0, square_input[7:0]}));
  end

  // Check the square gate
  square_gate_edge: assert property (@(posedge square_clk)
    commit_q || norm_start || (|norm_phase[2:0]) || !rst_n || scan_en);
  square_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> square_clk);
  square_gate_hold: assert property (@(posedge clk) !(commit_q || norm_start || (|norm_phase[2:0]) || !rst_n || scan_en)
    |=> $stable({square_high, square_low}));

  // Sum the squares, the first into a cleared sum
  assign norm_base = norm_phase[0] ? 33'd0 : norm;

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      ((|norm_phase[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm <= norm_base + 33'(square_high <<< 8) + 33'(square_low);
  end

  // Check the norm gate
  norm_gate_edge: assert property (@(posedge norm_clk) (|norm_phase[3:0]) || !rst_n || scan_en);
  norm_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> norm_clk);
  norm_gate_hold: assert property (@(posedge clk) !((|norm_phase[3:0]) || !rst_n || scan_en) |=> $stable(norm));

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (norm_phase[4] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    norm_step <= 20'(($signed(35'd805306368) - $signed({2'b00, norm})) >>> 13);
  end

  // Check the step gate
  step_gate_edge: assert property (@(posedge step_clk) norm_phase[4] || !rst_n || scan_en);
  step_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> step_clk);
  step_gate_hold: assert property (@(posedge clk) !(norm_phase[4] || !rst_n || scan_en) |=> $stable(norm_step));

  // Stage 1: squares of the increment and its products with s. The solver
  // clamps the increment to 8192 and the preview to 16384, so 16 bits carry it.
  logic               increment_clk;
  logic [28:0]        delta_square [3];
  logic signed [25:0] delta_high [3];
  logic signed [26:0] delta_low [3];
  logic signed [15:0] delta [3];

  assign delta[0] = preview_valid ? beta1[15:0] : delta1;
  assign delta[1] = preview_valid ? beta2[15:0] : delta2;
  assign delta[2] = preview_valid ? beta3[15:0] : delta3;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    for (int k = 0; k < 3; k++) begin
      delta_square[k] <= 29'(delta[k] * delta[k]);
      delta_high[k] <= 26'(delta[k] * $signed(norm_step[19:10]));
      delta_low[k] <= 27'(delta[k] * $signed({1'b0, norm_step[9:0]}));
    end
  end

  // Check the stage 1 gate
  stage1_gate_edge: assert property (@(posedge increment_clk) start || !rst_n || scan_en);
  stage1_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> increment_clk);
  stage1_gate_hold: assert property (@(posedge clk) !(start || !rst_n || scan_en)
    |=> $stable({delta_square[0], delta_square[1], delta_square[2], delta_high[0], delta_high[1], delta_high[2],
                 delta_low[0], delta_low[1], delta_low[2]}));

  // stage 2: rho_i = d1, sigma_r = -d3 and sigma_i = d2, each times s >>> 16
  logic               scale_clk;
  logic signed [35:0] delta_scaled [3];
  logic [29:0]        delta_norm;
  logic [12:0]        rotation_loss;
  logic signed [16:0] rho_i [2];
  logic signed [16:0] sigma_r [2];
  logic signed [16:0] sigma_i [2];

  for (genvar k = 0; k < 3; k++) begin : g_scaled
    assign delta_scaled[k] = (36'(delta_high[k]) <<< 10) + 36'(delta_low[k]);
  end

  assign delta_norm = 30'(delta_square[0]) + 30'(delta_square[1]) + 30'(delta_square[2]);

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // Keep a copy of each factor for p and one for q, as each factor feeds eight partial products
  always_ff @(posedge scale_clk) begin
    rotation_loss <= delta_norm[29:17];
    for (int c = 0; c < 2; c++) begin
      rho_i[c] <= 17'(delta_scaled[0] >>> 16);
      sigma_i[c] <= 17'(delta_scaled[1] >>> 16);
      sigma_r[c] <= 17'((-delta_scaled[2]) >>> 16);
    end
  end

  // Check the stage 2 gate
  stage2_gate_edge: assert property (@(posedge scale_clk) stage[1] || !rst_n || scan_en);
  stage2_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> scale_clk);
  stage2_gate_hold: assert property (@(posedge clk) !(stage[1] || !rst_n || scan_en)
    |=> $stable({rotation_loss, rho_i[0], rho_i[1], sigma_i[0], sigma_i[1], sigma_r[0], sigma_r[1]}));

  // stage 3: rho_r = ((65536 - loss) * s) >>> 16, and the products of
  // rho_i, sigma_r and sigma_i with p and q split at bit 8
  logic               product_clk;
  logic signed [15:0] state [4];
  logic signed [16:0] factor [2][3];
  logic signed [36:0] rho_r_wide;
  logic signed [19:0] rho_r;
  logic signed [24:0] cross_high [12];
  logic signed [24:0] cross_low [12];

  assign state[0] = base_real[0];
  assign state[1] = base_imag[0];
  assign state[2] = base_real[1];
  assign state[3] = base_imag[1];

  for (genvar c = 0; c < 2; c++) begin : g_factor
    assign factor[c][0] = rho_i[c];
    assign factor[c][1] = sigma_r[c];
    assign factor[c][2] = sigma_i[c];
  end

  assign rho_r_wide = (37'(norm_step) <<< 16) - 37'($signed({1'b0, rotation_loss}) * norm_step);

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    rho_r <= 20'(rho_r_wide >>> 16);
    for (int f = 0; f < 3; f++) begin
      for (int e = 0; e < 4; e++) begin
        cross_high[4*f + e] <= 25'(factor[e/2][f] * $signed(state[e][15:8]));
        cross_low[4*f + e] <= 25'(factor[e/2][f] * $signed({1'b0, state[e][7:0]}));
      end
    end
  end

  // Check the stage 3 gate
  stage3_gate_edge: assert property (@(posedge product_clk) stage[2] || !rst_n || scan_en);
  stage3_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> product_clk);
  stage3_gate_hold: assert property (@(posedge clk) !(stage[2] || !rst_n || scan_en)
    |=> $stable({rho_r,
                 cross_high[0], cross_high[1], cross_high[2], cross_high[3], cross_high[4], cross_high[5],
                 cross_high[6], cross_high[7], cross_high[8], cross_high[9], cross_high[10], cross_high[11],
                 cross_low[0], cross_low[1], cross_low[2], cross_low[3], cross_low[4], cross_low[5],
                 cross_low[6], cross_low[7], cross_low[8], cross_low[9], cross_low[10], cross_low[11]}));

  // stage 4: products of rho_r with p and q, sums of the cross products
  logic               sum_clk;
  logic signed [35:0] cross_product [3][4];
  logic signed [27:0] rho_high [4];
  logic signed [27:0] rho_low [4];
  logic signed [35:0] cross_sum [4];

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      for (int e = 0; e < 4; e++) begin
        cross_product[f][e] = (36'(cross_high[4*f + e]) <<< 8) + 36'(cross_low[4*f + e]);
      end
    end
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // factor order rho_i, sigma_r, sigma_i and state order pr, pi, qr, qi
  always_ff @(posedge sum_clk) begin
    for (int e = 0; e < 4; e++) begin
      rho_high[e] <= 28'(rho_r * $signed(state[e][15:8]));
      rho_low[e] <= 28'(rho_r * $signed({1'b0, state[e][7:0]}));
    end
    cross_sum[0] <= -cross_product[0][1] - cross_product[1][2] - cross_product[2][3];
    cross_sum[1] <= cross_product[0][0] - cross_product[1][3] + cross_product[2][2];
    cross_sum[2] <= cross_product[1][0] - cross_product[2][1] + cross_product[0][3];
    cross_sum[3] <= cross_product[1][1] + cross_product[2][0] - cross_product[0][2];
  end

  // Check the stage 4 gate
  stage4_gate_edge: assert property (@(posedge sum_clk) stage[3] || !rst_n || scan_en);
  stage4_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> sum_clk);
  stage4_gate_hold: assert property (@(posedge clk) !(stage[3] || !rst_n || scan_en)
    |=> $stable({rho_high[0], rho_high[1], rho_high[2], rho_high[3], rho_low[0], rho_low[1], rho_low[2], rho_low[3],
                 cross_sum[0], cross_sum[1], cross_sum[2], cross_sum[3]}));

  // stage 5: round to Q2.14, with the saturated negations of the broadcast
  logic signed [37:0] rho_product [4];
  logic signed [37:0] element [4];
  logic signed [21:0] wide [4];
  logic signed [15:0] rounded [4];

  for (genvar e = 0; e < 4; e++) begin : g_element
    assign rho_product[e] = (38'(rho_high[e]) <<< 8) + 38'(rho_low[e]);
    assign element[e] = rho_product[e] + 38'(cross_sum[e]) + 38'sd32768;
    assign wide[e] = 22'(element[e] >>> 16);
    assign rounded[e] = (wide[e] > 22'sd32767) ? 16'sd32767 : (wide[e] < -22'sd32768) ? -16'sd32768 : 16'(wide[e]);
  end

  // Negate qr and pi beside the rounding, as -((x + 2^15) >>> 16) equals
  // (2^15 - 1 - x) >>> 16. The negation of -32768 saturates to 32767, so the
  // negated range is symmetric.
  logic signed [21:0] wide_negated [2];
  logic signed [15:0] negated [2];

  assign wide_negated[0] = 22'((38'sd32767 - rho_product[2] - 38'(cross_sum[2])) >>> 16);
  assign wide_negated[1] = 22'((38'sd32767 - rho_product[1] - 38'(cross_sum[1])) >>> 16);

  for (genvar k = 0; k < 2; k++) begin : g_negated
    assign negated[k] = (wide_negated[k] > 22'sd32767) ? 16'sd32767 : (wide_negated[k] < -22'sd32767) ? -16'sd32767 : 16'(wide_negated[k]);
  end

  logic               loop_clk;
  logic               preview_clk;
  logic signed [15:0] q_real_negated;
  logic signed [15:0] p_imag_negated;
  logic signed [15:0] preview_negated [2];
  logic [127:0]       loop_data;
  logic [127:0]       preview_data;

  // Keep the loop pass for the state word and its broadcast, and the preview pass for its broadcast
  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((stage[4] && !preview_stage[4]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      p_real <= 16'sd16384;
      p_imag <= '0;
      q_real <= '0;
      q_imag <= '0;
      q_real_negated <= '0;
      p_imag_negated <= '0;
    end else begin
      p_real <= rounded[0];
      p_imag <= rounded[1];
      q_real <= rounded[2];
      q_imag <= rounded[3];
      q_real_negated <= negated[0];
      p_imag_negated <= negated[1];
    end
  end

  // Check the loop gate
  loop_gate_edge: assert property (@(posedge loop_clk) (stage[4] && !preview_stage[4]) || !rst_n || scan_en);
  loop_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> loop_clk);
  loop_gate_hold: assert property (@(posedge clk) !((stage[4] && !preview_stage[4]) || !rst_n || scan_en)
    |=> $stable({p_real, p_imag, q_real, q_imag, q_real_negated, p_imag_negated}));

  clock_gate u_preview_gate (
    .clk         (clk),
    .enable      (preview_stage[4] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (preview_clk)
  );

  always_ff @(posedge preview_clk) begin
    preview_real[0] <= rounded[0];
    preview_imag[0] <= rounded[1];
    preview_real[1] <= rounded[2];
    preview_imag[1] <= rounded[3];
    preview_negated[0] <= negated[0];
    preview_negated[1] <= negated[1];
  end

  // Check the preview gate
  preview_gate_edge: assert property (@(posedge preview_clk) preview_stage[4] || !rst_n || scan_en);
  preview_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> preview_clk);
  preview_gate_hold: assert property (@(posedge clk) !(preview_stage[4] || !rst_n || scan_en)
    |=> $stable({preview_real[0], preview_real[1], preview_imag[0], preview_imag[1],
                 preview_negated[0], preview_negated[1]}));

  // broadcast layout J11, J12, J21, J22, real part first
  assign loop_data = {p_imag_negated, p_real, q_imag, q_real, q_imag, q_real_negated, p_imag, p_real};
  assign preview_data = {preview_negated[1], preview_real[0], preview_imag[1], preview_real[1],
                         preview_imag[1], preview_negated[0], preview_imag[0], preview_real[0]};
  assign jm_data = select_preview ? preview_data : loop_data;

  // Start a pass only while the norm step of the base is settled, and change the base only after every pass has
  // read it
  assert property (@(posedge clk) disable iff (!rst_n)
    start || stage[1] || stage[2] |-> norm_phase == '0 && !norm_start && !commit_q);
  assert property (@(posedge clk) disable iff (!rst_n) commit |-> !start && stage[2:1] == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(loop_deferred && preview_valid));

  // the increment is clamped to 0.125 rad and the preview angles to 0.25 rad
  assert property (@(posedge clk) disable iff (!rst_n) delta_valid |-> delta1 >= -16'sd8192 && delta1 <= 16'sd8192 && delta2 >= -16'sd8192 && delta2 <= 16'sd8192 && delta3 >= -16'sd8192 && delta3 <= 16'sd8192);
  assert property (@(posedge clk) disable iff (!rst_n) preview_valid |-> beta1 >= -17'sd16384 && beta1 <= 17'sd16384 && beta2 >= -17'sd16384 && beta2 <= 17'sd16384 && beta3 >= -17'sd16384 && beta3 <= 17'sd16384);

endmodule
