// ==========================================================================
// oban_cu_branch.sv : branch queue and uniform-branch compare
// ==========================================================================

module oban_cu_branch
  import oban_cu_arith::*;
(
  input  logic             clk,
  input  logic             rst_n,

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

  // SRF read data
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [1:0]  read_simd;
  logic        read_half;
  logic [63:0] read_row;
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
    read_simd <= op_simd;
    read_half <= op_scalar[0];
  end

  assign read_row   = srf_data[read_simd];
  assign read_value = read_half ? read_row[63:32] : read_row[31:0];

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

  assign pop   = (count != 3'd0) & (stored[head] | arrive[head] | returned[head]);
  assign value = stored[head] ? operands[head] : (returned[head] ? read_value : result[head_simd]);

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

  // Push, wait-set update and operand capture
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && (tail == 2'(i))) begin
        entries[i] <= op_entry;
        waits[i]   <= op_wait;
      end else begin
        waits[i]   <= waits[i] & ~freed[entries[i][48:47]];
      end
      if (push && (tail == 2'(i))) begin
        operands[i] <= result[op_simd];
      end else if (returned[i]) begin
        operands[i] <= read_value;
      end else if (arrive[i]) begin
        operands[i] <= result[entries[i][48:47]];
      end
    end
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
