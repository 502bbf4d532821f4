// Noise variance statistics
module lane_stats (
  input  logic        clk,
  input  logic        pipeline_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic        modify_valid,
  input  logic        write_valid,
  input  logic [3:0]  alpha,
  input  logic [5:0]  point_x,
  input  logic [5:0]  point_y,
  input  logic [47:0] errors,
  input  logic        init_write,
  input  logic [5:0]  init_address,
  output logic [7:0]  weight_codes,
  output logic [15:0] weight_shifts
);

  // Initial variance of every point
  localparam logic [31:0] VAR_INIT = 32'h0001_0000;

  logic         memory_clk;
  logic [127:0] forwarded;
  logic [127:0] updated;

  // Clock the memories for symbols and initialization
  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (read_valid | write_valid | init_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // Check the memory gate
  memory_gate_edge: assert property (@(posedge memory_clk)
    read_valid || write_valid || init_write || !reset_n || scan_en);
  memory_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> memory_clk);

  // Memory and forwarding per polarization
  for (genvar p = 0; p < 2; p++) begin : g_memory
    logic [5:0]  point;
    logic [5:0]  modify_address;
    logic [5:0]  write_address;
    logic [63:0] write_word;
    logic [63:0] previous_word;
    logic [63:0] read_word;
    logic        memory_write;
    logic [5:0]  memory_address;
    logic [63:0] memory_data;
    logic        hit_near;
    logic        hit_far;

    assign point = (p == 0) ? point_x : point_y;

    // Write back or initialize
    assign memory_write = write_valid | init_write;
    assign memory_address = init_write ? init_address : write_address;
    assign memory_data = init_write ? {VAR_INIT, VAR_INIT} : write_word;

    sram_64x64 u_memory (
      .clk           (memory_clk),
      .read_enable   (read_valid),
      .read_address  (point),
      .read_data     (read_word),
      .write_enable  (memory_write),
      .write_address (memory_address),
      .write_data    (memory_data),
      .write_mask    ({64{1'b1}})
    );

    // Match the two older symbols in flight
    always_ff @(posedge pipeline_clk) begin
      hit_near <= read_valid & modify_valid & (point == modify_address);
      hit_far <= read_valid & write_valid & (point == write_address);
      modify_address <= point;
    end

    // Take the newest value of the point
    assign forwarded[64*p +: 64] = hit_near ? write_word : (hit_far ? previous_word : read_word);

    // Keep the written word one more cycle. A read of that word in the same cycle returns unknown data.
    always_ff @(posedge pipeline_clk) begin
      write_word <= updated[64*p +: 64];
      previous_word <= write_word;
      write_address <= modify_address;
    end

    // Never use unknown read data, which the macro returns for a word written in the same cycle
    assert property (@(posedge clk) disable iff (!reset_n)
      modify_valid && !hit_near && !hit_far |-> !$isunknown(read_word));
  end

  // Update and weigh each variance
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [11:0] error;
    logic signed [22:0] square;
    logic [28:0]        weighted;
    logic [28:0]        update_term;
    logic [31:0]        variance;
    logic [31:0]        decayed;
    logic [31:0]        above;
    logic [31:0]        leading;
    logic [4:0]         log;
    logic [1:0]         fraction;
    logic [3:0]         shift;
    logic [1:0]         code_q;
    logic [3:0]         shift_q;

    // Form the weighted square error during the read
    assign error = errors[12*c +: 12];
    assign square = error * error;
    assign weighted = 29'({square[21:0], 8'd0} >> alpha);

    always_ff @(posedge pipeline_clk) begin
      update_term <= weighted;
    end

    // Modify in one stage from the forwarded value
    assign variance = forwarded[32*c +: 32];
    assign decayed = variance >> alpha;
    assign updated[32*c +: 32] = variance - decayed + 32'(update_term);

    // Find the leading one, counting bit 0 as set
    assign above[31] = 1'b0;

    for (genvar i = 0; i < 31; i++) begin : g_above
      assign above[i] = above[i+1] | variance[i+1];
    end

    assign leading = {variance[31:1] & ~above[31:1], ~above[0]};

    // Encode its position and the two bits below it
    always_comb begin
      log = 5'd0;
      fraction = 2'd0;
      for (int i = 1; i < 32; i++) begin
        log = log | ({5{leading[i]}} & 5'(i));
        fraction[1] = fraction[1] | (leading[i] & variance[i-1]);
      end
      for (int i = 2; i < 32; i++) begin
        fraction[0] = fraction[0] | (leading[i] & variance[i-2]);
      end
    end

    // Clamp the weight shift
    always_comb begin
      if (log < 5'd12) begin
        shift = 4'd0;
      end else if (log > 5'd27) begin
        shift = 4'd15;
      end else begin
        shift = 4'(log - 5'd12);
      end
    end

    always_ff @(posedge pipeline_clk) begin
      code_q <= fraction;
      shift_q <= shift;
    end

    assign weight_codes[2*c +: 2] = code_q;
    assign weight_shifts[4*c +: 4] = shift_q;
  end

endmodule
