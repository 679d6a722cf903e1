run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,cell area (um2),record
place_two_corners,27558ab with uncommitted changes,7_place,+0.06,0,,,,514497,
cts_first,27558ab with uncommitted changes,8_cts (stopped),+0.63,0,+0.10,,,,clock_tree.rst
cts_second,7516b2c with uncommitted changes,8_cts,+0.63,0,+0.10,,,537071,clock_tree.rst
groute_first,7516b2c with uncommitted changes,9_groute (stopped),-3.25,,-0.36,129.8%,,537071,routing_congestion.rst
groute_stock_adjustment,7516b2c with uncommitted changes,global route only,,,,113.2%,,537071,routing_congestion.rst
groute_utilization_35,7516b2c with uncommitted changes,global route only,+0.65,0,+0.10,89.1%,,,routing_congestion.rst
groute_utilization_30,7516b2c with uncommitted changes,global route only,+0.24,,-0.11,70.6%,,,routing_congestion.rst
route_first,7516b2c with uncommitted changes,GDS,-0.79,-23.47,-0.05,129.8%,421491,606970,routing_congestion.rst
signoff_second,56b74df,GDS and full sign-off,-1.318,-22.35,+0.019,137.2%,73624,598831,signoff_second.rst
routing_channels_wall,4b42f42 with a floorplan change not kept,7_place (stopped),,,,,,,routing_congestion.rst
groute_base_seeds,5dbc09a (seeds 1 and 2),global route only,+0.56 and +0.72 placed,,,137.2% and 138.4%,,,routing_channels.rst
groute_skip_routability,3919f5c (seeds 1 to 5),global route only,+0.69 to +1.33 placed,,,124.1% mean,,,routing_channels.rst
groute_rows_lined_up,72eb89c (seeds 1 to 5),global route only,+0.87 to +1.45 placed,,,123.5% mean,,,routing_channels.rst
signoff_third,909849e (make signoff on a clean clone),GDS and full sign-off,-0.031,-0.03,+0.061,116.7%,49475,571921,signoff_third.rst
clock_trunk_layers,6898699 (detailed route and fill on the global route of the clean run of 909849e),11_final,-0.75 (global route),-9.35,+0.08,116.7%,294262 (router),571921,clock_trunk_layers.rst
signoff_fourth,8e52e9f (make signoff on a clean clone),GDS and full sign-off,-0.004,-0.004,+0.047,116.7%,49622,571921,signoff_fourth.rst
utilization_35,e5debba with utilization 0.35 in the floorplan (not kept),GDS,-0.045 (global route),-0.04,+0.095,98.5%,216686 (router),559001,routing_utilization.rst
utilization_30,e5debba with utilization 0.30 in the floorplan (not kept),GDS,-0.758 (global route),-8.47,+0.099,81.0%,192556 (router),555844,routing_utilization.rst
utilization_25,e5debba with utilization 0.25 in the floorplan (not kept),GDS,+0.116 (global route),0,+0.076,65.9%,176024 (router),553834,routing_utilization.rst
eco_one_round,d1d89f9 with the ECO stage uncommitted (one round),12_eco and sign-off slack/clocks/electrical,+0.007,,+0.041,116.7%,,,eco_rounds.rst
eco_scan_controls_free,d1d89f9 with the ECO stage uncommitted (scan controls freed),12_eco and sign-off slack/clocks/electrical,+0.013,,+0.045,116.7%,,,eco_rounds.rst
eco_driver_sizing,d1d89f9 with the ECO stage uncommitted (two rounds with driver sizing),13_eco and sign-off slack/clocks/electrical,-0.023,-0.032,+0.046,116.7%,,,eco_rounds.rst
eco_three_rounds,21b7b7b,14_eco and sign-off slack/clocks/electrical,-0.009,-0.009,+0.054,116.7%,,,eco_rounds.rst
eco_tree_slew_bound,af14799,14_eco and sign-off slack/clocks/electrical,+0.114,0,+0.021,116.3%,,577136,eco_rounds.rst
eco_margin_20,af14799 with repair margins of 20% (not kept),14_eco and sign-off slack/clocks/electrical,+0.030,0,+0.007,116.3%,,,eco_rounds.rst
eco_dout_loads_moved,af14799 with SRAM read-data loads moved (not kept),14_eco and sign-off slack/clocks/electrical,-0.117,-0.117,,116.3%,,,eco_rounds.rst
signoff_fifth,af14799 (make signoff on a clean clone),GDS and full sign-off,+0.114,0,+0.021,116.3%,51040,577136,signoff_fifth.rst
signoff_sixth,67ae0ea (make signoff on a clean clone),GDS and full sign-off,+0.114,0,+0.021,116.3%,51040,577136,signoff_fifth.rst
three_rows_route,e571eb8 (build of a checkout of that commit),10_route (detailed routing stopped),-0.12,-0.81,+0.09,101.4%,228296,,floorplan_three_rows.rst
signoff_seventh,f3345ec (make signoff on a clean clone),GDS and full sign-off,-2.112,-16.87,+0.053,95.4%,71920,571265,signoff_seventh.rst
release_1_0,37a44ee (make signoff and the views on a clean clone; tag v1.0),GDS and full sign-off,-5.825,-44.41,+0.046,95.1%,72963,571375,release_1_0.rst
eco_unclosed_route,fdc72f9 on a copy of the release build (ECO rounds passed over),GDS and full sign-off,-0.014,-0.014,+0.053,95.1%,35360,569235,eco_unclosed_route.rst
closure_three_row_plan,75e1d3e (make signoff on a clean clone; ECO rounds passed over),GDS and full sign-off,-0.014,-0.014,+0.053,95.1%,35360,569235,closure_three_row_plan.rst
wiring_accounting,ccc3cf8 (make accounting on the placement and global routes of the main build; no layout run),7_place and 9_groute read,,,,95.1%,,,wiring_accounting.rst
groute_cell_names,d9853cf (make groute; cell names by module path),9_groute,-0.224,-1.19,+0.06,95.71%,,587901,unit_regions_trials.rst
groute_plan_regions,d9853cf (make groute PLACE_REGIONS=flow/regions/plan_arrangement.txt on d8999b5),9_groute,-2.88,,-0.61,120.61%,,689110,unit_regions_trials.rst
groute_operand_source,ad7f5d2 (lane operand source; make groute),9_groute,-0.028,-0.03,+0.03,98.74%,,595346,unit_regions_trials.rst
groute_operand_source_array_east,ad7f5d2 with the array held east of u_spc1 (the table flow/regions/array_east.txt of d8999b5),9_groute,-2.468,-255.18,+0.00,98.46%,,575100,unit_regions_trials.rst
groute_array_east,d9853cf (make groute PLACE_REGIONS=flow/regions/array_east.txt on d8999b5),9_groute,-1.917,-205.94,-0.06,99.06%,,611817,unit_regions_trials.rst
groute_seed2,73e235a (make groute PLACE_SEED=2),9_groute,-1.803,-26.22,+0.10,95.82%,,584323,unit_regions_trials.rst
groute_no_placer_repair_seed1,73e235a (make groute PLACE_REPAIR=0),9_groute,-2.115,-272.72,-0.01,88.14%,,589458,unit_regions_trials.rst
groute_no_placer_repair_seed2,73e235a (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-2.301,-467.04,+0.07,83.20%,,556942,unit_regions_trials.rst
groute_decodes_seed1,90494bb (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,+0.122,0,+0.06,86.36%,,568309,sequencer_decode_trials.rst
groute_decodes_seed2,90494bb (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-0.752,-0.94,+0.10,84.19%,,564807,sequencer_decode_trials.rst
groute_phase_next_seed1,6ed49e8 (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-0.033,-0.05,+0.07,83.71%,,571332,sequencer_decode_trials.rst
groute_phase_next_seed2,6ed49e8 (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-2.799,-967.64,+0.03,87.55%,,542270,sequencer_decode_trials.rst
groute_decodes_flow_seed1,32c5dc1 (make groute PLACE_SEED=1),9_groute,+0.182,0,+0.07,94.97%,,574500,sequencer_decode_trials.rst
groute_decodes_flow_seed2,32c5dc1 (make groute PLACE_SEED=2),9_groute,-0.243,-0.88,+0.08,95.86%,,567282,sequencer_decode_trials.rst
signoff_revision_first,ad17f79 (make signoff on a clean clone),GDS and full sign-off,+0.226,0,+0.061,95.0%,43398,574500,signoff_revision_first.rst
groute_capture_no_repair_seed1,81eee04 on branch capture (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-0.652,-8.93,+0.09,81.72%,,,sequencer_decode_trials.rst
groute_capture_no_repair_seed2,81eee04 on branch capture (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-1.876,-34.24,+0.08,82.49%,,,sequencer_decode_trials.rst
groute_capture_flow_seed1,81eee04 on branch capture (make groute PLACE_SEED=1),9_groute,+0.091,0,+0.10,90.34%,,,sequencer_decode_trials.rst
groute_capture_flow_seed2,81eee04 on branch capture (make groute PLACE_SEED=2),9_groute,-0.095,-0.19,+0.02,94.62%,,,sequencer_decode_trials.rst
groute_flow_seed3,80bace7 (make groute PLACE_SEED=3),9_groute,+0.326,0,+0.09,97.92%,,573210,sequencer_decode_trials.rst
groute_no_placer_repair_seed3,80bace7 (make groute PLACE_REPAIR=0 PLACE_SEED=3),9_groute,+0.072,0,+0.08,85.39%,,563343,sequencer_decode_trials.rst
groute_weight_flow_seed1,b368f30 (make groute PLACE_SEED=1),9_groute,+0.06,0,+0.07,92.61%,,568036,cross_unit_paths_trials.rst
groute_weight_flow_seed2,b368f30 (make groute PLACE_SEED=2),9_groute,+0.25,0,+0.09,94.70%,,561418,cross_unit_paths_trials.rst
groute_weight_no_repair_seed1,b368f30 (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-1.13,-24.87,+0.04,82.05%,,563041,cross_unit_paths_trials.rst
groute_weight_no_repair_seed2,b368f30 (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-0.54,-7.29,+0.03,82.45%,,572375,cross_unit_paths_trials.rst
groute_weight_no_repair_seed3,b368f30 (make groute PLACE_REPAIR=0 PLACE_SEED=3),9_groute,-2.63,-129.63,+0.09,87.07%,,555365,cross_unit_paths_trials.rst
groute_pivot_flow_seed1,6b6f94a (make groute PLACE_SEED=1),9_groute,+0.60,0,+0.07,94.63%,,555677,cross_unit_paths_trials.rst
groute_pivot_flow_seed2,6b6f94a (make groute PLACE_SEED=2),9_groute,-0.23,-0.37,+0.06,91.62%,,548355,cross_unit_paths_trials.rst
groute_pivot_no_repair_seed1,6b6f94a (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-1.28,-36.78,+0.10,82.84%,,554612,cross_unit_paths_trials.rst
groute_pivot_no_repair_seed2,6b6f94a (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,-0.87,-11.81,+0.08,83.19%,,554443,cross_unit_paths_trials.rst
groute_pivot_no_repair_seed3,6b6f94a (make groute PLACE_REPAIR=0 PLACE_SEED=3),9_groute,-0.19,-0.19,+0.09,83.32%,,556915,cross_unit_paths_trials.rst
groute_stack_flow_seed1,80c7ec8 on branch stack (make groute PLACE_SEED=1),9_groute,-0.92,-36.80,+0.03,93.40%,,540759,cross_unit_paths_trials.rst
groute_stack_no_repair_seed1,80c7ec8 on branch stack (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-3.00,-142.27,+0.06,81.51%,,549875,cross_unit_paths_trials.rst
groute_weight_region_seed1,cbb7457 on branch weight (make groute PLACE_SEED=1 PLACE_REGIONS=flow/regions/weight_lane_band.txt),9_groute,-7.47,-1792.68,-0.12,101.65%,,573573,cross_unit_paths_trials.rst
groute_entry_no_repair_seed1,f865394 on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-0.36,-1.06,+0.07,82.18%,,542035,cross_unit_paths_trials.rst
groute_entry_no_repair_seed2,f865394 on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,+0.50,0,-0.12,81.70%,,546512,cross_unit_paths_trials.rst
groute_entry_no_repair_seed3,f865394 on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=3),9_groute,+0.15,0,+0.04,81.36%,,531067,cross_unit_paths_trials.rst
groute_entry_flow_seed1,f865394 on branch entry (make groute PLACE_SEED=1),9_groute,+0.36,0,-0.01,95.35%,,550617,cross_unit_paths_trials.rst
groute_entry_flow_seed2,f865394 on branch entry (make groute PLACE_SEED=2),9_groute,+0.08,0,+0.10,91.05%,,549776,cross_unit_paths_trials.rst
groute_drain_no_repair_seed1,cce8e1b on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=1),9_groute,-0.61,-0.61,+0.05,81.72%,,543285,cross_unit_paths_trials.rst
groute_drain_no_repair_seed2,cce8e1b on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=2),9_groute,+0.04,0,+0.09,84.11%,,547236,cross_unit_paths_trials.rst
groute_drain_no_repair_seed3,cce8e1b on branch entry (make groute PLACE_REPAIR=0 PLACE_SEED=3),9_groute,-1.33,-1.67,+0.07,81.61%,,538994,cross_unit_paths_trials.rst
groute_drain_flow_seed1,cce8e1b on branch entry (make groute PLACE_SEED=1),9_groute,+0.36,0,+0.09,92.62%,,554205,cross_unit_paths_trials.rst
groute_drain_flow_seed2,cce8e1b on branch entry (make groute PLACE_SEED=2),9_groute,+0.56,0,+0.10,93.55%,,554444,cross_unit_paths_trials.rst
signoff_revision_second,6b6f94a (make signoff on a clean clone),GDS and full sign-off,-0.418,-0.98,-1.127,94.6%,37419,555677,signoff_revision_second.rst
groute_outline_A_seed1,e09e8ba with uncommitted changes (make groute PLACE_SEED=1),9_groute,-1.40,-21.72,+0.09,"58.2% H, 53.1% V, 12701 gcells over",,572174,release_2_0_outline.rst
groute_outline_A_seed2,e09e8ba with uncommitted changes (make groute PLACE_SEED=2),9_groute,-0.79,-7.30,+0.07,"58.8% H, 53.0% V, 12633 gcells over",,573282,release_2_0_outline.rst
groute_outline_B_seed1,384b5d2 (make groute PLACE_SEED=1),9_groute,-3.05,-22.29,+0.08,"52.9% H, 51.5% V, 14415 gcells over",,543958,release_2_0_outline.rst
groute_outline_B_seed2,384b5d2 (make groute PLACE_SEED=2),9_groute,-2.58,-44.54,+0.03,"53.0% H, 50.6% V, 14177 gcells over",,550817,release_2_0_outline.rst
groute_outline_C_seed1,384b5d2 with uncommitted changes (make groute PLACE_SEED=1),9_groute,-0.35,-0.48,+0.08,"50.2% H, 47.2% V, 14738 gcells over",,566734,release_2_0_outline.rst
groute_outline_C_seed2,384b5d2 with uncommitted changes (make groute PLACE_SEED=2),9_groute,-1.46,-2.34,+0.09,"52.6% H, 48.7% V, 16503 gcells over",,564559,release_2_0_outline.rst
groute_outline_D_seed1,384b5d2 with uncommitted changes (make groute PLACE_SEED=1),9_groute,-1.95,-37.06,-0.01,"51.7% H, 51.8% V, 7867 gcells over",,561408,release_2_0_outline.rst
groute_outline_D_array_region,384b5d2 with uncommitted changes (make groute PLACE_SEED=1 PLACE_REGIONS=flow/regions/lanes_in_band.txt),8_cts (stopped),-2.33 placed,,,,,,release_2_0_outline.rst
groute_outline_E_seed1,384b5d2 with uncommitted changes (make groute PLACE_SEED=1),9_groute,-0.59,-0.74,+0.10,"53.9% H, 50.2% V, 11157 gcells over",,567841,release_2_0_outline.rst
groute_outline_E_seed2,384b5d2 with uncommitted changes (make groute PLACE_SEED=2),9_groute,+0.41,0,+0.11,"50.3% H, 48.9% V, 7586 gcells over",,557335,release_2_0_outline.rst
groute_outline_F_seed1,217f645 (make groute PLACE_SEED=1),9_groute,+0.26,0,+0.10,"48.7% H, 46.9% V, 7078 gcells over",,555365,release_2_0_outline.rst
groute_outline_F_seed2,217f645 (make groute PLACE_SEED=2),9_groute,+0.57,0,+0.11,"50.4% H, 48.4% V, 7480 gcells over",,559138,release_2_0_outline.rst
signoff_release_2_0_first,217f645 (make signoff on a clean clone),GDS and full sign-off,+0.301,0,+0.057,"7,078 gcells over at global routing; 6,827 left by detailed routing",2321,540739,signoff_release_2_0_first.rst
signoff_release_2_0_second,0d4b66c (make signoff on a clean clone),GDS and full sign-off,+0.458,0,+0.074,"10,025 gcells over at global routing; 12,949 left by detailed routing",4477,542373,signoff_release_2_0_second.rst
groute_outline_G_seed2,217f645 with global placement making room for routes (make groute PLACE_SEED=2),9_groute,+0.43,,,"54.1% H, 50.7% V, 9460 gcells over",,567191,release_2_0_outline.rst
groute_outline_H_seed1,84de70d (make groute PLACE_SEED=1),9_groute,-0.72,,,"52.3% H, 50.5% V, 10235 gcells over",,558554,release_2_0_outline.rst
groute_outline_H_seed2,84de70d (make groute PLACE_SEED=2),9_groute,+0.27,,,"50.2% H, 49.5% V, 6799 gcells over",,563410,release_2_0_outline.rst
groute_outline_I_seed1,3561b2b (make groute PLACE_SEED=1),9_groute,+0.10,,,"52.3% H, 50.6% V, 10025 gcells over",,556943,release_2_0_outline.rst
groute_outline_I_seed2,3561b2b (make groute PLACE_SEED=2),9_groute,+0.25,,,"50.3% H, 49.7% V, 6961 gcells over",,564559,release_2_0_outline.rst
signoff_release_2_0_third,6c3d7a9 (make signoff on a clean clone),GDS and full sign-off,+0.194,0,+0.113,"9,713 gcells over at global routing",4557,535724,signoff_release_2_0_second.rst
groute_density_b2,8016ce5 (make groute PLACE_SEED=2),9_groute,+0.37,,,"50.2% H, 49.6% V, 6874 gcells over",,546515,release_2_0_density.rst
groute_density_r1,8016ce5 with the sequencer region (make groute PLACE_REGIONS=flow/regions/sequencer_east.txt),9_groute (stopped in legalization),-3.77,,,"66% H, 65% V",,,release_2_0_density.rst
groute_density_r4,8016ce5 with the array region (make groute PLACE_REGIONS=flow/regions/lanes_in_band.txt),9_groute (stopped in legalization),-5.21,,,"75% H, 74% V",,,release_2_0_density.rst
groute_density_r5,8016ce5 with the array region (make groute PLACE_SEED=2 PLACE_REGIONS=flow/regions/lanes_in_band.txt),9_groute (stopped in legalization),-2.91,,,"68% H, 66% V",,,release_2_0_density.rst
groute_density_s2,8016ce5 with the sequencer spread by 2 sites,9_groute,+0.34,,,"52.6% H, 50.3% V, 8160 gcells over",,544547,release_2_0_density.rst
groute_density_s4,8016ce5 with the sequencer spread by 2 sites (seed 2),9_groute,+0.09,,,"51.0% H, 49.3% V, 6219 gcells over",,540327,release_2_0_density.rst
route_density_w3,8016ce5 with no rows west of u_spc0 and the sequencer spread,10_route,+0.17,,,"7670 gcells over; 14199 left by detailed routing",,542005,release_2_0_density.rst
route_density_w4,8016ce5 with no rows west of u_spc0 and the sequencer spread (seed 2),10_route,-1.10,,,"6886 gcells over; 21260 left by detailed routing",,546609,release_2_0_density.rst
groute_density_x2,8016ce5 with no rows west of u_spc0 and no placer repair (seed 2),9_groute,+0.47,,,"48.9% H, 47.0% V, 8587 gcells over",,541457,release_2_0_density.rst
route_density_y4,8016ce5 with rows in the south row's gaps and the sequencer spread (seed 2),10_route,+0.21,,,"7300 gcells over; 2221 left by detailed routing",,542849,release_2_0_density.rst
route_density_z3,8016ce5 as y4 with spread A (seed 1),10_route,+0.50,,,"9492 gcells over; 71777 left by detailed routing",,550256,release_2_0_density.rst
route_density_v1,1547f66 with spread A (seed 1),10_route,-0.65,,,"7854 gcells over; 2310 left by detailed routing",,542562,release_2_0_density.rst
route_density_v2,1547f66 with spread A (seed 2; the settings of c564ec3),10_route,+0.43,,,"7181 gcells over; 779 left by detailed routing",,542953,release_2_0_density.rst
route_density_v3,1547f66 with the sequencer spread (seed 1),10_route,+0.25,,,"6213 gcells over; 12320 left by detailed routing",,544808,release_2_0_density.rst
signoff_release_2_0_c564ec3,c564ec3 (make signoff on a clean clone),GDS and full sign-off,+0.493,0,+0.094,"7181 gcells over at global routing; 779 left by detailed routing; 226 shorts",301,542953,signoff_release_2_0_third.rst
signoff_release_2_0_5a6c913,5a6c913 (make signoff on a clean clone),GDS and full sign-off,-0.320,-0.32,+0.031,"7181 gcells over at global routing; 776 left after the ECO rounds; 265 shorts",251,544376,signoff_release_2_0_third.rst
signoff_release_2_0_c4602d2,c4602d2 (make signoff THREADS=7 on a clean clone; stopped after slack),GDS and slack,-6.563,-11.39,,"7181 gcells over at global routing; 796 left after the ECO rounds",,,signoff_release_2_0_third.rst
signoff_release_2_0_0b2bfe4,0b2bfe4 (make signoff on a clean clone),GDS and full sign-off,-0.280,-0.28,+0.098,"7181 gcells over at global routing; 796 left after the ECO rounds; 261 shorts",330,544765,signoff_release_2_0_third.rst
signoff_release_2_0_b3f8018,b3f8018 (make signoff on a clean clone),GDS and full sign-off,+0.657,0,+0.095,"8243 gcells over at global routing; 828 left after the ECO rounds; 282 shorts",213,542426,signoff_release_2_0_third.rst
signoff_release_2_0_1be223d,1be223d (make signoff THREADS=7 on a clean clone; stopped after slack),GDS and slack,-1.504,-5.876,,"8018 gcells over at global routing; 852 left after the ECO rounds",,,signoff_release_2_0_third.rst
sram_edge_t1,73bd7af with the obstruction 0.7 um short of every macro edge,10_route,-1.778,-55.51,-0.02,"7900 gcells over at global routing; 57 router violations",,,route_closure_sram_edges.rst
sram_edge_t2,73bd7af as t1 with routability-driven global placement,10_route,-0.878,-5.05,-0.02,"5164 gcells over at global routing; 57 router violations",,,route_closure_sram_edges.rst
sram_edge_t3,73bd7af as t1 with the lanes spread by 2 sites,10_route,-1.494,-75.59,-0.07,"8275 gcells over at global routing; 52 router violations",,,route_closure_sram_edges.rst
sram_edge_t4,73bd7af with the SRAM LEF without its met3 edge strips,10_route,+0.191,,,"6849 gcells over at global routing; 12 router violations",,,route_closure_sram_edges.rst
sram_edge_t5,73bd7af as t4 with the obstruction 1.0 um short of every macro edge,10_route,+0.229,,,"6990 gcells over at global routing; 0 router violations; 225 reserved-track exceptions",,,route_closure_sram_edges.rst
sram_edge_t6,73bd7af as t4 with routability-driven global placement,10_route,+0.411,,,"5121 gcells over at global routing; 13 router violations",,,route_closure_sram_edges.rst
sram_edge_t7,73bd7af as t4 with the lanes spread by 2 sites,10_route,+0.012,,,"8568 gcells over at global routing; 2348 router violations",,,route_closure_sram_edges.rst
sram_edge_t8,73bd7af as t4 with the corner setback and antenna repair on the routed wires,10_route,+0.482,,,"6582 gcells over at global routing; 0 router violations; 15 padding exceptions",,,route_closure_sram_edges.rst
sram_edge_t9,b192f2f,14_eco,+0.482,,,"6582 gcells over at global routing; 0 router violations after routing and each ECO round",,,route_closure_sram_edges.rst
antenna_e1,73bd7af with antenna repair on the routed wires in the first ECO round,12_eco,,,,"971 antenna nets before the repair and 11 after",,,route_closure_sram_edges.rst
signoff_release_2_0_b192f2f,b192f2f (make signoff on a clean clone),GDS and full sign-off,-0.942,-0.94,+0.097,"6582 gcells over at global routing; 0 router violations; 0 shorts",65,,route_closure_sram_edges.rst
placement_t12,8b86716 at seed 2,10_route (stopped after 540 s),+0.072,,,"8376 gcells over at global routing; 1170 router violations",,,route_closure_sram_edges.rst
placement_t13,8b86716 at seed 1,10_route,-0.510,,,"7290 gcells over at global routing; 0 router violations",,,route_closure_sram_edges.rst
signoff_release_2_0_0254981,0254981 (make signoff on a clean clone),GDS and full sign-off,+0.422,0,+0.017,"7290 gcells over at global routing; 0 router violations after routing and each ECO round; 0 shorts",20,,route_closure_sram_edges.rst
signoff_range_bit_e7474b6,e7474b6 (make signoff on a clean clone),GDS and full sign-off,+0.726,0,+0.098,"6609 gcells over at global routing; 0 router violations after routing and each ECO round; 0 shorts",23,545906,signoff_range_bit.rst
