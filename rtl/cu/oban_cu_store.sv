// ==========================================================================
// oban_cu_store.sv : store order and east output register
// ==========================================================================

module oban_cu_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              stages_open,
  input  logic              scan_en,
  input  logic              test_mode,

  // STORE in the op input register
  input  logic              push,
  input  logic [1:0]        push_simd,

  // Partition store streams
  input  logic [3:0]        so_valid,
  input  logic [3:0][255:0] so_data,
  input  logic [3:0][7:0]   so_mask,

  // East port
  output logic              st_valid,
  output logic [255:0]      st_data,
  output logic [31:0]       st_mask,
  input  logic              st_ready,

  // Pass in the east output register, for the booking
  output logic              east_valid,
  output logic              east_last,
  output logic [1:0]        east_simd
);

  // --------------------------------------------------------------------------
  // Per-SIMD lanes
  // --------------------------------------------------------------------------
  logic [3:0]        fifo_valid;
  logic [3:0]        serve_select;
  logic              east_free;
  logic [263:0]      lane0_pass;
  logic [263:0]      lane3_pass;
  logic [263:0]      north_pass;
  logic [263:0]      south_pass;

  assign east_free = ~east_valid | st_ready;

  // North pair
  oban_cu_store_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .so_valid   (so_valid[0]),
    .so_data    (so_data[0]),
    .so_mask    (so_mask[0]),
    .serve      (serve_select[0]),
    .east_free  (east_free),
    .fifo_valid (fifo_valid[0]),
    .chain_in   ('0),
    .chain_out  (lane0_pass)
  );

  oban_cu_store_lane #(
    .CHAINED (1'b1)
  ) u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .so_valid   (so_valid[1]),
    .so_data    (so_data[1]),
    .so_mask    (so_mask[1]),
    .serve      (serve_select[1]),
    .east_free  (east_free),
    .fifo_valid (fifo_valid[1]),
    .chain_in   (lane0_pass),
    .chain_out  (north_pass)
  );

  // South pair
  oban_cu_store_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .so_valid   (so_valid[3]),
    .so_data    (so_data[3]),
    .so_mask    (so_mask[3]),
    .serve      (serve_select[3]),
    .east_free  (east_free),
    .fifo_valid (fifo_valid[3]),
    .chain_in   ('0),
    .chain_out  (lane3_pass)
  );

  oban_cu_store_lane #(
    .CHAINED (1'b1)
  ) u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .so_valid   (so_valid[2]),
    .so_data    (so_data[2]),
    .so_mask    (so_mask[2]),
    .serve      (serve_select[2]),
    .east_free  (east_free),
    .fifo_valid (fifo_valid[2]),
    .chain_in   (lane3_pass),
    .chain_out  (south_pass)
  );

  // --------------------------------------------------------------------------
  // Store-order FIFO
  // --------------------------------------------------------------------------
  logic [7:0][1:0] order;
  logic [3:0]      order_head;
  logic [3:0]      order_tail;
  logic            order_valid;
  logic [1:0]      serve;
  logic [1:0]      pass;
  logic            load;
  logic            order_pop;

  logic [3:0]      fifo_select;
  logic            available;

  assign order_valid = order_head != order_tail;
  assign serve       = order[order_head[2:0]];

  // serve_select is the one-hot decode of the order head, kept as a register
  // so that the lanes select straight from flops
  assign fifo_select = serve_select & fifo_valid;

  // The east register takes a pass when it is empty or is being taken at the
  // coming edge, so st_ready reaches only the load enable.
  assign available = (|fifo_select) | (|(serve_select & so_valid));
  assign load      = available & east_free;
  assign order_pop = load & (pass == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      pass       <= 2'd0;
    end else begin
      order_head <= order_head + {3'd0, order_pop};
      order_tail <= order_tail + {3'd0, push};
      pass       <= pass + {1'b0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order[order_tail[2:0]] <= push_simd;
    end
  end

  // Head select after the coming edge, for both values of the pop
  logic [3:0] order_second;
  logic [3:0] push_select;
  logic [3:0] select_popped;
  logic [3:0] select_kept;

  assign order_second  = order_head + 4'd1;
  assign push_select   = push ? 4'(1 << push_simd) : 4'd0;
  assign select_popped = (order_second == order_tail) ? push_select : 4'(1 << order[order_second[2:0]]);
  assign select_kept   = order_valid ? serve_select : push_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_select <= 4'd0;
    end else begin
      serve_select <= order_pop ? select_popped : select_kept;
    end
  end

  // --------------------------------------------------------------------------
  // East output register
  // --------------------------------------------------------------------------
  // st_valid drops at the first edge at which rst_n is sampled low, which
  // cuts a store in progress. The raw rst_n crosses the die from the west
  // edge, so it meets st_valid in the last gate, and the port flop drives
  // nothing else. The inside copy ignores the raw rst_n, because the unit
  // resets within three edges of it and nothing leaves meanwhile.
  logic stay_valid;

  assign stay_valid = available | (east_valid & ~st_ready);

  always_ff @(posedge clk) begin
    st_valid   <= port_rst_n & stages_open & stay_valid;
    east_valid <= stages_open & stay_valid;
  end

  // Each lane gates its own pass, a SIMD's FIFO ahead of its so_ register,
  // and the second lane of each pair ORs in the first. The register loads
  // through a clock gate, so st_ready does not fan out to its inputs.
  logic [263:0] east_next;
  logic         east_clk;

  assign east_next = north_pass | south_pass;

  oban_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (east_clk)
  );

  // Byte enables, four per thread
  always_ff @(posedge east_clk) begin
    st_data <= east_next[255:0];
    for (int j = 0; j < 8; j++) begin
      st_mask[4 * j +: 4] <= {4{east_next[256 + j]}};
    end
    east_last <= pass == 2'd3;
    east_simd <= serve;
  end

endmodule
