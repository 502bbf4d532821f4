// Preview multiply and accumulate
module preview_multiplier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic signed [18:0] operand_a,
  input  logic signed [17:0] operand_x,
  input  logic signed [17:0] operand_y,
  input  logic [4:0]         control,
  output logic signed [21:0] result
);

  // Control bits of an issue
  logic issue;
  logic first;
  logic negate;
  logic twice;
  logic subtract;

  assign issue = control[4];
  assign first = control[3];
  assign negate = control[2];
  assign twice = control[1];
  assign subtract = control[0];

  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
    end
  end

  // Register the operands, with the coefficient formed from two terms
  logic               operand_clk;
  logic signed [18:0] a;
  logic signed [17:0] b;
  logic [2:0]         operand_flags;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a <= operand_a;
    b <= subtract ? operand_x - operand_y : operand_x + operand_y;
    operand_flags <= {first, negate, twice};
  end

  // Check the operand gate
  operand_gate_edge: assert property (@(posedge operand_clk) issue || !reset_n || scan_en);
  operand_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> operand_clk);
  operand_gate_hold: assert property (@(posedge clk) !(issue || !reset_n || scan_en)
    |=> $stable({a, b, operand_flags}));

  // Form two partial products, split at bit 9 of b
  logic               product_clk;
  logic signed [27:0] high;
  logic signed [27:0] low;
  logic [2:0]         product_flags;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high <= a * $signed(b[17:9]);
    low <= a * $signed({1'b0, b[8:0]});
    product_flags <= operand_flags;
  end

  // Check the product gate
  product_gate_edge: assert property (@(posedge product_clk) operand_valid || !reset_n || scan_en);
  product_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> product_clk);
  product_gate_hold: assert property (@(posedge clk) !(operand_valid || !reset_n || scan_en)
    |=> $stable({high, low, product_flags}));

  // Accumulate modulo 2^36. The first product of a chain starts from the
  // rounding bias, so the rounded sum is bits 35:14 without another add.
  // Every result fits its width, so the bits above 35 are never needed.
  logic               sum_clk;
  logic signed [35:0] product;
  logic signed [35:0] scaled;
  logic signed [35:0] base;
  logic signed [35:0] total;
  logic signed [35:0] accumulator;

  assign product = (36'(high) <<< 9) + 36'(low);
  assign scaled = product_flags[0] ? product <<< 1 : product;
  assign base = product_flags[2] ? 36'sd8192 : accumulator;
  assign total = product_flags[1] ? base - scaled : base + scaled;
  assign result = total[35:14];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    accumulator <= total;
  end

  // Check the sum gate
  sum_gate_edge: assert property (@(posedge sum_clk) product_valid || !reset_n || scan_en);
  sum_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> sum_clk);
  sum_gate_hold: assert property (@(posedge clk) !(product_valid || !reset_n || scan_en) |=> $stable(accumulator));

endmodule
