// Block normalization to 18-bit mantissas
module solver_normalize #(
  parameter int COUNT = 6,
  parameter int WIDTH = 37
) (
  input  logic [COUNT*WIDTH-1:0] values,
  output logic [COUNT*18-1:0]    mantissas,
  output logic [4:0]             shift
);

  logic [WIDTH-2:0] sign_change;

  // mark bits that differ from the bit above in any value
  always_comb begin
    sign_change = '0;
    for (int v = 0; v < COUNT; v++) begin
      sign_change = sign_change | (values[v*WIDTH+1 +: WIDTH-1] ^ values[v*WIDTH +: WIDTH-1]);
    end
  end

  // shift the highest change down to bit 16
  always_comb begin
    shift = '0;
    for (int k = 17; k <= WIDTH - 2; k++) begin
      if (sign_change[k]) begin
        shift = 5'(k - 16);
      end
    end
  end

  for (genvar v = 0; v < COUNT; v++) begin : g_value
    logic signed [WIDTH-1:0] value;
    assign value = values[v*WIDTH +: WIDTH];
    assign mantissas[v*18 +: 18] = 18'(value >>> shift);
  end

endmodule
