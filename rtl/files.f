rtl/common/oban_clock_gate.sv
rtl/simd/oban_simd_pkg.sv
rtl/simd/oban_vrf_bank.sv
rtl/simd/oban_vrf.sv
rtl/simd/oban_simd_collector.sv
rtl/simd/oban_simd_collectors.sv
rtl/simd/oban_simd_arbiter.sv
rtl/simd/oban_simd_opqueue.sv
rtl/simd/oban_simd_stream.sv
rtl/simd/oban_simd_streams.sv
rtl/simd/oban_simd_compare.sv
rtl/simd/oban_simd_lane.sv
rtl/simd/oban_simd_execute.sv
rtl/simd/oban_simd_lanemask.sv
rtl/simd/oban_simd_writeq.sv
rtl/simd/oban_simd_config.sv
rtl/simd/oban_simd.sv
rtl/cu/oban_cu_arith.sv
rtl/cu/oban_srf.sv
rtl/cu/oban_cu_reset.sv
rtl/cu/oban_cu_op_in.sv
rtl/cu/oban_cu_book.sv
rtl/cu/oban_cu_seq.sv
rtl/cu/oban_cu_ld.sv
rtl/cu/oban_cu_wb.sv
rtl/cu/oban_cu_xbar.sv
rtl/cu/oban_cu_reducer.sv
rtl/cu/oban_cu_branch.sv
rtl/cu/oban_cu_br_out.sv
rtl/cu/oban_cu_cfg.sv
rtl/cu/oban_cu_store.sv
rtl/cu/oban_cu.sv
