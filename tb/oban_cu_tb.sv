// ==========================================================================
// oban_cu_tb.sv : self-checking top-level testbench of OBAN-CU
// ==========================================================================

module oban_cu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_REPORTS = 20;
  localparam int MAX_ARCH = 4096;

  // ------------------------------------------------------------------------
  // Vector layout, as written by model/gen_cases.py and model/directed.py
  // ------------------------------------------------------------------------
  localparam int IN_BITS = 388;
  localparam int EXP_BITS = 312;
  localparam int ARCH_BITS = 288;

  localparam int EXP_ST_VALID = 304;
  localparam int EXP_BR_VALID = 305;
  localparam int EXP_LD_CREDIT = 306;
  localparam int EXP_OP_READY = 307;
  localparam int EXP_CARE = 308;

  localparam int FLAG_LATENCY = 0;
  localparam int FLAG_WORKLOAD = 1;
  localparam int FLAG_ARCH = 2;
  localparam int FLAG_STORE = 3;
  localparam int FLAG_DRAIN = 4;

  localparam int STORE_BOUND = 8;
  localparam int BRANCH_BOUND = 17;
  localparam real LANE_OPS_BOUND = 24.0;

  // A store's pass 0 reaches the east register 5 edges after its acceptance
  // at the earliest. Under the bound's conditions all four passes have left
  // the partition 11 edges after it, so from the twelfth the top can send a
  // pass at every edge.
  localparam int STORE_FIRST = 5;
  localparam int STORE_AT_TOP = 12;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         op_valid;
  logic [95:0]  op_data;
  logic         op_ready;
  logic         ld_valid;
  logic [255:0] ld_data;
  logic [11:0]  ld_tag;
  logic         ld_credit;
  logic         br_valid;
  logic [15:0]  br_data;
  logic         st_valid;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic         st_ready;

  oban_cu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .op_ready  (op_ready),
    .ld_valid  (ld_valid),
    .ld_data   (ld_data),
    .ld_tag    (ld_tag),
    .ld_credit (ld_credit),
    .br_valid  (br_valid),
    .br_data   (br_data),
    .st_valid  (st_valid),
    .st_data   (st_data),
    .st_mask   (st_mask),
    .st_ready  (st_ready)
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
  logic [IN_BITS-1:0]   in_mem   [MAX_CYCLES];
  logic [EXP_BITS-1:0]  exp_mem  [MAX_CYCLES];
  logic [ARCH_BITS-1:0] arch_mem [MAX_ARCH];
  logic [31:0]          meta     [5];

  string test;
  int    ncycles;
  int    flags;
  int    fault_cycle;
  bit    loaded = 1'b0;

  // st_valid as the checks see it. A run that must fail can name one cycle
  // in meta word 4 in which it is inverted, as if the unit had dropped or
  // added a pass there.
  logic  st_seen;

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic apply(int cyc);
    logic [IN_BITS-1:0] v;
    v = in_mem[cyc];
    ld_data   = v[255:0];
    ld_tag    = v[267:256];
    op_data   = v[363:268];
    ld_valid  = v[364];
    op_valid  = v[365];
    rst_n     = v[366];
    st_ready  = v[367];
    scan_en   = v[368];
    test_mode = v[369];
    scan_in   = v[385:370];
  endtask

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------
  int mismatches = 0;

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
      return;
    end
    if (op_ready !== e[EXP_OP_READY]) begin
      report(cyc, "op_ready", 256'(e[EXP_OP_READY]), 256'(op_ready));
    end
    if (ld_credit !== e[EXP_LD_CREDIT]) begin
      report(cyc, "ld_credit", 256'(e[EXP_LD_CREDIT]), 256'(ld_credit));
    end
    if (br_valid !== e[EXP_BR_VALID]) begin
      report(cyc, "br_valid", 256'(e[EXP_BR_VALID]), 256'(br_valid));
    end
    if (st_seen !== e[EXP_ST_VALID]) begin
      report(cyc, "st_valid", 256'(e[EXP_ST_VALID]), 256'(st_seen));
    end
    if (e[EXP_BR_VALID] && br_data !== e[303:288]) begin
      report(cyc, "br_data", 256'(e[303:288]), 256'(br_data));
    end
    if (e[EXP_ST_VALID] && st_data !== e[255:0]) begin
      report(cyc, "st_data", e[255:0], st_data);
    end
    if (e[EXP_ST_VALID] && st_mask !== e[287:256]) begin
      report(cyc, "st_mask", 256'(e[287:256]), 256'(st_mask));
    end
  endtask

  // ------------------------------------------------------------------------
  // Port measurements
  // ------------------------------------------------------------------------
  int store_edges[$];
  int store_transfers = 0;
  int store_worst = -1;
  int store_count = 0;

  int last_reduce [4][8][32];
  int branch_reduce[$];
  int branch_accept[$];
  int branch_worst = -1;
  int branch_count = 0;

  int clear_edge [4];
  int read_simd[$];
  int read_edge[$];
  logic [11:0] beats [3];
  int beat_count = 0;
  real lane_ops = 0.0;
  int passes_read = 0;
  int window_first = -1;
  int window_last = -1;

  task automatic forget();
    store_edges.delete();
    store_transfers = 0;
    branch_reduce.delete();
    branch_accept.delete();
    read_simd.delete();
    read_edge.delete();
    beat_count = 0;
    foreach (last_reduce[s, w, r]) begin
      last_reduce[s][w][r] = -1;
    end
    foreach (clear_edge[s]) begin
      clear_edge[s] = -1;
    end
  endtask

  // outputs seen in cycle cyc
  // Both latencies end at edge cyc + 1, the edge that takes the store pass or
  // first samples br_valid, and start at the edge that accepted the op.
  task automatic observe(int cyc);
    int value;
    int red;
    int simd;
    if (st_seen && st_ready && rst_n) begin
      if (store_transfers % 4 == 0 && store_edges.size() > 0) begin
        store_count++;
        if (cyc + 1 - store_edges[0] > store_worst) begin
          store_worst = cyc + 1 - store_edges[0];
        end
        void'(store_edges.pop_front());
      end
      store_transfers++;
    end
    if (br_valid && !br_data[15] && branch_accept.size() > 0) begin
      red = branch_reduce.pop_front();
      if (red >= 0 && branch_accept[0] - red <= 11) begin
        branch_count++;
        if (cyc + 1 - red > branch_worst) begin
          branch_worst = cyc + 1 - red;
        end
      end
      void'(branch_accept.pop_front());
    end
    if (br_valid && br_data[15]) begin
      beats[br_data[14:13]] = br_data[11:0];
      beat_count++;
      if (br_data[14:13] == 2'd2 && read_simd.size() > 0) begin
        value = {beats[2][7:0], beats[1], beats[0]};
        simd = read_simd.pop_front();
        if (simd >= 0 && clear_edge[simd] >= 0) begin
          lane_ops += 8.0 * real'(value) / real'(read_edge[0] - clear_edge[simd] - 1);
          passes_read++;
          window_last = read_edge[0];
        end
        void'(read_edge.pop_front());
      end
    end
  endtask

  // an op accepted at edge cyc + 1
  task automatic accept(int cyc);
    int edge_index;
    logic [3:0] cls;
    logic [1:0] simd;
    logic [2:0] wave;
    edge_index = cyc + 1;
    cls = op_data[95:92];
    simd = op_data[91:90];
    wave = op_data[89:87];
    case (cls)
      4'd2: begin
        store_edges.push_back(edge_index);
        if (flags[FLAG_STORE]) begin
          east_edges.push_back(edge_index);
        end
      end
      4'd3: last_reduce[simd][wave][op_data[81:77]] = edge_index;
      4'd5: begin
        branch_reduce.push_back(last_reduce[simd][wave][op_data[86:82]]);
        branch_accept.push_back(edge_index);
      end
      4'd15: begin
        if (!op_data[86]) begin
          read_simd.push_back(!op_data[85] && op_data[84:83] == 2'd1 ? int'(simd) : -1);
          read_edge.push_back(edge_index);
        end else if (!op_data[85] && op_data[84:83] == 2'd1) begin
          clear_edge[simd] = edge_index;
          if (window_first < 0) begin
            window_first = edge_index;
          end
        end
      end
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Architectural results
  // ------------------------------------------------------------------------
  // The generator lists every completed store as four {st_mask, st_data}
  // passes and then every branch outcome, as an untimed reference computes
  // them. A store is compared once all four passes are taken, because the
  // load-store unit drops a store that a reset cuts.
  int arch_passes = 0;
  int arch_branches = 0;
  int arch_pass_next = 0;
  int arch_branch_next = 0;
  int arch_misses = 0;
  logic [ARCH_BITS-1:0] taken [4];
  int taken_count = 0;

  task automatic arch_report(int cyc, string what, logic [ARCH_BITS-1:0] expected,
                             logic [ARCH_BITS-1:0] actual);
    arch_misses++;
    if (arch_misses <= MAX_REPORTS) begin
      $display("ARCH MISMATCH cycle %0d %s expected 0x%0h actual 0x%0h", cyc, what, expected,
               actual);
    end
  endtask

  task automatic arch_observe(int cyc);
    int store_index;
    if (!rst_n) begin
      taken_count = 0;
      return;
    end
    if (st_seen && st_ready) begin
      taken[taken_count] = {st_mask, st_data};
      taken_count++;
      if (taken_count == 4) begin
        store_index = arch_pass_next / 4;
        for (int p = 0; p < 4; p++) begin
          if (arch_pass_next + p >= arch_passes) begin
            arch_report(cyc, $sformatf("store %0d pass %0d, none listed", store_index, p), '0,
                        taken[p]);
          end else if (taken[p] !== arch_mem[arch_pass_next + p]) begin
            arch_report(cyc, $sformatf("store %0d pass %0d", store_index, p),
                        arch_mem[arch_pass_next + p], taken[p]);
          end
        end
        arch_pass_next += 4;
        taken_count = 0;
      end
    end
    if (br_valid && !br_data[15]) begin
      if (arch_branch_next >= arch_branches) begin
        arch_report(cyc, $sformatf("branch %0d, none listed", arch_branch_next), '0,
                    ARCH_BITS'(br_data));
      end else if (br_data !== arch_mem[arch_passes + arch_branch_next][15:0]) begin
        arch_report(cyc, $sformatf("branch %0d", arch_branch_next),
                    ARCH_BITS'(arch_mem[arch_passes + arch_branch_next][15:0]),
                    ARCH_BITS'(br_data));
      end
      arch_branch_next++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Store passes at the east port
  // ------------------------------------------------------------------------
  // Stores leave in acceptance order, so the pass on the port always belongs
  // to the oldest store accepted since the last reset that has not left.
  // These checks rest on the port rules alone and not on the model's trace.
  int east_edges[$];
  int east_taken = 0;
  bit east_watch = 1'b0;
  int east_stores = 0;
  int east_gaps = 0;
  int east_stale = 0;
  int east_idle = 0;

  task automatic east_report(string line);
    if (east_gaps + east_stale + east_idle <= MAX_REPORTS) begin
      $display("%s", line);
    end
  endtask

  task automatic east_observe(int cyc);
    // pass with no store owed
    if (east_watch && st_seen &&
        (east_edges.size() == 0 || cyc < east_edges[0] + STORE_FIRST)) begin
      east_stale++;
      if (east_edges.size() == 0) begin
        east_report($sformatf("STORE STALE cycle %0d: st_valid high with no store owed", cyc));
      end else begin
        east_report({$sformatf("STORE STALE cycle %0d: st_valid high %0d cycles ", cyc,
                               cyc - east_edges[0]),
                     $sformatf("after the store accepted at edge %0d", east_edges[0])});
      end
    end

    // passes 1 to 3 right behind pass 0
    if (rst_n && st_ready && !st_seen && east_taken != 0) begin
      east_gaps++;
      east_report({$sformatf("STORE GAP cycle %0d: st_valid low with st_ready high ", cyc),
                   $sformatf("after pass %0d of the store accepted at edge %0d", east_taken - 1,
                             east_edges[0])});
    end

    // a store with every pass at the top keeps the port busy
    if (flags[FLAG_DRAIN] && rst_n && !st_seen && east_edges.size() > 0 &&
        cyc >= east_edges[0] + STORE_AT_TOP) begin
      east_idle++;
      east_report({$sformatf("STORE DRAIN cycle %0d: st_valid low with pass %0d ", cyc,
                             east_taken),
                   $sformatf("of the store accepted at edge %0d owed", east_edges[0])});
    end

    if (!rst_n) begin
      east_watch = 1'b1;
      east_edges.delete();
      east_taken = 0;
    end else if (st_seen && st_ready && east_edges.size() > 0) begin
      east_taken++;
      if (east_taken == 4) begin
        void'(east_edges.pop_front());
        east_taken = 0;
        east_stores++;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  // +test takes one run or a comma-separated list, played in order in one
  // simulation. Every run starts with its own reset, so the list passes only
  // when each run would pass alone.
  string names[$];
  int    total_cycles = 0;
  bit    failed = 1'b0;

  // figures over the whole list, printed once at the end
  bit    any_latency = 1'b0;
  int    list_store_worst = -1;
  int    list_branch_worst = -1;

  task automatic split(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) begin
          names.push_back(list.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endtask

  // vectors and counts of one run, 0 if they cannot be read
  function automatic bit load(string name);
    string dir;
    dir = $sformatf("tests/cases/%s", name);
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    if (!readable({dir, "/meta.hex"}) || !readable({dir, "/in.hex"}) ||
        !readable({dir, "/exp.hex"})) begin
      $display("no vectors for run %s under %s", name, dir);
      return 1'b0;
    end
    $readmemh({dir, "/meta.hex"}, meta);
    ncycles = int'(meta[0]);
    flags = int'(meta[1]);
    fault_cycle = int'(meta[4]);
    if (ncycles < 2 || ncycles > MAX_CYCLES) begin
      $display("run %s: bad cycle count %0d in %s/meta.hex", name, ncycles, dir);
      return 1'b0;
    end
    arch_passes = int'(meta[2]);
    arch_branches = int'(meta[3]);
    if (flags[FLAG_ARCH] && (!readable({dir, "/arch.hex"}) || arch_passes % 4 != 0 ||
                             arch_passes + arch_branches > MAX_ARCH)) begin
      $display("run %s: no architectural results in %s/arch.hex", name, dir);
      return 1'b0;
    end
    $readmemh({dir, "/in.hex"}, in_mem);
    $readmemh({dir, "/exp.hex"}, exp_mem);
    if (flags[FLAG_ARCH]) begin
      $readmemh({dir, "/arch.hex"}, arch_mem);
    end
    return 1'b1;
  endfunction

  task automatic clear_figures();
    mismatches = 0;
    store_worst = -1;
    store_count = 0;
    branch_worst = -1;
    branch_count = 0;
    lane_ops = 0.0;
    passes_read = 0;
    window_first = -1;
    window_last = -1;
    arch_pass_next = 0;
    arch_branch_next = 0;
    arch_misses = 0;
    taken_count = 0;
    east_edges.delete();
    east_taken = 0;
    east_watch = 1'b0;
    east_stores = 0;
    east_gaps = 0;
    east_stale = 0;
    east_idle = 0;
    forget();
  endtask

  task automatic play(string name, inout bit first);
    bit run_failed;
    run_failed = 1'b0;
    clear_figures();
    test = name;
    if (!load(name)) begin
      failed = 1'b1;
      return;
    end
    $display("run %s: %0d cycles at %0.3f ns", name, ncycles, period_ns);

    for (int cyc = 0; cyc < ncycles; cyc++) begin
      if (cyc > 0 || !first) begin
        @(negedge clk);
      end
      st_seen = st_valid ^ (fault_cycle > 0 && cyc == fault_cycle);
      check(cyc);
      if (mismatches > MAX_REPORTS) begin
        break;
      end
      apply(cyc);
      observe(cyc);
      if (flags[FLAG_ARCH]) begin
        arch_observe(cyc);
      end
      if (flags[FLAG_STORE]) begin
        east_observe(cyc);
      end
      if (!rst_n) begin
        forget();
      end else if (op_valid && op_ready) begin
        accept(cyc);
      end
    end
    first = 1'b0;

    // figures
    if (flags[FLAG_LATENCY]) begin
      $display("run %s: stores measured %0d, worst %0d, branches measured %0d, worst %0d", name,
               store_count, store_worst, branch_count, branch_worst);
      any_latency = 1'b1;
      list_store_worst = store_worst > list_store_worst ? store_worst : list_store_worst;
      list_branch_worst = branch_worst > list_branch_worst ? branch_worst : list_branch_worst;
      if (store_count == 0 || branch_count == 0) begin
        $display("latency run measured no store or no branch");
        run_failed = 1'b1;
      end
      if (store_worst > STORE_BOUND || branch_worst > BRANCH_BOUND) begin
        $display("latency bound missed (store %0d, branch %0d)", STORE_BOUND, BRANCH_BOUND);
        run_failed = 1'b1;
      end
    end
    if (flags[FLAG_WORKLOAD]) begin
      $display("PASSES read from %0d partitions", passes_read);
      $display("FIGURE lane_ops_per_cycle %0.2f", lane_ops);
      $display("FIGURE window_start_ns %0.3f", (real'(window_first) - 0.5) * period_ns);
      $display("FIGURE window_end_ns %0.3f", (real'(window_last) - 0.5) * period_ns);
      if (passes_read != 4) begin
        $display("workload run read %0d PASSES counters, 4 expected", passes_read);
        run_failed = 1'b1;
      end
      if (lane_ops < LANE_OPS_BOUND) begin
        $display("sustained rate below %0.1f lane ops per cycle", LANE_OPS_BOUND);
        run_failed = 1'b1;
      end
    end
    if (flags[FLAG_ARCH]) begin
      $display("architectural stores %0d of %0d, branches %0d of %0d", arch_pass_next / 4,
               arch_passes / 4, arch_branch_next, arch_branches);
      if (arch_pass_next < arch_passes || arch_branch_next < arch_branches) begin
        $display("ARCH MISMATCH listed results never seen");
        arch_misses++;
      end
      if (arch_misses > 0) begin
        $display("run %s: %0d architectural mismatches", name, arch_misses);
        run_failed = 1'b1;
      end
    end
    if (flags[FLAG_STORE]) begin
      $display("east port: %0d stores, %0d gaps, %0d stale passes, %0d idle with a store due",
               east_stores, east_gaps, east_stale, east_idle);
      if (east_gaps + east_stale + east_idle > 0) begin
        run_failed = 1'b1;
      end
    end
    if (mismatches > 0) begin
      $display("run %s: %0d mismatches", name, mismatches);
      run_failed = 1'b1;
    end
    $display("run %s: %s", name, run_failed ? "fail" : "pass");
    failed |= run_failed;
  endtask

  initial begin
    string list;
    bit first;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_data = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    ld_tag = '0;
    st_ready = 1'b0;

    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    split(list);
    if (names.size() == 0) begin
      $display("no run named in +test");
      failed = 1'b1;
    end
    foreach (names[i]) begin
      if (!load(names[i])) begin
        failed = 1'b1;
      end
      total_cycles += ncycles;
    end

    if (!failed) begin
      loaded = 1'b1;
      first = 1'b1;
      foreach (names[i]) begin
        play(names[i], first);
      end
      @(negedge clk);
      $display("FIGURE cycles %0d", total_cycles);
      if (any_latency) begin
        $display("FIGURE store_latency_cycles %0d", list_store_worst);
        $display("FIGURE branch_latency_cycles %0d", list_branch_worst);
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------
  initial begin
    wait (loaded);
    #(period_ns * real'(total_cycles + 64 * names.size()));
    $display("watchdog: run %s did not finish in %0d cycles", test,
             total_cycles + 64 * names.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1.25 * real'(MAX_CYCLES) * 10.0);
    if (!loaded) begin
      $display("watchdog: vectors never loaded");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
