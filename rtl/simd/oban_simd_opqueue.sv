// ==========================================================================
// oban_simd_opqueue.sv : VALU op queue and collector candidate
// ==========================================================================

module oban_simd_opqueue
    import oban_simd_pkg::*;
#(
    parameter int NUM_COLLECTORS = 2
) (
    input  logic                            clk,
    input  logic                            reset_n,

    // op in the partition issue register
    input  logic                            in_valid,
    input  logic [2:0]                      in_wave,
    input  logic [4:0]                      in_opcode,
    input  logic [4:0]                      in_dst,
    input  logic [2:0][4:0]                 in_source,
    input  logic                            in_stream_present,
    input  logic [3:0]                      in_stream_count,
    input  logic [1:0]                      in_stream_leaving,
    output logic                            queued_same_wave,
    output logic [2:0]                      queued_same_wave_after,

    // stream ops that stop being present
    input  logic                            store_leave,
    input  logic [2:0]                      store_leave_wave,
    input  logic                            reduce_leave,
    input  logic [2:0]                      reduce_leave_wave,
    input  logic                            xlane_done,
    input  logic [2:0]                      xlane_done_wave,
    input  logic                            load_done,
    input  logic [2:0]                      load_done_wave,

    // held ops and lane writes
    input  logic [NUM_COLLECTORS-1:0]       collector_valid,
    input  logic [NUM_COLLECTORS-1:0][2:0]  collector_wave,
    input  logic                            ex1_write,
    input  logic [2:0]                      ex1_wave,
    input  logic [4:0]                      ex1_dst,
    input  logic [1:0]                      ex1_bank,
    input  logic [3:0]                      ex2_write_bank,
    input  logic [2:0]                      ex2_wave,
    input  logic [4:0]                      ex2_dst,

    // oldest eligible op
    input  logic                            allocate,
    output logic                            candidate_valid,
    output logic [2:0]                      candidate_wave,
    output logic [4:0]                      candidate_opcode,
    output logic [4:0]                      candidate_dst,
    output logic [2:0][4:0]                 candidate_source,
    output logic [2:0]                      candidate_use,
    output logic [2:0][3:0]                 candidate_request,
    output logic [2:0][3:0]                 candidate_forward,
    output logic [3:0][2:0]                 candidate_bank_source,
    output logic [3:0][7:0]                 candidate_row
);

    // Entry 0 is the oldest. Candidate 4 is the op in the issue register,
    // which can go to a collector in its first cycle.
    localparam int DEPTH      = 4;
    localparam int CANDIDATES = DEPTH + 1;

    logic [DEPTH-1:0]            entry_valid;
    logic [DEPTH-1:0][2:0]       entry_wave;
    logic [DEPTH-1:0][4:0]       entry_opcode;
    logic [DEPTH-1:0][4:0]       entry_dst;
    logic [DEPTH-1:0][2:0][4:0]  entry_source;
    logic [DEPTH-1:0][3:0]       entry_count;

    // ----------------------------------------------------------------------
    // Candidates
    // ----------------------------------------------------------------------
    logic [CANDIDATES-1:0]            eligible;
    logic [CANDIDATES-1:0]            pick;
    logic [CANDIDATES-1:0][2:0]       wave;
    logic [CANDIDATES-1:0][4:0]       opcode;
    logic [CANDIDATES-1:0][4:0]       dst;
    logic [CANDIDATES-1:0][2:0][4:0]  source;
    logic [CANDIDATES-1:0]            held_same_wave;

    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            wave[k]   = entry_wave[k];
            opcode[k] = entry_opcode[k];
            dst[k]    = entry_dst[k];
            source[k] = entry_source[k];
        end
        wave[DEPTH]   = in_wave;
        opcode[DEPTH] = in_opcode;
        dst[DEPTH]    = in_dst;
        source[DEPTH] = in_source;
    end

    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            held_same_wave[k] = 1'b0;
            for (int c = 0; c < NUM_COLLECTORS; c++) begin
                if (collector_valid[c] && (collector_wave[c] == wave[k])) begin
                    held_same_wave[k] = 1'b1;
                end
            end
        end
    end

    // A cross-lane op that is written in cycle t leaves at edge t+1, but its
    // write grant settles late. The counters take it at edge t+2 instead, and
    // in cycle t+1 the pending event is subtracted before the zero test.
    logic             xlane_pending;
    logic [2:0]       xlane_pending_wave;
    logic [DEPTH-1:0] pending_match;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            xlane_pending <= 1'b0;
        end else begin
            xlane_pending <= xlane_done;
        end
    end

    always_ff @(posedge clk) begin
        xlane_pending_wave <= xlane_done_wave;
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            pending_match[i] = xlane_pending && (xlane_pending_wave == entry_wave[i]);
        end
    end

    // An op goes to a collector with no op of its wave in a collector and no
    // older stream op of its wave present. It is then also the oldest VALU op
    // of its wave to qualify, because a later op of the wave counts at least
    // the stream ops that hold an earlier one, and the pick is oldest first.
    always_comb begin
        queued_same_wave = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            eligible[i] = entry_valid[i] && (entry_count[i] == {3'b000, pending_match[i]}) && !held_same_wave[i];
            if (entry_valid[i] && (entry_wave[i] == in_wave)) begin
                queued_same_wave = 1'b1;
            end
        end
        eligible[DEPTH] = in_valid && !held_same_wave[DEPTH] && !in_stream_present;
    end

    always_comb begin
        pick = '0;
        for (int k = CANDIDATES - 1; k >= 0; k--) begin
            if (eligible[k]) begin
                pick    = '0;
                pick[k] = 1'b1;
            end
        end
    end

    assign candidate_valid = |eligible;

    // ----------------------------------------------------------------------
    // Reads of each candidate
    // ----------------------------------------------------------------------
    // Worked out for every candidate ahead of the pick, so that the chosen
    // op's requests reach the macros through a single select.
    logic [CANDIDATES-1:0][2:0]       use_source;
    logic [CANDIDATES-1:0][2:0][3:0]  request;
    logic [CANDIDATES-1:0][2:0][3:0]  forward;
    logic [CANDIDATES-1:0][3:0][2:0]  bank_source;
    logic [CANDIDATES-1:0][3:0][7:0]  row;

    for (genvar k = 0; k < CANDIDATES; k++) begin : gen_candidate
        assign use_source[k] = {uses_source2(opcode[k]), uses_source1(opcode[k]), 1'b1};

        for (genvar s = 0; s < 3; s++) begin : gen_source
            logic ex1_hit;
            logic ex2_hit;

            assign ex1_hit = ex1_write && (ex1_wave == wave[k]) && (ex1_dst == source[k][s]);
            assign ex2_hit = ex2_write_bank != 4'b0000 && (ex2_wave == wave[k]) && (ex2_dst == source[k][s]);

            for (genvar b = 0; b < 4; b++) begin : gen_bank
                assign forward[k][s][b] = use_source[k][s] && ex2_hit && ex2_write_bank[b];
                assign request[k][s][b] = use_source[k][s] && !forward[k][s][b] && !(ex1_hit && (ex1_bank == 2'(b)));
            end
        end

        for (genvar b = 0; b < 4; b++) begin : gen_row
            logic [4:0] row_source;

            assign bank_source[k][b] = first_source(2'(b), {request[k][2][b], request[k][1][b], request[k][0][b]}, source[k]);
            assign row_source        = (source[k][0] & {5{bank_source[k][b][0]}}) | (source[k][1] & {5{bank_source[k][b][1]}}) | (source[k][2] & {5{bank_source[k][b][2]}});
            assign row[k][b]         = {wave[k], row_source};
        end
    end

    always_comb begin
        candidate_wave        = '0;
        candidate_opcode      = '0;
        candidate_dst         = '0;
        candidate_source      = '0;
        candidate_use         = '0;
        candidate_request     = '0;
        candidate_forward     = '0;
        candidate_bank_source = '0;
        candidate_row         = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
            if (pick[k]) begin
                candidate_wave        = candidate_wave | wave[k];
                candidate_opcode      = candidate_opcode | opcode[k];
                candidate_dst         = candidate_dst | dst[k];
                candidate_source      = candidate_source | source[k];
                candidate_use         = candidate_use | use_source[k];
                candidate_request     = candidate_request | request[k];
                candidate_forward     = candidate_forward | forward[k];
                candidate_bank_source = candidate_bank_source | bank_source[k];
                candidate_row         = candidate_row | row[k];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Queue update
    // ----------------------------------------------------------------------
    // An op can leave from any entry, and younger entries close the gap.
    logic [DEPTH-1:0]            remove;
    logic [DEPTH-1:0]            shift;
    logic [DEPTH-1:0][2:0]       leaving;
    logic [DEPTH:0]              above_valid;
    logic [DEPTH:0][2:0]         above_wave;
    logic [DEPTH:0][4:0]         above_opcode;
    logic [DEPTH:0][4:0]         above_dst;
    logic [DEPTH:0][2:0][4:0]    above_source;
    logic [DEPTH:0][3:0]         above_count;
    logic [DEPTH-1:0]            kept_valid;
    logic [DEPTH-1:0][2:0]       kept_wave;
    logic [DEPTH-1:0][4:0]       kept_opcode;
    logic [DEPTH-1:0][4:0]       kept_dst;
    logic [DEPTH-1:0][2:0][4:0]  kept_source;
    logic [DEPTH-1:0][3:0]       kept_count;
    logic [DEPTH-1:0]            slot;
    logic                        push;

    assign remove = pick[DEPTH-1:0] & {DEPTH{allocate}};
    assign push   = in_valid && !(allocate && pick[DEPTH]);

    // The store, reduction and LOAD leave events settle late, so they only
    // pick among counts worked out from the registers.
    function automatic logic [3:0] less_leaving(input logic [3:0] count, input logic [2:0] events);
        case (events)
            3'd0:    return count;
            3'd1:    return count - 4'd1;
            3'd2:    return count - 4'd2;
            3'd3:    return count - 4'd3;
            default: return count - 4'd4;
        endcase
    endfunction

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            leaving[i]      = 3'(store_leave && (store_leave_wave == entry_wave[i])) + 3'(reduce_leave && (reduce_leave_wave == entry_wave[i])) + 3'(load_done && (load_done_wave == entry_wave[i])) + 3'(pending_match[i]);
            above_valid[i]  = entry_valid[i];
            above_wave[i]   = entry_wave[i];
            above_opcode[i] = entry_opcode[i];
            above_dst[i]    = entry_dst[i];
            above_source[i] = entry_source[i];
            above_count[i]  = less_leaving(entry_count[i], leaving[i]);
        end
        above_valid[DEPTH]  = 1'b0;
        above_wave[DEPTH]   = '0;
        above_opcode[DEPTH] = '0;
        above_dst[DEPTH]    = '0;
        above_source[DEPTH] = '0;
        above_count[DEPTH]  = '0;
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            shift[i] = remove[i];
            if (i > 0) begin
                shift[i] = shift[i] || shift[i - 1];
            end
            kept_valid[i]  = shift[i] ? above_valid[i + 1] : above_valid[i];
            kept_wave[i]   = shift[i] ? above_wave[i + 1] : above_wave[i];
            kept_opcode[i] = shift[i] ? above_opcode[i + 1] : above_opcode[i];
            kept_dst[i]    = shift[i] ? above_dst[i + 1] : above_dst[i];
            kept_source[i] = shift[i] ? above_source[i + 1] : above_source[i];
            kept_count[i]  = shift[i] ? above_count[i + 1] : above_count[i];
        end
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            slot[i] = push && !kept_valid[i];
            if (i > 0) begin
                slot[i] = slot[i] && kept_valid[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= kept_valid | slot;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (slot[i]) begin
                entry_wave[i]   <= in_wave;
                entry_opcode[i] <= in_opcode;
                entry_dst[i]    <= in_dst;
                entry_source[i] <= in_source;
                entry_count[i]  <= less_leaving(in_stream_count, {1'b0, in_stream_leaving});
            end else begin
                entry_wave[i]   <= kept_wave[i];
                entry_opcode[i] <= kept_opcode[i];
                entry_dst[i]    <= kept_dst[i];
                entry_source[i] <= kept_source[i];
                entry_count[i]  <= kept_count[i];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Queue contents seen by an arriving stream op
    // ----------------------------------------------------------------------
    always_comb begin
        queued_same_wave_after = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (entry_valid[i] && (entry_wave[i] == in_wave) && !remove[i]) begin
                queued_same_wave_after = queued_same_wave_after + 3'd1;
            end
        end
    end

endmodule
