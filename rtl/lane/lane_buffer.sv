// Ping-pong symbol buffer
module lane_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [5:0]  write_index,
  input  logic [31:0] write_symbol,
  input  logic        issue,
  input  logic        issue_bank,
  input  logic [5:0]  issue_index,
  output logic [31:0] symbol
);

  logic        memory_clk;
  logic [63:0] word;
  logic        high_half;

  // Clock the memory for writes and issue
  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_enable | issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // Two symbols a word, bank in address bit 5
  sram_64x64 u_memory (
    .clk           (memory_clk),
    .read_enable   (issue & ~issue_index[0]),
    .read_address  ({issue_bank, issue_index[5:1]}),
    .read_data     (word),
    .write_enable  (write_enable),
    .write_address ({write_bank, write_index[5:1]}),
    .write_data    ({write_symbol, write_symbol}),
    .write_mask    ({{32{write_index[0]}}, {32{~write_index[0]}}})
  );

  // Take an odd symbol from the word read for the even one. The macro holds its output while not read.
  always_ff @(posedge memory_clk) begin
    high_half <= issue_index[0];
  end

  // Check the memory gate
  memory_gate_edge: assert property (@(posedge memory_clk) write_enable || issue || !reset_n || scan_en);
  memory_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> memory_clk);

  assign symbol = high_half ? word[63:32] : word[31:0];

endmodule
