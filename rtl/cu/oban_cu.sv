// ==========================================================================
// oban_cu.sv : OBAN-CU top level
// ==========================================================================

module oban_cu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Decoded ops, west
  input  logic         op_valid,
  input  logic [95:0]  op_data,
  output logic         op_ready,

  // Vector load return, west
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic [11:0]  ld_tag,
  output logic         ld_credit,

  // Branch outcome and readback, west
  output logic         br_valid,
  output logic [15:0]  br_data,

  // Store and export, east
  output logic         st_valid,
  output logic [255:0] st_data,
  output logic [31:0]  st_mask,
  input  logic         st_ready
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic partition_rst_n;
  logic unit_rst_n;
  logic stages_open;
  logic port_open;

  oban_cu_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .unit_rst_n      (unit_rst_n),
    .stages_open     (stages_open),
    .port_open       (port_open)
  );

  // --------------------------------------------------------------------------
  // Partition ports
  // --------------------------------------------------------------------------
  logic [3:0]        iss_valid;
  logic [29:0]       iss_op;
  logic [3:0]        iss_credit;
  logic [3:0]        wb_valid;
  logic [3:0]        wb_xlane;
  logic [3:0][2:0]   wb_wave;
  logic [3:0][4:0]   wb_reg;
  logic [3:0][1:0]   wb_pass;
  logic [3:0][255:0] wb_data;
  logic [3:0]        wb_credit;
  logic [3:0]        xo_valid;
  logic [3:0]        xo_xlane;
  logic [3:0][255:0] xo_data;
  logic [3:0]        so_grant;
  logic [3:0]        so_valid;
  logic [3:0][255:0] so_data;
  logic [3:0][7:0]   so_mask;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [1:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;
  logic [4:0][15:0]  scan_link;
  logic [3:0]        load_sent;

  // --------------------------------------------------------------------------
  // Op input
  // --------------------------------------------------------------------------
  logic        opin_taken;
  logic        opin_valu;
  logic        opin_store;
  logic        opin_reduce;
  logic        opin_xlane;
  logic        opin_branch;
  logic        opin_load;
  logic        opin_config;
  logic        opin_stall;
  logic [91:54] op;
  logic [31:0] op_immediate;
  logic        ready_held;
  logic        ready_leave;
  logic        branch_room1;
  logic        branch_room2;

  oban_cu_op_in u_op_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (port_open),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_ready     (op_ready),
    .st_ready     (st_ready),
    .ready_held   (ready_held),
    .ready_leave  (ready_leave),
    .branch_room1 (branch_room1),
    .branch_room2 (branch_room2),
    .taken        (opin_taken),
    .is_valu      (opin_valu),
    .is_store     (opin_store),
    .is_reduce    (opin_reduce),
    .is_xlane     (opin_xlane),
    .is_branch    (opin_branch),
    .is_load      (opin_load),
    .is_config    (opin_config),
    .stall        (opin_stall),
    .op           (op),
    .immediate    (op_immediate)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic        xlane_busy;
  logic        xlane_start;
  logic [1:0]  xlane_simd;
  logic [2:0]  xlane_wave;
  logic [4:0]  xlane_pattern;
  logic [4:0]  xlane_dst;
  logic [7:0]  xlane_select;
  logic [3:0]  queue_room1;
  logic [3:0]  queue_room2;

  oban_cu_seq u_seq (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .opin_valu     (opin_valu),
    .opin_store    (opin_store),
    .opin_reduce   (opin_reduce),
    .opin_xlane    (opin_xlane),
    .opin_load     (opin_load),
    .op            (op),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_credit    (iss_credit),
    .xlane_busy    (xlane_busy),
    .xlane_start   (xlane_start),
    .xlane_simd    (xlane_simd),
    .xlane_wave    (xlane_wave),
    .xlane_pattern (xlane_pattern),
    .xlane_dst     (xlane_dst),
    .xlane_select  (xlane_select),
    .queue_room1   (queue_room1),
    .queue_room2   (queue_room2)
  );

  // --------------------------------------------------------------------------
  // Slot booking
  // --------------------------------------------------------------------------
  logic [3:0] reduce_write_next;
  logic       config_room;
  logic       east_valid;
  logic       east_last;
  logic [1:0] east_simd;

  oban_cu_book u_book (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .op_valid     (op_valid),
    .op_class     (op_data[95:92]),
    .op_simd      (op_data[91:90]),
    .op_wave      (op_data[89:87]),
    .op_write     (op_data[86]),
    .op_ready     (op_ready),
    .ready_held   (ready_held),
    .ready_leave  (ready_leave),
    .opin_valu    (opin_valu),
    .opin_store   (opin_store),
    .opin_reduce  (opin_reduce),
    .opin_xlane   (opin_xlane),
    .opin_load    (opin_load),
    .opin_simd    (op[91:90]),
    .opin_wave    (op[89:87]),
    .load_sent    (load_sent),
    .east_valid   (east_valid),
    .st_ready     (st_ready),
    .east_last    (east_last),
    .east_simd    (east_simd),
    .queue_room1  (queue_room1),
    .queue_room2  (queue_room2),
    .reduce_write (reduce_write_next),
    .config_room  (config_room)
  );

  // --------------------------------------------------------------------------
  // Load return
  // --------------------------------------------------------------------------
  logic [3:0]   load_request;
  logic [9:0]   load_tag;
  logic [255:0] load_data;

  oban_cu_ld u_ld (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .port_open    (port_open),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .ld_tag       (ld_tag),
    .ld_credit    (ld_credit),
    .head_request (load_request),
    .head_tag     (load_tag),
    .head_data    (load_data),
    .pop          (|load_sent)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [3:0]        source_valid;
  logic [3:0]        source_xlane;
  logic [3:0][255:0] source_data_n;
  logic              xbar_request;
  logic [3:0]        xbar_sent;
  logic [1:0]        xbar_simd;
  logic [2:0]        xbar_wave;
  logic [4:0]        xbar_dst;
  logic [1:0]        xbar_pass;
  logic [255:0]      xbar_result;

  oban_cu_xbar u_xbar (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .start         (xlane_start),
    .start_simd    (xlane_simd),
    .start_wave    (xlane_wave),
    .start_pattern (xlane_pattern),
    .start_dst     (xlane_dst),
    .start_select  (xlane_select),
    .busy          (xlane_busy),
    .source_valid  (source_valid),
    .source_xlane  (source_xlane),
    .source_data_n (source_data_n),
    .request       (xbar_request),
    .sent          (|xbar_sent),
    .simd          (xbar_simd),
    .wave          (xbar_wave),
    .dst           (xbar_dst),
    .pass          (xbar_pass),
    .result        (xbar_result)
  );

  // --------------------------------------------------------------------------
  // Partition write ports
  // --------------------------------------------------------------------------
  oban_cu_wb u_wb0 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .xbar_request (xbar_request & (xbar_simd == 2'd0)),
    .xbar_wave    (xbar_wave),
    .xbar_dst     (xbar_dst),
    .xbar_pass    (xbar_pass),
    .xbar_data    (xbar_result),
    .xbar_sent    (xbar_sent[0]),
    .load_request (load_request[0]),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .load_sent    (load_sent[0]),
    .wb_valid     (wb_valid[0]),
    .wb_xlane     (wb_xlane[0]),
    .wb_wave      (wb_wave[0]),
    .wb_reg       (wb_reg[0]),
    .wb_pass      (wb_pass[0]),
    .wb_data      (wb_data[0]),
    .wb_credit    (wb_credit[0])
  );

  oban_cu_wb u_wb1 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .xbar_request (xbar_request & (xbar_simd == 2'd1)),
    .xbar_wave    (xbar_wave),
    .xbar_dst     (xbar_dst),
    .xbar_pass    (xbar_pass),
    .xbar_data    (xbar_result),
    .xbar_sent    (xbar_sent[1]),
    .load_request (load_request[1]),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .load_sent    (load_sent[1]),
    .wb_valid     (wb_valid[1]),
    .wb_xlane     (wb_xlane[1]),
    .wb_wave      (wb_wave[1]),
    .wb_reg       (wb_reg[1]),
    .wb_pass      (wb_pass[1]),
    .wb_data      (wb_data[1]),
    .wb_credit    (wb_credit[1])
  );

  oban_cu_wb u_wb2 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .xbar_request (xbar_request & (xbar_simd == 2'd2)),
    .xbar_wave    (xbar_wave),
    .xbar_dst     (xbar_dst),
    .xbar_pass    (xbar_pass),
    .xbar_data    (xbar_result),
    .xbar_sent    (xbar_sent[2]),
    .load_request (load_request[2]),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .load_sent    (load_sent[2]),
    .wb_valid     (wb_valid[2]),
    .wb_xlane     (wb_xlane[2]),
    .wb_wave      (wb_wave[2]),
    .wb_reg       (wb_reg[2]),
    .wb_pass      (wb_pass[2]),
    .wb_data      (wb_data[2]),
    .wb_credit    (wb_credit[2])
  );

  oban_cu_wb u_wb3 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .xbar_request (xbar_request & (xbar_simd == 2'd3)),
    .xbar_wave    (xbar_wave),
    .xbar_dst     (xbar_dst),
    .xbar_pass    (xbar_pass),
    .xbar_data    (xbar_result),
    .xbar_sent    (xbar_sent[3]),
    .load_request (load_request[3]),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .load_sent    (load_sent[3]),
    .wb_valid     (wb_valid[3]),
    .wb_xlane     (wb_xlane[3]),
    .wb_wave      (wb_wave[3]),
    .wb_reg       (wb_reg[3]),
    .wb_pass      (wb_pass[3]),
    .wb_data      (wb_data[3]),
    .wb_credit    (wb_credit[3])
  );

  // --------------------------------------------------------------------------
  // Reducers and SRF
  // --------------------------------------------------------------------------
  logic [3:0][3:0]  reduce_match;
  logic [3:0][31:0] reduce_result;
  logic [3:0][3:0]  reduce_freed;
  logic [3:0]       srf_write;
  logic [3:0][6:0]  srf_write_address;
  logic [3:0][63:0] srf_write_mask;
  logic [3:0]       srf_read;
  logic [6:0]       srf_read_address;
  logic [3:0][63:0] srf_read_data;

  oban_cu_reducer u_red0 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .xo_valid     (xo_valid[0]),
    .xo_xlane     (xo_xlane[0]),
    .xo_data      (xo_data[0]),
    .source_valid (source_valid[0]),
    .source_xlane (source_xlane[0]),
    .source_data_n (source_data_n[0]),
    .fill         (opin_reduce & (op[91:90] == 2'd0)),
    .fill_wave    (op[89:87]),
    .fill_scalar  (op[81:77]),
    .fill_rop     (op[86:82]),
    .query_wave   (op[89:87]),
    .query_scalar (op[86:82]),
    .match        (reduce_match[0]),
    .result       (reduce_result[0]),
    .freed        (reduce_freed[0]),
    .srf_write    (srf_write[0]),
    .srf_address  (srf_write_address[0]),
    .srf_mask     (srf_write_mask[0]),
    .write_next   (reduce_write_next[0])
  );

  oban_cu_reducer u_red1 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .xo_valid     (xo_valid[1]),
    .xo_xlane     (xo_xlane[1]),
    .xo_data      (xo_data[1]),
    .source_valid (source_valid[1]),
    .source_xlane (source_xlane[1]),
    .source_data_n (source_data_n[1]),
    .fill         (opin_reduce & (op[91:90] == 2'd1)),
    .fill_wave    (op[89:87]),
    .fill_scalar  (op[81:77]),
    .fill_rop     (op[86:82]),
    .query_wave   (op[89:87]),
    .query_scalar (op[86:82]),
    .match        (reduce_match[1]),
    .result       (reduce_result[1]),
    .freed        (reduce_freed[1]),
    .srf_write    (srf_write[1]),
    .srf_address  (srf_write_address[1]),
    .srf_mask     (srf_write_mask[1]),
    .write_next   (reduce_write_next[1])
  );

  oban_cu_reducer u_red2 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .xo_valid     (xo_valid[2]),
    .xo_xlane     (xo_xlane[2]),
    .xo_data      (xo_data[2]),
    .source_valid (source_valid[2]),
    .source_xlane (source_xlane[2]),
    .source_data_n (source_data_n[2]),
    .fill         (opin_reduce & (op[91:90] == 2'd2)),
    .fill_wave    (op[89:87]),
    .fill_scalar  (op[81:77]),
    .fill_rop     (op[86:82]),
    .query_wave   (op[89:87]),
    .query_scalar (op[86:82]),
    .match        (reduce_match[2]),
    .result       (reduce_result[2]),
    .freed        (reduce_freed[2]),
    .srf_write    (srf_write[2]),
    .srf_address  (srf_write_address[2]),
    .srf_mask     (srf_write_mask[2]),
    .write_next   (reduce_write_next[2])
  );

  oban_cu_reducer u_red3 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .xo_valid     (xo_valid[3]),
    .xo_xlane     (xo_xlane[3]),
    .xo_data      (xo_data[3]),
    .source_valid (source_valid[3]),
    .source_xlane (source_xlane[3]),
    .source_data_n (source_data_n[3]),
    .fill         (opin_reduce & (op[91:90] == 2'd3)),
    .fill_wave    (op[89:87]),
    .fill_scalar  (op[81:77]),
    .fill_rop     (op[86:82]),
    .query_wave   (op[89:87]),
    .query_scalar (op[86:82]),
    .match        (reduce_match[3]),
    .result       (reduce_result[3]),
    .freed        (reduce_freed[3]),
    .srf_write    (srf_write[3]),
    .srf_address  (srf_write_address[3]),
    .srf_mask     (srf_write_mask[3]),
    .write_next   (reduce_write_next[3])
  );

  oban_srf u_srf0 (
    .clk           (clk),
    .read_enable   (srf_read[0]),
    .read_address  (srf_read_address),
    .read_data     (srf_read_data[0]),
    .write_enable  (srf_write[0]),
    .write_address (srf_write_address[0]),
    .write_data    (reduce_result[0]),
    .write_mask    (srf_write_mask[0])
  );

  oban_srf u_srf1 (
    .clk           (clk),
    .read_enable   (srf_read[1]),
    .read_address  (srf_read_address),
    .read_data     (srf_read_data[1]),
    .write_enable  (srf_write[1]),
    .write_address (srf_write_address[1]),
    .write_data    (reduce_result[1]),
    .write_mask    (srf_write_mask[1])
  );

  oban_srf u_srf2 (
    .clk           (clk),
    .read_enable   (srf_read[2]),
    .read_address  (srf_read_address),
    .read_data     (srf_read_data[2]),
    .write_enable  (srf_write[2]),
    .write_address (srf_write_address[2]),
    .write_data    (reduce_result[2]),
    .write_mask    (srf_write_mask[2])
  );

  oban_srf u_srf3 (
    .clk           (clk),
    .read_enable   (srf_read[3]),
    .read_address  (srf_read_address),
    .read_data     (srf_read_data[3]),
    .write_enable  (srf_write[3]),
    .write_address (srf_write_address[3]),
    .write_data    (reduce_result[3]),
    .write_mask    (srf_write_mask[3])
  );

  // --------------------------------------------------------------------------
  // Branch unit
  // --------------------------------------------------------------------------
  logic        compare_valid;
  logic [14:0] outcome;

  oban_cu_branch u_br_cmp (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .push          (opin_branch),
    .op            (op[91:70]),
    .immediate     (op_immediate),
    .match         (reduce_match),
    .freed         (reduce_freed),
    .result        (reduce_result),
    .srf_read      (srf_read),
    .srf_address   (srf_read_address),
    .srf_data      (srf_read_data),
    .compare_valid (compare_valid),
    .outcome       (outcome),
    .room1         (branch_room1),
    .room2         (branch_room2)
  );

  // --------------------------------------------------------------------------
  // Configuration and branch link
  // --------------------------------------------------------------------------
  logic        readback_valid;
  logic [1:0]  readback_beat;
  logic [11:0] readback_payload;

  oban_cu_cfg u_cfg (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .taken            (opin_taken),
    .stall            (opin_stall),
    .is_config        (opin_config),
    .op_simd          (op[91:90]),
    .op_write         (op[86]),
    .op_top           (op[85]),
    .op_addr          (op[84:83]),
    .op_wdata         (op_immediate),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .compare_valid    (compare_valid),
    .readback_valid   (readback_valid),
    .readback_beat    (readback_beat),
    .readback_payload (readback_payload),
    .room             (config_room)
  );

  oban_cu_br_out u_br_out (
    .clk              (clk),
    .port_open        (port_open),
    .compare_valid    (compare_valid),
    .outcome          (outcome),
    .readback_valid   (readback_valid),
    .readback_beat    (readback_beat),
    .readback_payload (readback_payload),
    .br_valid         (br_valid),
    .br_data          (br_data)
  );

  // --------------------------------------------------------------------------
  // Store path
  // --------------------------------------------------------------------------
  oban_cu_store u_store (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .port_rst_n  (rst_n),
    .stages_open (stages_open),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .push        (opin_store),
    .push_simd   (op[91:90]),
    .so_grant    (so_grant),
    .so_valid    (so_valid),
    .so_data     (so_data),
    .so_mask     (so_mask),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_mask     (st_mask),
    .st_ready    (st_ready),
    .east_valid  (east_valid),
    .east_last   (east_last),
    .east_simd   (east_simd)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  // The top's own chains are stitched ahead of u_simd0 at scan insertion.
  assign scan_link[0] = scan_in;
  assign scan_out     = scan_link[4];

  oban_simd u_simd0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_link[1]),
    .iss_valid  (iss_valid[0]),
    .iss_op     (iss_op),
    .iss_credit (iss_credit[0]),
    .wb_valid   (wb_valid[0]),
    .wb_xlane   (wb_xlane[0]),
    .wb_wave    (wb_wave[0]),
    .wb_reg     (wb_reg[0]),
    .wb_pass    (wb_pass[0]),
    .wb_data    (wb_data[0]),
    .wb_credit  (wb_credit[0]),
    .xo_valid   (xo_valid[0]),
    .xo_xlane   (xo_xlane[0]),
    .xo_data    (xo_data[0]),
    .so_grant   (so_grant[0]),
    .so_valid   (so_valid[0]),
    .so_data    (so_data[0]),
    .so_mask    (so_mask[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  oban_simd u_simd1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_link[2]),
    .iss_valid  (iss_valid[1]),
    .iss_op     (iss_op),
    .iss_credit (iss_credit[1]),
    .wb_valid   (wb_valid[1]),
    .wb_xlane   (wb_xlane[1]),
    .wb_wave    (wb_wave[1]),
    .wb_reg     (wb_reg[1]),
    .wb_pass    (wb_pass[1]),
    .wb_data    (wb_data[1]),
    .wb_credit  (wb_credit[1]),
    .xo_valid   (xo_valid[1]),
    .xo_xlane   (xo_xlane[1]),
    .xo_data    (xo_data[1]),
    .so_grant   (so_grant[1]),
    .so_valid   (so_valid[1]),
    .so_data    (so_data[1]),
    .so_mask    (so_mask[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  oban_simd u_simd2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_link[3]),
    .iss_valid  (iss_valid[2]),
    .iss_op     (iss_op),
    .iss_credit (iss_credit[2]),
    .wb_valid   (wb_valid[2]),
    .wb_xlane   (wb_xlane[2]),
    .wb_wave    (wb_wave[2]),
    .wb_reg     (wb_reg[2]),
    .wb_pass    (wb_pass[2]),
    .wb_data    (wb_data[2]),
    .wb_credit  (wb_credit[2]),
    .xo_valid   (xo_valid[2]),
    .xo_xlane   (xo_xlane[2]),
    .xo_data    (xo_data[2]),
    .so_grant   (so_grant[2]),
    .so_valid   (so_valid[2]),
    .so_data    (so_data[2]),
    .so_mask    (so_mask[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  oban_simd u_simd3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_link[4]),
    .iss_valid  (iss_valid[3]),
    .iss_op     (iss_op),
    .iss_credit (iss_credit[3]),
    .wb_valid   (wb_valid[3]),
    .wb_xlane   (wb_xlane[3]),
    .wb_wave    (wb_wave[3]),
    .wb_reg     (wb_reg[3]),
    .wb_pass    (wb_pass[3]),
    .wb_data    (wb_data[3]),
    .wb_credit  (wb_credit[3]),
    .xo_valid   (xo_valid[3]),
    .xo_xlane   (xo_xlane[3]),
    .xo_data    (xo_data[3]),
    .so_grant   (so_grant[3]),
    .so_valid   (so_valid[3]),
    .so_data    (so_data[3]),
    .so_mask    (so_mask[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

endmodule
