// Posterior plus process noise, with the diagonal clamp
module solver_prior (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               noise_load,
  input  logic               sum_load,
  input  logic [21:0]        proc_noise,
  input  logic signed [7:0]  p_clamp,
  input  logic signed [7:0]  exponent,
  input  logic [6*18-1:0]    posterior,
  output logic [6*33-1:0]    sum,
  output logic               clamped
);

  // noise in units of 2^exponent, t = -noise exponent - exponent
  logic [15:0]       mantissa;
  logic signed [7:0] noise_shift;
  logic [45:0]       noise_left;
  logic [30:0]       noise_scaled;

  assign mantissa = proc_noise[15:0];
  assign noise_shift = -$signed({2'b00, proc_noise[21:16]}) - exponent;
  assign noise_left = 46'(mantissa) << noise_shift[4:0];

  always_comb begin
    if (noise_shift[7]) begin
      noise_scaled = 31'(mantissa >> 6'(-noise_shift));
    end else if (noise_shift > 8'sd30) begin
      noise_scaled = (mantissa != '0) ? {31{1'b1}} : '0;
    end else if (noise_left > 46'h7FFF_FFFF) begin
      noise_scaled = {31{1'b1}};
    end else begin
      noise_scaled = noise_left[30:0];
    end
  end

  // clamp level max(c, 0) with c = P_CLAMP - exponent, only for c <= 31
  logic signed [8:0] level;
  logic [4:0]        level_bits;
  logic [31:0]       limit_value;

  assign level = 9'(p_clamp) - 9'(exponent);
  assign level_bits = level[8] ? 5'd0 : level[4:0];
  assign limit_value = 32'd1 << level_bits;

  // noise stage
  logic        noise_clk;
  logic [30:0] noise;
  logic        limit_enable;
  logic [31:0] limit;
  logic [31:0] limit_mask;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise <= noise_scaled;
    limit_enable <= level <= 9'sd31;
    limit <= limit_value;
    limit_mask <= ~(limit_value - 32'd1);
  end

  // Check the noise gate
  noise_gate_edge: assert property (@(posedge noise_clk) noise_load || !rst_n || scan_en);
  noise_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> noise_clk);

  // add the noise to the diagonal and clamp
  logic signed [32:0] diagonal [3];
  logic [2:0]         over;

  for (genvar k = 0; k < 3; k++) begin : g_diagonal
    assign diagonal[k] = 33'($signed(posterior[k*18 +: 18])) + $signed({2'b00, noise});
    assign over[k] = limit_enable && !diagonal[k][32] && ((diagonal[k][31:0] & limit_mask) != '0);
  end

  logic               sum_clk;
  logic signed [32:0] clamped_diagonal [3];
  logic signed [32:0] off_diagonal [3];

  // off-diagonal order 12, 13, 23
  assign off_diagonal[0] = (over[0] || over[1]) ? '0 : 33'($signed(posterior[3*18 +: 18]));
  assign off_diagonal[1] = (over[0] || over[2]) ? '0 : 33'($signed(posterior[4*18 +: 18]));
  assign off_diagonal[2] = (over[1] || over[2]) ? '0 : 33'($signed(posterior[5*18 +: 18]));

  for (genvar k = 0; k < 3; k++) begin : g_clamp
    assign clamped_diagonal[k] = over[k] ? $signed({1'b0, limit}) : diagonal[k];
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= |over;
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 3; k++) begin
      sum[k*33 +: 33] <= clamped_diagonal[k];
      sum[(k+3)*33 +: 33] <= off_diagonal[k];
    end
  end

  // Check the sum gate
  sum_gate_edge: assert property (@(posedge sum_clk) sum_load || !rst_n || scan_en);
  sum_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> sum_clk);
  sum_gate_hold: assert property (@(posedge clk) !(sum_load || !rst_n || scan_en) |=> $stable(clamped));

endmodule
