// ==========================================================================
// oban_cu_store_lane.sv : store FIFO of one SIMD
// ==========================================================================

module oban_cu_store_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Partition store stream
  input  logic         so_valid,
  input  logic [255:0] so_data,
  input  logic [7:0]   so_mask,

  // FIFO head towards the east output register
  output logic         fifo_valid,
  output logic [263:0] fifo_pass,
  input  logic         take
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
  logic              empty;
  logic              push;

  assign empty = read_select == 8'd0;
  assign push  = so_valid & ~(take & empty);

  // take follows st_ready, so the next state is prepared for both of its
  // values and take only selects.
  logic [7:0] head_taken;
  logic [3:0] count_held;
  logic [3:0] count_taken;
  logic [7:0] select_held;
  logic [7:0] select_taken;

  assign head_taken   = empty ? head : {head[6:0], head[7]};
  assign count_held   = count + {3'd0, so_valid};
  assign count_taken  = empty ? count : count - 4'd1 + {3'd0, so_valid};
  assign select_held  = (count_held != 4'd0) ? head : 8'd0;
  assign select_taken = (count_taken != 4'd0) ? head_taken : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 8'd1;
      tail        <= 8'd1;
      count       <= 4'd0;
      read_select <= 8'd0;
    end else begin
      head        <= take ? head_taken : head;
      count       <= take ? count_taken : count_held;
      read_select <= take ? select_taken : select_held;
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

  always_comb begin
    fifo_pass = '0;
    for (int e = 0; e < 8; e++) begin
      fifo_pass = fifo_pass | ({264{read_select[e]}} & entries[e]);
    end
  end

  assign fifo_valid = ~empty;

endmodule
