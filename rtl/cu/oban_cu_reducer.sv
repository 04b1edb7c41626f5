// ==========================================================================
// oban_cu_reducer.sv : wave reduction and slot table of one SIMD
// ==========================================================================

module oban_cu_reducer
  import oban_cu_arith::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Partition streaming read
  input  logic         xo_valid,
  input  logic         xo_xlane,
  input  logic [255:0] xo_data,
  output logic         source_valid,
  output logic         source_xlane,
  output logic [255:0] source_data_n,

  // REDUCE in the op input register
  input  logic         fill,
  input  logic [2:0]   fill_wave,
  input  logic [4:0]   fill_scalar,
  input  logic [4:0]   fill_rop,

  // Slots matching a BRANCH in the op input register
  input  logic [2:0]   query_wave,
  input  logic [4:0]   query_scalar,
  output logic [3:0]   match,

  // Wave result, SRF write and slot release
  output logic [31:0]  result,
  output logic [3:0]   freed,
  output logic         srf_write,
  output logic [6:0]   srf_address,
  output logic [63:0]  srf_mask,

  // SRF write at the coming edge, for the booking's copy
  output logic         write_next
);

  localparam logic [2:0] ROP_ADD = 3'd0;
  localparam logic [2:0] ROP_MIN = 3'd1;
  localparam logic [2:0] ROP_MAX = 3'd2;
  localparam logic [2:0] ROP_AND = 3'd3;
  localparam logic [2:0] ROP_OR  = 3'd4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The data leaves as its complement, which is the flops' own output, so the
  // 256 wires to the crossbar need no inverter.
  logic [255:0] source_data;

  assign source_data_n = ~source_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
    end else begin
      source_valid <= xo_valid;
    end
  end

  always_ff @(posedge clk) begin
    source_xlane <= xo_xlane;
    source_data  <= xo_data;
  end

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------
  logic            result_valid;
  logic [3:0]      slot_valid;
  logic [2:0]      slot_wave [4];
  logic [4:0]      slot_scalar [4];
  logic [2:0]      slot_rop [4];
  logic [1:0]      head;
  logic [1:0]      tail;
  logic [1:0]      input_slot;
  logic [1:0]      input_pass;
  logic            pass_in;

  assign pass_in = source_valid & ~source_xlane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head       <= 2'd0;
      tail       <= 2'd0;
      input_slot <= 2'd0;
      input_pass <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (fill && (tail == 2'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (freed[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
      head       <= head + {1'b0, result_valid};
      tail       <= tail + {1'b0, fill};
      input_pass <= input_pass + {1'b0, pass_in};
      input_slot <= input_slot + {1'b0, pass_in & (input_pass == 2'd3)};
    end
  end

  // Slot fields, one clock gate a slot. Reserved codes act as ADD.
  logic [2:0] fill_code;

  assign fill_code = (fill_rop <= 5'd4) ? fill_rop[2:0] : ROP_ADD;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic slot_clk;

    oban_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill & (tail == 2'(i))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    logic [2:0] wave;
    logic [4:0] scalar;
    logic [2:0] code;

    always_ff @(posedge slot_clk) begin
      wave   <= fill_wave;
      scalar <= fill_scalar;
      code   <= fill_code;
    end

    assign slot_wave[i]   = wave;
    assign slot_scalar[i] = scalar;
    assign slot_rop[i]    = code;
  end

  // The slot at the head is freed in the cycle of its SRF write. The one-hot
  // crosses the channels to the branch unit, whose queue room reaches
  // op_ready, so it leaves a register: it is decoded a cycle early from the
  // write at the coming edge and the head after it (design review R20).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        freed[i] <= write_next & ((head + {1'b0, result_valid}) == 2'(i));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = slot_valid[i] & (slot_wave[i] == query_wave) & (slot_scalar[i] == query_scalar);
    end
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------
  // The pass stage reduces eight lanes to a pair, which the partial register
  // keeps: the two group results for MIN and MAX, or the sum in carry-save
  // form for ADD. The accumulator stage reduces the pair together with the
  // accumulator.
  logic [2:0]  pass_rop;
  logic        pass_max;
  logic [31:0] lanes [8];

  assign pass_rop = slot_rop[input_slot];
  assign pass_max = pass_rop == ROP_MAX;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lanes[j] = source_data[32 * j +: 32];
    end
  end

  // Sum of eight lanes, four carry-save levels
  logic [31:0] sum_a;
  logic [31:0] sum_b;
  logic [31:0] sum_c;
  logic [31:0] sum_d;
  logic [31:0] sum_e;
  logic [31:0] sum_f;
  logic [31:0] carry_a;
  logic [31:0] carry_b;
  logic [31:0] carry_c;
  logic [31:0] carry_d;
  logic [31:0] carry_e;
  logic [31:0] carry_f;

  assign {carry_a, sum_a} = carry_save(lanes[0], lanes[1], lanes[2]);
  assign {carry_b, sum_b} = carry_save(lanes[3], lanes[4], lanes[5]);
  assign {carry_c, sum_c} = carry_save(sum_a, carry_a, sum_b);
  assign {carry_d, sum_d} = carry_save(carry_b, lanes[6], lanes[7]);
  assign {carry_e, sum_e} = carry_save(sum_c, carry_c, sum_d);
  assign {carry_f, sum_f} = carry_save(sum_e, carry_e, carry_d);

  // Group extremes of lanes 0-3 and 4-7, from pairs in two levels
  logic [31:0] pair_value [4];
  logic [31:0] group_value [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_value[k] = min_max(lanes[2 * k], lanes[2 * k + 1], pass_max);
    end
    for (int g = 0; g < 2; g++) begin
      group_value[g] = min_max(pair_value[2 * g], pair_value[2 * g + 1], pass_max);
    end
  end

  logic [31:0] lane_and;
  logic [31:0] lane_or;
  logic [31:0] pass_low;
  logic [31:0] pass_high;

  always_comb begin
    lane_and = '1;
    lane_or  = '0;
    for (int j = 0; j < 8; j++) begin
      lane_and = lane_and & lanes[j];
      lane_or  = lane_or | lanes[j];
    end
    case (pass_rop)
      ROP_MIN, ROP_MAX : pass_low = group_value[0];
      ROP_AND          : pass_low = lane_and;
      ROP_OR           : pass_low = lane_or;
      default          : pass_low = sum_f;
    endcase
    pass_high = ((pass_rop == ROP_MIN) || (pass_rop == ROP_MAX)) ? group_value[1] : carry_f;
  end

  // Partial result register
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [2:0]  partial_rop;
  logic        partial_max;
  logic [31:0] partial_low;
  logic [31:0] partial_high;

  assign write_next = partial_valid & partial_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      partial_valid <= pass_in;
      result_valid  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= input_pass == 2'd0;
    partial_last  <= input_pass == 2'd3;
    partial_rop   <= pass_rop;
    partial_low   <= pass_low;
    partial_high  <= pass_high;
  end

  assign partial_max = partial_rop == ROP_MAX;

  // Accumulator: three-way extreme of the pair and the accumulator, which
  // stays out on the first pass
  logic [1:0]  low_high;
  logic [1:0]  low_result;
  logic [1:0]  high_result;
  logic        high_less;
  logic        high_more;
  logic        result_less_low;
  logic        result_more_low;
  logic        result_less_high;
  logic        result_more_high;
  logic [2:0]  pick;
  logic [31:0] extreme;
  logic [31:0] addend;
  logic [31:0] total_sum;
  logic [31:0] total_carry;
  logic [31:0] accumulated;

  assign low_high    = compare(partial_low, partial_high, 1'b1);
  assign low_result  = compare(partial_low, result, 1'b1);
  assign high_result = compare(partial_high, result, 1'b1);

  assign high_less        = (low_high == 2'b00);
  assign high_more        = (low_high == 2'b10);
  assign result_less_low  = (low_result == 2'b00);
  assign result_more_low  = (low_result == 2'b10);
  assign result_less_high = (high_result == 2'b00);
  assign result_more_high = (high_result == 2'b10);

  always_comb begin
    if (partial_max) begin
      pick[0] = ~high_more & (partial_first | ~result_more_low);
      pick[1] = high_more & (partial_first | ~result_more_high);
      pick[2] = ~partial_first & result_more_low & result_more_high;
    end else begin
      pick[0] = ~high_less & (partial_first | ~result_less_low);
      pick[1] = high_less & (partial_first | ~result_less_high);
      pick[2] = ~partial_first & result_less_low & result_less_high;
    end
  end

  assign extreme = ({32{pick[0]}} & partial_low) | ({32{pick[1]}} & partial_high) | ({32{pick[2]}} & result);

  assign addend                   = partial_first ? '0 : result;
  assign {total_carry, total_sum} = carry_save(addend, partial_low, partial_high);

  always_comb begin
    case (partial_rop)
      ROP_MIN, ROP_MAX : accumulated = extreme;
      ROP_AND          : accumulated = partial_first ? partial_low : result & partial_low;
      ROP_OR           : accumulated = partial_first ? partial_low : result | partial_low;
      default          : accumulated = add(total_sum, total_carry);
    endcase
  end

  logic result_clk;

  oban_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= accumulated;
  end

  // --------------------------------------------------------------------------
  // SRF write
  // --------------------------------------------------------------------------
  // Half n[0] of row {wave, n[4:1]}
  assign srf_write   = result_valid;
  assign srf_address = {slot_wave[head], slot_scalar[head][4:1]};
  assign srf_mask    = slot_scalar[head][0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

endmodule
