// Jones matrix derotation
module lane_derotate (
  input  logic         clk,
  input  logic [31:0]  symbol,
  input  logic [127:0] matrix,
  output logic [47:0]  y
);

  logic signed [15:0] element [8];
  logic signed [7:0]  sample [4];
  logic signed [23:0] product [16];

  // Split the matrix and the symbol
  for (genvar i = 0; i < 8; i++) begin : g_element
    assign element[i] = matrix[16*i +: 16];
  end

  for (genvar i = 0; i < 4; i++) begin : g_sample
    assign sample[i] = symbol[8*i +: 8];
  end

  // Multiply, four products for each real output
  for (genvar r = 0; r < 2; r++) begin : g_row
    localparam int REAL1 = 4 * r;
    localparam int IMAG1 = 4 * r + 1;
    localparam int REAL2 = 4 * r + 2;
    localparam int IMAG2 = 4 * r + 3;

    always_ff @(posedge clk) begin
      product[8*r]     <= element[REAL1] * sample[0];
      product[8*r + 1] <= element[IMAG1] * sample[1];
      product[8*r + 2] <= element[REAL2] * sample[2];
      product[8*r + 3] <= element[IMAG2] * sample[3];
      product[8*r + 4] <= element[REAL1] * sample[1];
      product[8*r + 5] <= element[IMAG1] * sample[0];
      product[8*r + 6] <= element[REAL2] * sample[3];
      product[8*r + 7] <= element[IMAG2] * sample[2];
    end
  end

  // Sum, round to two fraction bits and saturate
  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic signed [25:0] sum;
    logic signed [13:0] rounded;
    logic signed [11:0] clipped;
    logic signed [11:0] y_q;

    if (k % 2 == 0) begin : g_real
      assign sum = 26'(product[4*k]) - 26'(product[4*k + 1]) + 26'(product[4*k + 2]) - 26'(product[4*k + 3]);
    end else begin : g_imag
      assign sum = 26'(product[4*k]) + 26'(product[4*k + 1]) + 26'(product[4*k + 2]) + 26'(product[4*k + 3]);
    end

    assign rounded = 14'((sum + 26'sd2048) >>> 12);

    always_comb begin
      if (rounded > 14'sd2047) begin
        clipped = 12'sd2047;
      end else if (rounded < -14'sd2048) begin
        clipped = -12'sd2048;
      end else begin
        clipped = 12'(rounded);
      end
    end

    always_ff @(posedge clk) begin
      y_q <= clipped;
    end

    assign y[12*k +: 12] = y_q;
  end

endmodule
