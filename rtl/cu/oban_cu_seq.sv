// ==========================================================================
// oban_cu_seq.sv : issue sequencer, queues and issue register
// ==========================================================================

module oban_cu_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,

  // Op input register
  input  logic            opin_valu,
  input  logic            opin_store,
  input  logic            opin_reduce,
  input  logic            opin_xlane,
  input  logic            opin_load,
  input  logic [91:54]    op,

  // Partition issue ports
  output logic [3:0]      iss_valid,
  output logic [29:0]     iss_op,
  input  logic [3:0]      iss_credit,

  // Crossbar
  input  logic            xlane_busy,
  output logic            xlane_start,
  output logic [1:0]      xlane_simd,
  output logic [2:0]      xlane_wave,
  output logic [4:0]      xlane_pattern,
  output logic [4:0]      xlane_dst,
  output logic [7:0]      xlane_select,

  // Room after the coming edge
  output logic [3:0]      queue_room1,
  output logic [3:0]      queue_room2
);

  // Queue entry: {kind[1:0], wave[2:0], op bits 86:54}. Bits 37:8 are the
  // partition's iss_op and bits 7:0 the XLANE select. A LOAD is a STORE
  // kind with opcode bit 0 set, and an XLANE carries its ticket in the
  // unused src1 field.
  localparam logic [1:0] KIND_VALU   = 2'd0;
  localparam logic [1:0] KIND_STORE  = 2'd1;
  localparam logic [1:0] KIND_REDUCE = 2'd2;
  localparam logic [1:0] KIND_XLANE  = 2'd3;

  logic [37:0]           entries [4][4];
  logic [3:0][1:0]       head;
  logic [3:0][1:0]       tail;
  logic [3:0][2:0]       count;
  logic [3:0][2:0]       credits;
  logic [3:0]            credit_back;
  logic [1:0]            last_grant;

  // --------------------------------------------------------------------------
  // Op input register
  // --------------------------------------------------------------------------
  logic [1:0]  op_simd;
  logic [2:0]  op_wave;
  logic [1:0]  op_kind;
  logic [37:0] op_entry;
  logic        op_queued;
  logic        op_stream;
  logic [4:0]  ticket_tail;
  logic [4:0]  ticket_serve;

  assign op_simd   = op[91:90];
  assign op_wave   = op[89:87];
  assign op_kind   = {opin_reduce | opin_xlane, opin_store | opin_load | opin_xlane};
  assign op_queued = opin_valu | opin_store | opin_reduce | opin_xlane | opin_load;
  assign op_stream = opin_store | opin_reduce;

  always_comb begin
    op_entry = {op_kind, op[89:54]};
    if (opin_store | opin_load) begin
      op_entry[32:28] = {4'd0, opin_load};
    end
    if (opin_xlane) begin
      op_entry[17:13] = ticket_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  logic [3:0]       empty;
  logic [37:0]      head_entry [4];
  logic [3:0]       wave_queued;
  logic [3:0]       stream_queued;
  logic [3:0]       from_op;
  logic [3:0][1:0]  candidate_kind;
  logic [3:0]       eligible;
  logic             bypass;
  logic [1:0]       offset;
  logic [4:0]       candidate_ticket;

  always_comb begin
    offset = '0;
    for (int s = 0; s < 4; s++) begin
      empty[s]         = count[s] == 3'd0;
      head_entry[s]    = entries[s][head[s]];
      wave_queued[s]   = 1'b0;
      stream_queued[s] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        offset = 2'(i) - head[s];
        if (({1'b0, offset} < count[s]) && (entries[s][i][35:33] == op_wave)) begin
          wave_queued[s] = 1'b1;
        end
        if (({1'b0, offset} < count[s]) && (((entries[s][i][37:36] == KIND_STORE) && !entries[s][i][28]) || (entries[s][i][37:36] == KIND_REDUCE))) begin
          stream_queued[s] = 1'b1;
        end
      end
      from_op[s]        = empty[s] & (opin_valu | opin_xlane | opin_load) & (op_simd == 2'(s));
      candidate_kind[s] = empty[s] ? op_kind : head_entry[s][37:36];
      candidate_ticket  = empty[s] ? ticket_tail : head_entry[s][17:13];
      case (candidate_kind[s])
        KIND_VALU  : eligible[s] = (~empty[s] | from_op[s]) & (credits[s] != 3'd0);
        KIND_XLANE : eligible[s] = (~empty[s] | from_op[s]) & ~xlane_busy & (candidate_ticket == ticket_serve);
        default    : eligible[s] = ~empty[s] | from_op[s];
      endcase
    end
  end

  // A STORE or REDUCE goes straight to the issue register and holds off
  // every other candidate only if its queue holds no op of its wave and no
  // STORE or REDUCE, so the streams of one SIMD issue in acceptance order.
  assign bypass = op_stream & ~wave_queued[op_simd] & ~stream_queued[op_simd];

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  logic [3:0] grant;
  logic [1:0] grant_simd;
  logic [1:0] next_simd;

  // The SIMD index wraps as an unsigned 2-bit sum. A signed index would
  // read past the vector for SIMDs 2 and 3.
  always_comb begin
    grant      = '0;
    grant_simd = last_grant;
    next_simd  = last_grant;
    if (!bypass) begin
      for (int k = 4; k >= 1; k--) begin
        next_simd = last_grant + k[1:0];
        if (eligible[next_simd]) begin
          grant_simd = next_simd;
        end
      end
      grant[grant_simd] = eligible[grant_simd];
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic        issue;
  logic        issue_from_op;
  logic [37:0] issue_entry;
  logic [3:0]  pop;
  logic [3:0]  push;
  logic [3:0]  spend;

  assign issue         = bypass | (|grant);
  assign issue_from_op = bypass | (|(grant & from_op));
  assign issue_entry   = issue_from_op ? op_entry : head_entry[grant_simd];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s]   = grant[s] & ~empty[s];
      push[s]  = op_queued & (op_simd == 2'(s)) & ~bypass & ~(grant[s] & empty[s]);
      spend[s] = grant[s] & (candidate_kind[s] == KIND_VALU);
    end
  end

  assign xlane_start   = (|grant) & (issue_entry[37:36] == KIND_XLANE);
  assign xlane_simd    = grant_simd;
  assign xlane_wave    = issue_entry[35:33];
  assign xlane_pattern = issue_entry[32:28];
  assign xlane_dst     = issue_entry[27:23];
  assign xlane_select  = issue_entry[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        iss_valid[s] <= (bypass & (op_simd == 2'(s))) | grant[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_op <= issue_entry[37:8];
    end
  end

  // --------------------------------------------------------------------------
  // Queues, credits and pointer
  // --------------------------------------------------------------------------
  // The room flags feed op_ready, so they are decoded from the count and
  // the push and pop of this cycle rather than from the next count.
  logic [3:0][2:0] count_next;
  logic [3:0]      grows;
  logic [3:0]      shrinks;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count_next[s]  = count[s] + {2'd0, push[s]} - {2'd0, pop[s]};
      grows[s]       = push[s] & ~pop[s];
      shrinks[s]     = pop[s] & ~push[s];
      queue_room1[s] = (count[s] <= 3'd2) | ((count[s] == 3'd3) & ~grows[s]) | ((count[s] == 3'd4) & shrinks[s]);
      queue_room2[s] = (count[s] <= 3'd1) | ((count[s] == 3'd2) & ~grows[s]) | ((count[s] == 3'd3) & shrinks[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      credits     <= {4{3'd4}};
      credit_back <= '0;
      last_grant  <= 2'd3;
      ticket_tail  <= '0;
      ticket_serve <= '0;
    end else begin
      ticket_tail  <= ticket_tail + 5'(opin_xlane);
      ticket_serve <= ticket_serve + 5'(xlane_start);
      for (int s = 0; s < 4; s++) begin
        head[s]    <= head[s] + {1'b0, pop[s]};
        tail[s]    <= tail[s] + {1'b0, push[s]};
        credits[s] <= credits[s] - {2'd0, spend[s]} + {2'd0, credit_back[s]};
      end
      count       <= count_next;
      credit_back <= iss_credit;
      if (|grant) begin
        last_grant <= grant_simd;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar s = 0; s < 4; s++) begin : g_queue
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        entry_clk;
      logic [37:0] entry;

      oban_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[s] & (tail[s] == 2'(i))),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= op_entry;
      end

      assign entries[s][i] = entry;
    end
  end

endmodule
