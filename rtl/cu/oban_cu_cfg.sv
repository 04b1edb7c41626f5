// ==========================================================================
// oban_cu_cfg.sv : configuration registers and readback queue
// ==========================================================================

module oban_cu_cfg
  import oban_cu_arith::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Op input register
  input  logic             taken,
  input  logic             stall,
  input  logic             is_config,
  input  logic [1:0]       op_simd,
  input  logic             op_write,
  input  logic             op_top,
  input  logic [1:0]       op_addr,
  input  logic [31:0]      op_wdata,

  // Partition configuration ports
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [1:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,

  // Readback beats towards the branch link
  input  logic             compare_valid,
  output logic             readback_valid,
  output logic [1:0]       readback_beat,
  output logic [11:0]      readback_payload,

  // Room after the coming edge
  output logic             room
);

  localparam logic [31:0] UNIT_ID     = 32'h4F42_4E01;
  localparam logic [1:0]  ADDR_ID     = 2'd0;
  localparam logic [1:0]  ADDR_OPS    = 2'd1;
  localparam logic [1:0]  ADDR_STALLS = 2'd2;

  logic       top_read;
  logic       top_write;
  logic       partition_access;

  assign top_read         = is_config & op_top & ~op_write;
  assign top_write        = is_config & op_top & op_write;
  assign partition_access = is_config & ~op_top;

  // --------------------------------------------------------------------------
  // Top-level counters
  // --------------------------------------------------------------------------
  // The counters run one edge behind the events that they count. A read adds
  // the event of its own cycle, so it returns the value that holds after the
  // accepting edge. A clearing write also drops the event of the next cycle,
  // which happened at the edge that it acted on.
  logic [31:0] ops;
  logic [31:0] stalls;
  logic        ops_cleared;
  logic        stalls_cleared;
  logic [31:0] ops_value;
  logic [31:0] stalls_value;
  logic        clear_ops;
  logic        clear_stalls;

  assign ops_value    = add(ops, {31'd0, taken & ~ops_cleared});
  assign stalls_value = add(stalls, {31'd0, stall & ~stalls_cleared});
  assign clear_ops    = top_write & (op_addr == ADDR_OPS);
  assign clear_stalls = top_write & (op_addr == ADDR_STALLS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops            <= '0;
      stalls         <= '0;
      ops_cleared    <= 1'b0;
      stalls_cleared <= 1'b0;
    end else begin
      ops            <= clear_ops ? '0 : ops_value;
      stalls         <= clear_stalls ? '0 : stalls_value;
      ops_cleared    <= clear_ops;
      stalls_cleared <= clear_stalls;
    end
  end

  logic [31:0] top_value;

  always_comb begin
    case (op_addr)
      ADDR_ID     : top_value = UNIT_ID;
      ADDR_OPS    : top_value = ops_value;
      ADDR_STALLS : top_value = stalls_value;
      default     : top_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Partition access
  // --------------------------------------------------------------------------
  logic        pending;
  logic        pending_next;
  logic        return_valid;
  logic [31:0] return_data;
  logic        partition_enter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        cfg_valid[s] <= partition_access & (op_simd == 2'(s));
      end
    end
  end

  logic access_clk;

  oban_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (partition_access),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    cfg_write <= op_write;
    cfg_addr  <= op_addr;
    cfg_wdata <= op_wdata;
  end

  // Only one partition read is in flight at a time, so the four read ports
  // share one input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |cfg_rvalid;
    end
  end

  always_comb begin
    return_data = '0;
    for (int s = 0; s < 4; s++) begin
      return_data = return_data | ({32{cfg_rvalid[s]}} & cfg_rdata[s]);
    end
  end

  logic [31:0] return_value;

  always_ff @(posedge clk) begin
    return_value <= return_data;
  end

  assign partition_enter = return_valid & pending;
  assign pending_next    = (pending & ~partition_enter) | (partition_access & ~op_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Readback queue
  // --------------------------------------------------------------------------
  logic [1:0][31:0] reads;
  logic             read_head;
  logic             read_tail;
  logic [1:0]       read_count;
  logic [1:0]       read_count_next;
  logic             enter;
  logic             send;
  logic             last_beat;
  logic [31:0]      head_value;

  assign enter     = top_read | partition_enter;
  assign send      = readback_valid & ~compare_valid;
  assign last_beat = send & (readback_beat == 2'd2);

  assign read_count_next = read_count + {1'b0, enter} - {1'b0, last_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head     <= 1'b0;
      read_tail     <= 1'b0;
      read_count    <= 2'd0;
      readback_beat <= 2'd0;
    end else begin
      read_head  <= read_head ^ last_beat;
      read_tail  <= read_tail ^ enter;
      read_count <= read_count_next;
      if (last_beat) begin
        readback_beat <= 2'd0;
      end else if (send) begin
        readback_beat <= readback_beat + 2'd1;
      end
    end
  end

  logic [31:0] read_next;

  assign read_next = top_read ? top_value : return_value;

  for (genvar i = 0; i < 2; i++) begin : g_read
    logic        read_clk;
    logic [31:0] value;

    oban_clock_gate u_gate (
      .clk       (clk),
      .enable    (enter & (read_tail == 1'(i))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      value <= read_next;
    end

    assign reads[i] = value;
  end

  assign readback_valid = read_count != 2'd0;
  assign head_value     = reads[read_head];

  always_comb begin
    case (readback_beat)
      2'd0    : readback_payload = head_value[11:0];
      2'd1    : readback_payload = head_value[23:12];
      default : readback_payload = {4'd0, head_value[31:24]};
    endcase
  end

  // Room for one more read
  assign room = ~pending_next & ((read_count == 2'd0) | ((read_count == 2'd1) & ~(enter & ~last_beat)) | ((read_count == 2'd2) & last_beat & ~enter));

endmodule
