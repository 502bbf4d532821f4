// Clock gate with a forced enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  string targets;
  string target;
  string fault;
  string path;
  int    start;
  bit    selected;
  logic  forced_enable;

  // Match this instance against each path of the plusarg
  // +gate=PATH names instances by their paths below the bench's dut, separated by commas, and +fault=open or
  // +fault=shut holds the enable of each of them at 1 or 0.
  initial begin
    path = $sformatf("%m");
    selected = 1'b0;
    fault = "";
    if ($value$plusargs("gate=%s", targets)) begin
      start = 0;
      for (int index = 0; index <= targets.len(); index++) begin
        if (index == targets.len() || targets[index] == ",") begin
          target = {"dut.", targets.substr(start, index - 1)};
          if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target)
            selected = 1'b1;
          start = index + 1;
        end
      end
    end
    if (selected) begin
      void'($value$plusargs("fault=%s", fault));
      $display("gate-fault: %s held %s", path, fault);
    end
  end

  always_comb begin
    forced_enable = enable;
    if (selected && fault == "open")
      forced_enable = 1'b1;
    if (selected && fault == "shut")
      forced_enable = 1'b0;
  end

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (forced_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
