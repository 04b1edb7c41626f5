// ==========================================================================
// oban_cu_store.sv : store grant, pass buffer and east output register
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
  output logic [3:0]        so_grant,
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
  // Pass buffer size
  // --------------------------------------------------------------------------
  // A slot is held for eight edges at full rate, so two slots of four passes
  // are the least that keep the east port busy.
  localparam int SLOTS = 2;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  // Store-order FIFO
  logic [7:0][1:0] order;
  logic [3:0]      order_head;
  logic [3:0]      order_tail;
  logic            order_valid;
  logic            order_pop;
  logic            order_push;

  // Grant candidate
  logic            candidate;
  logic [1:0]      candidate_simd;
  logic            grant;

  // Slot state
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][3:0]       slot_owner;
  logic [SLOTS-1:0][3:0]       slot_full;
  logic [SLOTS-1:0]            head_select;
  logic                        fill;
  logic [3:0]                  sent;

  // Slot inputs
  logic [SLOTS-1:0]            receiving;
  logic [SLOTS-1:0]            take;
  logic [SLOTS-1:0][3:0]       write;
  logic [SLOTS-1:0][263:0]     slot_pass;

  // East stage
  logic [3:0]                  head_owner;
  logic [3:0]                  head_full;
  logic                        buffered;
  logic                        available;
  logic                        east_free;
  logic                        load;
  logic                        head_done;

  assign east_free = ~east_valid | st_ready;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // The grant is decided from registers only, and a slot freed at an edge is
  // granted one cycle later. A store granted straight from the op input
  // register is never pushed.
  assign order_valid    = order_head != order_tail;
  assign candidate      = order_valid | push;
  assign candidate_simd = order_valid ? order[order_head[2:0]] : push_simd;
  assign grant          = candidate & ~slot_valid[fill];
  assign order_pop      = grant & order_valid;
  assign order_push     = push & ~(grant & ~order_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      so_grant   <= 4'd0;
    end else begin
      order_head <= order_head + {3'd0, order_pop};
      order_tail <= order_tail + {3'd0, order_push};
      so_grant   <= {4{grant}} & (4'd1 << candidate_simd);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_tail[2:0]] <= push_simd;
    end
  end

  // --------------------------------------------------------------------------
  // Slot inputs
  // --------------------------------------------------------------------------
  // A pass is written into its slot even when it goes straight on east, to
  // keep st_ready off the write enables. Generate loops keep every index
  // constant for the four-state reset simulation.
  for (genvar i = 0; i < SLOTS; i++) begin : g_input
    localparam int OTHER = SLOTS - 1 - i;

    logic [3:0]        arrived;
    logic [3:0][263:0] term;

    // next pass into the oldest open slot
    assign arrived      = {slot_full[i][2:0], 1'b1};
    assign receiving[i] = slot_valid[i] & ~slot_full[i][3] &
                          ~(~head_select[i] & slot_valid[OTHER] & ~slot_full[OTHER][3] &
                            (slot_owner[OTHER] == slot_owner[i]));
    assign take[i]      = receiving[i] & (|(so_valid & slot_owner[i]));
    assign write[i]     = {4{take[i]}} & ~slot_full[i] & arrived;

    // so_ of the slot's SIMD
    for (genvar s = 0; s < 4; s++) begin : g_simd
      assign term[s] = {264{slot_owner[i][s]}} & {so_mask[s], so_data[s]};
    end

    assign slot_pass[i] = term[0] | term[1] | term[2] | term[3];
  end

  // Slot entries
  logic [SLOTS-1:0][3:0][263:0] entries;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar p = 0; p < 4; p++) begin : g_pass
      logic         entry_clk;
      logic [263:0] entry;

      oban_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[i][p]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= slot_pass[i];
      end

      assign entries[i][p] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // East stage
  // --------------------------------------------------------------------------
  // so_valid enters only the load enable, because it arrives late from the
  // partition port.
  always_comb begin
    head_owner = '0;
    head_full  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_owner = head_owner | ({4{head_select[i] & slot_valid[i]}} & slot_owner[i]);
      head_full  = head_full | ({4{head_select[i] & slot_valid[i]}} & slot_full[i]);
    end
  end

  assign buffered     = |(sent & head_full);
  assign available    = buffered | (|(so_valid & head_owner));
  assign load         = available & east_free;
  assign head_done    = load & sent[3];

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_full   <= '0;
      head_select <= 2'b01;
      fill        <= 1'b0;
      sent        <= 4'b0001;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (grant && (fill == 1'(i))) begin
          slot_valid[i] <= 1'b1;
          slot_full[i]  <= 4'd0;
        end else begin
          if (head_done && head_select[i]) begin
            slot_valid[i] <= 1'b0;
          end
          slot_full[i] <= slot_full[i] | write[i];
        end
      end
      if (head_done) begin
        head_select <= {head_select[0], head_select[1]};
      end
      if (grant) begin
        fill <= ~fill;
      end
      if (load) begin
        sent <= {sent[2:0], sent[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (grant && (fill == 1'(i))) begin
        slot_owner[i] <= 4'd1 << candidate_simd;
      end
    end
  end

  // --------------------------------------------------------------------------
  // East output register
  // --------------------------------------------------------------------------
  // The raw rst_n crosses the die from the west edge, so it meets st_valid
  // in the last gate, and st_valid drops at the first edge that samples it
  // low. The inside copy ignores it, because the unit resets within three
  // edges and nothing leaves meanwhile.
  logic stay_valid;

  assign stay_valid = available | (east_valid & ~st_ready);

  always_ff @(posedge clk) begin
    st_valid   <= port_rst_n & stages_open & stay_valid;
    east_valid <= stages_open & stay_valid;
  end

  // The register loads through a clock gate to keep st_ready off its 264
  // inputs.
  logic [263:0] east_next;
  logic         east_clk;

  logic [SLOTS-1:0][263:0] east_term;

  // Head slot read
  for (genvar i = 0; i < SLOTS; i++) begin : g_read
    logic [4:0][263:0] term;

    for (genvar p = 0; p < 4; p++) begin : g_pass
      assign term[p] = {264{head_select[i] & sent[p] & slot_full[i][p]}} & entries[i][p];
    end

    assign term[4]      = {264{head_select[i] & ~buffered}} & slot_pass[i];
    assign east_term[i] = term[0] | term[1] | term[2] | term[3] | term[4];
  end

  always_comb begin
    east_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      east_next = east_next | east_term[i];
    end
  end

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
    east_last <= sent[3];
    east_simd <= {head_owner[3] | head_owner[2], head_owner[3] | head_owner[1]};
  end

endmodule
