// ==========================================================================
// oban_srf.sv : scalar register file macro wrapper
// ==========================================================================

module oban_srf (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [63:0] write_mask
);

  // One scalar goes to both halves, and the mask picks one.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (clk),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  (write_mask)
  );

endmodule
