// ==========================================================================
// oban_cu_reset.sv : reset pipeline and port closing
// ==========================================================================

module oban_cu_reset (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst_n,
  output logic unit_rst_n,
  output logic stages_open,
  output logic port_open
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The partitions register stage 2 once more, so they leave reset at the
  // same edge as the units reset by stage 3.
  assign partition_rst_n = stage2;
  assign unit_rst_n      = stage3;

  // Raw rst_n is included so that every port closes at the first edge at
  // which it is sampled low. The stages are also kept ANDed in a flop, so a
  // far port register can take the raw rst_n in its last gate.
  always_ff @(posedge clk) begin
    stages_open <= rst_n & stage1 & stage2;
  end

  assign port_open = rst_n & stages_open;

endmodule
