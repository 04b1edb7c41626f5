stage,design,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synth,oban_simd,synth_abc_one_process,,,,,,,"ABC in one process; stopped after 9 min on lane 4 of 8"
synth,oban_simd,synth_abc_parallel,,,,,,9027.2,"75677 cells; ABC per module in 8 processes; 1 min 46 s"
synth,oban_simd,synth_all_vt,,,,,,7682.1,"53724 cells after an RTL change; SLVT 41.6% over the 32% limit"
synth,oban_simd,synth_lvt_rvt,,,,,,7573.3,"52829 cells; ABC limited to LVT and RVT; SLVT 0%"
floorplan,oban_simd,pdn_rail_on_edge,,,,,,,"failed: PSM-0069 VSS rail pieces on the south die edge lost their vias"
floorplan,oban_simd,pdn_edge_margin,,,,,,,"one row of margin at north and south; every supply pin connected"
global_place,oban_simd,scan_en_timed,-1286.9,-3427570.2,-0.6,0.10,,9876.3,"75677-cell netlist; scan_en timed in func mode through a 20-buffer chain"
global_place,oban_simd,scan_en_case,-39.0,-537.3,-0.6,0.10,,8270.9,"53724-cell netlist; scan_en and test_mode held low in func"
place,oban_simd,hold_strips_partial,40.1,0.0,,,,,"setup met after repair_timing; check_placement failed on 2496 endcaps under max-density blockages"
global_place,oban_simd,place_52808,-77.9,-917.5,-0.6,0.10,,8283.0,"52808-cell netlist; timing-driven global placement; 14 min"
scan,oban_simd,place_52808,-91.9,-1217.6,-6.0,,,8283.7,"chains by location; 16 chains of 633 to 634 flops"
repair,oban_simd,place_52808,-98.2,-1319.7,-6.0,,,8288.6,"repair_design and detailed placement"
place,oban_simd,place_52808,47.1,0.0,-6.0,,,8288.9,"repair_timing with SS and FF; SLVT 0.1%; hold with ideal clocks"
cts,oban_simd,cts_trial,0.0,0.0,7.8,,,10369.7,"trial of cts.tcl; 5142 hold buffers; 6583 lockup latches from location-ordered chains"
scan,oban_simd,place_52808_branch,-119.7,-3592.2,-0.6,,,8215.7,"chains by clock branch then location; 33 branch changes"
repair,oban_simd,place_52808_branch,-51.3,-1577.9,-0.6,,,8244.3,"repair_design and detailed placement"
place,oban_simd,place_52808_branch,43.9,0.0,-0.6,,,8244.4,"repair_timing with SS and FF; SLVT 0.2%; hold with ideal clocks"
floorplan,oban_simd,case_unconstrained_output,,,,,,,"failed as intended: 32 unconstrained endpoints (cfg_rdata)"
floorplan,oban_simd,case_unmatched_port,,,,,,,"failed as intended: get_ports st_data[*] matches nothing"
floorplan,oban_simd,case_macro_overlap,,,,,,,"failed as intended: MPL-0041 macro overlap"
floorplan,oban_simd,case_macro_supply_open,,,,,,,"failed as intended: PDN-0233 grid does not reach every macro"
synth,oban_cu,synth_trial_all_vt,,,,,,,"trial netlist of the top before the RTL; ABC with LVT RVT SLVT gave 36.3% SLVT, over the 32% limit"
synth,oban_cu,synth_rtl,,,,,,9578.0,"61950 cells, 16546 flops, 40 clock gates; LVT 55.5% RVT 44.5%; estimate 14000, locked ceiling 28000"
floorplan,oban_cu,floorplan_plan,,,,,,11046.7,"die 263.664 x 561.060 from a 240 x 126.36 partition abstract; channels 9.99 to 12.00 um; scan swapped; check_floorplan PASS"
global_place,oban_cu,place_plan_fences,,,,,,,"failed: GPL-0301 middle fence 169.6% (4836 um2 of cells in 2851 um2)"
place,oban_cu,place_trial_fences_exclusive,,,,,,,"trial netlist: DPL-0036, 1040 repair buffers over partitions or kept out of fences"
place,oban_cu,place_pairs_adopt,,,,,,,"reducers in pair channels, 154.98 um partitions; buffers joined fences; DPL-0017 in the middle fence"
place,oban_cu,place_pairs_scan_en_held,-413.4,-43521.9,6.4,,,,"fences removed before legalising; legal; scan_en under case analysis left unbuffered (401 us slew at SE)"
place,oban_cu,place_pairs,-420.8,-43997.1,6.4,,,12902.7,"legal, 81707 cells; scan controls free in the flow; ideal clocks, no timing repair; worst paths u_ld to u_wb0 and back"
floorplan,oban_cu,floorplan_simd_abstract_grid,,,,,,,"abstract from the partition floorplan 240.084 x 154.44; die 263.748 x 673.380; PSM-0069: SRF VSS off the grid, west channel had no VSS strap"
floorplan,oban_cu,floorplan_simd_abstract,,,,,,11095.2,"M5 pattern starts at its first strap of either net; every supply shape connected; check_floorplan PASS"
place,oban_cu,place_pairs_simd_abstract,-443.7,-44067.1,6.4,,,12909.4,"reducers in pair channels; abstract of the partition floorplan, die 263.748 x 673.380; chains by region; legal, 81784 cells; check_floorplan PASS"
cts,oban_simd,cts_branch_chains,39.4,0.0,8.0,,,8952.5,"make simd-cts: 33 lockup latches, 1420 hold buffers; SS and FF repaired after the SDC is read again; skew 182.6 ps at SS (check_clock)"
global_route,oban_simd,grt_adjust_030,,,,17697,,,"10 passes at layer adjustment 0.3; overflow over the touching SRAM columns"
global_route,oban_simd,grt_adjust_015,,,,1713,,,"10 passes at layer adjustment 0.15"
global_route,oban_simd,grt_channel_buffers,7.1,0.0,-13.7,678,,9394.5,"746 channel buffers; 10 passes; overflow left at the channel mouths"
place,oban_simd,place_two_rows,40.7,0.0,-0.1,,,8234.5,"52808-cell netlist; banks 1 and 3 at the north edge, ports over the whole edge"
cts,oban_simd,cts_two_rows,38.5,0.0,1.7,,,8733.7,"52808-cell netlist on the two-row floorplan; 33 lockup latches"
global_route,oban_simd,grt_two_rows,,,,12058,,,"2 passes: overflow only in the north macro band; port nets with pins above macros and write-queue nets between north channels; the 50-pass run was stopped after 18 extra passes"
synth,oban_simd,synth_load_op,,,,,,,"54179 cells (10231 flops) with the LOAD op, lane booking and oldest-writable write queue"
synth,oban_cu,synth_load_op,,,,,,,"62336 cells (15560 flops) without the spine store register, with lane booking and LOAD issue"
floorplan,oban_simd,channel_pins,,,,,,,"die 240.084 x 156.060; 929 ports above the four channels; 8 channels closed to global placement by soft blockages"
global_place,oban_simd,channel_pins,-304.0,-16336.6,1.3,,,8441.5,"54179-cell netlist; worst path issue_op -> streams -> arbiter -> op-queue counters"
scan,oban_simd,channel_pins,-320.0,-19056.8,6.3,,,8440.9,"16 chains of 639 to 640 flops; 33 clock branch changes"
place,oban_simd,channel_pins,43.6,0.0,6.5,,,8467.2,"repair_timing with SS and FF; channels empty but for buffers"
global_route,oban_simd,grt_channel_pins,,,,61,,,"54179-cell netlist; 2 passes left 574, 50 extra passes left 61, all on clk (pin above the middle macro pair); stage stopped on overflow"
place,oban_simd,channel_pins_clk,36.9,0.0,8.0,,,8416.1,"clk pin at the inner end of the east middle channel; scan -240.5 before repair"
scan_check,oban_simd,channel_pins,,,,,,,"make check-scan-simd on scan.odb: CHECK_SCAN PASS, 16 chains of 639 to 640 flops, 10231 flops shifted over 768 cycles, no buffer removed by hand"
cts,oban_simd,channel_pins_clk,37.1,0.0,3.7,,,9017.3,"33 lockup latches; check_clock skew 119.4 ps SS and 89.5 ps FF against 62; SRAM clocks 31 to 55 ps after the register mean at FF"
global_route,oban_simd,channel_pins_clk,38.1,0.0,7.9,0,,9191.1,"no overflow after 11 extra passes; repair on global-route parasitics and incremental route clean; 54 min for tree and global route on 8 threads"
place,oban_cu,place_flood,,,,,,,"present RTL; 22152 repair buffers on 4809 nets, 23644 cells moved off macros; detailed placement stopped after 30 min"
place,oban_cu,place_fenced_wb,-431.4,-63900.0,6.5,,,,"u_wb0 and u_wb3 fenced, fences on rows only, legal before repair, M6/M7 wire model, budget view of the partition; 81123 cells legal; cu-place 16 min 19 s"
route,oban_simd,route_offtrack,,,,,,,"detailed route stopped at 20% with DRT-0255 (no path) on 28 bank_read_data/bank_write_data nets at the macro pin edges; DRT-0418: 139 of 141 pins of every macro off the M4 tracks"
synth,oban_cu,synth_r19,,,,,,,"60650 cells (15608 flops) with the retimed store selects, reduction count, branch operands and crossbar fields (design review R19)"
place,oban_cu,place_r19,-303.2,-9588.4,6.5,,,,"retimed RTL; 13 failing endpoints besides scan: u_red1/head -> u_book/op_ready (30 cells), so_valid -> store serve_select and order_head (-76 to -15 ps, 11 cells), st_valid_reg -28.9; cu-place 34 min on a loaded machine"
place,oban_simd,macros_on_tracks,40.3,0.0,5.8,,,8453.0,"macros nudged onto the M4 tracks; port-net cells kept in their pin's channel (1 moved)"
cts,oban_simd,macros_on_tracks,35.3,0.0,7.9,,,9024.1,"33 lockup latches; SS and FF repaired after the SDC is read again"
global_route,oban_simd,macros_on_tracks,37.6,0.0,8.0,0,,9204.5,"no overflow after 4 extra passes (11 before the port-net step); repair and incremental route clean"
route,oban_simd,route_on_tracks,,,,,,,"no DRT-0418 now; still DRT-0255 in 36 route boxes at three macro pin edges (x = 16.7, 43.3 and 163.3 um) on bank data nets, with DRT-0419 (track off a pin's centre); cause not yet found"
clock_check,oban_simd,macros_on_tracks,,,,,,,"make check-clock-simd on cts.odb: skew 107.3 ps SS (insertion 294.7 to 402.0), 74.2 ps FF, against 62: FAIL"
route,oban_simd,drt_pin_centre_trial,,,,,32208,,"macros of the previous GRT database moved 6 nm to put a track through every pin centre: 1112 planar access points, no DRT-0255; stopped after pass 0 (39 min, 6 threads)"
place,oban_simd,pin_centre,40.4,0.0,6.0,,,8431.9,"flow from the floorplan with a track through every SRAM pin centre; utilization 52.7%"
cts,oban_simd,pin_centre,37.3,0.0,8.0,,,9009.0,"34 balance buffers; check_clock skew 113.2 ps SS (297.2 to 410.4), 82.5 ps FF"
global_route,oban_simd,pin_centre,37.8,0.0,8.0,0,,9184.5,"0 overflow"
route,oban_simd,pin_centre,184.5,0.0,,,0,,"0 violations after 20 passes, 2 h 28 min on 8 threads; 651791 um of wire, 811670 vias; WNS from the flow's extraction; hold -1.7 ps at FF read back from the SPEF"
signoff,oban_simd,pin_centre,35.4,,-49.6,,,9184.5,"first full signoff run, FAIL: structure (fixed in the configuration), electrical, clocks, slack (shift hold only), record; 23 passed incl. drc, lvs, routing, ir, power 104.68 mW"
eco,oban_simd,eco_first,,,,,,,"7 port buffers, 33 lockup clock buffers, 43 slew buffers, 1 hold buffer; detailed route stopped with DRT-1231 on a scan-enable pin"
place,oban_cu,r20,-221.0,-9473.3,6.5,,,,"R20 RTL; functional worst -205.3 ps (u_xbar/simd[0] to u_book/op_ready), before repair, budget view"
cts,oban_cu,trial_builder,,,,,,,"macro tree of 45 sinks, register arrivals 339 to 953 ps at SS; stopped at hold repair (8105 endpoints)"
cts,oban_cu,trial_balance,,,,,,,"branch balance asked for 1961 buffers to a partition at 1921.7 ps; stopped"
place,oban_cu,r20_views,-168.3,-168.3,-36.2,,,,"R20 RTL with the partition's own LEF and SS/FF views; one failing path, rst_n through the reset test bypass"
cts,oban_cu,own_trunk,-53.6,-744.6,10.0,,,,"own trunk, 31 taps, builder below them; 66 branches balanced within 21.3 ps of 657.4 ps with 441 buffers; worst st_ready to store lane gate enables"
cts,oban_cu,gate_chain_after,-137.2,-2661.0,10.0,,,,"trial: delay chains after the clock gates; store gate enables worse; not kept"
grt,oban_cu,first_grt,,,,542636,,,"no extra passes; 83613 of the first 20000 gcells' overflow vertical in the east channel (store data to the east register)"
eco,oban_simd,eco_routed,41.8,0.0,0.2,,0,,"lockups beside their launching flops, 18 leaf buffers sized up, shift hold repaired with scan_en free; DRT-1231 on one SE pin in the first run, 0 violations in the second (5 passes)"
signoff,oban_simd,eco_first,38.8,,-23.8,,,9194.6,"signoff of that ECO database (--record, row not kept), FAIL: ir (VSS 0.523%), record (pending row); open: electrical (scan wires 593.8 ps, scan_out[15]), slack (func hold -23.8 ps FF), clocks (116.1 ps TT, 2 sinks); 23 passed incl. drc, lvs, routing, power 104.69 mW"
synth,oban_cu,store_chained,,,,,,,"62010 cells; store lanes gate their own pass and are chained in pairs"
cts,oban_cu,store_chained,-44.8,-356.3,10.0,,,,"68 branches within 14.0 ps of 613.0 ps with 360 delay buffers; placement worst -218.8 ps (u_xbar/simd[0] to u_book/op_ready)"
grt,oban_cu,store_chained,,,,284173,,,"no extra passes; M3 overflow 39032 (216316 before); east channel vertical 28878 of the first 20000 gcells"
eco,oban_simd,eco_two_rounds,38.8,0.0,0.1,,0,,"round 1: 18 port buffers, 33 lockups moved with buffers every 40 um, 0 violations after 5 passes; round 2: 6 leaf buffers back to BUFx12f, 10 sink buffers, 43 hold buffers, 0 violations after 19 passes"
signoff,oban_simd,eco_two_rounds,,,-5.1,,,,"FAIL, 18 passed incl. drc, lvs, routing, mutants; electrical and clocks pass but for their pending rows; slack open (4 hold misses at FF); rtl, equiv, structure, gatesim fail on the scan_out[9] net name in the Verilog; power, ir not judged"
grt,oban_cu,fences_section4_on_placement,,,,228920,,,"chained store RTL; global route on the placed database, no extra passes; east channel vertical 27576"
grt,oban_cu,fence_branch_compare_west,-181.3,,,222893,,,"placement WNS; branch compare in the west south fence"
grt,oban_cu,fence_lanes_edges,-197.4,,,202121,,,"placement WNS; store lanes 0 and 3 in the north and south edge channels"
grt,oban_cu,fence_lanes_edges_compare_west,-177.9,,,173272,,,"placement WNS; both changes, kept as the flow's fences; east 38.3%, middle 63.3%, edges 48.7% and 49.0% of rows"
grt,oban_cu,fence_east_ports_15pct,-191.8,,,200579,,,"placement WNS; both changes and east ports on 15% of the edge; not kept"
grt,oban_cu,store_chained_15_passes,,,,,,,"15 extra router passes on the clock-tree database took a little over two hours and did not clear the overflow; the router started 15 more"
eco,oban_simd,eco_rerun_name_fix,41.4,0.0,8.0,,0,,"make simd-eco with the inner-net rename and a 10 ps functional hold margin; round 1: 144 + 2 hold buffers, 0 violations after 5 passes on its second run (DRT-1231 on its first); round 2: 9 sink buffers, 94 hold buffers, 0 violations after 35 passes"
signoff,oban_simd,eco_rerun_name_fix,,,-2.1,,,,"FAIL, 19 passed; rtl, equiv, structure, gatesim, power fail only on their pending rows; slack: hold -2.1 ps at FF behind a round-2 sink buffer; clocks: 63.5 ps TT slew at one sink; ir 0.576% VSS"
eco,oban_simd,eco_three_rounds,41.6,0.0,8.0,,0,,"round 3 from round 2's database: 0 sink buffers, 8 hold buffers for 7 endpoints, 0 violations after 6 passes"
signoff,oban_simd,eco_three_rounds,,,,,,,"FAIL, 19 passed incl. drc, lvs, routing, electrical, mutants; slack passes on every item (setup and hold, both modes, every corner); rtl, equiv, structure, gatesim, power fail only on pending rows since removed; clocks: 63.5 ps TT slew at u_writeq/entry_data[285]_reg; ir 0.576% VSS at clkbuf_leaf_51_clk_regs"
synth,oban_cu,store_grant,,,,,,6859.6,"49584 cells (9195 flops, 17 clock gates); store grant with a two-slot pass buffer: u_store 6732 cells with 2434 flops and 9 clock gates (u_store and its four lanes 19185 cells with 8863 flops and 33 clock gates on store_chained)"
synth,oban_simd,store_grant,,,,,,,"54408 cells (10234 flops, 33 clock gates) with the so_grant register and the grant count"
grt,oban_cu,store_grant_place,-226.8,,,250304,,,"store grant RTL; placement in a clean build on the partition early abstract; global route on the placement, no extra passes; west channel 12,451 vertical, M6 92,109; channel use east 22.3%, middle 60.3%, pairs 58.9 and 62.5%, west 39.9%"
eco,oban_simd,clock_round_1,41.6,0.0,1.9,,0,,"eco_clock.tcl from eco_3: clkbuf_leaf_51_clk_regs split into one leaf per SRAM, 2 sinks over 55 ps at TT given own clock buffers; 30 cells changed, 0 violations"
signoff,oban_simd,clock_round_1,,,2.0,,,,"--only slack,clocks,ir: slack passes 36 of 36 (hold +2.0 ps FF); ir passes on both rails; clocks fails at u_writeq/entry_data[668]_reg 86.6 ps TT after its leaf net was rerouted"
eco,oban_simd,clock_round_2,41.2,0.0,8.0,,0,,"eco_clock.tcl from eco_4: own clock buffer for entry_data[668], 6 hold buffers; 0 violations after 2 passes"
signoff,oban_simd,clock_round_2,,,-15.9,,,,"FAIL on slack only (hold -15.9 ps FF at entry_data[668]_reg/D behind its new clock buffer); clocks and ir pass; stopped before drc, gatesim, mutants"
eco,oban_simd,clock_round_3,41.2,0.0,8.0,,0,,"eco_clock.tcl from eco_5: nothing to split, no sink over 55 ps at TT, 2 hold buffers; 0 violations after 1 pass"
signoff,oban_simd,clock_round_3,41.2,,8.0,,0,9232.3,"SIGNOFF PASS, 27 passed, recorded in runs/signoff.csv; RTL before the store grant (13dbb22) with the flow of 2404898"
synth,oban_simd,lane_stall,,,,,,,"54532 cells (10235 flops, 34 clock gates) with the lane stall: one stall flop and one clock gate on the EX1 and EX2 data; ABC jobs run four at a time"
grt,oban_cu,store_grant_adjust_025,,,,207822,,,"placement of store_grant_place rebuilt at 9149506; 0.25 on every layer; M6 64,859"
grt,oban_cu,store_grant_adjust_015,,,,130541,,,"same placement; 0.15 on every layer, taken into the flow; M2 34,867, M6 48,516"
grt,oban_cu,store_grant_m6_restored,,,,27293,,,"same placement; 0.15 and M6 raised by 1.7 to undo the router's halving of M6 over the partitions (lower bound, channels inflated); west channel 15,378 vertical; not kept"
grt,oban_cu,lane_stall_place,,,,127136,,,"lane stall partition (679.860 um die); 0.15 on every layer; global route on the placement; west channel 15,618 vertical, mostly at both ends of the SRF column"
grt,oban_cu,srf_facing_partitions,,,,248177,,,"trial: SRF macros in MY against the die edge, pins toward the partitions; not kept"
synth,oban_simd,store_pace,,,,,,,"54611 cells (10235 flops, 34 clock gates) with the store pace: dispatch, oldest and pass-3 flags to the store stream, no new flop; ABC jobs run four at a time"
synth,oban_cu,top_area,,,,,,6179.1,"41859 cells (8934 flops, 64 clock gates) at f0e6a46: clock gates for hold muxes, one-hot branch operands, tree of pairs in the reducers, load entries from the port, port registers driven from the flop output; reducers 16264 (19031 on store_grant); OpenSTA at SS on the netlist: op_ready -73.0 ps, +71.2 ps after repair_design resizing"
synth,oban_cu,branch_read_select,,,,,,,"41937 cells: the branch compare's SRF read select indexes a flat copy of srf_data, which Icarus builds; a generate loop gave 42108 and an unrolled OR 42049 on the same logic"
cts,oban_simd,lane_stall_sram_leaves,33.0,0.0,-195.6,,,9345.7,"ab1464a: SRAM clock pins on distant free leaves (u_bank2/u_ram3 clocked at 722.7 ps), hold -305.6 ps before repair on 1,950 SRAM data inputs; global route stopped after 40 extra passes"
place,oban_simd,store_pace,40.4,0.0,10.6,,,8478.8,"present RTL, 54,611 cells; 578 rows, 52.6% at the start"
cts,oban_simd,store_pace,38.4,0.0,7.9,,,9006.2,"a clock buffer of its own beside each SRAM, fed beside the nearest free leaf buffer (ae8c115)"
grt,oban_simd,store_pace,37.6,0.0,8.0,0,,9182.5,"4 extra router passes"
route,oban_simd,store_pace,173.1,0.0,-50.5,,0,24978.6,"0 violations after 12 passes, 1 h 03 min on 8 threads; 638,212 um of wire, 804,756 vias; flow's own parasitics"
grt,oban_cu,top_area_place,,,,126952,,,"area changes (42,108-cell netlist of d956e5a); 0.15 on every layer; global route on the placement; west channel 9,137 vertical, horizontal channels 16,113, over the partitions 11,133 horizontal and 10,450 vertical"
eco,oban_simd,store_pace_round_1,39.0,0.0,8.0,,0,24978.6,"414 new or changed cells; 3,816 violations after the first pass, 0 after 6"
eco,oban_simd,store_pace_round_2,38.6,0.0,2.6,,0,24978.6,"156 new or changed cells, 6 sinks with their own clock buffer; 934 violations, 0 after 5"
eco,oban_simd,store_pace_round_3_stopped,,,,,,,"eco.tcl stopped: lockup_7_16's scan input behind eight buffers, its flop the ninth driver, past the trace's limit of eight; depth raised to 16 (8531759)"
signoff,oban_cu,size_41937,,,,,,,"signoff --only size on the 41,937-cell netlist: passes on the count (synth_cells=41937); its one miss asked for the pending row oban_cu:size to go, now removed; partition views were the early abstract's budget views (SS standing in for TT)"
eco,oban_simd,store_pace_round_3,38.4,0.0,8.0,,0,24978.6,"eco.tcl with the deeper lockup trace; 7 hold buffers; 29 violations, 0 after 3 passes"
eco,oban_simd,store_pace_clock_round_1,38.4,0.0,8.0,,0,24978.6,"eco_clock.tcl: no leaf to split, one sink over 55 ps at TT (57.1 ps) with its own buffer; 35 violations, 0 after 2 passes"
eco,oban_simd,store_pace_clock_round_2,38.2,0.0,8.0,,0,24978.6,"nothing to change; a full detailed-route pass still ran (about 8 min)"
eco,oban_simd,store_pace_clock_round_3,38.2,0.0,8.0,,0,24978.6,"nothing to change; hand-off eco.odb; skew 149.9 ps SS, 99.3 ps FF; scan 16 chains, 10,235 flops shift; SLVT 0.7%"
signoff,oban_simd,store_pace,38.2,,3.7,,0,9233.5,"SIGNOFF FAIL, 25 passed; ir 0.633% VDD and 0.632% VSS at SRAM clock buffers; clocks: port skew 91.8 ps SS at u_writeq/in_pass[0]_reg behind its ECO clock buffer; runs/signoff.csv rewritten with these figures"
eco,oban_simd,port_skew_clock_round_1,38.4,0.0,8.0,,0,24978.6,"eco_clock.tcl with port-register leaf splits and clock drivers moved between the straps: 2 port registers back on a split leaf, 26 drivers moved, 1 sink buffer; 481 violations, 0 after 4 passes"
eco,oban_simd,port_skew_clock_round_2,38.2,0.0,8.0,,0,24978.6,"split copy's far port register 76.0 ps at TT, leaf split again; 210 violations, 0 after 4 passes"
eco,oban_simd,port_skew_clock_round_3,39.6,0.0,8.0,,0,24978.6,"nothing over the bounds, 1 hold buffer; hand-off eco.odb; skew 153.1 ps SS, 101.3 ps FF; scan 16 chains, 10,235 flops shift; SLVT 0.7%"
signoff,oban_simd,port_skew_first,39.6,,3.4,,0,9238.1,"ir 0.411% VDD, 0.383% VSS; port skew 37.7 ps SS; FAIL only on the pending rows oban_simd:ir and oban_simd:clocks, which were removed"
signoff,oban_simd,port_skew,39.6,,3.4,,0,9238.1,"SIGNOFF PASS, 27 passed; runs/signoff.csv rewritten with these figures"
place,oban_cu,present_rtl,-259.8,-574.2,-38.8,,,,"present RTL with the partition views of the store-pace hand-off; 688 port buffers, 10,987 repair buffers; before timing repair"
cts,oban_cu,present_rtl,-119.1,-119.1,10.0,,,,"82 branches, 1,075 delay buffers, furthest 23.5 ps from 731.1 ps; 3,680 hold buffers; worst u_book/op_ready_reg"
grt,oban_cu,present_rtl,,,,130433,,,"0.15 on M2 to M7; middle channel 26,008 H, over u_simd1 and u_simd2 24,030 H, west channel 6,377 V; flow goes on with overflow"
route,oban_cu,present_rtl_pass_1,,,,,298736,,"first detailed-route pass, 2 h 07 min on 10 threads; M2 109,613, shorts 135,815"
grt,oban_cu,trial_xbar_east,-8.1,-10.5,10.0,113206,,,"trial: crossbar in the east fence; east channel 31,580 V, over u_simd2 16,921 V, middle channel 766 H; tree 754 delay buffers to 610.5 ps, 2,060 hold buffers; not kept"
place,oban_cu,trial_xbar_split,,,,,,,"trial: crossbar fenced over the middle and east channels as one region of two boxes; detailed placement failed (DPL-0036), the middle channel in two regions; 4,875 cells left over the partitions by global placement"
grt,oban_cu,trial_middle_slices,-83.1,,10.0,258652,,,"trial: middle channel fenced in four lane slices, cells by position from their small nets; row flops in their slices; middle channel 67,918 H, M2 152,427; first form of the op_ready change; no partition timing views in its worktree; not kept"
place,oban_cu,trial_pair_slices,-607.8,,,,,,"trial: pair channels also sliced; reducer adder trees spread over the channel (u_red2/lanes[21]_reg to partial_high[19]); stopped"
synth,oban_cu,op_ready_terms,,,,,,,"41,898 cells, 8,934 flops; op_ready register in u_op_in with st_ready, branch room and raw reset in its own gates"
place,oban_cu,op_ready_terms_no_views,-275.1,-423.8,6.4,,,,"no partition timing views in its worktree, partition pins ideal; 8,798 repair buffers in 2,259 nets"
cts,oban_cu,op_ready_terms_no_views,1.2,0.0,10.0,,,,"no partition timing views; 82 branches, 1,073 delay buffers, furthest 32.5 ps from 729.0 ps; 1,914 hold buffers"
grt,oban_cu,op_ready_terms_no_views,,,,57949,,,"no partition timing views; 0.15 on M2 to M7; M2 14,440; middle channel 10,707 H, over u_simd2 7,184 H, west channel 5,790 V, over u_simd1 4,779 H"
place,oban_cu,op_ready_terms,-279.4,-438.2,-40.2,,,,"views of the partition's present hand-off; 688 port buffers, 10,956 repair buffers in 3,039 nets; worst u_xbar/simd[0]_reg through u_wb0 and u_book to u_op_in/op_ready_reg"
cts,oban_cu,op_ready_terms,0.4,0.0,10.0,,,,"82 branches, 1,065 delay buffers, furthest 32.4 ps from 728.6 ps; 80 repair buffers, 1,552 hold buffers; SRF clock pins on ungated leaves"
grt,oban_cu,op_ready_terms,,,,130018,,,"0.15 on M2 to M7; M2 54,983, M4 25,763, M6 36,840; middle channel 27,103 H, over u_simd2 9,194 H, over u_simd1 8,147 H, west channel 5,985 V"
synth,oban_cu,thread_select_packed,,,,,,,"trial: thread_select packed; 41,799 cells; signoff --only rtl on its floorplan lists no differing register (136 before); Icarus cannot build it (check-xprop), not kept"
grt,oban_cu,partition_bufx8_trial,0.2,,-88.3,66023,,,"trial: partition outputs on BUFx8, views from the partition's routed database before its ECO rounds; 8,211 repair buffers in 2,381 nets; 559 hold buffers, RSZ-0064 at u_op_in; M2 18,842, M4 13,310, M6 22,108; middle channel 10,782 H, west channel 7,018 V"
pdn,oban_cu,grid_halo_0p2,,,,,,,"probe: analyze_power_grid on the placed top, top cells only (62.5 mW at SS, activity 0.2): VSS 11.93% to 4.31%, VDD 3.97% to 3.71% with a 0.2 um grid halo at the partitions' bottom and top edges"
cts,oban_cu,hold_pin_buffers,0.2,0.0,10.0,,,,"trial views of section 17; 44 endpoints that hold repair left get a BUFx2 at the data pin, 229 more hold buffers; hold -88.3 to +10.0 ps"
grt,oban_cu,hold_pin_buffers,,,,66748,,,"same build after the tree stage with buffers at the pins; M2 19,137, M4 13,139, M6 22,927; middle channel 11,114 H, west channel 7,071 V"
cts,oban_cu,bufx8_handoff_views,-8.7,-10.9,8.4,,,,"views of the signed-off BUFx8 partition hand-off; 8,183 repair buffers in 2,378 nets; 1,098 delay buffers, furthest branch 19.3 ps from 735.4 ps; 757 hold buffers; worst setup at u_op_in/op_ready_reg"
grt,oban_cu,bufx8_handoff_views,,,,66318,,,"same build; M2 19,315, M4 13,065, M6 22,129; middle channel 10,981 H, over u_simd2 7,572 H, west channel 7,094 V, over u_simd1 5,357 H"
eco,oban_simd,bufx8_handoff,35.6,0.0,8.0,,0,,"BUFx8 output buffers; ECO rounds eco_3 to eco (eco_5: 108 hold buffers, incremental route allowed past a one-track M2 overflow); detailed route 0 violations in every round"
grt,oban_cu,passes_5,,,,14719,,,"scratch; section 20's tree database, 5 router passes, 0.15 on every layer, no clock NDR; M6 10,016, over u_simd2 6,287 H, over u_simd1 4,341 H"
grt,oban_cu,m6_raised_everywhere,,,,1601,,,"scratch; 5 passes, M6 -0.7 on the whole die (a lower bound)"
grt,oban_cu,m6_over_partitions,,,,2710,,,"flow (grt.tcl): 5 passes, M6 -0.7 and 0.5 back in the three inner channels, no clock NDR; M5 700, M6 833; west channel 653 V, over u_simd2 1,000, middle channel 398 H"
grt,oban_cu,m6_over_partitions_15_passes,,,,2141,,,"scratch; same stage with 15 passes, 1 h 07 min"
grt,oban_cu,side_straps_m8,,,,2709,,,"M8 at 12.5 um and side-channel M5 straps (section 22 grid) with the section 21 global route"
cts,oban_cu,trees_in_place,-11.8,-11.8,8.6,,,,"local trees with -no_obstruction_aware; balance target 603.3 ps, 750 delay buffers, furthest branch 12.8 ps; 2,191 hold buffers; check-clock-cu 113.3 ps SS, 68.5 ps FF"
grt,oban_cu,trees_in_place,,,,2639,,,"same build; west channel 601 V, over u_simd2 939, middle channel 453 H"
route,oban_cu,m6_over_partitions,,,,,46931,,"first pass at 90% after 3 h 02 min on 10 threads (section 21 global route, previous grid and tree); not finished when recorded"
synth,oban_simd,rtl_mends,,,,,,,"54711 cells (10235 flops) with held slots waiting on EX1, the compare term of the store pace and the op kinds on named nets; 54,722 before the op kinds"
place,oban_simd,rtl_mends,40.1,0.0,8.1,,,8540.1,"present RTL, 54,711 cells; 52.8% after placement"
cts,oban_simd,rtl_mends,39.1,0.0,8.0,,,9085.8,"same build"
grt,oban_simd,rtl_mends,36.4,0.0,8.0,0,,9260.7,"first pass -5.9 ps, hold -11.2 ps before repair"
route,oban_simd,rtl_mends,160.1,0.0,-59.1,,0,24978.6,"0 violations after 9 passes (31,945 after the first), 2 h 03 min on 8 threads; 634,889 um of wire; flow's own parasitics; views from final.odb (trial, one corner a session): SS +19.6 ps hold -22.5 ps, TT +223.2 ps hold -5.0 ps, FF +310.5 ps hold -2.8 ps"
cts,oban_cu,rtl_mends_trial,-30.1,,9.7,,,,"trial views of the mended RTL's routed partition (before its ECO rounds); placement -305.8 ps; 82 branches within 12.0 ps of 606.1 ps, 750 delay buffers; 1,966 hold buffers"
grt,oban_cu,rtl_mends_trial,,,,2040,,,"same build; west channel 517 V, over u_simd2 353 V and 311 H, channel u_simd2-u_simd1 261 H, over u_simd1 228 H and 227 V; 16 min 17 s"
eco,oban_simd,rtl_mends_round_1_stopped,,,,,,,"detailed route stopped on DRT-1231, no access point at u_collectors/gen_collector[0].u_collector/gen_source[1].gen_bank[3].data[161]_reg/D; pin listed for the next run"
eco,oban_simd,rtl_mends_round_1,40.9,0.0,8.0,,0,24978.6,"13 port buffers, 30 lockup latches moved, 7 leaf buffers sized up, 79 repair buffers in 49 nets, 163 hold buffers; 4,286 violations, 0 after 5 passes; 49 min on 8 threads"
eco,oban_simd,rtl_mends_round_2,38.3,0.0,8.0,,0,24978.6,"2 leaf buffers back to BUFx12f, 2 sinks with a clock buffer of their own, 63 hold buffers; 414 violations, 0 after 4 passes; 49 min"
eco,oban_simd,rtl_mends_round_3,39.7,0.0,8.0,,0,24978.6,"2 hold buffers; 4 violations, 0 after 4 passes; 49 min"
eco,oban_simd,rtl_mends_clock_round_1,38.8,0.0,8.0,,0,24978.6,"eco_clock.tcl: 23 clock drivers moved between the straps (the 16 SRAM clock buffers among them), no leaf to split, no sink over 55 ps at TT; 315 violations, 0 after 3 passes; 57 min"
eco,oban_simd,rtl_mends_clock_round_2,40.3,0.0,8.0,,0,24978.6,"nothing over the clock bounds; 1 hold buffer, 12 cells to a faster Vt, pins swapped on 3; 54 cells new, changed or moved; 211 violations, 0 after 5 passes; 51 min"
eco,oban_simd,rtl_mends_clock_round_3,40.3,0.0,8.0,,0,24978.6,"hand-off eco.odb: 1 hold buffer; 0 violations after the first pass; 25 min; views SS +35.8/+1.6 ps, TT +199.9/+7.4, FF +288.9/+6.7; skew 133.3 ps SS, 86.3 ps FF; scan 16 chains, 10,235 flops shift; SLVT 0.8%"
cts,oban_cu,simd_handoff_views,-34.4,-130.8,9.4,,,,"views of the signed-off partition hand-off on the mended RTL; partition insertion 362.3 ps; placement -305.8 ps; 82 branches within 21.1 ps of 658.2 ps, 905 delay buffers; 1,003 hold buffers"
grt,oban_cu,simd_handoff_views,,,,2342,,,"same build; west channel 650 V, over u_simd2 457 V and 341 H, channel u_simd2-u_simd1 272 H, over u_simd1 228 H and 226 V"
grt,oban_cu,branch_compare_middle,-20.1,-21.7,10.0,2362,,,"trial: branch compare in the middle channel's fence; placement -188.1 ps; 583 hold buffers; west channel 44 V, middle channel 468 H, over u_simd2 842, over u_simd1 824; not a flow setting"
grt,oban_cu,branch_compare_east,-1.0,-1.0,6.4,6427,,,"trial: branch compare in the east channel's fence; placement -241.6 ps; 1,099 hold buffers; west channel 11 V, middle channel 1,422 H, over u_simd2 2,778, over u_simd1 1,866; not a flow setting"
grt,oban_cu,srf_gap_compare,-1.8,-3.7,7.9,1334,,,"trial: SRF column with a 64.8 um gap for the branch compare (u_srf2 u_srf3 MX); placement -193.0 ps; 1,115 hold buffers; west channel 73 V, middle channel 375 H, over u_simd2 235 H 113 V, over u_simd1 243 H 148 V"
grt,oban_cu,srf_gap_compare_cfg,-3.6,-4.4,9.7,1205,,,"flow setting: 86.4 um gap for the branch compare and u_cfg; placement -252.2 ps; 525 hold buffers; west channel 0, middle channel 324 H, over u_simd2 291 H 114 V, over u_simd1 233 H 115 V"
grt,oban_cu,srf_gap_density_060,-44.4,-279.6,10.0,954,,,"trial: flow setting with global placement density 0.60 instead of 0.70; placement -275.8 ps; 2,737 hold buffers; middle channel 229 H, over u_simd2 219 H 119 V, over u_simd1 114 H 45 V, east channel 77 V; not a flow setting"
grt,oban_cu,srf_gap_routability,-10.0,-12.0,9.3,1545,,,"trial: flow setting with the second global placement routability-driven; placement -231.9 ps; 385 hold buffers; middle channel 428 H, over u_simd2 283 H 183 V, over u_simd1 222 H 155 V; not a flow setting"
grt,oban_cu,srf_gap_xbar_padding,-0.4,-0.7,8.9,1309,,,"trial: flow setting with two sites of padding on each crossbar cell; placement -253.4 ps; 514 hold buffers; crossbar bins unchanged; middle channel 353 H, over u_simd2 284 H 110 V, over u_simd1 245 H 130 V; not a flow setting"
drc,oban_simd,spacing_simd_final,,,,,0,,"scripts/check_spacing.sh on the stream of final.odb before the ECO rounds (0 router violations after 9 passes), 141 s on 6 threads; sign-off --only drc --seed 1 on a trial copy with that stream as eco.gds: own/check_spacing, gds/wires, gds/cells and the deck on 80 of 400 windows pass, 19 min at -j 4; seeds 2 and 3 pass the same 4 items"
drc,oban_cu,spacing_grid_partitions,,,,,0,,"trial: the top's pdn.odb on the early abstract streamed with the partition's routed final.odb stream in its four places; no top cells or routing"
drc,oban_cu,spacing_placed_fill,,,,,0,,"trial: the top's placed.odb on the early abstract with 93,286 fill cells, streamed with the partition's routed final.odb stream; no top routing"
drc,gcd,spacing_gcd_routed,,,,,0,,"the flow's example gcd on ASAP7, stock flow to GDS, 3 threads"
drc,gcd,spacing_gcd_one_pass,,,,,4,,"gcd's global route with one detailed-route pass (-droute_end_iter 0): 63 router violations; 4 M3 markers, two gaps of 15 nm between jogged M3 ends; the flow's deck reports no M1 to M3 spacing rule on that GDS"
