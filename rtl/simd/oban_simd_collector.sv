// ==========================================================================
// oban_simd_collector.sv : operand collector for one VALU op
// ==========================================================================

module oban_simd_collector
    import oban_simd_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  test_mode,

    // allocation
    input  logic                  allocate,
    input  logic [2:0]            new_wave,
    input  logic [4:0]            new_opcode,
    input  logic [4:0]            new_dst,
    input  logic [2:0][4:0]       new_source,
    input  logic [2:0]            new_use,
    input  logic [2:0][3:0]       new_forward,
    input  logic [2:0][3:0]       new_in_flight,
    input  logic [31:0]           new_mask,

    // bank reads
    output logic [3:0]            request,
    output logic [3:0][7:0]       request_row,
    input  logic [3:0]            grant,
    output logic                  refused,
    input  logic [3:0][255:0]     bank_read_data,

    // lane writes in EX1 and EX2
    input  logic                  ex1_write,
    input  logic [2:0]            ex1_wave,
    input  logic [4:0]            ex1_dst,
    input  logic [1:0]            ex1_bank,
    input  logic [3:0]            ex2_write_bank,
    input  logic [2:0]            ex2_wave,
    input  logic [4:0]            ex2_dst,
    input  logic [255:0]          ex2_data,

    // held op and dispatch
    input  logic                  dispatch,
    output logic                  valid,
    output logic                  ready,
    output logic [2:0]            wave,
    output logic [4:0]            opcode,
    output logic [4:0]            dst,
    output logic                  compare,
    output logic [1:0]            next_pass,
    output logic                  last_ready,
    output logic                  all_ready,
    output logic [2:0][255:0]     operand,
    output logic [7:0]            operand_mask
);

    // ----------------------------------------------------------------------
    // Op fields
    // ----------------------------------------------------------------------
    logic [2:0][4:0] source;
    logic [31:0]     mask;
    logic            op_clk;

    oban_clock_gate u_op_gate (
        .clk       (clk),
        .enable    (allocate),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (op_clk)
    );

    always_ff @(posedge op_clk) begin
        wave    <= new_wave;
        opcode  <= new_opcode;
        dst     <= new_dst;
        source  <= new_source;
        compare <= is_compare(new_opcode);
        mask    <= new_mask;
    end

    // ----------------------------------------------------------------------
    // Slot requests
    // ----------------------------------------------------------------------
    // Slots are indexed by source and bank. Pass p of source s sits in bank
    // (s + p) mod 4, so a bank read and an EX2 write of the same pass land in
    // the slot of their own bank.
    //
    // A held slot also waits on EX1, because a lane stall in the allocation
    // cycle keeps the previous op's pass 3 there for one more cycle.
    logic [2:0][3:0] slot_full;
    logic [2:0][3:0] slot_in_flight;
    logic [2:0][3:0] slot_forward;
    logic [2:0][3:0] slot_request;
    logic [2:0][3:0] slot_grant;
    logic [3:0][2:0] bank_source;

    for (genvar s = 0; s < 3; s++) begin : gen_check
        logic ex1_hit;
        logic ex2_hit;

        assign ex1_hit = ex1_write && (ex1_wave == wave) && (ex1_dst == source[s]);
        assign ex2_hit = (ex2_wave == wave) && (ex2_dst == source[s]);

        for (genvar b = 0; b < 4; b++) begin : gen_bank
            logic empty;

            assign empty              = valid && !slot_full[s][b] && !slot_in_flight[s][b];
            assign slot_forward[s][b] = empty && ex2_hit && ex2_write_bank[b];
            assign slot_request[s][b] = empty && !slot_forward[s][b] && !(ex1_hit && (ex1_bank == 2'(b)));
            assign slot_grant[s][b]   = grant[b] && bank_source[b][s];
        end
    end

    for (genvar b = 0; b < 4; b++) begin : gen_request
        logic [4:0] row_source;

        assign bank_source[b] = first_source(2'(b), {slot_request[2][b], slot_request[1][b], slot_request[0][b]}, source);
        assign row_source     = (source[0] & {5{bank_source[b][0]}}) | (source[1] & {5{bank_source[b][1]}}) | (source[2] & {5{bank_source[b][2]}});
        assign request[b]     = |bank_source[b];
        assign request_row[b] = {wave, row_source};
    end

    assign refused = |(slot_request & ~slot_grant);

    // ----------------------------------------------------------------------
    // Slot and pass state
    // ----------------------------------------------------------------------
    // slot_from_lane always holds the inverse of slot_in_flight. Keeping both
    // selects in flops lets every slot input bit map to one AND-OR cell.
    logic [2:0][3:0] next_in_flight;
    logic [2:0][3:0] slot_from_lane;
    logic [2:0][3:0] operand_select;
    logic [2:0][3:0] new_full;
    logic [2:0][3:0] new_select;
    logic [2:0][3:0] rotated_select;

    // operand bank of each source, rotating with the pass
    for (genvar s = 0; s < 3; s++) begin : gen_select
        assign new_full[s]       = {4{!new_use[s]}} | new_forward[s];
        assign new_select[s]     = 4'b0001 << new_source[s][1:0];
        assign rotated_select[s] = {operand_select[s][2:0], operand_select[s][3]};
    end

    assign next_in_flight = allocate ? new_in_flight : slot_grant;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
        end else if (allocate) begin
            valid <= 1'b1;
        end else if (dispatch && (next_pass == 2'd3)) begin
            valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        slot_in_flight <= next_in_flight;
        slot_from_lane <= ~next_in_flight;
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            next_pass      <= 2'd0;
            slot_full      <= new_full;
            operand_select <= new_select;
        end else begin
            next_pass <= next_pass + {1'b0, dispatch};
            slot_full <= slot_full | slot_in_flight | slot_forward;
            if (dispatch) begin
                operand_select <= rotated_select;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Operand slots
    // ----------------------------------------------------------------------
    // A slot loads from its bank the cycle after the grant, or from EX2 when
    // forwarded. A collector is only refilled once every slot of the old op
    // is full, so no slot is in flight on an allocation edge.
    logic [2:0] source_ready;
    logic [2:0] source_last_ready;

    for (genvar s = 0; s < 3; s++) begin : gen_source
        logic [3:0][255:0] bank_data;

        for (genvar b = 0; b < 4; b++) begin : gen_bank
            logic         load;
            logic         slot_clk;
            logic [255:0] data;

            assign load = allocate ? new_forward[s][b] : (slot_in_flight[s][b] || slot_forward[s][b]);

            oban_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                data <= (bank_read_data[b] & {256{slot_in_flight[s][b]}}) | (ex2_data & {256{slot_from_lane[s][b]}});
            end

            assign bank_data[b] = data & {256{operand_select[s][b]}};
        end

        // next pass
        assign operand[s]      = bank_data[0] | bank_data[1] | bank_data[2] | bank_data[3];
        assign source_ready[s] = |(slot_full[s] & operand_select[s]);

        // pass 3, full or in flight
        assign source_last_ready[s] = |((slot_full[s] | slot_in_flight[s]) & (4'b0001 << (source[s][1:0] + 2'd3)));
    end

    assign ready        = valid && (&source_ready);
    assign last_ready   = &source_last_ready;
    assign all_ready    = &(slot_full | slot_in_flight);
    assign operand_mask = mask[{next_pass, 3'b000} +: 8];

endmodule
