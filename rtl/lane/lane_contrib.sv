// Information-form contributions
module lane_contrib (
  input  logic        clk,
  input  logic        pipeline_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [47:0] y,
  input  logic [47:0] errors,
  input  logic [7:0]  weight_codes,
  input  logic [15:0] weight_shifts,
  input  logic        accumulate,
  input  logic        accumulate_first,
  input  logic        result_load,
  output logic        saturated,
  output logic [31:0] acc_a11,
  output logic [31:0] acc_a22,
  output logic [31:0] acc_a33,
  output logic [31:0] acc_a12,
  output logic [31:0] acc_a13,
  output logic [31:0] acc_a23,
  output logic [31:0] acc_b1,
  output logic [31:0] acc_b2,
  output logic [31:0] acc_b3
);

  // Jacobian entries of the rows a1, b1, a2 and b2, as component and sign
  localparam int SOURCE [4][3] = '{'{1, 3, 2}, '{0, 2, 3}, '{3, 1, 0}, '{2, 0, 1}};
  localparam bit NEGATE [4][3] = '{'{1, 1, 0}, '{0, 0, 0}, '{0, 1, 1}, '{1, 0, 1}};

  // Products of each row: q1 g1, q2 g2, q3 g3, q1 g2, q1 g3, q2 g3, q1 e, q2 e, q3 e
  localparam int Q_INDEX [9] = '{0, 1, 2, 0, 0, 1, 0, 1, 2};
  localparam int G_INDEX [9] = '{0, 1, 2, 1, 2, 2, 3, 3, 3};

  logic [47:0]        y_read;
  logic [47:0]        errors_read;
  logic [47:0]        y_modify;
  logic [47:0]        errors_modify;
  logic signed [11:0] component [4];
  logic signed [12:0] negated [4];
  logic signed [12:0] entry_q [4][3];
  logic signed [11:0] error_q [4];
  logic signed [15:0] scaled_q [4][3];
  logic signed [20:0] term_q [4][9];
  logic               accumulator_clk;
  logic               result_clk;
  logic signed [31:0] accumulator [9];
  logic [8:0]         clipped;
  logic               saturated_q;

  // Carry the components and errors past the statistics read
  always_ff @(posedge pipeline_clk) begin
    y_read <= y;
    errors_read <= errors;
    y_modify <= y_read;
    errors_modify <= errors_read;
  end

  // Negate in 13 bits, so that -(-2048) is exact
  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign component[k] = y_modify[12*k +: 12];
    assign negated[k] = -13'(component[k]);
  end

  // Scale each Jacobian entry by the weight of its row
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [1:0]         code;
    logic [3:0]         shift;
    logic signed [4:0]  mantissa;

    assign code = weight_codes[2*r +: 2];
    assign shift = weight_shifts[4*r +: 4];

    always_comb begin
      case (code)
        2'd0:    mantissa = 5'sd14;
        2'd1:    mantissa = 5'sd12;
        2'd2:    mantissa = 5'sd10;
        default: mantissa = 5'sd9;
      endcase
    end

    for (genvar k = 0; k < 3; k++) begin : g_scale
      logic signed [12:0] entry;
      logic signed [17:0] weighted;
      logic signed [15:0] scaled;

      assign entry = NEGATE[r][k] ? negated[SOURCE[r][k]] : 13'(component[SOURCE[r][k]]);
      assign weighted = entry * mantissa;
      assign scaled = 16'(weighted >>> shift);

      always_ff @(posedge pipeline_clk) begin
        entry_q[r][k] <= entry;
        scaled_q[r][k] <= scaled;
      end
    end

    always_ff @(posedge pipeline_clk) begin
      error_q[r] <= errors_modify[12*r +: 12];
    end
  end

  // Form the nine rounded products of each row
  for (genvar r = 0; r < 4; r++) begin : g_product
    for (genvar j = 0; j < 9; j++) begin : g_term
      logic signed [12:0] factor;
      logic signed [28:0] product;
      logic signed [20:0] rounded;

      if (G_INDEX[j] == 3) begin : g_error
        assign factor = 13'(error_q[r]);
      end else begin : g_jacobian
        assign factor = entry_q[r][G_INDEX[j]];
      end

      assign product = scaled_q[r][Q_INDEX[j]] * factor;
      assign rounded = 21'((product + 29'sd32) >>> 6);

      always_ff @(posedge pipeline_clk) begin
        term_q[r][j] <= rounded;
      end
    end
  end

  // Accumulate with saturation
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar j = 0; j < 9; j++) begin : g_accumulator
    logic signed [22:0] contribution;
    logic signed [32:0] base;
    logic signed [32:0] total;

    assign contribution = 23'(term_q[0][j]) + 23'(term_q[1][j]) + 23'(term_q[2][j]) + 23'(term_q[3][j]);
    assign base = accumulate_first ? 33'sd0 : 33'(accumulator[j]);

    // Subtract the information vector terms
    if (j < 6) begin : g_matrix
      assign total = base + 33'(contribution);
    end else begin : g_vector
      assign total = base - 33'(contribution);
    end
    assign clipped[j] = (total[32] != total[31]);

    always_ff @(posedge accumulator_clk) begin
      if (clipped[j]) begin
        accumulator[j] <= total[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
      end else begin
        accumulator[j] <= total[31:0];
      end
    end
  end

  // Flag a block in which any sum saturated
  always_ff @(posedge accumulator_clk) begin
    saturated_q <= (~accumulate_first & saturated_q) | (|clipped);
  end

  assign saturated = saturated_q;

  // Hold the sums on the outputs
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    acc_a11 <= accumulator[0];
    acc_a22 <= accumulator[1];
    acc_a33 <= accumulator[2];
    acc_a12 <= accumulator[3];
    acc_a13 <= accumulator[4];
    acc_a23 <= accumulator[5];
    acc_b1 <= accumulator[6];
    acc_b2 <= accumulator[7];
    acc_b3 <= accumulator[8];
  end

endmodule
