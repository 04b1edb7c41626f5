// ==========================================================================
// oban_cu_store_lane.sv : store FIFO of one SIMD
// ==========================================================================

module oban_cu_store_lane #(
  parameter bit CHAINED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Partition store stream
  input  logic         so_valid,
  input  logic [255:0] so_data,
  input  logic [7:0]   so_mask,

  // East output register
  input  logic         serve,
  input  logic         east_free,

  // Pass towards the east output register
  output logic         fifo_valid,
  input  logic [263:0] chain_in,
  output logic [263:0] chain_out
);

  // --------------------------------------------------------------------------
  // Store FIFO
  // --------------------------------------------------------------------------
  // so_ feeds the east output register directly, and a pass that it does
  // not take is kept here. Two stores of one SIMD at most are outstanding,
  // so eight passes never overflow. The pointers are one-hot, and the read
  // select is a register that is all zero while the FIFO is empty. The
  // library has no mux cell, so the read is an AND-OR over select lines
  // straight from flops.
  logic [7:0][263:0] entries;
  logic [7:0]        head;
  logic [7:0]        tail;
  logic [3:0]        count;
  logic [7:0]        read_select;
  logic              occupied;
  logic              push;

  // so_valid comes from the partition port with most of the cycle spent,
  // so every next state is prepared for both of its values from flops and
  // st_ready. so_valid then only selects, and it gates the push enable.
  logic       take_idle;
  logic       take_busy;
  logic       several;
  logic [7:0] head_turned;

  assign take_idle   = serve & east_free & occupied;
  assign take_busy   = serve & east_free;
  assign several     = count > 4'd1;
  assign head_turned = {head[6:0], head[7]};
  assign push        = so_valid & ~(take_busy & ~occupied);

  // Next state without a pass from so_
  logic [7:0] head_idle;
  logic [3:0] count_idle;
  logic [7:0] select_idle;
  logic       occupied_idle;

  assign head_idle     = take_idle ? head_turned : head;
  assign count_idle    = take_idle ? count - 4'd1 : count;
  assign select_idle   = take_idle ? (several ? head_turned : 8'd0) : read_select;
  assign occupied_idle = take_idle ? several : occupied;

  // Next state with a pass from so_, which bypasses an empty FIFO
  logic [7:0] head_busy;
  logic [3:0] count_busy;
  logic [7:0] select_busy;
  logic       occupied_busy;

  assign head_busy     = (take_busy & occupied) ? head_turned : head;
  assign count_busy    = take_busy ? count : count + 4'd1;
  assign select_busy   = take_busy ? (occupied ? head_turned : 8'd0) : head;
  assign occupied_busy = ~take_busy | occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 8'd1;
      tail        <= 8'd1;
      count       <= 4'd0;
      read_select <= 8'd0;
      occupied    <= 1'b0;
    end else begin
      head        <= so_valid ? head_busy : head_idle;
      count       <= so_valid ? count_busy : count_idle;
      read_select <= so_valid ? select_busy : select_idle;
      occupied    <= so_valid ? occupied_busy : occupied_idle;
      if (push) begin
        tail <= {tail[6:0], tail[7]};
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [263:0] entry;

    oban_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & tail[e]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {so_mask, so_data};
    end

    assign entries[e] = entry;
  end

  logic [263:0] fifo_pass;

  always_comb begin
    fifo_pass = '0;
    for (int e = 0; e < 8; e++) begin
      fifo_pass = fifo_pass | ({264{read_select[e]}} & entries[e]);
    end
  end

  assign fifo_valid = occupied;

  // --------------------------------------------------------------------------
  // Pass towards the east output register
  // --------------------------------------------------------------------------
  // The FIFO head is gated by serve alone, because the read select is all
  // zero while the FIFO is empty.
  logic         bypass;
  logic [263:0] lane_pass;

  assign bypass    = serve & ~occupied;
  assign lane_pass = ({264{serve}} & fifo_pass) | ({264{bypass}} & {so_mask, so_data});

  // The second lane of a pair ORs in the first lane's pass, so one bus per
  // pair runs along the channel. The first lane is built without the OR,
  // because hierarchy is kept and a tied-off input would leave 264 gates
  // with a constant pin.
  if (CHAINED) begin : g_chained
    assign chain_out = lane_pass | chain_in;
  end else begin : g_single
    assign chain_out = lane_pass;
  end

endmodule
