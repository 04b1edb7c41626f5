// ==========================================================================
// oban_simd_tb.sv : self-checking testbench of one SIMD partition
// ==========================================================================

module oban_simd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_COLLECTORS = 2;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_REPORTS = 20;

  // ------------------------------------------------------------------------
  // Vector layout, as written by model/simd_cases.py
  // ------------------------------------------------------------------------
  localparam int IN_BITS = 356;
  localparam int EXP_BITS = 564;

  localparam int EXP_XO_DATA = 256;
  localparam int EXP_CFG_RDATA = 512;
  localparam int EXP_SO_MASK = 544;
  localparam int EXP_ISS_CREDIT = 552;
  localparam int EXP_WB_CREDIT = 553;
  localparam int EXP_SO_VALID = 554;
  localparam int EXP_XO_VALID = 555;
  localparam int EXP_XO_XLANE = 556;
  localparam int EXP_CFG_RVALID = 557;
  localparam int EXP_CARE = 558;
  localparam int EXP_SO_KNOWN = 559;
  localparam int EXP_XO_KNOWN = 560;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         iss_valid;
  logic [29:0]  iss_op;
  logic         iss_credit;
  logic         wb_valid;
  logic         wb_xlane;
  logic [2:0]   wb_wave;
  logic [4:0]   wb_reg;
  logic [1:0]   wb_pass;
  logic [255:0] wb_data;
  logic         wb_credit;
  logic         xo_valid;
  logic         xo_xlane;
  logic [255:0] xo_data;
  logic         so_grant;
  logic         so_valid;
  logic [255:0] so_data;
  logic [7:0]   so_mask;
  logic         cfg_valid;
  logic         cfg_write;
  logic [1:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;

  oban_simd #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .iss_valid  (iss_valid),
    .iss_op     (iss_op),
    .iss_credit (iss_credit),
    .wb_valid   (wb_valid),
    .wb_xlane   (wb_xlane),
    .wb_wave    (wb_wave),
    .wb_reg     (wb_reg),
    .wb_pass    (wb_pass),
    .wb_data    (wb_data),
    .wb_credit  (wb_credit),
    .xo_valid   (xo_valid),
    .xo_xlane   (xo_xlane),
    .xo_data    (xo_data),
    .so_grant   (so_grant),
    .so_valid   (so_valid),
    .so_data    (so_data),
    .so_mask    (so_mask),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------
  real period_ns = 1.25;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.25;
      end
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------
  logic [IN_BITS-1:0]  in_mem  [MAX_CYCLES];
  logic [EXP_BITS-1:0] exp_mem [MAX_CYCLES];
  logic [31:0]         meta    [2];

  string test;
  int    ncycles;

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load(string name);
    string dir;
    dir = $sformatf("tests/cases/%s", name);
    meta[0] = '0;
    meta[1] = '0;
    if (!readable({dir, "/meta.hex"}) || !readable({dir, "/in.hex"}) ||
        !readable({dir, "/exp.hex"})) begin
      $display("no vectors for run %s under %s", name, dir);
      return 1'b0;
    end
    $readmemh({dir, "/meta.hex"}, meta);
    ncycles = int'(meta[0]);
    if (ncycles < 2 || ncycles > MAX_CYCLES) begin
      $display("run %s: bad cycle count %0d in %s/meta.hex", name, ncycles, dir);
      return 1'b0;
    end
    if (int'(meta[1]) != NUM_COLLECTORS) begin
      $display("run %s: written for NUM_COLLECTORS %0d, testbench built with %0d", name,
               meta[1], NUM_COLLECTORS);
      return 1'b0;
    end
    $readmemh({dir, "/in.hex"}, in_mem);
    $readmemh({dir, "/exp.hex"}, exp_mem);
    return 1'b1;
  endfunction

  task automatic apply(int cyc);
    logic [IN_BITS-1:0] v;
    v = in_mem[cyc];
    wb_data   = v[255:0];
    iss_op    = v[285:256];
    iss_valid = v[286];
    wb_valid  = v[287];
    wb_xlane  = v[288];
    wb_wave   = v[291:289];
    wb_reg    = v[296:292];
    wb_pass   = v[298:297];
    so_grant  = v[299];
    cfg_valid = v[300];
    cfg_write = v[301];
    cfg_addr  = v[303:302];
    cfg_wdata = v[335:304];
    rst_n     = v[336];
    scan_en   = v[337];
    test_mode = v[338];
    scan_in   = v[354:339];
  endtask

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------
  // Data ports are compared only while their valid is expected high, and
  // pass data only where the model knows every thread of it.
  int mismatches = 0;
  int unchecked = 0;
  int so_passes = 0;
  int xo_passes = 0;
  int readbacks = 0;

  task automatic report(int cyc, string port, logic [255:0] expected, logic [255:0] actual);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d port %s expected 0x%0h actual 0x%0h", cyc, port, expected,
               actual);
    end
  endtask

  task automatic check(int cyc);
    logic [EXP_BITS-1:0] e;
    e = exp_mem[cyc];
    if (!e[EXP_CARE]) begin
      if (cyc > 1) begin
        unchecked++;
      end
      return;
    end
    if (iss_credit !== e[EXP_ISS_CREDIT]) begin
      report(cyc, "iss_credit", 256'(e[EXP_ISS_CREDIT]), 256'(iss_credit));
    end
    if (wb_credit !== e[EXP_WB_CREDIT]) begin
      report(cyc, "wb_credit", 256'(e[EXP_WB_CREDIT]), 256'(wb_credit));
    end
    if (so_valid !== e[EXP_SO_VALID]) begin
      report(cyc, "so_valid", 256'(e[EXP_SO_VALID]), 256'(so_valid));
    end
    if (xo_valid !== e[EXP_XO_VALID]) begin
      report(cyc, "xo_valid", 256'(e[EXP_XO_VALID]), 256'(xo_valid));
    end
    if (cfg_rvalid !== e[EXP_CFG_RVALID]) begin
      report(cyc, "cfg_rvalid", 256'(e[EXP_CFG_RVALID]), 256'(cfg_rvalid));
    end
    if (e[EXP_SO_VALID]) begin
      so_passes++;
      if (so_mask !== e[EXP_SO_MASK+:8]) begin
        report(cyc, "so_mask", 256'(e[EXP_SO_MASK+:8]), 256'(so_mask));
      end
      if (e[EXP_SO_KNOWN] && so_data !== e[255:0]) begin
        report(cyc, "so_data", e[255:0], so_data);
      end
    end
    if (e[EXP_XO_VALID]) begin
      xo_passes++;
      if (xo_xlane !== e[EXP_XO_XLANE]) begin
        report(cyc, "xo_xlane", 256'(e[EXP_XO_XLANE]), 256'(xo_xlane));
      end
      if (e[EXP_XO_KNOWN] && xo_data !== e[EXP_XO_DATA+:256]) begin
        report(cyc, "xo_data", e[EXP_XO_DATA+:256], xo_data);
      end
    end
    if (e[EXP_CFG_RVALID]) begin
      readbacks++;
      if (cfg_rdata !== e[EXP_CFG_RDATA+:32]) begin
        report(cyc, "cfg_rdata", 256'(e[EXP_CFG_RDATA+:32]), 256'(cfg_rdata));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    bit failed;
    failed = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    iss_valid = 1'b0;
    iss_op = '0;
    wb_valid = 1'b0;
    wb_xlane = 1'b0;
    wb_wave = '0;
    wb_reg = '0;
    wb_pass = '0;
    wb_data = '0;
    so_grant = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("no run named in +test");
      failed = 1'b1;
    end else if (!load(test)) begin
      failed = 1'b1;
    end

    if (!failed) begin
      $display("run %s: %0d cycles at %0.3f ns, NUM_COLLECTORS %0d", test, ncycles, period_ns,
               NUM_COLLECTORS);
      for (int cyc = 0; cyc < ncycles; cyc++) begin
        if (cyc > 0) begin
          @(negedge clk);
        end
        check(cyc);
        if (mismatches > MAX_REPORTS) begin
          break;
        end
        apply(cyc);
      end
      @(negedge clk);
      $display("run %s: %0d so_ passes, %0d xo_ passes, %0d readbacks compared", test,
               so_passes, xo_passes, readbacks);
      $display("FIGURE cycles %0d", ncycles);
      // Only cycles 0 and 1 go unchecked, so a short exp.hex cannot pass.
      if (unchecked > 0) begin
        $display("run %s: %0d cycles after cycle 1 carry no expected values", test, unchecked);
        failed = 1'b1;
      end
      if (so_passes + xo_passes + readbacks == 0) begin
        $display("run %s: no output pass or readback expected", test);
        failed = 1'b1;
      end
      if (mismatches > 0) begin
        $display("run %s: %0d mismatches", test, mismatches);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
