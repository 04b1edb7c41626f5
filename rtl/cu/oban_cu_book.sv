// ==========================================================================
// oban_cu_book.sv : slot booking and the op_ready term
// ==========================================================================

module oban_cu_book (
  input  logic       clk,
  input  logic       rst_n,

  // West op port, for the op that the coming edge may accept
  input  logic       op_valid,
  input  logic [3:0] op_class,
  input  logic [1:0] op_simd,
  input  logic [2:0] op_wave,
  input  logic       op_write,
  input  logic       op_ready,
  output logic       ready_held,
  output logic       ready_leave,

  // Op input register
  input  logic       opin_valu,
  input  logic       opin_store,
  input  logic       opin_reduce,
  input  logic       opin_xlane,
  input  logic       opin_load,
  input  logic [1:0] opin_simd,
  input  logic [2:0] opin_wave,

  // Load returns sent to the partitions
  input  logic [3:0] load_sent,

  // East port
  input  logic       east_valid,
  input  logic       st_ready,
  input  logic       east_last,
  input  logic [1:0] east_simd,

  // Room after the coming edge, from the owning units
  input  logic [3:0] queue_room1,
  input  logic [3:0] queue_room2,
  input  logic       config_room,

  // Reducer SRF writes at the coming edge
  input  logic [3:0] reduce_write
);

  localparam logic [3:0] CLASS_VALU   = 4'd1;
  localparam logic [3:0] CLASS_STORE  = 4'd2;
  localparam logic [3:0] CLASS_REDUCE = 4'd3;
  localparam logic [3:0] CLASS_XLANE  = 4'd4;
  localparam logic [3:0] CLASS_BRANCH = 4'd5;
  localparam logic [3:0] CLASS_LOAD   = 4'd6;
  localparam logic [3:0] CLASS_CONFIG = 4'd15;

  // Lane booking steps, in edges
  localparam logic [4:0] LANE_START  = 5'd5;
  localparam logic [4:0] LANE_NEXT   = 5'd4;
  localparam logic [4:0] LANE_SAME   = 5'd6;
  localparam logic [4:0] STORE_NEXT  = 5'd3;
  localparam logic [3:0] REDUCE_NEXT = 4'd5;
  localparam logic [4:0] XBAR_BUSY   = 5'd12;
  localparam logic [4:0] XLANE_DONE  = 5'd16;

  function automatic logic [4:0] lower5(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [3:0] lower4(input logic [3:0] value);
    return (value == 4'd0) ? 4'd0 : value - 4'd1;
  endfunction

  function automatic logic [4:0] max5(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Booking counters
  // --------------------------------------------------------------------------
  // The registers hold every booking as it was before the op in the op input
  // register was accepted, so the accepting edge's step is taken here and the
  // counters stay off the port paths. lane[s] is the edge, counted from now,
  // at which the last op booked into SIMD s has pass 0 in EX1, or, for a
  // stream op, its first output pass and, for a cross-lane op, its last
  // result write. xbar is the first cycle in which the crossbar is free.
  logic [3:0]      east_previous;
  logic [3:0]      east_booking;
  logic [3:0][3:0] reduce_previous;
  logic [3:0][3:0] reduce_booking;
  logic [3:0][4:0] lane_previous;
  logic [3:0][4:0] lane_booking;
  logic [3:0][2:0] wave_previous;
  logic [3:0][2:0] wave_booking;
  logic [4:0]      xbar_previous;
  logic [4:0]      xbar_booking;
  logic [3:0][1:0] stores;
  logic [3:0][1:0] stores_added;
  logic [3:0]      leaves;
  logic [3:0][1:0] stores_next;
  logic [3:0]      store_held;
  logic            store_leave_ok;
  logic [3:0]      reduce_ok;
  logic [3:0]      reduce_tight;
  logic [3:0]      lane_ok;
  logic [3:0]      valu_ok_next;
  logic [3:0]      valu_ok_same;

  // Booking of the op in the op input register
  logic [4:0] lane_now;
  logic       same_wave;
  logic [4:0] valu_start;
  logic [4:0] stream_start;
  logic [4:0] reduce_start;
  logic [4:0] xlane_start;
  logic [3:0] east_lower;

  assign lane_now     = lane_previous[opin_simd];
  assign same_wave    = wave_previous[opin_simd] == opin_wave;
  assign valu_start   = max5(LANE_START, lane_now - 5'd1 + (same_wave ? LANE_SAME : LANE_NEXT));
  assign stream_start = max5(5'd4, lane_now + 5'd1);
  assign reduce_start = max5(stream_start, {1'b0, lower4(reduce_previous[opin_simd])});
  assign xlane_start  = max5(max5(5'd2, lane_now + 5'd5), xbar_previous + 5'd1);
  assign east_lower   = lower4(east_previous);

  always_comb begin
    east_booking = east_lower;
    if (opin_store) begin
      east_booking = 4'(max5(max5(5'd5, {1'b0, east_lower}), stream_start + 5'd1)) + 4'd4;
    end
    xbar_booking = lower5(xbar_previous);
    if (opin_xlane) begin
      xbar_booking = xlane_start + XBAR_BUSY;
    end
    for (int s = 0; s < 4; s++) begin
      reduce_booking[s] = lower4(reduce_previous[s]);
      lane_booking[s]   = lower5(lane_previous[s]);
      wave_booking[s]   = wave_previous[s];
      if (opin_simd == 2'(s)) begin
        if (opin_valu | opin_store | opin_reduce | opin_xlane) begin
          wave_booking[s] = opin_wave;
        end
        if (opin_valu) begin
          lane_booking[s] = valu_start;
        end
        if (opin_store) begin
          lane_booking[s] = stream_start + STORE_NEXT;
        end
        if (opin_reduce) begin
          reduce_booking[s] = 4'(reduce_start) + REDUCE_NEXT;
          lane_booking[s]   = max5(lower5(lane_now), reduce_start);
        end
        if (opin_xlane) begin
          lane_booking[s] = xlane_start + XLANE_DONE;
        end
      end
      reduce_ok[s]    = reduce_booking[s] <= 4'd10;
      reduce_tight[s] = (reduce_booking[s] <= 4'd5) & (lane_booking[s] <= 5'd3);
      lane_ok[s]      = lane_booking[s] <= 5'd6;
      valu_ok_next[s] = lane_booking[s] <= 5'd2;
      valu_ok_same[s] = lane_booking[s] == 5'd0;
    end
  end

  // Load returns owed per SIMD, four for each accepted LOAD, until they
  // leave the load-return buffer. Four LOADs at most are owed, so a
  // partition's LOAD queue never overflows.
  logic [3:0][4:0] owed_previous;
  logic [3:0][4:0] owed_now;
  logic [3:0][4:0] owed_next;
  logic [3:0]      owed_ok;
  logic [3:0]      owed_tight;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      owed_now[s]   = owed_previous[s] + ((opin_load & (opin_simd == 2'(s))) ? 5'd4 : 5'd0);
      owed_next[s]  = owed_now[s] - 5'(load_sent[s]);
      owed_ok[s]    = owed_next[s] <= 5'd12;
      owed_tight[s] = owed_next[s] <= 5'd8;
    end
  end

  // Reductions in flight per SIMD, from acceptance until the SRF write. The
  // count and a copy of each reducer's SRF write are kept here, because the
  // reducers sit in the pair channels, too far from op_ready for logic.
  logic [3:0][2:0] flight;
  logic [3:0]      writing;
  logic [3:0]      reduce_fill;
  logic [3:0]      reduce_room1;
  logic [3:0]      reduce_room2;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reduce_fill[s]  = opin_reduce & (opin_simd == 2'(s));
      reduce_room1[s] = (flight[s] <= 3'd2)
                      | ((flight[s] == 3'd3) & ~(reduce_fill[s] & ~writing[s]))
                      | ((flight[s] == 3'd4) & writing[s] & ~reduce_fill[s]);
      reduce_room2[s] = (flight[s] <= 3'd1)
                      | ((flight[s] == 3'd2) & ~(reduce_fill[s] & ~writing[s]))
                      | ((flight[s] == 3'd3) & writing[s] & ~reduce_fill[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight  <= '0;
      writing <= '0;
    end else begin
      writing <= reduce_write;
      for (int s = 0; s < 4; s++) begin
        flight[s] <= flight[s] + {2'd0, reduce_fill[s]} - {2'd0, writing[s]};
      end
    end
  end

  // Stores outstanding per SIMD. A SIMD with two stores owed is still
  // ready if its last store leaves at the coming edge, which only st_ready
  // decides.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stores_added[s] = stores[s] + {1'b0, opin_store & (opin_simd == 2'(s))};
      leaves[s]       = east_valid & east_last & (east_simd == 2'(s)) & st_ready;
      stores_next[s]  = stores_added[s] - {1'b0, leaves[s]};
      store_held[s]   = stores_added[s] <= 2'd1;
    end
    store_leave_ok = east_valid & east_last;
    for (int s = 0; s < 4; s++) begin
      if (east_simd != 2'(s)) begin
        store_leave_ok = store_leave_ok & store_held[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_previous   <= '0;
      reduce_previous <= '0;
      lane_previous   <= '0;
      wave_previous   <= '0;
      xbar_previous   <= '0;
      owed_previous   <= '0;
      stores          <= '0;
    end else begin
      owed_previous   <= owed_next;
      east_previous   <= east_booking;
      reduce_previous <= reduce_booking;
      lane_previous   <= lane_booking;
      wave_previous   <= wave_booking;
      xbar_previous   <= xbar_booking;
      stores          <= stores_next;
    end
  end

  // --------------------------------------------------------------------------
  // op_ready
  // --------------------------------------------------------------------------
  // Every rule is first evaluated without an op at the coming edge. The port
  // then only selects the extra conditions of its own class, which keeps the
  // path from op_valid and op_data short.
  logic base_ready;
  logic accept;
  logic blocked;
  logic class_queued;

  logic valu_ok;

  assign base_ready = (&queue_room1) & (east_booking <= 4'd9) & (&reduce_ok) & (&reduce_room1) & (&lane_ok) & (&owed_ok) & config_room;

  assign accept       = op_valid & op_ready;
  assign class_queued = (op_class == CLASS_VALU) | (op_class == CLASS_XLANE) | (op_class == CLASS_REDUCE) | (op_class == CLASS_LOAD);
  assign valu_ok      = (op_wave == wave_booking[op_simd]) ? valu_ok_same[op_simd] : valu_ok_next[op_simd];

  // A store or a cross-lane op always books past a limit.
  assign blocked = (op_class == CLASS_STORE)
                 | (op_class == CLASS_XLANE)
                 | ((op_class == CLASS_VALU) & ~valu_ok)
                 | ((op_class == CLASS_CONFIG) & ~op_write)
                 | (class_queued & ~queue_room2[op_simd])
                 | ((op_class == CLASS_REDUCE) & ~(reduce_tight[op_simd] & reduce_room2[op_simd]))
                 | ((op_class == CLASS_LOAD) & ~owed_tight[op_simd]);

  // The late inputs, st_ready, the branch queue's room and the raw reset,
  // enter at the op_ready register itself. These terms hold with no store
  // leaving, and with the last store of its SIMD leaving.
  assign ready_held  = base_ready & ~(accept & blocked) & (&store_held);
  assign ready_leave = base_ready & ~(accept & blocked) & store_leave_ok;

endmodule
