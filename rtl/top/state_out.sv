// State and read-back words
module state_out (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  delta_valid,
  input  logic signed [15:0]    delta1,
  input  logic signed [15:0]    delta2,
  input  logic signed [15:0]    delta3,
  input  logic                  held,
  input  logic                  clamped,
  input  logic signed [7:0]     p_exponent,
  input  logic [15:0]           p_trace,

  input  logic                  word_next,
  input  logic                  word_valid,
  input  logic signed [15:0]    p_real,
  input  logic signed [15:0]    p_imag,
  input  logic signed [15:0]    q_real,
  input  logic signed [15:0]    q_imag,

  input  logic [11:0]           block_number,
  input  logic [7:0]            block_lane_enable,
  output logic                  block_pop,

  input  logic                  readback_pending,
  output logic                  readback_pop,
  input  logic                  readback_valid,
  input  logic [7:0]            readback_address,
  input  logic [31:0]           readback_data,
  input  logic [15:0]           lane_word,

  output logic                  st_valid,
  output logic [159:0]          st_data
);

  logic            word_clk;
  logic            clamped_q;

  // Keep the clamp flag, which the solver moves on to the next prior after delta_valid
  always_ff @(posedge clk) begin
    if (delta_valid) begin
      clamped_q <= clamped;
    end
  end

  // Give the state word priority over a read-back
  // A read-back pops two cycles ahead of st_data, so it gives way to the state word of the next cycle.
  assign block_pop = word_valid;
  assign readback_pop = readback_pending & ~word_next;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid | readback_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Take the solver outputs as they stand, because the solver holds them until its next block
  always_ff @(posedge word_clk) begin
    if (word_valid) begin
      st_data <= {2'b00, block_number, held, clamped_q, block_lane_enable, p_exponent,
                  p_real, p_imag, q_real, q_imag, delta1, delta2, delta3, p_trace};
    end else begin
      st_data <= {2'b01, readback_address, 118'd0, readback_data | {16'd0, lane_word}};
    end
  end

  // Check the word gate
  word_gate_edge: assert property (@(posedge word_clk) word_valid || readback_valid || !rst_n || scan_en);
  word_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> word_clk);
  word_gate_hold: assert property (@(posedge clk) !(word_valid || readback_valid || !rst_n || scan_en)
    |=> $stable(st_data));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= word_valid | readback_valid;
    end
  end

  // Check that a read-back never meets a state word at the output
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && readback_valid));

endmodule
