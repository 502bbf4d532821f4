// Determinant reciprocal, table seed and one Newton step
module solver_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               seed_load,
  input  logic               error_load,
  input  logic signed [36:0] determinant,
  output logic               positive,
  output logic [5:0]         leading_one,
  output logic [17:0]        seed_next,
  output logic signed [11:0] correction
);

  // seed table, floor(2^25 / (2i + 1)) for i = 64 to 127
  function automatic logic [63:0][17:0] seed_table();
    for (int k = 0; k < 64; k++) begin
      seed_table[k] = 18'((64'd1 << 25) / (2 * k + 129));
    end
  endfunction

  // The mantissa times the seed is split at bit 11, and this table holds
  // 2^35 minus the upper part, so that only an 11 by 18 bit product remains.
  function automatic logic [63:0][27:0] base_table();
    logic [63:0][17:0] seeds;
    seeds = seed_table();
    for (int k = 0; k < 64; k++) begin
      base_table[k] = 28'((64'd1 << 35) - ((64'(k) + 64'd64) * 64'(seeds[k]) << 11));
    end
  endfunction

  localparam logic [63:0][17:0] SEED = seed_table();
  localparam logic [63:0][27:0] BASE = base_table();

  // find the leading one of a positive determinant
  logic [5:0]  msb;
  logic [35:0] aligned;
  logic [5:0]  index;
  logic [10:0] remainder;

  always_comb begin
    msb = '0;
    for (int k = 0; k < 36; k++) begin
      if (determinant[k]) begin
        msb = 6'(k);
      end
    end
  end

  // align the leading one to bit 35, then the mantissa is bits 35 to 18
  assign aligned = determinant[35:0] << (6'd35 - msb);
  assign index = aligned[34:29];
  assign remainder = aligned[28:18];

  assign seed_next = SEED[index];

  // seed stage
  logic        seed_clk;
  logic [17:0] seed;
  logic [27:0] base;
  logic [10:0] seed_remainder;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    positive <= !determinant[36] && (determinant[35:0] != '0);
    leading_one <= msb;
    seed <= seed_next;
    base <= BASE[index];
    seed_remainder <= remainder;
  end

  // Check the seed gate
  seed_gate_edge: assert property (@(posedge seed_clk) seed_load || !rst_n || scan_en);
  seed_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> seed_clk);
  seed_gate_hold: assert property (@(posedge clk) !(seed_load || !rst_n || scan_en) |=> $stable(seed));

  // error of the seed, e0 - 2^17 = (2^35 - mantissa * seed) >>> 18
  logic                error_clk;
  logic signed [29:0]  residual;
  logic signed [10:0]  error;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  assign residual = $signed({2'b00, base}) - $signed({1'b0, 29'(seed_remainder * seed)});

  always_ff @(posedge error_clk) begin
    error <= residual[28:18];
  end

  // Check the error gate
  error_gate_edge: assert property (@(posedge error_clk) error_load || !rst_n || scan_en);
  error_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> error_clk);

  // Newton correction. The reciprocal is the seed plus this correction,
  // which the product bank registers.
  logic signed [28:0] newton_product;

  assign newton_product = error * $signed({1'b0, seed});
  assign correction = newton_product[28:17];

endmodule
