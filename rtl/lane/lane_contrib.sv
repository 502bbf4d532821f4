// Information-form contributions
module lane_contrib (
  input  logic         clk,
  input  logic         pipeline_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [47:0]  y,
  input  logic [47:0]  errors,
  input  logic [7:0]   weight_codes,
  input  logic [15:0]  weight_shifts,
  input  logic         accumulate,
  input  logic         accumulate_first,
  input  logic         result_load,
  input  logic         beat_load,
  input  logic [151:0] beat_sums,
  output logic [31:0]  acc_a11,
  output logic [31:0]  acc_a22,
  output logic [31:0]  acc_a33,
  output logic [31:0]  acc_a12,
  output logic [31:0]  acc_a13,
  output logic [31:0]  acc_a23,
  output logic [31:0]  acc_b1,
  output logic [31:0]  acc_b2,
  output logic [31:0]  acc_b3
);

  // Component of Jacobian entry k in the row of component r
  function automatic int source(input int r, input int k);
    case (r)
      0:       return (k == 0) ? 1 : ((k == 1) ? 3 : 2);
      1:       return (k == 0) ? 0 : ((k == 1) ? 2 : 3);
      2:       return (k == 0) ? 3 : ((k == 1) ? 1 : 0);
      default: return (k == 0) ? 2 : ((k == 1) ? 0 : 1);
    endcase
  endfunction

  // Sign of that entry, 1 where it is negated
  function automatic bit negate(input int r, input int k);
    case (r)
      0:       return k != 2;
      1:       return 1'b0;
      2:       return k != 0;
      default: return k != 1;
    endcase
  endfunction

  // Entries of the sums 11, 22, 33, 12, 13, 23, then of 1, 2, 3 with the error
  function automatic int first(input int n);
    return (n < 3) ? n : ((n < 5) ? 0 : ((n == 5) ? 1 : n - 6));
  endfunction

  function automatic int second(input int n);
    return (n < 3) ? n : ((n == 3) ? 1 : 2);
  endfunction

  logic [47:0]        y_read;
  logic [47:0]        errors_read;
  logic signed [11:0] component [4];
  logic signed [11:0] error [4];
  logic signed [23:0] y_product [4][4];
  logic signed [22:0] error_product [4][4];
  logic signed [20:0] term [4][9];
  logic               accumulator_clk;
  logic               result_clk;
  logic signed [28:0] accumulator [9];
  logic signed [28:0] result [9];

  // Carry the components and errors past the statistics read
  always_ff @(posedge pipeline_clk) begin
    y_read <= y;
    errors_read <= errors;
  end

  for (genvar k = 0; k < 4; k++) begin : g_split
    assign component[k] = y_read[12*k +: 12];
    assign error[k] = errors_read[12*k +: 12];
  end

  // Form the ten products of two components
  for (genvar i = 0; i < 4; i++) begin : g_first
    for (genvar j = i; j < 4; j++) begin : g_second
      if (i == j) begin : g_square
        logic [22:0] square;

        assign square = 23'(component[i] * component[i]);

        always_ff @(posedge pipeline_clk) begin
          y_product[i][j] <= {1'b0, square};
        end
      end else begin : g_cross
        always_ff @(posedge pipeline_clk) begin
          y_product[i][j] <= component[i] * component[j];
        end
      end
    end
  end

  // Form the twelve products of an error with another component
  for (genvar r = 0; r < 4; r++) begin : g_error
    for (genvar c = 0; c < 4; c++) begin : g_component
      if (c != r) begin : g_product
        always_ff @(posedge pipeline_clk) begin
          error_product[r][c] <= error[r] * component[c];
        end
      end
    end
  end

  // Weigh each row's nine terms by the variance of its component
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [1:0] code;
    logic [3:0] shift;

    assign code = weight_codes[2*r +: 2];
    assign shift = weight_shifts[4*r +: 4];

    for (genvar n = 0; n < 9; n++) begin : g_term
      localparam int A = source(r, first(n));
      localparam int B = source(r, second(n));
      localparam bit NEGATIVE = (n < 6) ? (negate(r, first(n)) ^ negate(r, second(n))) : negate(r, first(n));

      logic signed [23:0] product;
      logic signed [26:0] base;
      logic signed [26:0] high;
      logic signed [26:0] low;
      logic signed [26:0] weighted;
      logic signed [20:0] scaled;
      logic signed [20:0] shifted;

      if (n >= 6) begin : g_vector
        assign product = 24'(error_product[r][A]);
      end else if (A <= B) begin : g_ordered
        assign product = y_product[A][B];
      end else begin : g_swapped
        assign product = y_product[B][A];
      end

      // Multiply by 16 - 2, 8 + 4, 8 + 2 or 8 + 1
      assign base = 27'(product);

      always_comb begin
        case (code)
          2'd0: begin
            high = base <<< 4;
            low = ~(base <<< 1);
          end
          2'd1: begin
            high = base <<< 3;
            low = base <<< 2;
          end
          2'd2: begin
            high = base <<< 3;
            low = base <<< 1;
          end
          default: begin
            high = base <<< 3;
            low = base;
          end
        endcase
      end

      // Take a negated term as ~((m p - 1) >>> w), which equals (-m p) >>> w, so that both signs share
      // one product. For m = 14 this forms m p - 2, which floors alike because m p - 1 is odd.
      if (NEGATIVE) begin : g_negative
        assign weighted = high + low - 27'sd1;
      end else begin : g_positive
        assign weighted = high + low + 27'(code == 2'd0);
      end

      assign scaled = weighted[26:6];
      assign shifted = scaled >>> shift;

      always_ff @(posedge pipeline_clk) begin
        term[r][n] <= NEGATIVE ? ~shifted : shifted;
      end
    end
  end

  // Accumulate the block
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar n = 0; n < 9; n++) begin : g_accumulator
    logic signed [28:0] base;

    assign base = accumulate_first ? 29'sd0 : accumulator[n];

    // Subtract the information vector terms
    if (n < 6) begin : g_matrix
      always_ff @(posedge accumulator_clk) begin
        accumulator[n] <= base + 29'(term[0][n]) + 29'(term[1][n]) + 29'(term[2][n]) + 29'(term[3][n]);
      end
    end else begin : g_vector
      always_ff @(posedge accumulator_clk) begin
        accumulator[n] <= base - 29'(term[0][n]) - 29'(term[1][n]) - 29'(term[2][n]) - 29'(term[3][n]);
      end
    end
  end

  // Check the accumulator gate
  accumulator_gate_edge: assert property (@(posedge accumulator_clk) accumulate || !reset_n || scan_en);
  accumulator_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> accumulator_clk);
  accumulator_gate_hold: assert property (@(posedge clk) !(accumulate || !reset_n || scan_en)
    |=> $stable({accumulator[0], accumulator[1], accumulator[2], accumulator[3], accumulator[4], accumulator[5],
                 accumulator[6], accumulator[7], accumulator[8]}));

  // Hold the sums or a preview beat on the outputs
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | beat_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar n = 0; n < 8; n++) begin : g_result
    always_ff @(posedge result_clk) begin
      result[n] <= result_load ? accumulator[n] : 29'($signed(beat_sums[19*n +: 19]));
    end
  end

  always_ff @(posedge result_clk) begin
    result[8] <= result_load ? accumulator[8] : 29'sd0;
  end

  // Check the result gate
  result_gate_edge: assert property (@(posedge result_clk) result_load || beat_load || !reset_n || scan_en);
  result_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> result_clk);
  result_gate_hold: assert property (@(posedge clk) !(result_load || beat_load || !reset_n || scan_en)
    |=> $stable({result[0], result[1], result[2], result[3], result[4], result[5], result[6], result[7], result[8]}));

  // Extend the 29-bit sums to the ports
  assign acc_a11 = 32'(result[0]);
  assign acc_a22 = 32'(result[1]);
  assign acc_a33 = 32'(result[2]);
  assign acc_a12 = 32'(result[3]);
  assign acc_a13 = 32'(result[4]);
  assign acc_a23 = 32'(result[5]);
  assign acc_b1 = 32'(result[6]);
  assign acc_b2 = 32'(result[7]);
  assign acc_b3 = 32'(result[8]);

endmodule
