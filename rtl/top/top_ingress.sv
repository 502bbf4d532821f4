// Symbol ingress and block acceptance
module top_ingress #(
  parameter int NUM_LANES = 8,
  parameter int SHORT_FLOOR = 49,
  parameter int PREVIEW_AFTER = 21
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        pin_sym_valid,
  input  logic [32*NUM_LANES-1:0]     pin_sym_data,
  input  logic                        pin_sb_cfg,
  input  logic                        ready,

  input  logic [6:0]                  block_length,
  input  logic [7:0]                  lane_enable,
  input  logic [21:0]                 proc_noise,
  input  logic [6:0]                  det_floor,
  input  logic [7:0]                  p_clamp,
  input  logic [31:0]                 preview_limit,
  output logic                        packet_load,
  output logic [47:0]                 packet_bits,
  output logic                        packet_valid,

  output logic                        symbol_next,
  output logic                        block_valid,
  output logic                        block_first,
  output logic                        block_accept,
  output logic                        block_preview,
  output logic                        preview_last,
  input  logic [NUM_LANES-1:0]        symbol_load,
  output logic [32*NUM_LANES-1:0]     lane_sym_data,

  input  logic                        block_pop,
  output logic [2:0]                  head_index,
  output logic [11:0]                 head_number,
  output logic [7:0]                  head_lane_enable,
  output logic [21:0]                 head_proc_noise,
  output logic [6:0]                  head_det_floor,
  output logic [7:0]                  head_p_clamp,
  output logic                        head_fired,

  input  logic                        decide_pop,
  input  logic                        decide_fired,
  output logic                        decide_known,
  output logic [2:0]                  decide_index,
  output logic                        decide_preview,
  output logic [9:0]                  decide_symbols,
  output logic [31:0]                 decide_limit,

  input  logic                        beats_done,
  output logic [2:0]                  beat_index,
  output logic [7:0]                  beat_lane_enable,

  output logic [31:0]                 block_count,
  output logic [31:0]                 drop_count
);

  localparam logic [7:0] LANE_MASK = 8'((1 << NUM_LANES) - 1);

  logic                        sym_valid_q;
  logic                        sb_cfg_q;
  logic [32*NUM_LANES-1:0]     sym_data_q;
  logic                        symbol;
  logic [6:0]                  remaining;
  logic                        block_accepted;
  logic                        block_previewed;
  logic                        after_long;
  logic [6:0]                  holdoff;
  logic [6:0]                  holdoff_load;
  logic                        counter_clk;
  logic [2:0]                  tail_index;
  logic                        push;
  logic [99:0]                 queue_entry [4];
  logic [3:0]                  lanes_enabled;
  logic [9:0]                  block_symbols;
  logic [3:0]                  fired;
  logic                        beat_skip;

  // Register the flags at the pins
  always_ff @(posedge clk) begin
    sym_valid_q <= pin_sym_valid;
    sb_cfg_q <= pin_sb_cfg;
  end

  // Delay the flags a cycle, while the packet bits travel from under the outer lanes
  assign packet_load = sym_valid_q & sb_cfg_q;
  assign packet_bits = sym_data_q[47:0];
  assign symbol_next = sym_valid_q & ~sb_cfg_q & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      symbol <= 1'b0;
    end else begin
      packet_valid <= packet_load;
      symbol <= symbol_next;
    end
  end

  // Cut the symbols into blocks
  assign block_first = symbol & (remaining == 7'd0);
  assign block_accept = (holdoff == 7'd0);
  assign block_valid = symbol & (block_first ? block_accept : block_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 7'd0;
      block_accepted <= 1'b0;
      block_previewed <= 1'b0;
    end else if (block_first) begin
      remaining <= block_length - 7'd1;
      block_accepted <= block_accept;
      block_previewed <= block_accept & block_preview;
    end else if (symbol) begin
      remaining <= remaining - 7'd1;
    end
  end

  // Mark the last symbol of a previewed block, whose beats follow it at a fixed distance
  assign preview_last = symbol & ~block_first & block_previewed & (remaining == 7'd1);

  // Space accepted blocks by max(N + 32, F) cycles
  // A short block can wait behind a previewed block, which starts to issue only after its verdict, and the floor
  // keeps the second block after it from reaching its bank before that issue starts.
  localparam logic [6:0] SHORT_HOLDOFF = 7'(SHORT_FLOOR - 1);
  localparam logic [6:0] FLOOR_LENGTH = 7'(SHORT_FLOOR - 32);

  assign holdoff_load = (block_length > FLOOR_LENGTH) ? block_length + 7'd31 : SHORT_HOLDOFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 7'd0;
    end else if (block_first && block_accept) begin
      holdoff <= holdoff_load;
    end else if (holdoff != 7'd0) begin
      holdoff <= holdoff - 7'd1;
    end
  end

  // Preview a block of at least 256 symbols unless the limit is all ones
  always_comb begin
    lanes_enabled = 4'd0;
    for (int i = 0; i < NUM_LANES; i++) begin
      lanes_enabled = lanes_enabled + {3'd0, lane_enable[i]};
    end
  end

  assign block_symbols = block_length * lanes_enabled;
  assign block_preview = (block_symbols >= 10'd256) && (preview_limit != 32'hFFFF_FFFF) && after_long;

  // Preview only after a block of at least PREVIEW_AFTER symbols, or the first block after reset
  // The solver waits for the frame terms of the block before, so after a shorter block its verdict could come
  // after that block's loop increment and delay the issue past the loop term.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_long <= 1'b1;
    end else if (block_first && block_accept) begin
      after_long <= (block_length >= 7'(PREVIEW_AFTER));
    end
  end

  // Count accepted and dropped blocks
  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (block_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      block_count <= 32'd0;
      drop_count <= 32'd0;
    end else if (block_accept) begin
      block_count <= block_count + 32'd1;
    end else if (drop_count != 32'hFFFF_FFFF) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // Check the counter gate
  counter_gate_edge: assert property (@(posedge counter_clk) block_first || !rst_n || scan_en);
  counter_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> counter_clk);
  counter_gate_hold: assert property (@(posedge clk) !(block_first || !rst_n || scan_en)
    |=> $stable({block_count, drop_count}));

  // Register each lane's symbols at its pins and delay them under the lane to meet the block control
  // The last stage loads on every symbol of the bus, by a copy of symbol_next from the band.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_symbol
    logic          data_clk;
    logic [31:0]   pin_data;
    logic [31:0]   delayed;

    always_ff @(posedge clk) begin
      pin_data <= pin_sym_data[32*i +: 32];
      delayed <= pin_data;
    end

    assign sym_data_q[32*i +: 32] = pin_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (symbol_load[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      lane_sym_data[32*i +: 32] <= delayed;
    end

    // Check the symbol gate
    // The enable has no reset term because these registers have no reset.
    gate_edge: assert property (@(posedge data_clk) symbol_load[i] || scan_en);
    gate_hold: assert property (@(posedge clk) !(symbol_load[i] || scan_en) |=> $stable(lane_sym_data[32*i +: 32]));
  end

  // Queue the configuration of accepted blocks
  assign push = block_first & block_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= 3'd0;
      head_index <= 3'd0;
    end else begin
      if (push) begin
        tail_index <= tail_index + 3'd1;
      end
      if (block_pop) begin
        head_index <= head_index + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic          entry_clk;
    logic [99:0]   entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (tail_index[1:0] == k)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {block_preview, block_symbols, preview_limit,
                block_count[11:0], lane_enable & LANE_MASK, proc_noise, det_floor, p_clamp};
    end

    // Check the entry gate
    // The hold check names the entry through queue_entry, because the simulator mixes up $stable on a signal that
    // each loop iteration declares under the same name.
    gate_edge: assert property (@(posedge entry_clk)
      (block_first && block_accept && tail_index[1:0] == k) || !rst_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> entry_clk);
    gate_hold: assert property (@(posedge clk)
      !((block_first && block_accept && tail_index[1:0] == k) || !rst_n || scan_en)
      |=> $stable(queue_entry[k]));

    assign queue_entry[k] = entry;
  end

  assign {head_number, head_lane_enable, head_proc_noise, head_det_floor, head_p_clamp} = queue_entry[head_index[1:0]][56:0];
  assign head_fired = fired[head_index[1:0]];

  // Follow the next block whose matrix is to be decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_index <= 3'd0;
    end else if (decide_pop) begin
      decide_index <= decide_index + 3'd1;
    end
  end

  assign decide_known = (decide_index != tail_index);
  assign {decide_preview, decide_symbols, decide_limit} = queue_entry[decide_index[1:0]][99:57];

  // Keep whether each block's matrix came from its preview, for the prior at the root
  always_ff @(posedge clk) begin
    if (decide_pop) begin
      fired[decide_index[1:0]] <= decide_fired;
    end
  end

  // Follow the next previewed block whose beats are due, passing over the others
  assign beat_skip = (beat_index != tail_index) && !queue_entry[beat_index[1:0]][99];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
    end else if (beat_skip || beats_done) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  assign beat_lane_enable = queue_entry[beat_index[1:0]][44:37];

  // Check the block queue
  assert property (@(posedge clk) disable iff (!rst_n) push |-> tail_index - head_index != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) block_pop |-> tail_index != head_index);

  // Check the order of the pointers: a block is decided before its state word, and its beats come before its matrix
  assert property (@(posedge clk) disable iff (!rst_n) decide_pop |-> decide_known);
  assert property (@(posedge clk) disable iff (!rst_n) 3'(decide_index - head_index) <= 3'(tail_index - head_index));
  assert property (@(posedge clk) disable iff (!rst_n) 3'(beat_index - head_index) <= 3'(tail_index - head_index));
  assert property (@(posedge clk) disable iff (!rst_n) beats_done |-> beat_index != tail_index && queue_entry[beat_index[1:0]][99]);
  assert property (@(posedge clk) disable iff (!rst_n) beats_done |-> beat_index == decide_index || beat_index == decide_index + 3'd1);

endmodule
