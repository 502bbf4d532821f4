// Preview solver
module preview_solver (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        frame_valid,
  input  logic [31:0] frame_p,
  input  logic [31:0] frame_q,
  input  logic        sums_valid,
  input  logic [21:0] sums [16],
  input  logic [9:0]  symbols,
  input  logic [31:0] limit,
  output logic        verdict_valid,
  output logic        fire,
  output logic [16:0] beta1,
  output logic [16:0] beta2,
  output logic [16:0] beta3,
  output logic        angles_valid,
  output logic        frame_ready
);

  // Hold the frame. Reset loads the identity, whose terms the engine works
  // out right after reset, so the first block needs no frame from the top.
  logic               frame_clk;
  logic signed [15:0] frame_inputs [4];

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      frame_inputs[0] <= 16'sd16384;
      frame_inputs[1] <= '0;
      frame_inputs[2] <= '0;
      frame_inputs[3] <= '0;
    end else begin
      frame_inputs[0] <= frame_p[15:0];
      frame_inputs[1] <= frame_p[31:16];
      frame_inputs[2] <= frame_q[15:0];
      frame_inputs[3] <= frame_q[31:16];
    end
  end

  // Check the frame gate
  frame_gate_edge: assert property (@(posedge frame_clk) frame_valid || !reset_n || scan_en);
  frame_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> frame_clk);
  frame_gate_hold: assert property (@(posedge clk) !(frame_valid || !reset_n || scan_en)
    |=> $stable({frame_inputs[0], frame_inputs[1], frame_inputs[2], frame_inputs[3]}));

  // Align the Stokes sums to the quartic ones
  logic signed [23:0] aligned [16];

  for (genvar k = 0; k < 16; k++) begin : g_align
    if (k < 6) begin : g_stokes
      assign aligned[k] = 24'($signed(sums[k])) <<< 2;
    end else begin : g_quartic
      assign aligned[k] = 24'($signed(sums[k]));
    end
  end

  // Find the smallest shift that brings all sixteen into 18 bits
  logic [6:0] fits;
  logic [2:0] shift;

  for (genvar s = 0; s < 7; s++) begin : g_fit
    logic [15:0] fit;

    for (genvar k = 0; k < 16; k++) begin : g_sum
      assign fit[k] = (&aligned[k][23:17+s]) || !(|aligned[k][23:17+s]);
    end

    assign fits[s] = &fit;
  end

  always_comb begin
    shift = 3'd6;
    for (int s = 5; s >= 0; s--) begin
      if (fits[s]) begin
        shift = 3'(s);
      end
    end
  end

  // Register the normalized sums and the block settings
  logic               sums_clk;
  logic signed [17:0] stokes [6];
  logic signed [17:0] quartic [10];
  logic [9:0]         block_symbols;
  logic [31:0]        block_limit;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_normalize
    logic signed [23:0] shifted;

    assign shifted = aligned[k] >>> shift;

    if (k < 6) begin : g_stokes
      always_ff @(posedge sums_clk) begin
        stokes[k] <= shifted[17:0];
      end
    end else begin : g_quartic
      always_ff @(posedge sums_clk) begin
        quartic[k - 6] <= shifted[17:0];
      end
    end
  end

  always_ff @(posedge sums_clk) begin
    block_symbols <= symbols;
    block_limit <= limit;
  end

  // Check the sums gate
  sums_gate_edge: assert property (@(posedge sums_clk) sums_valid || !reset_n || scan_en);
  sums_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> sums_clk);
  sums_gate_hold: assert property (@(posedge clk) !(sums_valid || !reset_n || scan_en)
    |=> $stable({block_symbols, block_limit}));

  // Pair the quartic sums, whose coefficients are equal or opposite:
  // u1 = Q4r + Q0r, u2 = Q3r - Q1r, u3 = Q4i - Q0i, u4 = Q3i + Q1i, u5 = Q2r
  logic signed [18:0] moments [5];

  assign moments[0] = 19'(quartic[0]) + 19'(quartic[8]);
  assign moments[1] = 19'(quartic[2]) - 19'(quartic[6]);
  assign moments[2] = 19'(quartic[1]) - 19'(quartic[9]);
  assign moments[3] = 19'(quartic[3]) + 19'(quartic[7]);
  assign moments[4] = 19'(quartic[4]);

  // Run the frame and block programs
  logic               terms_valid;
  logic signed [19:0] covariance [5];
  logic signed [21:0] quartic_sums [4];

  preview_engine u_engine (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .frame_start   (frame_valid),
    .frame_inputs  (frame_inputs),
    .block_request (sums_valid),
    .stokes        (stokes),
    .moments       (moments),
    .frame_ready   (frame_ready),
    .terms_valid   (terms_valid),
    .covariance    (covariance),
    .sums          (quartic_sums)
  );

  // Form the sine and cosine terms of the three axes. Covariance holds
  // C11, C22, C33, C12 and C13, the sums e1y, e1x, e2 and e3.
  logic signed [22:0] y_sum [3];
  logic signed [22:0] x_sum [3];
  logic signed [20:0] y_pair [3];
  logic signed [20:0] x_pair [3];

  assign y_sum[0] = 23'(quartic_sums[0]);
  assign x_sum[0] = 23'(quartic_sums[1]);
  assign y_sum[1] = 23'(covariance[4]) + 23'(quartic_sums[2]);
  assign x_sum[1] = 23'(covariance[2]) - 23'(covariance[0]);
  assign y_sum[2] = 23'(quartic_sums[3]) - 23'(covariance[3]);
  assign x_sum[2] = 23'(covariance[1]) - 23'(covariance[0]);

  for (genvar k = 0; k < 3; k++) begin : g_pair
    assign y_pair[k] = 21'(y_sum[k] >>> 1);
    assign x_pair[k] = 21'(x_sum[k] >>> 1);
  end

  // Take the three angles
  logic               cordic_done [3];
  logic signed [20:0] theta [3];

  for (genvar k = 0; k < 3; k++) begin : g_cordic
    preview_cordic u_cordic (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .start   (terms_valid),
      .y_in    (y_pair[k]),
      .x_in    (x_pair[k]),
      .done    (cordic_done[k]),
      .angle   (theta[k])
    );
  end

  // Decide
  logic signed [16:0] beta [3];

  preview_test u_test (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (cordic_done[0]),
    .theta         (theta),
    .symbols       (block_symbols),
    .limit         (block_limit),
    .verdict_valid (verdict_valid),
    .fire          (fire),
    .beta          (beta),
    .angles_valid  (angles_valid)
  );

  assign beta1 = beta[0];
  assign beta2 = beta[1];
  assign beta3 = beta[2];

endmodule
