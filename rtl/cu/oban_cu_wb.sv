// ==========================================================================
// oban_cu_wb.sv : partition write port and write-queue credits
// ==========================================================================

module oban_cu_wb (
  input  logic         clk,
  input  logic         rst_n,

  // Crossbar result pass for this SIMD
  input  logic         xbar_request,
  input  logic [2:0]   xbar_wave,
  input  logic [4:0]   xbar_dst,
  input  logic [1:0]   xbar_pass,
  input  logic [255:0] xbar_data,
  output logic         xbar_sent,

  // Load-return buffer head for this SIMD
  input  logic         load_request,
  input  logic [9:0]   load_tag,
  input  logic [255:0] load_data,
  output logic         load_sent,

  // Partition write port
  output logic         wb_valid,
  output logic         wb_xlane,
  output logic [2:0]   wb_wave,
  output logic [4:0]   wb_reg,
  output logic [1:0]   wb_pass,
  output logic [255:0] wb_data,
  input  logic         wb_credit
);

  logic [2:0] credits;
  logic       credit_back;
  logic       has_credit;
  logic       load_room;

  // Crossbar before load return. A load return leaves one credit unspent,
  // so a cross-lane result always finds a free write-queue entry, even with
  // the others held by returns whose LOAD has not started.
  assign has_credit = credits != 3'd0;
  assign load_room  = credits[2:1] != 2'd0;
  assign xbar_sent  = xbar_request & has_credit;
  assign load_sent  = load_request & load_room & ~xbar_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid    <= 1'b0;
      credits     <= 3'd4;
      credit_back <= 1'b0;
    end else begin
      wb_valid    <= xbar_sent | load_sent;
      credits     <= credits - {2'd0, xbar_sent | load_sent} + {2'd0, credit_back};
      credit_back <= wb_credit;
    end
  end

  // The partition only takes these with wb_valid, so they load every edge.
  // The data register holds the complement, because the flops have only an
  // inverting output. That output then drives the port with no inverter.
  logic [255:0] wb_data_n;

  always_ff @(posedge clk) begin
    wb_xlane  <= xbar_request;
    wb_wave   <= ({3{xbar_request}} & xbar_wave) | ({3{~xbar_request}} & load_tag[9:7]);
    wb_reg    <= ({5{xbar_request}} & xbar_dst) | ({5{~xbar_request}} & load_tag[6:2]);
    wb_pass   <= ({2{xbar_request}} & xbar_pass) | ({2{~xbar_request}} & load_tag[1:0]);
    wb_data_n <= ~(({256{xbar_request}} & xbar_data) | ({256{~xbar_request}} & load_data));
  end

  assign wb_data = ~wb_data_n;

endmodule
