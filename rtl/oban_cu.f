cu/oban_cu_arith.sv
cu/oban_srf.sv
cu/oban_cu_reset.sv
cu/oban_cu_op_in.sv
cu/oban_cu_book.sv
cu/oban_cu_seq.sv
cu/oban_cu_ld.sv
cu/oban_cu_wb.sv
cu/oban_cu_xbar.sv
cu/oban_cu_reducer.sv
cu/oban_cu_branch.sv
cu/oban_cu_br_out.sv
cu/oban_cu_cfg.sv
cu/oban_cu_store.sv
cu/oban_cu.sv
