// ==========================================================================
// oban_cu_ld.sv : load input, return buffer and ld_credit
// ==========================================================================

module oban_cu_ld (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,
  input  logic         test_mode,

  // West load-return port
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic [11:0]  ld_tag,
  output logic         ld_credit,

  // Buffer head towards the wb_ output registers
  output logic [3:0]   head_request,
  output logic [9:0]   head_tag,
  output logic [255:0] head_data,
  input  logic         pop
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // A return is written into its buffer entry at the edge that loads the
  // input register, so the register keeps only the valid and the SIMD. The
  // entry is counted one edge later, as if it came from the register.
  logic         arrive;
  logic         in_valid;
  logic [1:0]   in_simd;

  assign arrive = ld_valid & port_open;

  always_ff @(posedge clk) begin
    in_valid <= arrive;
    in_simd  <= ld_tag[11:10];
  end

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------
  logic [3:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic [3:0][267:0] entries;
  logic [3:0][1:0]   entry_simd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 4'd1;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= {head[2:0], head[3]};
      end
      tail  <= tail + {1'b0, in_valid};
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // A return holds a credit from the port until it leaves, so with one on the
  // port at most three are held and the entry after them is free. The head
  // of an empty buffer shows a new return a cycle before it is requested.
  logic [1:0] write_slot;

  assign write_slot = tail + {1'b0, in_valid};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    oban_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive & (write_slot == 2'(e))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [267:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {ld_tag, ld_data};
    end

    assign entries[e]    = entry;
    assign entry_simd[e] = entry[267:266];
  end

  // One-hot head, so the 268-bit read is an AND-OR over flop outputs
  logic [267:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < 4; e++) begin
      head_entry = head_entry | ({268{head[e]}} & entries[e]);
    end
  end

  assign head_tag  = head_entry[265:256];
  assign head_data = head_entry[255:0];

  // The head's target SIMD is kept one-hot in flops, worked out for both
  // values of pop, so the pop decision from the write ports is a few gates
  // from flops and only selects here.
  logic [3:0]  second;
  logic [1:0]  stay_simd;
  logic [1:0]  next_simd;
  logic        stay_valid;
  logic        next_valid;
  logic [3:0]  stay_request;
  logic [3:0]  next_request;

  assign second = {head[2:0], head[3]};

  always_comb begin
    stay_simd = in_simd;
    next_simd = in_simd;
    for (int e = 0; e < 4; e++) begin
      if (head[e] && (count != 3'd0)) begin
        stay_simd = entry_simd[e];
      end
      if (second[e] && (count > 3'd1)) begin
        next_simd = entry_simd[e];
      end
    end
    stay_valid = (count != 3'd0) | in_valid;
    next_valid = (count > 3'd1) | ((count == 3'd1) & in_valid);
    for (int s = 0; s < 4; s++) begin
      stay_request[s] = stay_valid & (stay_simd == 2'(s));
      next_request[s] = next_valid & (next_simd == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
    end else begin
      head_request <= pop ? next_request : stay_request;
    end
  end

  // --------------------------------------------------------------------------
  // Credits owed to the sender
  // --------------------------------------------------------------------------
  // Four credits are owed from reset, which returns the sender's whole
  // allowance once the port opens.
  logic [2:0] owed;
  logic       pay;

  assign pay = port_open & ((owed != 3'd0) | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'd4;
    end else begin
      owed <= owed + {2'd0, pop} - {2'd0, pay};
    end
  end

  always_ff @(posedge clk) begin
    ld_credit <= pay;
  end

endmodule
