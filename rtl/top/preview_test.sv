// Preview angles and fire test
module preview_test (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [20:0] theta [3],
  input  logic [9:0]         symbols,
  input  logic [31:0]        limit,
  output logic               verdict_valid,
  output logic               fire,
  output logic signed [16:0] beta [3],
  output logic               angles_valid
);

  logic square_valid;
  logic compare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      square_valid <= start;
      compare_valid <= square_valid;
    end
  end

  assign angles_valid = square_valid;

  // Quarter each angle into 2^-16 rad, turn the first axis and clamp
  logic               beta_clk;
  logic signed [16:0] beta_next [3];

  for (genvar k = 0; k < 3; k++) begin : g_axis
    logic signed [16:0] rounded;
    logic signed [16:0] turned;

    assign rounded = 17'((theta[k] + 21'sd8) >>> 4);
    assign turned = (k == 0) ? -rounded : rounded;

    always_comb begin
      if (turned > 17'sd16384) begin
        beta_next[k] = 17'sd16384;
      end else if (turned < -17'sd16384) begin
        beta_next[k] = -17'sd16384;
      end else begin
        beta_next[k] = turned;
      end
    end
  end

  clock_gate u_beta_gate (
    .clk         (clk),
    .enable      (start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (beta_clk)
  );

  always_ff @(posedge beta_clk) begin
    if (!reset_n) begin
      beta[0] <= '0;
      beta[1] <= '0;
      beta[2] <= '0;
    end else begin
      beta[0] <= beta_next[0];
      beta[1] <= beta_next[1];
      beta[2] <= beta_next[2];
    end
  end

  // Check the beta gate
  beta_gate_edge: assert property (@(posedge beta_clk) start || !reset_n || scan_en);
  beta_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> beta_clk);
  beta_gate_hold: assert property (@(posedge clk) !(start || !reset_n || scan_en) |=> $stable({beta[0], beta[1], beta[2]}));

  // Sum the squares of d = beta >>> 4. The clamp keeps d within 11 bits, so
  // the saturation to 12 bits never acts.
  logic               square_clk;
  logic [22:0]        squares;
  logic signed [11:0] d [3];
  logic signed [22:0] wide [3];

  for (genvar k = 0; k < 3; k++) begin : g_reduce
    assign d[k] = 12'(beta[k] >>> 4);
    assign wide[k] = 23'(d[k]);
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    squares <= wide[0] * wide[0] + wide[1] * wide[1] + wide[2] * wide[2];
  end

  // Check the square gate
  square_gate_edge: assert property (@(posedge square_clk) square_valid || !reset_n || scan_en);
  square_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> square_clk);
  square_gate_hold: assert property (@(posedge clk) !(square_valid || !reset_n || scan_en) |=> $stable(squares));

  // Weigh by the symbol count and compare, unsigned
  logic [32:0] weighted;

  assign weighted = 33'(symbols) * 33'(squares);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
      fire <= 1'b0;
    end else begin
      verdict_valid <= compare_valid;
      if (compare_valid) begin
        fire <= weighted > 33'(limit);
      end
    end
  end

  // Check the clamp
  assert property (@(posedge clk) disable iff (!reset_n)
    square_valid |-> beta[0] >= -17'sd16384 && beta[0] <= 17'sd16384);

endmodule
