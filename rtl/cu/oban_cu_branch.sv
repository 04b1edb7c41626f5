// ==========================================================================
// oban_cu_branch.sv : branch queue and uniform-branch compare
// ==========================================================================

module oban_cu_branch
  import oban_cu_arith::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // BRANCH in the op input register
  input  logic             push,
  input  logic [91:70]     op,
  input  logic [31:0]      immediate,

  // Reducers
  input  logic [3:0][3:0]  match,
  input  logic [3:0][3:0]  freed,
  input  logic [3:0][31:0] result,

  // SRF read ports
  output logic [3:0]       srf_read,
  output logic [6:0]       srf_address,
  input  logic [3:0][63:0] srf_data,

  // Compare result register: {taken, simd, wave, tag}
  output logic             compare_valid,
  output logic [14:0]      outcome,

  // Room after the coming edge
  output logic             room1,
  output logic             room2
);

  localparam logic [2:0] COND_EQ     = 3'd0;
  localparam logic [2:0] COND_NE     = 3'd1;
  localparam logic [2:0] COND_LT     = 3'd2;
  localparam logic [2:0] COND_GE     = 3'd3;
  localparam logic [2:0] COND_LTU    = 3'd4;
  localparam logic [2:0] COND_GEU    = 3'd5;
  localparam logic [2:0] COND_ALWAYS = 3'd6;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  // Entry: {simd[1:0], wave[2:0], cond[2:0], tag[8:0], immediate}. The
  // scalar is used only in the op input register.
  logic [48:0]      entries [4];
  logic [3:0]       waits [4];
  logic [31:0]      operands [4];
  logic [3:0]       stored;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [48:0]      op_entry;
  logic [1:0]       op_simd;
  logic [2:0]       op_wave;
  logic [4:0]       op_scalar;

  assign op_simd   = op[91:90];
  assign op_wave   = op[89:87];
  assign op_scalar = op[86:82];
  assign op_entry  = {op[91:87], op[81:70], immediate};

  logic [48:0] head_entry;
  logic [1:0]  head_simd;
  logic [2:0]  head_wave;
  logic [2:0]  head_cond;
  logic [8:0]  head_tag;
  logic [31:0] head_immediate;

  assign head_entry     = entries[head];
  assign head_simd      = head_entry[48:47];
  assign head_wave      = head_entry[46:44];
  assign head_cond      = head_entry[43:41];
  assign head_tag       = head_entry[40:32];
  assign head_immediate = head_entry[31:0];

  // --------------------------------------------------------------------------
  // Operand source
  // --------------------------------------------------------------------------
  // The wait set leaves out a slot freed in this cycle. When such a slot
  // matches and no other does, the wave result is taken on the bypass,
  // because the SRF read sampled at the coming edge would see the old value.
  // The match crosses the channels from the reducers, so it only sets the
  // one-bit source flags. The SRF is read and the wave result captured at
  // every push, and the flags decide which of them is kept.
  logic [3:0] op_wait;
  logic       op_hit;
  logic       op_bypass;
  logic       op_read;

  assign op_wait   = match[op_simd] & ~freed[op_simd];
  assign op_hit    = |(match[op_simd] & freed[op_simd]);
  assign op_bypass = push & (op_wait == 4'd0) & op_hit;
  assign op_read   = push & (op_wait == 4'd0) & ~op_hit;

  assign srf_address = {op_wave, op_scalar[4:1]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      srf_read[s] = push & (op_simd == 2'(s));
    end
  end

  // SRF read data, picked by a one-hot of SIMD and half
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [7:0]  read_pick;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= tail;
    for (int s = 0; s < 4; s++) begin
      read_pick[2 * s]     <= (op_simd == 2'(s)) & ~op_scalar[0];
      read_pick[2 * s + 1] <= (op_simd == 2'(s)) & op_scalar[0];
    end
  end

  logic [255:0] srf_words;

  assign srf_words = srf_data;

  always_comb begin
    read_value = '0;
    for (int s = 0; s < 4; s++) begin
      read_value = read_value | ({32{read_pick[2 * s]}} & srf_words[64 * s +: 32])
                              | ({32{read_pick[2 * s + 1]}} & srf_words[64 * s + 32 +: 32]);
    end
  end

  // Wave results of the last awaited slots
  logic [3:0] arrive;
  logic [3:0] returned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arrive[i]   = (waits[i] != 4'd0) & ((waits[i] & ~freed[entries[i][48:47]]) == 4'd0);
      returned[i] = read_valid & (read_slot == 2'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  logic        pop;
  logic [31:0] value;

  assign pop = (count != 3'd0) & (stored[head] | arrive[head] | returned[head]);

  // Head operand, one-hot terms of the stored operands, the SRF read and the
  // wave results
  logic [3:0] head_hot;
  logic       head_read;
  logic       head_result;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_hot[i] = head == 2'(i);
    end
    head_read   = ~stored[head] & returned[head];
    head_result = ~stored[head] & ~returned[head];
    value       = {32{head_read}} & read_value;
    for (int i = 0; i < 4; i++) begin
      value = value | ({32{head_hot[i] & stored[i]}} & operands[i])
                    | ({32{head_result & (head_simd == 2'(i))}} & result[i]);
    end
  end

  logic [2:0] count_next;
  logic       grows;
  logic       shrinks;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign grows      = push & ~pop;
  assign shrinks    = pop & ~push;
  assign room1      = (count <= 3'd2) | ((count == 3'd3) & ~grows) | ((count == 3'd4) & shrinks);
  assign room2      = (count <= 3'd1) | ((count == 3'd2) & ~grows) | ((count == 3'd3) & shrinks);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      count  <= 3'd0;
      stored <= '0;
    end else begin
      head  <= head + {1'b0, pop};
      tail  <= tail + {1'b0, push};
      count <= count_next;
      for (int i = 0; i < 4; i++) begin
        if (push && (tail == 2'(i))) begin
          stored[i] <= op_bypass;
        end else if (pop && (head == 2'(i))) begin
          stored[i] <= 1'b0;
        end else if (arrive[i] || returned[i]) begin
          stored[i] <= 1'b1;
        end
      end
    end
  end

  // Wait-set update
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && (tail == 2'(i))) begin
        waits[i] <= op_wait;
      end else begin
        waits[i] <= waits[i] & ~freed[entries[i][48:47]];
      end
    end
  end

  // Entry and operand capture. An operand takes, in order, the wave result
  // of the pushed op's SIMD, the SRF read or the wave result of its own
  // SIMD, each as a one-hot term of the wave results.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic        operand_clk;
    logic        filled;
    logic        from_read;
    logic        from_result;
    logic [3:0]  result_pick;
    logic [31:0] operand_next;
    logic [48:0] entry;
    logic [31:0] operand;

    assign filled      = push & (tail == 2'(i));
    assign from_read   = ~filled & returned[i];
    assign from_result = ~filled & ~returned[i] & arrive[i];

    always_comb begin
      operand_next = {32{from_read}} & read_value;
      for (int s = 0; s < 4; s++) begin
        result_pick[s] = (filled & (op_simd == 2'(s))) | (from_result & (entry[48:47] == 2'(s)));
        operand_next   = operand_next | ({32{result_pick[s]}} & result[s]);
      end
    end

    oban_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (filled),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    oban_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (filled | returned[i] | arrive[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= op_entry;
    end

    always_ff @(posedge operand_clk) begin
      operand <= operand_next;
    end

    assign entries[i]  = entry;
    assign operands[i] = operand;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  logic [1:0] order;
  logic       equal;
  logic       less;
  logic       less_unsigned;
  logic       taken;

  // One unsigned compare serves both orders: with the signs apart, the
  // negative operand is the smaller.
  assign order         = compare(value, head_immediate, 1'b0);
  assign equal         = order[0];
  assign less_unsigned = order[1];
  assign less          = (value[31] ^ head_immediate[31]) ? value[31] : less_unsigned;

  always_comb begin
    case (head_cond)
      COND_EQ     : taken = equal;
      COND_NE     : taken = ~equal;
      COND_LT     : taken = less;
      COND_GE     : taken = ~less;
      COND_LTU    : taken = less_unsigned;
      COND_GEU    : taken = ~less_unsigned;
      COND_ALWAYS : taken = 1'b1;
      default     : taken = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    outcome <= {taken, head_simd, head_wave, head_tag};
  end

endmodule
