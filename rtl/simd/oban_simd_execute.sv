// ==========================================================================
// oban_simd_execute.sv : EX1 and EX2 stages of the eight lanes
// ==========================================================================

module oban_simd_execute
    import oban_simd_pkg::*;
(
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  logic               lane_stall,

    // dispatch from the collectors
    input  logic               dispatch_valid,
    input  logic [4:0]         dispatch_opcode,
    input  logic               dispatch_compare,
    input  logic [2:0]         dispatch_wave,
    input  logic [4:0]         dispatch_dst,
    input  logic [1:0]         dispatch_pass,
    input  logic [2:0][255:0]  dispatch_operand,
    input  logic [7:0]         dispatch_mask,

    // EX1
    output logic               ex1_valid,
    output logic               ex1_write,
    output logic [2:0]         ex1_wave,
    output logic [4:0]         ex1_dst,
    output logic [1:0]         ex1_bank,

    // compare result, written at the end of EX1
    output logic               mask_write,
    output logic [1:0]         mask_pass,
    output logic [7:0]         mask_bits,

    // EX2
    output logic               ex2_valid,
    output logic [3:0]         ex2_write_bank,
    output logic [3:0]         ex2_queue_bank,
    output logic [2:0]         ex2_wave,
    output logic [4:0]         ex2_dst,
    output logic [255:0]       ex2_data
);

    // ----------------------------------------------------------------------
    // Stage clocks
    // ----------------------------------------------------------------------
    // Both stages hold their passes through a stall cycle. Their data loads
    // through a clock gate to keep the stall off about 1,200 register
    // inputs.
    logic stage_clk;

    oban_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (!lane_stall),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (stage_clk)
    );

    // ----------------------------------------------------------------------
    // EX1
    // ----------------------------------------------------------------------
    lane_control_t     ex1_control;
    logic [1:0]        ex1_pass;
    logic [2:0][255:0] ex1_operand;
    logic [7:0]        ex1_mask;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ex1_valid <= 1'b0;
            ex1_write <= 1'b0;
        end else if (!lane_stall) begin
            ex1_valid <= dispatch_valid;
            ex1_write <= dispatch_valid && !dispatch_compare;
        end
    end

    always_ff @(posedge stage_clk) begin
        ex1_control <= decode_lane(dispatch_opcode);
        ex1_wave    <= dispatch_wave;
        ex1_dst     <= dispatch_dst;
        ex1_pass    <= dispatch_pass;
        ex1_bank    <= dispatch_dst[1:0] + dispatch_pass;
        ex1_operand <= dispatch_operand;
        ex1_mask    <= dispatch_mask;
    end

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------
    logic [255:0]     result;
    logic [7:0][15:0] result_high_carried;
    logic [7:0]       carry_middle;

    for (genvar j = 0; j < 8; j++) begin : gen_lane
        oban_simd_lane u_lane (
            .control             (ex1_control),
            .a                   (ex1_operand[0][32*j +: 32]),
            .b                   (ex1_operand[1][32*j +: 32]),
            .c                   (ex1_operand[2][32*j +: 32]),
            .mask                (ex1_mask[j]),
            .result              (result[32*j +: 32]),
            .result_high_carried (result_high_carried[j]),
            .carry_middle        (carry_middle[j]),
            .compare             (mask_bits[j])
        );
    end

    assign mask_write = ex1_valid && !ex1_write;
    assign mask_pass  = ex1_pass;

    // ----------------------------------------------------------------------
    // EX2
    // ----------------------------------------------------------------------
    // A compare pass moves on to EX2 like any other but writes nothing there.
    // The write bank is kept one-hot, and ex2_queue_bank as its inverse, so
    // that the bank write data selects from flops.
    logic [3:0] ex1_write_bank;

    assign ex1_write_bank = {4{ex1_write}} & (4'b0001 << ex1_bank);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ex2_valid      <= 1'b0;
            ex2_write_bank <= 4'b0000;
            ex2_queue_bank <= 4'b1111;
        end else if (!lane_stall) begin
            ex2_valid      <= ex1_valid;
            ex2_write_bank <= ex1_write_bank;
            ex2_queue_bank <= ~ex1_write_bank;
        end
    end

    logic [255:0]     ex2_result;
    logic [7:0][15:0] ex2_high_carried;
    logic [7:0]       ex2_carry_middle;

    always_ff @(posedge stage_clk) begin
        ex2_wave         <= ex1_wave;
        ex2_dst          <= ex1_dst;
        ex2_result       <= result;
        ex2_high_carried <= result_high_carried;
        ex2_carry_middle <= carry_middle;
    end

    // upper halves take the carry from the lower half here
    always_comb begin
        ex2_data = ex2_result;
        for (int j = 0; j < 8; j++) begin
            if (ex2_carry_middle[j]) begin
                ex2_data[32*j + 16 +: 16] = ex2_high_carried[j];
            end
        end
    end

endmodule
