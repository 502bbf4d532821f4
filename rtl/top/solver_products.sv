// Shared multiplier bank of the solver
module solver_products (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          operand_phase,
  input  logic                prior_lanes,
  input  logic [6*18-1:0]     matrix,
  input  logic [3*18-1:0]     vector,
  input  logic [3*18-1:0]     lm_row,
  input  logic [6*18-1:0]     cm,
  input  logic [3*18-1:0]     bm,
  input  logic [17:0]         seed,
  input  logic signed [11:0]  correction,
  output logic [9*37-1:0]     sums
);

  // phase order in the one-hot selects
  localparam int COFACTOR = 0;
  localparam int DETERMINANT = 1;
  localparam int SEED = 2;
  localparam int CORRECTION = 3;

  // The matrix input carries Lm while the cofactor operands load and Cm
  // while the determinant operands load. The vector input carries Um.
  logic signed [17:0] m11;
  logic signed [17:0] m22;
  logic signed [17:0] m33;
  logic signed [17:0] m12;
  logic signed [17:0] m13;
  logic signed [17:0] m23;
  logic signed [17:0] n22;
  logic signed [17:0] n33;
  logic signed [17:0] n12;
  logic signed [17:0] n13;
  logic signed [17:0] n23;
  logic signed [17:0] l11;
  logic signed [17:0] l12;
  logic signed [17:0] l13;
  logic signed [17:0] c11;
  logic signed [17:0] c22;
  logic signed [17:0] c33;
  logic signed [17:0] c12;
  logic signed [17:0] c13;
  logic signed [17:0] c23;
  logic signed [17:0] b1;
  logic signed [17:0] b2;
  logic signed [17:0] b3;
  logic signed [17:0] u1;
  logic signed [17:0] u2;
  logic signed [17:0] u3;

  assign m11 = matrix[0*18 +: 18];
  assign m22 = matrix[1*18 +: 18];
  assign m33 = matrix[2*18 +: 18];
  assign m12 = matrix[3*18 +: 18];
  assign m13 = matrix[4*18 +: 18];
  assign m23 = matrix[5*18 +: 18];
  assign l11 = lm_row[0*18 +: 18];
  assign l12 = lm_row[1*18 +: 18];
  assign l13 = lm_row[2*18 +: 18];
  assign c11 = cm[0*18 +: 18];
  assign c22 = cm[1*18 +: 18];
  assign c33 = cm[2*18 +: 18];
  assign c12 = cm[3*18 +: 18];
  assign c13 = cm[4*18 +: 18];
  assign c23 = cm[5*18 +: 18];
  assign b1 = bm[0*18 +: 18];
  assign b2 = bm[1*18 +: 18];
  assign b3 = bm[2*18 +: 18];
  assign u1 = vector[0*18 +: 18];
  assign u2 = vector[1*18 +: 18];
  assign u3 = vector[2*18 +: 18];

  // complements for the subtracted cofactor products
  assign n22 = ~m22;
  assign n33 = ~m33;
  assign n12 = ~m12;
  assign n13 = ~m13;
  assign n23 = ~m23;

  // Lanes 0 to 8 each own one sum in every phase. Lanes 9 to 11 only
  // complete the cofactor and determinant sums.
  logic signed [17:0] cofactor_a [12];
  logic signed [18:0] cofactor_b [12];
  logic signed [17:0] determinant_a [12];
  logic signed [17:0] determinant_b [12];
  logic signed [17:0] ratio_a [9];

  // Operands of the cofactor phase. The subtracted lanes (2, 5, 7, 9, 10
  // and 11) take the complement of their multiplier and add their
  // multiplicand once more in the low partial product, as -a*b = a*~b + a,
  // so that every sum is a plain sum without a negation in its path.
  always_comb begin
    cofactor_a[0] = m22;
    cofactor_b[0] = 19'(m33);
    cofactor_a[9] = m23;
    cofactor_b[9] = 19'(n23);
    cofactor_a[1] = m11;
    cofactor_b[1] = 19'(m33);
    cofactor_a[2] = m13;
    cofactor_b[2] = 19'(n13);
    cofactor_a[3] = m11;
    cofactor_b[3] = 19'(m22);
    cofactor_a[10] = m12;
    cofactor_b[10] = 19'(n12);
    cofactor_a[4] = m13;
    cofactor_b[4] = 19'(m23);
    cofactor_a[5] = m12;
    cofactor_b[5] = 19'(n33);
    cofactor_a[6] = m12;
    cofactor_b[6] = 19'(m23);
    cofactor_a[7] = m13;
    cofactor_b[7] = 19'(n22);
    cofactor_a[8] = m12;
    cofactor_b[8] = 19'(m13);
    cofactor_a[11] = m11;
    cofactor_b[11] = 19'(n23);
  end

  // operands of the determinant and vector phase
  always_comb begin
    determinant_a[0] = l11;
    determinant_b[0] = m11;
    determinant_a[9] = l12;
    determinant_b[9] = m12;
    determinant_a[1] = l13;
    determinant_b[1] = m13;
    determinant_a[2] = m11;
    determinant_b[2] = b1;
    determinant_a[3] = m12;
    determinant_b[3] = b2;
    determinant_a[10] = m13;
    determinant_b[10] = b3;
    determinant_a[4] = m12;
    determinant_b[4] = b1;
    determinant_a[5] = m22;
    determinant_b[5] = b2;
    determinant_a[6] = m23;
    determinant_b[6] = b3;
    determinant_a[7] = m33;
    determinant_b[7] = b3;
    determinant_a[8] = m13;
    determinant_b[8] = b1;
    determinant_a[11] = m23;
    determinant_b[11] = b2;
  end

  // Multiplicands of the seed and correction phases. Lanes 0, 1 and 4 carry
  // the vector in a solve and the off-diagonal cofactors in a prior.
  assign ratio_a[0] = prior_lanes ? c12 : u1;
  assign ratio_a[1] = prior_lanes ? c13 : u2;
  assign ratio_a[2] = c11;
  assign ratio_a[3] = c12;
  assign ratio_a[4] = prior_lanes ? c23 : u3;
  assign ratio_a[5] = c22;
  assign ratio_a[6] = c23;
  assign ratio_a[7] = c33;
  assign ratio_a[8] = c13;

  // select the operands of the next phase
  logic signed [17:0] multiplicand_next [12];
  logic signed [18:0] multiplier_next [12];

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      multiplicand_next[l] = ({18{operand_phase[COFACTOR]}} & cofactor_a[l]) | ({18{operand_phase[DETERMINANT]}} & determinant_a[l]);
      multiplier_next[l] = ({19{operand_phase[COFACTOR]}} & cofactor_b[l]) | ({19{operand_phase[DETERMINANT]}} & 19'(determinant_b[l]));
    end
    for (int l = 0; l < 9; l++) begin
      multiplicand_next[l] = multiplicand_next[l] | ({18{operand_phase[SEED]}} & ratio_a[l]);
      multiplier_next[l] = multiplier_next[l] | ({19{operand_phase[SEED]}} & $signed({1'b0, seed})) | ({19{operand_phase[CORRECTION]}} & 19'(correction));
    end
  end

  // The correction phase keeps the multiplicands of the seed phase, and
  // lanes 9 to 11 load zeros for both, so that their products are 0.
  logic multiplicand_clk;
  logic multiplier_clk;
  logic signed [17:0] multiplicand_high [12];
  logic signed [17:0] multiplicand_low [12];
  logic signed [18:0] multiplier [12];

  clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (operand_phase[COFACTOR] || operand_phase[DETERMINANT] || operand_phase[SEED] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (|operand_phase || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  // Load a copy of the multiplicands for each partial product, which halves their load
  always_ff @(posedge multiplicand_clk) begin
    for (int l = 0; l < 12; l++) begin
      multiplicand_high[l] <= multiplicand_next[l];
      multiplicand_low[l] <= multiplicand_next[l];
    end
  end

  always_ff @(posedge multiplier_clk) begin
    for (int l = 0; l < 12; l++) begin
      multiplier[l] <= multiplier_next[l];
    end
  end

  // Check the multiplicand gate
  multiplicand_gate_edge: assert property (@(posedge multiplicand_clk)
    operand_phase[COFACTOR] || operand_phase[DETERMINANT] || operand_phase[SEED] || !rst_n || scan_en);
  multiplicand_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> multiplicand_clk);
  multiplicand_gate_hold: assert property (@(posedge clk)
    !(operand_phase[COFACTOR] || operand_phase[DETERMINANT] || operand_phase[SEED] || !rst_n || scan_en)
    |=> $stable({multiplicand_high[0], multiplicand_high[1], multiplicand_high[2], multiplicand_high[3],
                 multiplicand_high[4], multiplicand_high[5], multiplicand_high[6], multiplicand_high[7],
                 multiplicand_high[8], multiplicand_high[9], multiplicand_high[10], multiplicand_high[11],
                 multiplicand_low[0], multiplicand_low[1], multiplicand_low[2], multiplicand_low[3],
                 multiplicand_low[4], multiplicand_low[5], multiplicand_low[6], multiplicand_low[7],
                 multiplicand_low[8], multiplicand_low[9], multiplicand_low[10], multiplicand_low[11]}));

  // Check the multiplier gate
  multiplier_gate_edge: assert property (@(posedge multiplier_clk)
    operand_phase[COFACTOR] || operand_phase[DETERMINANT] || operand_phase[SEED] || operand_phase[CORRECTION]
    || !rst_n || scan_en);
  multiplier_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> multiplier_clk);

  // Phases of the partial products and of the sums follow the operands.
  // The complement select and each lane gate of the sums are flops of their
  // own, one copy for each sum, as they fan out to whole partial products.
  logic [3:0] product_phase;
  logic       complement;
  logic [3:0] sum_phase;
  logic [1:0] determinant_lanes;
  logic [1:0] cofactor_lanes;
  logic [2:0] matrix_lanes;
  logic [1:0] ratio_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_phase <= '0;
      complement <= 1'b0;
      sum_phase <= '0;
      determinant_lanes <= '0;
      cofactor_lanes <= '0;
      matrix_lanes <= '0;
      ratio_lanes <= '0;
    end else begin
      product_phase <= operand_phase;
      complement <= operand_phase[COFACTOR];
      sum_phase <= product_phase;
      determinant_lanes <= {2{product_phase[DETERMINANT]}};
      cofactor_lanes <= {2{product_phase[COFACTOR]}};
      matrix_lanes <= {3{product_phase[COFACTOR] || product_phase[DETERMINANT]}};
      ratio_lanes <= {2{product_phase[DETERMINANT] || product_phase[SEED] || product_phase[CORRECTION]}};
    end
  end

  // partial products, split at bit 9 of the multiplier
  logic               product_clk;
  logic signed [27:0] high [12];
  logic signed [27:0] low [12];

  // lanes 2, 5, 7, 9, 10 and 11
  localparam logic [11:0] SUBTRACTED = 12'b1110_1010_0100;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|product_phase || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < 12; l++) begin
      high[l] <= 28'(multiplicand_high[l] * $signed(multiplier[l][18:9]));
      low[l] <= 28'(multiplicand_low[l] * $signed({1'b0, multiplier[l][8:0]})) + ((complement && SUBTRACTED[l]) ? 28'(multiplicand_low[l]) : 28'sd0);
    end
  end

  // Check the product gate
  product_gate_edge: assert property (@(posedge product_clk)
    product_phase[COFACTOR] || product_phase[DETERMINANT] || product_phase[SEED] || product_phase[CORRECTION]
    || !rst_n || scan_en);
  product_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> product_clk);

  // one lane's product, gated by its phase
  function automatic logic signed [36:0] lane(
    input logic signed [27:0] high_product,
    input logic signed [27:0] low_product,
    input logic               enable
  );
    logic signed [36:0] high_part;
    logic signed [36:0] low_part;
    high_part = {37{enable}} & 37'(high_product);
    low_part = {37{enable}} & 37'(low_product);
    return (high_part <<< 9) + low_part;
  endfunction

  logic single;
  logic signed [36:0] sum [9];
  logic signed [36:0] feedback [9];
  logic signed [36:0] next [9];

  assign single = sum_phase[SEED] || sum_phase[CORRECTION];

  // the correction phase adds to the seed phase sums
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      feedback[k] = sum_phase[CORRECTION] ? sum[k] : '0;
    end
  end

  // sums of one to three lanes
  always_comb begin
    next[0] = lane(high[0], low[0], 1'b1) + lane(high[9], low[9], 1'b1) + lane(high[1], low[1], determinant_lanes[0]) + feedback[0];
    next[1] = lane(high[1], low[1], 1'b1) + lane(high[2], low[2], cofactor_lanes[0]) + feedback[1];
    next[2] = lane(high[3], low[3], matrix_lanes[0]) + lane(high[10], low[10], 1'b1) + lane(high[2], low[2], ratio_lanes[0]) + feedback[2];
    next[3] = lane(high[3], low[3], 1'b1) + feedback[3];
    next[4] = lane(high[4], low[4], 1'b1) + lane(high[5], low[5], matrix_lanes[1]) + lane(high[6], low[6], determinant_lanes[1]) + feedback[4];
    next[5] = lane(high[5], low[5], 1'b1) + feedback[5];
    next[6] = lane(high[6], low[6], 1'b1) + lane(high[7], low[7], cofactor_lanes[1]) + feedback[6];
    next[7] = lane(high[8], low[8], matrix_lanes[2]) + lane(high[11], low[11], 1'b1) + lane(high[7], low[7], ratio_lanes[1]) + feedback[7];
    next[8] = lane(high[8], low[8], 1'b1) + feedback[8];
  end

  // Sums 3, 5 and 8 are used only by the seed and correction phases.
  logic shared_clk;
  logic single_clk;

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (|sum_phase || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  clock_gate u_single_gate (
    .clk         (clk),
    .enable      (single || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (single_clk)
  );

  for (genvar k = 0; k < 9; k++) begin : g_sum
    logic sum_clk;
    logic signed [36:0] value;

    if (k == 3 || k == 5 || k == 8) begin : g_single
      assign sum_clk = single_clk;
    end else begin : g_shared
      assign sum_clk = shared_clk;
    end

    always_ff @(posedge sum_clk) begin
      value <= next[k];
    end

    assign sum[k] = value;
    assign sums[k*37 +: 37] = value;
  end

  // Check the shared gate
  shared_gate_edge: assert property (@(posedge shared_clk)
    sum_phase[COFACTOR] || sum_phase[DETERMINANT] || sum_phase[SEED] || sum_phase[CORRECTION] || !rst_n || scan_en);
  shared_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> shared_clk);
  shared_gate_hold: assert property (@(posedge clk)
    !(sum_phase[COFACTOR] || sum_phase[DETERMINANT] || sum_phase[SEED] || sum_phase[CORRECTION] || !rst_n || scan_en)
    |=> $stable({sum[0], sum[1], sum[2], sum[4], sum[6], sum[7]}));

  // Check the single gate
  single_gate_edge: assert property (@(posedge single_clk)
    sum_phase[SEED] || sum_phase[CORRECTION] || !rst_n || scan_en);
  single_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> single_clk);
  single_gate_hold: assert property (@(posedge clk) !(sum_phase[SEED] || sum_phase[CORRECTION] || !rst_n || scan_en)
    |=> $stable({sum[3], sum[5], sum[8]}));

endmodule
