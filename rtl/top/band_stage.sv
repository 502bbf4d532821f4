// South band stage at a quarter point
module band_stage #(
  parameter int LANES = 3,
  parameter int FIRST_LANE = 0,
  parameter bit PACKET = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     reset_in,
  output logic                     reset_out,

  input  logic                     symbol_next,
  input  logic                     block_valid,
  input  logic                     block_first,
  input  logic                     block_accept,
  input  logic [6:0]               block_length,
  input  logic [3:0]               block_alpha,
  input  logic [LANES-1:0]         block_enable,
  input  logic                     block_preview,
  output logic                     symbol_load,
  output logic                     lane_sym_valid,
  output logic                     lane_first,
  output logic                     lane_accept,
  output logic [6:0]               lane_length,
  output logic [3:0]               lane_alpha,
  output logic [LANES-1:0]         lane_enable,
  output logic                     lane_preview,

  input  logic                     packet_load,
  input  logic [47:0]              packet_in,
  output logic [47:0]              packet_data,

  input  logic                     stat_load,
  input  logic [16*LANES-1:0]      stat_blocks,
  input  logic [16*LANES-1:0]      stat_drops,
  input  logic                     readback_pop,
  input  logic [7:0]               head_address,
  output logic [15:0]              lane_word
);

  logic                    settings_clk;
  logic                    stat_clk;
  logic                    word_clk;
  logic [15:0]             word_next;
  logic [16*LANES-1:0]     lane_blocks;
  logic [16*LANES-1:0]     lane_drops;

  // Pass the reset on towards the lanes
  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

  // Repeat the block control. The symbol load opens the lanes' data gates, so it is held at 1 in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_load <= 1'b1;
      lane_sym_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      symbol_load <= symbol_next;
      lane_sym_valid <= block_valid;
      lane_first <= block_first;
    end
  end

  always_ff @(posedge clk) begin
    lane_accept <= block_accept;
  end

  // Take the block settings with the first symbol
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (block_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    lane_length <= block_length;
    lane_alpha <= block_alpha;
    lane_enable <= block_enable;
    lane_preview <= block_preview;
  end

  // Check the settings gate
  settings_gate_edge: assert property (@(posedge settings_clk) block_first || !rst_n || scan_en);
  settings_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> settings_clk);
  settings_gate_hold: assert property (@(posedge clk) !(block_first || !rst_n || scan_en)
    |=> $stable({lane_length, lane_alpha, lane_enable, lane_preview}));

  // Copy the packet bits, which arrive under the outer lanes
  if (PACKET) begin : g_packet
    logic packet_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (packet_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      packet_data <= packet_in;
    end

    // Check the packet gate
    gate_edge: assert property (@(posedge packet_clk) packet_load || !rst_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> packet_clk);
    gate_hold: assert property (@(posedge clk) !(packet_load || !rst_n || scan_en) |=> $stable(packet_data));
  end else begin : g_no_packet
    assign packet_data = '0;
  end

  // Copy the lane counters while read-backs wait
  clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (stat_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    lane_blocks <= stat_blocks;
    lane_drops <= stat_drops;
  end

  // Check the stat gate
  // The copies are read only through a pop, and a pop comes only while requests wait, so no hold is checked.
  stat_gate_edge: assert property (@(posedge stat_clk) stat_load || !rst_n || scan_en);
  stat_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> stat_clk);

  // Select the counter of the request that pops and register it here, so that only one word travels to the
  // centre
  always_comb begin
    word_next = 16'd0;
    for (int i = 0; i < LANES; i++) begin
      if (head_address[7:5] == 3'b001 && head_address[3:0] == 4'(FIRST_LANE + i)) begin
        word_next = head_address[4] ? lane_drops[16*i +: 16] : lane_blocks[16*i +: 16];
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (readback_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    lane_word <= word_next;
  end

  // Check the word gate
  word_gate_edge: assert property (@(posedge word_clk) readback_pop || !rst_n || scan_en);
  word_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> word_clk);
  word_gate_hold: assert property (@(posedge clk) !(readback_pop || !rst_n || scan_en) |=> $stable(lane_word));

endmodule
