// ==========================================================================
// oban_cu_op_in.sv : op input register, op_ready and class decode
// ==========================================================================

module oban_cu_op_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        op_valid,
  input  logic [95:0] op_data,
  output logic        op_ready,
  input  logic        st_ready,
  input  logic        ready_held,
  input  logic        ready_leave,
  input  logic        branch_room1,
  input  logic        branch_room2,
  output logic        taken,
  output logic        is_valu,
  output logic        is_store,
  output logic        is_reduce,
  output logic        is_xlane,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_config,
  output logic        stall,
  output logic [91:54] op,
  output logic [31:0] immediate
);

  localparam logic [3:0] CLASS_VALU   = 4'd1;
  localparam logic [3:0] CLASS_STORE  = 4'd2;
  localparam logic [3:0] CLASS_REDUCE = 4'd3;
  localparam logic [3:0] CLASS_XLANE  = 4'd4;
  localparam logic [3:0] CLASS_BRANCH = 4'd5;
  localparam logic [3:0] CLASS_LOAD   = 4'd6;
  localparam logic [3:0] CLASS_CONFIG = 4'd15;

  logic       accept;
  logic [3:0] op_class;

  assign accept   = op_valid & op_ready & rst_n;
  assign op_class = op_data[95:92];

  // The raw rst_n in port_open, st_ready from the east edge and the branch
  // queue's room, which follows the reducers' slot release in the same
  // cycle, arrive late. They meet the booking unit's two terms here, in the
  // register's own gates. Synthesized within the booking unit, the reset
  // had landed at the head of a ten-gate chain.
  logic branch_ok;

  assign branch_ok = branch_room1 & ~(accept & (op_class == CLASS_BRANCH) & ~branch_room2);

  always_ff @(posedge clk) begin
    op_ready <= port_open & branch_ok & (ready_held | (st_ready & ready_leave));
  end

  // Class flags carry the valid, so no reset is needed: accept is low while
  // rst_n is low.
  always_ff @(posedge clk) begin
    taken     <= accept;
    is_valu   <= accept & (op_class == CLASS_VALU);
    is_store  <= accept & (op_class == CLASS_STORE);
    is_reduce <= accept & (op_class == CLASS_REDUCE);
    is_xlane  <= accept & (op_class == CLASS_XLANE);
    is_branch <= accept & (op_class == CLASS_BRANCH);
    is_load   <= accept & (op_class == CLASS_LOAD);
    is_config <= accept & (op_class == CLASS_CONFIG);
    stall     <= op_valid & ~op_ready & port_open;
  end

  // The class is kept only as flags, and bits 53:32 belong to no class. An
  // op stays here for one cycle, so the fields load at every edge.
  always_ff @(posedge clk) begin
    op        <= op_data[91:54];
    immediate <= op_data[31:0];
  end

endmodule
