Runs
====

Every run of the flow that decided something, in order. Timing is read in ``func`` at the slow corner after setup repair, with ideal clocks and the parasitics of the stage named. Hold is the worst over both corners. Area is the standard-cell area without macros, and utilization is over the placement rows (core less macros, halos and keep-out). Overflow is the global router's total.

.. csv-table::
   :header: Run, Commit, Stage reached, WNS (ns), TNS (ns), Hold (ns), Overflow, DRC, Cells or area, Util., Record

   first synthesis, 6c8067d, synthesis, , , , , , "71,772 cells", , synth_cells.txt
   "2,400 x 1,500 outline", 6c8067d, placement, -4.589, "-7,134", -0.420, , , , 80.5%, first_placement.rst
   "2,750 x 1,720 outline", 6c8067d, placement, -3.159, "-5,532", -0.487, , , , 48.9%, first_placement.rst
   "2,880 x 1,800 outline", b856a95, placement, -14.642, "-23,357", -0.521, , , "85,316 cells", 46.5%, first_placement.rst
   scratch global route, b856a95, global route, , , , "2,652", , , , first_placement.rst
   clock tree and route, b856a95, global route (stopped), -15.40, "-16,846", +0.020, "24,274", , , , backend_first.rst
   CI run, a72f310, placement, -12.18, , , , , , , backend_first.rst
   timing-fixed RTL, 4cfc81a, placement, -1.696, "-2,039", -0.516, , , "1,456,421 um2", 47.0%, placement_4cfc81a.rst
   congestion floorplan, da5d20a, placement and global route, -12.80, "-20,964", -0.410, 0, , , 46.9%, floorplan_congestion.rst
   congestion floorplan, 4cfc81a, placement and global route, -2.185, "-2,820", -0.452, 0, , , 47.3%, floorplan_congestion.rst
   congestion floorplan, f41d336, placement and global route, -4.175, "-3,150", -0.464, 0, , , 48.0%, floorplan_congestion.rst
   congestion floorplan, 2f212b7, placement, -3.003, "-3,845", -0.490, , , , , placement_4cfc81a.rst
   congestion floorplan, 2f212b7, clock tree and global route, -4.660, "-15,101", +0.020, 0, , , , backend_second.rst
   CI run, 99009a6, placement, -2.504, "-2,917", -0.466, , , , , placement_1d21b41.rst
   CI run, 1d21b41, placement, -0.991, -354.7, -0.391, , , "1,602,652 um2", 52.1%, placement_1d21b41.rst
   "clock tree, scan_en at the command budget", da26e5f, clock tree, -1.861, "-3,438", +0.020, , , , , routed_00ed8dd.rst
   first global route, a2d4b4c, global route (stopped), , , , 25, , , , routed_00ed8dd.rst
   placement, 00ed8dd, placement, -0.991, -331.0, -0.391, , , "1,602,625 um2", 52.1%, routed_00ed8dd.rst
   clock tree, 00ed8dd, clock tree, -0.418, -7.0, +0.020, , , "1,760,295 um2", 57.2%, routed_00ed8dd.rst
   global route, 00ed8dd, global route, -2.756, -209.9, -0.127, 0, , , , routed_00ed8dd.rst
   "routed, extracted, sign-off", 00ed8dd, GDS, -4.937, "-1,064", -0.079, 0, 0, "1,771,956 um2", 57.6%, routed_00ed8dd.rst
   "outline 2,976 x 1,860, settings only", 00ed8dd, placement and global route, , , , 2, , , , routed_00ed8dd.rst
   "placement re-timed, fitted wire figures", 00ed8dd, placement, -2.864, "-3,373", , , , , , wire_estimates.rst
   "global route re-timed, fitted wire figures", 00ed8dd, global route, -4.937, "-1,284", , , , , , wire_estimates.rst
   "constant tables as logic", 258c120, synthesis, , , , , , "92,366 cells", , rtl_proof.rst
   "tables as logic, constants unstored", d22da05, synthesis, , , , , , "92,247 cells", , rtl_proof.rst
   "frozen outline, platform wire figures", b00ba5e, placement, -1.199, -461.1, -0.443, , , , , frozen_outline.rst
   "frozen outline, fitted wire figures", 2bbf9dd, placement, -1.621, "-1,808.6", -0.508, , , "1,620,702 um2", 47.6%, frozen_outline.rst
   "frozen outline, clock tree", 2bbf9dd, clock tree, -0.904, -25.1, +0.050, , , , , frozen_outline.rst
   "frozen outline, global route with setup repair", 9aa9b71, global route, -0.767, -7.0, +0.006, 0, , "1,810,829 um2", 53.2%, frozen_outline.rst
   "ECO stage, three setup rounds over every endpoint", "000f308 with eco_setup_rounds 3", ECO route (stopped), , , , , , "1,161 resized", , eco_stage.rst
   "ECO stage, slew, capacitance and hold", 000f308, ECO route, -4.360, "-1,443", -0.019, , , "190 added, 35 resized", , eco_stage.rst
   "ECO stage, sizing on the 20 worst endpoints, before routing", "06bb8d5 with ECO_REPAIR_ONLY", ECO repair, -3.519, -884.4, +0.050, , , "345 added, 102 resized", , eco_stage.rst
   "ECO stage, sizing on the 100 worst endpoints twice, before routing", "06bb8d5 with ECO_REPAIR_ONLY", ECO repair, -3.267, -510.2, +0.050, , , "345 added, 346 resized", , eco_stage.rst
   "ECO stage, sizing on the 300 worst endpoints three times, before routing", "06bb8d5 with ECO_REPAIR_ONLY", ECO repair, -3.251, -125.9, +0.050, , , "345 added, 926 resized", , eco_stage.rst
   "ECO stage, sizing on the 100 worst endpoints twice, routed", 06bb8d5, ECO route (stopped), , , , , , "345 added, 344 resized", , eco_stage.rst
   "ECO stage at 7.246 ns, sizing on the 100 worst endpoints twice, before routing", "d79558b with ECO_REPAIR_ONLY", ECO repair, -3.632, -961.1, +0.050, , , "345 added, 394 resized", , eco_stage.rst
   "tables as logic, clock tree", 273c86c, clock tree, -1.465, -95.9, +0.049, , , , , repair_chains.rst
   "tables as logic, global route", 273c86c, global route (detailed route stopped), -1.426, -11.3, -0.066, 0, , , , repair_chains.rst
   "chains removed, reset bound", 98a5fbf, placement, -1.260, -156.6, , , , , , repair_chains.rst
   "chains removed, reset bound", 98a5fbf, clock tree, -0.699, -2.1, +0.049, , , , , repair_chains.rst
   "repair after antennas", dd0f22b, global route (stopped on EST-0104), -1.187, -3.9, -0.017, 0, , , , repair_chains.rst
   "second repair before the antennas", b41e5dd, global route, -1.317, -10.9, -0.027, 0, , , , routed_b41e5dd.rst
   "routed, extracted, sign-off", b41e5dd, GDS, -1.515, -18.8, +0.005, 0, 0, "1,803,862 um2", 53.0%, routed_b41e5dd.rst
   "post-route repair stage on b41e5dd", b1e68d4, ECO route, -0.590, -37.6, +0.028, , 0, "103 added, 26 resized, 12 moved", , routed_b41e5dd.rst
   "registered unit boundaries, CI run", b1e68d4, placement, -0.53, , , , , , , rebuffer_chains.rst
   "RTL before registered boundaries, fitted wires", ac24d74, placement, -1.519, "-1,798", -0.508, , , "92,486 cells", , placement_62ede9f.rst
   "registered unit boundaries", b0d44b1, placement, -1.391, -967.9, -0.498, , , "95,272 cells", , placement_62ede9f.rst
   "registered boundaries, rebuffer chains in repair", 6665049, placement, -2.302, -615.6, -0.491, , , "99,773 cells", , placement_62ede9f.rst
   "registered boundaries, unit fixes", 62ede9f, placement, -0.982, -589.5, -0.467, , , "99,871 cells", , placement_62ede9f.rst
   "registered boundaries on the frozen outline", bf634d5, placement, -2.300, "-1,321.7", -0.464, , , "99,460 cells", , placement_62ede9f.rst
   "rebuffer chains removed, second repair", 6a2fb5f, placement, -0.597, -3.5, -0.464, , , "99,460 cells", , rebuffer_chains.rst
   "main's RTL, rebuffer chains removed", ea2c8d6, placement, -0.357, -4.3, -0.520, , , "92,247 cells", , rebuffer_chains.rst
   "step register and skid check, one repair", 70df7b5, placement, -0.984, -885.6, -0.510, , , "99,130 cells", , rebuffer_chains.rst
   "step register and skid check, second repair", 70df7b5, placement, -0.837, -119.1, -0.510, , , "99,130 cells", , rebuffer_chains.rst
   "skid load from the incoming word", 1335ad0, placement, -0.525, -2.4, -0.497, , , "99,204 cells", , rebuffer_chains.rst
   "clock tree, rebuffer chains kept", 6a2fb5f, clock tree, -2.237, -69.2, +0.049, , , , , rebuffer_chains.rst
   "clock tree, rebuffer chains removed", 4662bf3, clock tree, -1.136, -9.0, +0.049, , , , , rebuffer_chains.rst
   "clock tree, skid load from the incoming word", 1335ad0, clock tree, -0.882, -4.5, +0.049, , , , , rebuffer_chains.rst
   "global route, rebuffer chains removed", 4662bf3, global route (stopped), , , , , , , , rebuffer_chains.rst
   "antenna repair, then repair in the same session", b41e5dd databases, global route (stopped on EST-0104), , , , , , , , antenna_repair.rst
   "repair in a new session after the diodes", b41e5dd databases, global route, +0.001, 0.000, -0.027, , , "21 buffers, 7 resized", , antenna_repair.rst
   "test_mode free in the flow constraints", 1427433, clock tree (stopped), -6.115, -397.2, , , , , , antenna_repair.rst
   "registered unit boundaries, placement", 34a30de, placement, -0.34, , , , , "3,193,980 um2 with macros", , congestion_34a30de.rst
   "registered unit boundaries, clock tree", 34a30de, clock tree, -0.663, -3.8, +0.049, , , , , congestion_34a30de.rst
   "registered unit boundaries, global route", 34a30de, global route (stopped on GRT-0116), , , , 596, , , , congestion_34a30de.rst
   "Metal2 0.50 and Metal3 0.40", 34a30de databases, global route (stopped), -18.358 before repair, , , 0, , , , congestion_34a30de.rst
   "Metal2 0.45 and Metal3 0.35", 34a30de databases, global route (crashed in chain removal), -7.403 before repair, , , 0, , , , congestion_34a30de.rst
   "Metal2 0.45 and Metal3 0.35, repair after the diodes", b74f00c with the databases of 34a30de, global route (stopped on GRT-0116 after the second repair), +0.086, 0.000, -0.608, 0 before the last legalization, , , , congestion_34a30de.rst
   "second session without hold repair", 32262cc with the databases of b74f00c, global route, +0.086, 0.000, -0.608, 0, , , , congestion_34a30de.rst
   "detailed route", 32262cc, detailed route (stopped at its third pass), , , , , "66,898 router violations", , , congestion_34a30de.rst
   "channels and corridors at 50%", 96c4d66 with changed settings, placement, -0.74, , , "7,007 (five iterations, 0.10 above Metal3)", , , , congestion_34a30de.rst
   "channels at 60%", 96c4d66 with changed settings, placement, -0.65, , , "6,597 (five iterations, 0.10 above Metal3)", , , , congestion_34a30de.rst
   "channels at 60%, density 0.75", 96c4d66 with changed settings, placement, -0.23, , , "3,223 (five iterations, 0.05 above Metal3)", , , , congestion_34a30de.rst
   "channels at 60%, density 0.70", 96c4d66 with changed settings, placement, -0.59, , , , , , , congestion_34a30de.rst
   "Metal4 and Metal5 at 0.05, clock tree", 0e2b6b8, clock tree, -0.663, -4.2, +0.049, , , , , routed_d2294e5.rst
   "Metal4 and Metal5 at 0.05", 0e2b6b8, global route (stopped in repair), -16.192 before repair, , -1.383, 0, , , , routed_d2294e5.rst
   "Metal4 and Metal5 at 0", d2294e5, global route, -0.648, -0.8, -0.401, 0, , "2,009,880 um2", 59.0%, routed_d2294e5.rst
   "detailed route", d2294e5, detailed route (stopped in its eighth pass), , , , , "7,966 router violations", , , routed_d2294e5.rst
   "detailed route, again", d2294e5, detailed route (stopped in its seventh pass), , , , , "9,398 router violations", , , clock_tree_ties.rst
   "small clock leaves, shared ties (6 threads)", 8f8f952, clock tree, -0.352, -1.8, +0.049, , , "1,810,898 um2", 53.2%, clock_tree_ties.rst
   "small clock leaves, shared ties (6 threads)", 8f8f952, global route, +0.002, 0, -0.375, 0, , "1,861,685 um2", 54.7%, clock_tree_ties.rst
   "detailed route", 8f8f952, detailed route (stopped after its ninth pass), , , , , "2,257 router violations", , , clock_tree_ties.rst
   "detailed route, 14 threads", 8f8f952, detailed route (stopped after its fourteenth pass), , , , , "352 router violations", , , route_passes_8f8f952.rst
   "global route again, five iterations", 8f8f952, global route (congestion map), , , , 312, , , , route_passes_8f8f952.rst
   "detailed route with saved passes, 8 threads", e606f31 on 8f8f952's global route, detailed route (stopped in its twelfth pass), , , , , "1,847 router violations after its tenth pass", , , route_passes_8f8f952.rst
   "detailed route resumed from the eleventh pass, 12 threads", 8f8f952, detailed route (stopped after its twelfth resumed pass), , , , , "518 router violations", , , route_passes_8f8f952.rst
   "extracted before the end of routing", 8f8f952 (pass saved with 906 router violations), extraction and sign-off timing, -0.750, -29.41, -0.366, , "906 router violations", "1,861,685 um2", 54.7%, extract_8f8f952.rst
   "four read buses", 823f9bf, placement, -1.368, -28.9, , , , , , operand_buses.rst
   "four read buses", 823f9bf, clock tree, -1.829, -32.5, +0.042, , , , , operand_buses.rst
   "four read buses", 823f9bf, global route, -0.943, -15.2, -0.144, 0, , "1,828,656 um2", 53.7%, operand_buses.rst
   "four read buses, 8 threads", 823f9bf, detailed route (stopped in its fourteenth pass), , , , , "156 router violations after its thirteenth pass", , , operand_buses.rst
   "crossbar grants and waiting set registered", 336e141, placement, -0.085, -0.2, -0.414, , , , , crossbar_control.rst
   "every copy kept", 15bb13b, placement, -0.385, -3.4, -0.469, , , , , crossbar_control.rst
   "formatter shift copies", 16e09c2, placement, -0.324, -2.4, -0.464, , , , , crossbar_control.rst
   "crossbar control from registers", 0a65da5, placement, -0.32, , , , , , , crossbar_control.rst
   "crossbar control from registers", 0a65da5, clock tree, -0.330, -2.6, +0.045, , , , , crossbar_control.rst
   "crossbar control from registers", 0a65da5, global route, +0.059, 0, -0.063, 0, , "1,851,397 um2", 54.4%, crossbar_control.rst
   "crossbar control from registers, 6 threads", 0a65da5, detailed route (stopped in its first antenna round), , , , , "0 router violations after the fifteenth pass, 83 antenna nets", , , crossbar_control.rst
   "detailed route resumed from the fourteenth pass, 8 threads", 0a65da5, detailed route and two antenna rounds, , , , , "0 router violations, 0 antenna nets", , , routed_0a65da5.rst
   "routed, before the post-route stage", 0a65da5, extraction, -0.736, -9.9, -0.046, , "0 router violations", , , routed_0a65da5.rst
   "post-route stage, 8 threads", 0a65da5, post-route repair (33 router passes), -0.580, -3.0, -0.000, , "0 router violations", , , routed_0a65da5.rst
   "final database, sign-off", 0a65da5, sign-off (SIGNOFF FAIL), -0.580, -3.0, -0.653 (scan), , 0, "1,854,112 um2", 54.5%, routed_0a65da5.rst
   "round 1 at 138 MHz, 8 threads", 0a65da5 base with 162fffa scripts, repair (route stopped after two passes), -0.071 (resizer), -0.2 (resizer), , , "9,266 router violations after the second pass", , , eco_rounds.rst
   "reset copies as a third stage, landing checks", 12c4191 (RTL of 37b155e), placement, -0.38, , , , , , , routed_0a65da5.rst
   "reset copies as a third stage, 5 threads", 12c4191 (RTL of 37b155e), clock tree, -0.782, -12.5, -0.733, , , , , routed_0a65da5.rst
   "reset copies as a third stage, 5 threads", 12c4191 (RTL of 37b155e), global route, +0.098, 0, -0.101, 0, , , , routed_0a65da5.rst
   "clock gates balanced on the placement estimate, 4 threads", variant of f8edd3c's tree stage (RTL of 37b155e), global route (stopped on congestion after hold repair), , , -0.399, "not reported", , , , clock_gates.rst
   "clock gates balanced on a global route, 6 and 8 threads", f8edd3c (RTL of 37b155e), detailed route (stopped at once on DRT-0222), +0.093, 0, +0.017, 0, , "1,810,859 um2", 53.2%, clock_gates.rst
   "clock gates balanced on a global route, 8 threads", ba98894 (RTL of 37b155e), clock tree, -0.012, -0.044, +0.046, , , , , clock_gates.rst
   "clock gates balanced on a global route, 8 threads", ba98894 (RTL of 37b155e), global route, +0.044, 0, -0.024, 0, , "1,811,051 um2", 53.2%, clock_gates.rst
   "detailed route, 8 threads", ba98894 (RTL of 37b155e), detailed route and two antenna rounds, , , , , "0 router violations, 0 antenna nets", , , routed_ba98894.rst
   "routed, before the post-route stage", ba98894 (RTL of 37b155e), extraction, -0.650, -5.9, -0.004, , "0 router violations", , , routed_ba98894.rst
   "post-route stage, 8 threads", 1c597bb on ba98894's route, post-route repair (14 router passes), -0.836, -3.4, +0.021, , "0 router violations", , , routed_ba98894.rst
   "final database, sign-off of six checks", ba98894 with 1c597bb's post-route stage, "sign-off --only slack, clocks, electrical, crossings, rtl, equiv", -0.836, -3.4, "passes (both modes)", , , , , routed_ba98894.rst
   "final database, complete sign-off", ba98894 with 1c597bb's post-route stage (at c9f1fa1), "signoff run: SIGNOFF OPEN, 27 passed, slack, clocks and electrical open", -0.836, -3.4, +0.021, , "0 markers", "1,812,780 um2", 53.2%, routed_ba98894.rst
   "output registers onto their driving gates, ties left behind (trial C)", 37b155e (script not kept), global route, -0.282, -1.9, -0.704, 0, , , , read_registers.rst
   "output registers onto their driving gates with their ties (trial D)", d4fedfd (RTL of 37b155e), global route (stopped after setup repair), -1.363, -30.1, -0.152, 0, , , , read_registers.rst
   "read registers beside their macros (trial E)", 22824d8 (RTL of 37b155e), placement, -0.38, -3.95, , , , "3,072,420 um2 with macros", , read_registers.rst
   "read registers beside their macros (trial E)", 22824d8 (RTL of 37b155e), clock tree, -0.162, -0.269, +0.048, , , , , read_registers.rst
   "read registers beside their macros (trial E)", 22824d8 (RTL of 37b155e), global route, -0.003, -0.003, 0.000, 0, , "1,806,098 um2", 53.1%, read_registers.rst
   "tree stage hold repair on a global route (trial F)", d46b838 (RTL of 37b155e), clock tree (on the global route), -1.005, -9.2, +0.006, , , , , read_registers.rst
   "tree stage hold repair on a global route (trial F)", d46b838 (RTL of 37b155e), global route, +0.049, 0, +0.040, 0, , "1,788,072 um2", 52.5%, read_registers.rst
   "detailed route, 8 threads (trial F)", d46b838 (RTL of 37b155e), detailed route and two antenna rounds, , , , , "0 router violations, 0 antenna nets", , , read_registers.rst
   "routed, before the post-route stage (trial F)", d46b838 (RTL of 37b155e), extraction, -0.763, -7.1, -0.013, , "0 router violations", , , read_registers.rst
   "post-route stage, incremental global-route end (trial F)", 29a79ca on d46b838's route, post-route repair (route stopped after four passes), , , , , "about 20,400 router violations", , , eco_stage.rst
   "post-route stage, full global route with reserves (trial F)", scratch of 3f039d2 on d46b838's route, post-route repair, -3.280, -270.3, +0.041, , "0 router violations", , , eco_stage.rst
   "post-route stage, full global route without reserves (trial F)", scratch of 15ec841's predecessor on d46b838's route, post-route repair, -1.184, -19.9, +0.041, , "0 router violations", , , eco_stage.rst
   "post-route stage, old guides kept (trial F), 8 threads", 15ec841 on d46b838's route, post-route repair (5 router passes, one antenna round), -0.649, -8.6, +0.041, , "0 router violations", , , eco_stage.rst
   "final database, complete sign-off (trial F)", d46b838 with 15ec841's post-route stage (at 83791a6), "signoff run: 27 passed, slack and electrical open, clocks failed only on its stale pending row", -0.649, -8.6, "passes (both modes)", , "0 markers", "1,791,103 um2", 52.6%, read_registers.rst
   "round 1 at 138 MHz on ba98894, 7 threads", ba98894 base with 15ec841's post-route stage, "repair, route (two antenna rounds), signoff --only slack, electrical, clocks", -0.669, -5.2, +0.024, , "0 router violations", , , eco_rounds.rst
   "post-route stage, sizing before buffering, diodes off for the electrical repair (trial G), 8 threads", 528be1c on d46b838's route, post-route repair (two antenna rounds), -0.437, -0.7, +0.040, , "0 router violations", , , eco_stage.rst
   "final database, complete sign-off (trial G)", d46b838 with 528be1c's post-route stage, "signoff run: 28 passed, slack and electrical open (SIGNOFF OPEN)", -0.437, -0.66, "+0.022 (fast, func and scan)", , "0 markers", "1,791,007 um2", 52.6%, eco_stage.rst
   "round 1 at 138 MHz on trial G, 7 threads", 3f5e666 on trial G's final database, "repair, route (two antenna rounds), complete signoff run: 28 passed, slack failed, power and IR failed on the workload's period", -0.686, -4.18, +0.022, , "0 markers", "1,791,640 um2", 52.6%, eco_rounds.rst
   "round 1 at 138 MHz, power with the workload at 7.246 ns", 7aa76cf, "signoff run --only power,ir: 129.8 mW, IR 0.47%", , , , , , , , eco_rounds.rst
   "post-route stage of 3f5e666 on d46b838's route (trial G2), 4 threads", scratch of 3f5e666, post-route repair (two antenna rounds), -0.448, -0.9, +0.043, , "0 router violations", , , eco_stage.rst
   "round 2 at 138 MHz on round 1 of trial G, 7 threads", scratch of 3f5e666 with c817b4e's round step, "repair, route (one antenna round), signoff --only slack, electrical, clocks, frozen", -0.314, -1.66, +0.022, , "0 router violations", , , eco_rounds.rst
   "RTL of the five pairing fixes (trial H), 8 threads", 078e59b, placement, -1.578, -11.0, -0.447, , , , , layout_078e59b.rst
   "RTL of the five pairing fixes (trial H), 8 threads", 078e59b, clock tree (on the global route), -3.010, -54.2, -0.076, , , , , layout_078e59b.rst
   "RTL of the five pairing fixes (trial H), 8 threads", 078e59b, global route (detailed route not started), -1.699, -14.7, +0.027, 0, , , , layout_078e59b.rst
   "RTL of 37b155e placed again for comparison, 8 threads", cd524b2 with the RTL of 37b155e, placement, -0.381, -3.95, -0.563, , , , , layout_078e59b.rst
   "timing-driven global placement, its buffers kept, 4 threads", scratch of b574e4d (RTL of 078e59b), placement, +0.04, 0, , , , , , placement_f8c2f72.rst
   "timing-driven global placement, its buffers dropped, 4 and 8 threads", 2800ffa and a scratch of it, placement (stopped after the first repair pass), -2.853, , , , , , , placement_f8c2f72.rst
   "timing-driven global placement (trial I), 8 threads", f8c2f72 (RTL of 078e59b), placement, +0.04, 0, , , , "3,072,812 um2 with macros", , placement_f8c2f72.rst
   "timing-driven global placement (trial I), 8 threads", f8c2f72 (RTL of 078e59b), global route, +0.121, 0, -0.032, 0, , , , placement_f8c2f72.rst
   "detailed route (trial I), 8 threads", f8c2f72, detailed route and two antenna rounds, -0.004, -0.004, -0.036, , "0 router violations", , , placement_f8c2f72.rst
   "post-route stage and final database (trial I), 8 threads", eddcede on f8c2f72's route, final GDS, -0.013, -0.013, +0.046, , "0 router violations", , , placement_f8c2f72.rst
   "final database, complete sign-off (trial I)", 8589821 (RTL of 078e59b), "signoff run: 27 passed, slack, electrical (one capacitance miss) and size open, record failed (run not recorded)", -0.013, -0.013, "+0.046 (fast, both modes)", , "0 markers", "about 1,778,900 um2", 52.3%, placement_f8c2f72.rst
   "RTL of the pairing fix (trial J), 8 threads", d4336c7, placement, +0.01, 0, , , , , , layout_d4336c7.rst
   "RTL of the pairing fix (trial J), 8 threads", d4336c7, clock tree, +0.072, 0, -0.221, , , , , layout_d4336c7.rst
   "RTL of the pairing fix (trial J), 8 threads", d4336c7, global route, +0.108, 0, -0.151, 0, , , , layout_d4336c7.rst
   "detailed route (trial J), 8 threads", d4336c7, detailed route and two antenna rounds, -0.016, -0.016, -0.188, , "0 router violations", , , layout_d4336c7.rst
   "post-route stage and final database (trial J), 8 threads", ae4b2bf on d4336c7's route, final GDS (the stage's route went on from a saved pass), -0.045, -0.045, +0.039, , "0 router violations", , , layout_d4336c7.rst
   "final database, complete sign-off (trial J)", 3d8e184 (RTL of d4336c7), "signoff run --record: 27 passed, slack, electrical (one capacitance miss, 300.4 fF) and size open", -0.045, -0.045, "+0.030 (fast, both modes)", , "0 markers", "1,791,597 um2", 52.6%, layout_d4336c7.rst
   "round 1 at 138 MHz on trial J, 8 threads", 4d70510, "repair, route (one antenna round)", +0.012, 0, +0.050, , "0 router violations", "1 added, 12 resized, 3 moved", , eco_rounds.rst
   "round 2 at 138 MHz on trial J, 8 threads", 4fcd154, "register sizing, route (two antenna rounds), final GDS", +0.009, 0, +0.047, , "0 router violations", "14 resized, 6 moved", , eco_rounds.rst
   "round 2 on trial J, partial sign-off", 1c6f79c, "signoff run --only slack, electrical, clocks, frozen, placement, routing: all pass but a stale pending row", +0.016, 0, "+0.030 (fast, both modes)", , , "about 1,791,800 um2", 52.6%, eco_rounds.rst
   "SRAM input diodes (trial K), 8 threads", b7d9867 (RTL of d4336c7), global route with 890 SRAM diodes, +0.108, 0, -0.151, 0, , , , sram_diodes.rst
   "detailed route (trial K), 8 threads", b7d9867, detailed route and two antenna rounds, +0.010, 0, -0.215, , "0 router violations", , , sram_diodes.rst
   "post-route stage and final database (trial K), 8 threads", b7d9867, final GDS, +0.010, 0, +0.049, , "0 router violations", "1,796,501 um2", 52.8%, sram_diodes.rst
   "final database, electrical sign-off (trial K)", b7d9867, "signoff run --only electrical: 1 slew miss at u_cv4/u_mem/A_REN, 1 capacitance miss", , , , , , , , sram_diodes.rst
   "final database, complete sign-off (trial K)", b7d9867, "signoff run --record: 27 passed, electrical and size open, slack failed only on its stale pending row", +0.010, 0, "+0.027 (fast, both modes)", , "0 markers", "1,796,501 um2", 52.8%, sram_diodes.rst
   "stricter antenna deck on trial K's GDS, 6 threads", b7d9867, "tests/antenna/run.sh: passes, 6 gates at 200.1 to 200.5, none over 220", , , , , , , , sram_diodes.rst
   "round 1 at 138 MHz on trial K, 8 threads", b7d9867, "repair, route (one antenna round)", -0.029, -0.029, +0.050, , "0 router violations", "3 added, 11 resized, 4 moved", , eco_rounds.rst
   "round 2 at 138 MHz on trial K, 8 threads", b7d9867, "register sizing, route (one antenna round), final GDS", -0.029, -0.029, +0.032, , "0 router violations", "8 resized, 3 moved", , eco_rounds.rst
   "round 2 on trial K, partial sign-off", b7d9867, "signoff run --only slack, electrical, clocks, frozen, placement, routing, antenna: slack and electrical fail, the rest pass; stricter antenna deck passes", -0.029, -0.029, "+0.027 (fast, both modes)", , , "1,796,682 um2", 52.8%, eco_rounds.rst
   "post-route stage with a 5% electrical margin (trial L), 8 threads", 09c7ff0 on trial K's route, final GDS, +0.060, 0, +0.049, , "0 router violations", "72 added, 39 resized", , electrical_margin.rst
   "post-route stage with a 10% margin, first start", e528587 on trial K's route, "post-route repair (stopped on RSZ-3003)", , , , , , "85 resized", , electrical_margin.rst
   "post-route stage with a 10% electrical margin (trial M), 8 threads", 9cf0ff5 on trial K's route, final GDS, +0.032, 0, +0.020, , "0 router violations", "74 added, 78 resized", , electrical_margin.rst
   "final database, complete sign-off (trial M)", 9cf0ff5, "signoff run --record: 28 passed, electrical (one capacitance miss, 301.1 fF) and size open", +0.032, 0, "+0.020 (fast, both modes)", , "0 markers", "1,796,793 um2", 52.8%, electrical_margin.rst
   "round 1 at 138 MHz on trial M, 8 threads", 9cf0ff5, "repair, route (one antenna round)", +0.073, 0, +0.050, , "0 router violations", "6 added, 31 resized, 15 moved", , eco_rounds.rst
   "round 2 at 138 MHz on trial M, 8 threads", 9cf0ff5, "repair, route, final GDS", +0.086, 0, +0.050, , "0 router violations", "1 added, 1 resized, 1 moved", , eco_rounds.rst
   "round 2 on trial M, complete sign-off", 9cf0ff5, "signoff run --record: 30 passed, size open", +0.086, 0, "+0.028 (fast, both modes)", , "0 markers", "1,797,036 um2", 52.8%, eco_rounds.rst
   "stricter antenna deck on both GDS of trial M, 4 and 3 threads", 9cf0ff5, "tests/antenna/run.sh: both pass, 4 gates at 200.4 to 200.5, none over 220", , , , , , , , electrical_margin.rst
   "post-route stage with electrical passes after its routing (trial N), 8 threads", 72dda7a, "post-route stage, electrical pass 2 (stopped with the session)", , , "-0.008 (fast, flow SDC, after pass 1)", , "0 router violations (first routing and pass 1)", "pass 1: 14 resized, 3 back; pass 2: 1 resized", , electrical_margin.rst

The DRC column counts the kit deck's markers in sign-off. The clock-tree row gives setup after repair at the slow corner with the hold of both corners.
