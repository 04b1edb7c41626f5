// ==========================================================================
// xprop_issue_tb.sv : four-state issue check of every SIMD
// ==========================================================================

`timescale 1ns / 1ps

module xprop_issue_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  CASE_LIMIT = 60;

  localparam logic [3:0] VALU  = 4'd1;
  localparam logic [3:0] STORE = 4'd2;
  localparam logic [3:0] LOAD  = 4'd6;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         op_valid = 1'b0;
  logic [95:0]  op_data = '0;
  logic         op_ready;
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic [11:0]  ld_tag = '0;
  logic         ld_credit;
  logic         br_valid;
  logic [15:0]  br_data;
  logic         st_valid;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic         st_ready = 1'b1;

  oban_cu dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // --------------------------------------------------------------------------
  // Op words and load data
  // --------------------------------------------------------------------------
  function automatic logic [95:0] op_word(logic [3:0] cls, int simd, int wave, int opcode,
                                          int dst, int src0);
    logic [95:0] word = '0;
    word[95:92] = cls;
    word[91:90] = simd[1:0];
    word[89:87] = wave[2:0];
    word[86:82] = opcode[4:0];
    word[81:77] = dst[4:0];
    word[76:72] = src0[4:0];
    return word;
  endfunction

  // every thread of every register distinct
  function automatic logic [255:0] pass_data(int simd, int reg_index, int pass);
    logic [255:0] data;
    for (int j = 0; j < 8; j++)
      data[32 * j +: 32] = 32'h5A000000 | (simd << 16) | (reg_index << 8) | (pass << 4) | j;
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Checks, at the middle of every cycle
  // --------------------------------------------------------------------------
  int errors = 0;
  int reported = 0;
  logic watch = 1'b0;

  task automatic error(input string message);
    errors++;
    if (reported < 20) begin
      $display("XPROP ERROR cycle %0d: %s", edge_count, message);
      reported++;
    end
  endtask

  always @(negedge clk) begin
    if (watch) begin
      if ($isunknown(op_ready))  error($sformatf("op_ready is %b", op_ready));
      if ($isunknown(ld_credit)) error($sformatf("ld_credit is %b", ld_credit));
      if ($isunknown(br_valid))  error($sformatf("br_valid is %b", br_valid));
      if ($isunknown(st_valid))  error($sformatf("st_valid is %b", st_valid));
      if (st_valid === 1'b1 && $isunknown(st_data)) error("st_data unknown with st_valid high");
      if (st_valid === 1'b1 && $isunknown(st_mask)) error("st_mask unknown with st_valid high");
      if (br_valid === 1'b1) error("br_valid high with no branch");
    end
  end

  // --------------------------------------------------------------------------
  // Load sender
  // --------------------------------------------------------------------------
  // Credits are counted from ld_credit and spent from the next cycle on.
  logic [11:0]  return_tag[$];
  logic [255:0] return_data[$];
  int credits = 0;

  always @(negedge clk) begin
    if (rst_n && return_tag.size() > 0 && credits > 0) begin
      ld_valid = 1'b1;
      ld_tag   = return_tag.pop_front();
      ld_data  = return_data.pop_front();
      credits--;
    end else begin
      ld_valid = 1'b0;
    end
    if (rst_n && ld_credit === 1'b1) credits++;
  end

  // --------------------------------------------------------------------------
  // Load-store unit
  // --------------------------------------------------------------------------
  logic [255:0] expect_data[$];
  int stores = 0;
  int passes = 0;

  always @(negedge clk) begin
    if (watch && st_valid === 1'b1 && st_ready) begin
      if (expect_data.size() == 0) begin
        error("store pass with none owed");
      end else begin
        if (st_data !== expect_data[0])
          error($sformatf("store %0d pass %0d data %h, expected %h", stores, passes,
                          st_data, expect_data[0]));
        if (st_mask !== 32'hFFFF_FFFF)
          error($sformatf("store %0d pass %0d mask %h, expected ffffffff", stores, passes,
                          st_mask));
        void'(expect_data.pop_front());
        passes++;
        if (passes == 4) begin
          passes = 0;
          stores++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Op sender
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge. An op is taken at the rising edge
  // after a falling edge that sees op_ready high, and the next op follows
  // at once.
  task automatic send(input logic [95:0] word, input int limit);
    int waited = 0;
    op_valid = 1'b1;
    op_data  = word;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("op %h not accepted in %0d cycles", word, limit));
        op_valid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic load(input int simd, input int reg_index);
    send(op_word(LOAD, simd, 0, 0, reg_index, 0), CASE_LIMIT);
    for (int p = 0; p < 4; p++) begin
      return_tag.push_back({simd[1:0], 3'd0, reg_index[4:0], p[1:0]});
      return_data.push_back(pass_data(simd, reg_index, p));
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int cases = 0;
  int missed = 0;
  int low_edges = 8;
  int stores_before;
  int waited;

  initial begin
    void'($value$plusargs("low_edges=%d", low_edges));
    wait (edge_count == low_edges);
    @(negedge clk);
    rst_n = 1'b1;
    watch = 1'b1;
    settle(8);

    // v0 to v3 of wave 0 in every SIMD
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 4; r++) begin
        load(s, r);
        settle(16);
      end
    settle(40);
    if (return_tag.size() != 0) error($sformatf("%0d load returns never sent", return_tag.size()));

    // A MOV to SIMD q leaves the round-robin pointer at q. The MOV and
    // STORE of SIMD s then follow back to back and must leave east with
    // v[q] of SIMD s.
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 4; s++) begin
        stores_before = stores;
        waited = 0;
        send(op_word(VALU, q, 0, 0, 5, 0), CASE_LIMIT);
        settle(12);
        for (int p = 0; p < 4; p++) expect_data.push_back(pass_data(s, q, p));
        send(op_word(VALU, s, 0, 0, 4, q), CASE_LIMIT);
        send(op_word(STORE, s, 0, 0, 0, 4), CASE_LIMIT);
        while (stores == stores_before && waited < CASE_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        cases++;
        if (stores == stores_before) begin
          missed++;
          error($sformatf("no store of SIMD %0d in %0d cycles with the pointer at SIMD %0d",
                          s, CASE_LIMIT, q));
          expect_data.delete();
          passes = 0;
        end
      end
    end
    settle(8);

    $display("XPROP ISSUE FIGURES cases %0d stores %0d missed %0d errors %0d",
             cases, stores, missed, errors);
    $finish;
  end

endmodule
