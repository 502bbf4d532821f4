// Configuration registers and read-back queue
module cfg_parser #(
  parameter int NUM_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        packet_valid,
  input  logic [47:0]                 packet_data,

  input  logic                        ready,
  input  logic [31:0]                 block_count,
  input  logic [31:0]                 drop_count,
  input  logic                        delta_valid,
  input  logic                        held,
  input  logic                        clamped,
  input  logic                        preview_fired,

  output logic [6:0]                  block_length,
  output logic [7:0]                  lane_enable,
  output logic [3:0]                  alpha,
  output logic [21:0]                 proc_noise,
  output logic [6:0]                  det_floor,
  output logic [7:0]                  p_clamp,
  output logic [31:0]                 preview_limit,

  output logic                        readback_pending,
  output logic [7:0]                  head_address,
  input  logic                        readback_pop,
  output logic                        readback_valid,
  output logic [7:0]                  readback_address,
  output logic [31:0]                 readback_data,
  output logic                        stat_load
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  logic [7:0]    opcode;
  logic [7:0]    address;
  logic [31:0]   write_data;
  logic          write;
  logic          read;
  logic          register_clk;
  logic [6:0]    length_clamped;
  logic [3:0]    alpha_clamped;
  logic [1:0]    queue_write_index;
  logic [1:0]    queue_read_index;
  logic [2:0]    queue_count;
  logic          queue_push;
  logic [7:0]    queue_address [4];
  logic [1:0]    next_index;
  logic [31:0]   head_value;
  logic          readback_clk;
  logic [31:0]   hold_count;
  logic          prior_valid;
  logic [31:0]   clamp_count;
  logic [31:0]   preview_count;

  // Decode the packet
  assign opcode = packet_data[7:0];
  assign address = packet_data[15:8];
  assign write_data = packet_data[47:16];
  assign write = packet_valid & (opcode == OPCODE_WRITE);
  assign read = packet_valid & (opcode == OPCODE_READ);

  // Clamp the length and the update shift
  always_comb begin
    length_clamped = write_data[6:0];
    if (write_data[6:0] == 7'd0) begin
      length_clamped = 7'd1;
    end else if (write_data[6:0] > 7'd64) begin
      length_clamped = 7'd64;
    end
  end

  always_comb begin
    alpha_clamped = write_data[3:0];
    if (write_data[3:0] == 4'd0) begin
      alpha_clamped = 4'd1;
    end else if (write_data[3:0] > 4'd8) begin
      alpha_clamped = 4'd8;
    end
  end

  // Write the registers
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      block_length <= 7'd64;
      lane_enable <= 8'hFF;
      alpha <= 4'd4;
      proc_noise <= 22'h1E_4000;
      det_floor <= 7'd16;
      p_clamp <= 8'd8;
      preview_limit <= 32'h00F6_3E80;
    end else begin
      case (address)
        8'h00: block_length <= length_clamped;
        8'h01: lane_enable <= write_data[7:0];
        8'h02: alpha <= alpha_clamped;
        8'h04: proc_noise <= write_data[21:0];
        8'h05: det_floor <= write_data[6:0];
        8'h06: p_clamp <= write_data[7:0];
        8'h07: preview_limit <= write_data;
        default: ;
      endcase
    end
  end

  // Check the register gate
  register_gate_edge: assert property (@(posedge register_clk)
    (packet_valid && opcode == OPCODE_WRITE) || !rst_n || scan_en);
  register_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> register_clk);
  register_gate_hold: assert property (@(posedge clk) !((packet_valid && opcode == OPCODE_WRITE) || !rst_n || scan_en)
    |=> $stable({block_length, lane_enable, alpha, proc_noise, det_floor, p_clamp, preview_limit}));

  // Queue read requests, dropping one that finds the queue full
  assign queue_push = read & (queue_count != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (readback_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, readback_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_address[queue_write_index] <= address;
    end
  end

  assign readback_pending = (queue_count != 3'd0);

  // Keep the head request's address in a register of its own, taken a cycle ahead, because it selects the lane
  // counters at the quarter points
  assign next_index = queue_read_index + {1'b0, readback_pop};

  always_ff @(posedge clk) begin
    if (queue_push && queue_write_index == next_index) begin
      head_address <= address;
    end else begin
      head_address <= queue_address[next_index];
    end
  end

  // Refresh the copies of the lane counters from a packet on, while requests wait
  assign stat_load = packet_valid | readback_pending;

  // Select the value of the head request, but for the lane counters, which the quarter points select
  always_comb begin
    case (head_address[7:4])
      4'h0: begin
        case (head_address[3:0])
          4'h0: head_value = {25'd0, block_length};
          4'h1: head_value = {24'd0, lane_enable};
          4'h2: head_value = {28'd0, alpha};
          4'h4: head_value = {10'd0, proc_noise};
          4'h5: head_value = {25'd0, det_floor};
          4'h6: head_value = {24'd0, p_clamp};
          4'h7: head_value = preview_limit;
          default: head_value = 32'd0;
        endcase
      end
      4'h1: begin
        case (head_address[3:0])
          4'h0: head_value = {20'd0, 4'(NUM_LANES), 7'd0, ready};
          4'h1: head_value = block_count;
          4'h2: head_value = drop_count;
          4'h3: head_value = hold_count;
          4'h4: head_value = clamp_count;
          4'h5: head_value = preview_count;
          default: head_value = 32'd0;
        endcase
      end
      default: head_value = 32'd0;
    endcase
  end

  // Register the word as the head request pops, two cycles ahead of st_data
  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_address <= head_address;
    readback_data <= head_value;
  end

  // Check the read-back gate
  readback_gate_edge: assert property (@(posedge readback_clk) readback_pop || !rst_n || scan_en);
  readback_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> readback_clk);
  readback_gate_hold: assert property (@(posedge clk) !(readback_pop || !rst_n || scan_en)
    |=> $stable({readback_address, readback_data}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback_pop;
    end
  end

  // Count held blocks and clamped priors
  // The solver shows the clamp of the block's own prior on clamped from the cycle after
  // delta_valid, so the clamp is counted then rather than with the next block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
      hold_count <= 32'd0;
      clamp_count <= 32'd0;
    end else begin
      prior_valid <= delta_valid;
      if (delta_valid && held && hold_count != 32'hFFFF_FFFF) begin
        hold_count <= hold_count + 32'd1;
      end
      if (prior_valid && clamped && clamp_count != 32'hFFFF_FFFF) begin
        clamp_count <= clamp_count + 32'd1;
      end
    end
  end

  // Count blocks whose matrix came from their preview
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preview_count <= 32'd0;
    end else if (preview_fired && preview_count != 32'hFFFF_FFFF) begin
      preview_count <= preview_count + 32'd1;
    end
  end

  // Check that a state word holds a read-back back for one cycle only
  // With four entries this bounds the wait of a request at five cycles.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(readback_pending && !readback_pop) && readback_pending |-> readback_pop);

endmodule
