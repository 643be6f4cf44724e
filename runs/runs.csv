run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,netlist,note
dev_regions_kept,cts,-1147.7,-3496389.5,-169.6,,,22659.1,development netlist 97842 cells,leaf buffers pushed out of the regions; clock_tree_and_regions.rst
dev_regions_dissolved,cts,-858.0,-2605845.6,-68.4,,,23596.8,development netlist 97842 cells,clk skew 17 ps; clock_tree_and_regions.rst
rtl8_west_strip,place,31.7,0.0,-39.7,,,23560.2,RTL LANES=8 101773 cells,west lanes region 80.3%; region_sizing.rst
rtl8_regions_70,place,14.0,0.0,-41.1,,,23538.8,RTL LANES=8 101773 cells,regions 74%; region_sizing.rst
rtl8_bank_leaf,detailed route (not saved),-38.0,-4409.0,0.2,0 (1366 over adjusted),1421,26574.6,RTL LANES=8,figures at global route; extraction refused the shorts; bank_clocks.rst pins_on_tracks.rst
rtl8_bank_parent,cts,-43.4,-11754.1,-15.1,,,26033.4,RTL LANES=8,bank_clocks.rst
rtl8_pins_on_track,route_eco,-49.3,-7307.9,-9.0,0 (1990 over adjusted),316,26753.9,RTL LANES=8,extracted; pins_on_tracks.rst
rtl4_first,route (stopped in ECO),-344.9,-341692.6,-50.0,0 (1652 over adjusted),316,22753.1,RTL LANES=4 80917 cells,extracted before the ECO round; scan_hold_and_estimates.rst
rtl4_restitch,route_eco,4.7,0.0,4.2,0 (3489 over adjusted),158,21987.4,RTL LANES=4 80917 cells,SLVT 24.6%; scan_hold_and_estimates.rst
rtl4_final_no_wires,layout,82.3,0.0,-17.5,0 (count not kept),0,22417.1,RTL LANES=4 80917 cells,timed without wires; extraction_readback.rst
rtl4_final_extracted,layout,-5.0,-5.0,-1.4,0 (20 over adjusted),0,22567.1,RTL LANES=4 82338 cells,SPEF read back; extraction_readback.rst
rtl4_final_current,layout,-2.3,-3.0,-11.3,0 (4 over adjusted),0,23038.9,RTL LANES=4 82338 cells,SLVT 23.4%; equivalence proved; 2 uncounted M8 spacing markers
rtl4_two_modes,layout,-9.7,-16.8,5.0,0 (2191 over adjusted),0,22825.4,RTL LANES=4 82338 cells,shift hold +5.1; two ECO rounds; two_modes.rst
rtl4_shift_resets_bounded,layout,-20.3,-118.2,0.6,0 (639 over adjusted),0,22556.8,RTL LANES=4 82338 cells,reset pins bounded in shift too; SLVT 23.2%; bank_registers.rst
ci_pair_regions,layout,-54.8,-5100.2,-13.3,0,0,22791.6,RTL frozen 82338 cells,flow with pair regions over the bank registers rebuilt from a clean folder in 16 min; regions since removed; bank_registers.rst
rtl4_pairs_all_bank_cells,layout,-54.8,-5100.2,-13.3,,0,22791.6,RTL LANES=4 82338 cells,experiment taken out; bank_registers.rst
rtl4_pairs_input_registers,layout,-56.4,-1037.8,-1.9,,0,22673.3,RTL LANES=4 82338 cells,experiment taken out; bank_registers.rst
closure_f1_port_buffers,layout,-1.9,-5.0,1.4,,0,21903.3,RTL frozen 82338 cells,strong-buffer tree + HB hold cells + port buffers + ECO stage; 102871 placed cells (10186 hold); sign-off read +45.8 ps SS and +7.7 ps hold FF; hold_and_added_cells.rst and flow_and_signoff.rst
closure_f2_hold_missed_only,layout,2.1,0.0,2.0,,0,21528.5,RTL frozen 82338 cells,clock ports unbuffered; hold repair at missing ends only; 97286 placed cells (5477 hold); sign-off read +67.7 ps SS and +7.3 ps hold FF; hold_and_added_cells.rst
closure_f3_signoff_aim,layout,22.3,0.0,2.2,0 (1835 over adjusted),0,21030.7,RTL frozen 82338 cells,sign-off aim of the tables alone and bank lead measured after the tree; 90266 placed cells (1326 hold); bank buffer inputs at 120.7 ps slew; hold_and_added_cells.rst
closure_f4_bank_buffer_at_feed,layout,22.3,0.0,2.1,0 (1724 over adjusted),0,20979.1,RTL frozen 82338 cells,bank buffer at its feed's driver; 89801 placed cells (1066 hold); bank clock pins at 127.3 ps slew; hold_and_added_cells.rst
closure_f5_bank_buffer_halfway,cts,25.8,0.0,2.3,,,20991.3,RTL frozen 82338 cells,bank buffer halfway to the bank; stopped after the tree with 99.2 ps slew at bank buffer inputs; hold_and_added_cells.rst
closure_f6_bank_slew_guard,layout,17.4,0.0,2.1,0 (2092 over adjusted),0,20949.2,RTL frozen 82338 cells,bank moves held within 10 ps of the clock slew limit; ECO sizes up one clock driver; 90142 placed cells (1197 hold); hold_and_added_cells.rst
closure_f6_signoff,signoff,21.5,0.0,0.6,,0,20949.2,RTL frozen 82338 cells,whole sign-off on the layout of closure_f6_bank_slew_guard from a clean checkout: SIGNOFF PASS with --record (28 checks); hold +0.6 ps FF; IR 1.63%; sign-off cell area 15355.7 um2 without the banks; signoff_closure.rst
release_101_signoff,signoff,21.5,0.0,0.6,,0,20949.2,RTL frozen 82338 cells,--release run on the layout of closure_f6_bank_slew_guard with the corrected views: SIGNOFF PASS (29 checks); release_1_0_1.rst
eco11,layout,17.4,0.0,2.1,,0,20970.3,patched RTL 82545 cells,invalidation ECO on the routed 1.0 database: 154 patch cells and 53 of repair added; no released cell moved or resized; eco_invalidate.rst
eco11_signoff,signoff,21.5,0.0,0.6,,0,20970.3,patched RTL 82545 cells,whole sign-off with --record on eco11: SIGNOFF FAIL (26 passed; frozen exception pattern; equiv undecided on 320 lane registers against the fresh synthesis; clock-pin slew 65.2/60 ps at TT on an added flop); eco_invalidate.rst
eco11_fix,signoff,21.5,0.0,0.6,,,20970.3,patched RTL 82545 cells,clock leaf after legalization and the patched released netlist as the ECO's synthesis: frozen equiv rtl clocks slack electrical PASS in a run of those checks; tag loop +60.6 ps; no whole run; eco_invalidate.rst
eco11_release,signoff,21.5,0.0,0.6,,0,20970.3,patched RTL 82545 cells,"--release run on eco11_fix rebuilt from a clean build folder (ECO DEF d0a34489...): SIGNOFF PASS (30 checks); 207 cells added, 0 moved; IR 1.68%; eco_invalidate.rst"
eco11_bench_sections,bench,,,,,,,patched RTL 82545 cells,"--only lock,design,bench,mutants,coverage with the patched bench's replay and reset-during-fill sections: 27 of 30 and 18 of 20 mutants caught, lines 99.7%, branches 99.4%; eco_invalidate.rst"
release_101_clean,signoff,21.5,0.0,0.6,,0,20949.2,RTL frozen 82338 cells,"--release run from a new checkout of cc330fb with an empty build folder (final DEF 21778e8e... again): SIGNOFF PASS (29 checks); release_1_0_1.rst"
eco11_release_clean,signoff,21.5,0.0,0.6,,0,20970.3,patched RTL 82545 cells,"--release run from a new checkout of 4ad3348 with an empty build folder and the extended ECO bench: SIGNOFF PASS (30 checks); 207 cells added, 0 moved; mutants 90% (control 90%); eco_invalidate.rst"
eco11_power_SS,signoff,,,,,,,patched RTL 82545 cells,"release 1.1 layout, --only power at SS (signoff/txd_eco_corner.toml): 95.84 mW, leakage 4.223 mW, standard cells 2160.7 uW; power_recovery.rst"
eco11_power_FF,signoff,,,,,,,patched RTL 82545 cells,"release 1.1 layout, --only power at FF: 104.08 mW, leakage 2.235 mW, standard cells 172.8 uW; power_recovery.rst"
power12_dev1,recovery,12.0,0.0,2.1,,,20970.3,patched RTL 82545 cells,"64138 swaps; flow leakage at SS 52%; sign-off setup +7.8 ps on tex_ready paths that the flow read at +13.2; DRC deck on its GDS PASS; power_recovery.rst"
power12_dev2,recovery,12.0,0.0,2.1,,,20970.3,patched RTL 82545 cells,"port paths 20 ps and hold guard 20 ps after every input: 52266 swaps, flow leakage at SS 67%; power_recovery.rst"
power12,recovery,12.0,0.0,2.1,,0,20970.3,patched RTL 82545 cells,"hold guard 20 ps on input hold paths only: 55137 swaps; sign-off setup +12.5 ps, hold +0.6 ps, 97.14 mW; standard-cell leakage 59.99% at SS and 57.91% at TT of 1.1; final DEF fac635da... twice; power_recovery.rst"
power12_release_clean,signoff,12.5,0.0,0.6,,0,20970.3,patched RTL 82545 cells,"--release run on a clone of 9034f6f whose build folder began empty (final DEF fac635da... again): SIGNOFF PASS (30 checks); 0 added, removed or moved, 55137 resized, 0 nets rerouted; 97.14 mW; IR 1.67%; power_recovery.rst"
spare_dev9,spare,11.4,0.0,2.1,,0,21070.9,patched RTL 82545 cells,"92 spare groups, ties one pitch from clock wires, re-placement of spares near routing faults: routed clean at the third routing, 46 RVT swaps for input hold; sign-off setup +12.46 ps, hold +0.64 ps, drc PASS; hold against 1.1: 39 endpoints lose up to 0.03 ps at FF; spare_cells.rst"
spare13,spare,11.4,0.0,2.1,,0,21070.9,patched RTL 82545 cells,"ties and spares clear of clock wires by the extraction rules' reach, flop within 32 um: routed clean at the fourth routing, 46 RVT swaps; final DEF 0a43eefd... twice; hold against 1.1: 12 endpoints lose 0.010 to 0.025 ps at FF; spare_cells.rst"
spare13_release_clean,signoff,12.5,0.0,0.6,,0,21070.9,patched RTL 82545 cells,"--release run on the clean build of 3e07516 (final DEF 0a43eefd...): SIGNOFF PASS (30 checks); 1012 added, 0 removed or moved, 46 resized, 184 nets routed (the ties); 97.14 mW, leakage 2.2285 mW; IR 1.67%; spare_cells.rst"
spare_dev10,spare,11.4,0.0,2.1,,0,21070.9,patched RTL 82545 cells,"tie nets kept 0.4 um from two listed clock nets (one of them the wrong net): routed clean at the third routing, DEF 64598145...; sign-off setup +12.5 ps, hold +0.64 ps; hold against 1.1: 6 endpoints lose up to 0.03 ps at FF, texel[13] still; spare_cells.rst"
spare_dev11,spare,11.4,0.0,2.1,,0,21070.9,patched RTL 82545 cells,"the gated clock of g_group[1].g_lane[0] and the leaf of current_block[309] kept clear: unmended DEF 3b8d031f..., 6 endpoints lose 0.010 to 0.013 ps at FF; hold step 6 RVT swaps, final DEF f97bbdb4...; sign-off --only slack setup +12.5 ps, hold +0.64 ps, hold against 1.1 PASS at FF, TT, SS; frozen PASS; spare_cells.rst"
spare13_release_mended,signoff,12.5,0.0,0.6,,0,21070.9,patched RTL 82545 cells,"--release run on a clone whose build began empty at 1dbed2f, brought to 1aec011 before the spare stages and 3d35404 before the run (final DEF f97bbdb4..., unmended 3b8d031f..., both as on the other build): SIGNOFF PASS (30 checks); 1012 added, 0 removed or moved, 52 resized, 184 nets routed (the ties); 97.14 mW, leakage 2.2285 mW; IR 1.67%; hold against 1.1 PASS at FF, TT, SS; spare_cells.rst"
clear_dev1,clear,,,,,180,21070.9,1.4 patched RTL 82211 cells,"changed nets routed alone among the held 1.3 wires as special wiring, clock wires widened by the coupling reach on Metal1 to Metal4: 180 changed pins had no way in (DRT-0073)"
clear_dev2,clear,,,,,6,21070.9,1.4 patched RTL 82211 cells,"clock wires widened on Metal3 and Metal4 only: eight routings, each leaving 6 to 37 violations or touching shapes where changed pins sit beside held ones, with up to 319 held neighbours freed; stopped"
clear_dev3,clear,-50.1,-171.1,2.1,,0,21070.9,1.4 patched RTL 82211 cells,"changed nets routed in the full 1.3 database, every other net do-not-touch (6 gave way): 0 router violations; an AO22 (event | clear) ahead of each clock gate cost the counters' enables 50 ps, and reset branches moved whole after their other loads went to a nearby reset net cost u_fe's reset path 15 ps"
clear_dev4,clear,-110.1,-206.3,2.1,,0,21070.9,1.4 patched RTL 82211 cells,"enables' own gates take the clear; bit 0's event terms formed by spares beside the far event logic, 100 to 270 um of wire back to bit 0: -110 ps"
clear_dev5,clear,0.3,0.0,2.1,,0,21070.9,1.4 patched RTL 82211 cells,"enables keep the event alone, the clear opens the clock gates at their test enable, bit 0's AO22 beside the counter takes the event from the enable net; sign-off --only slack,electrical (clear-slack1): setup +6.2 ps at SS, hold +0.58 ps at FF; the counters' carry chains lose up to 16 ps to the held bits' new loads"
clear_dev6,clear,2.5,0.0,2.1,,0,21070.9,1.4 patched RTL 82211 cells,"the 25 held bits whose data gate serves them alone keep it with its reset pin tied: final DEF 87a6d3dd... on two builds; the spare check found five ties past the plan's fanout of 12"
clear_dev7,clear,3.2,0.0,2.1,,0,21070.9,1.4 patched RTL 82211 cells,"ties taken last within the fanout of 12: 19 spares, 407 nets routed, 13 held nets gave way, 0 router violations; final DEF aa0a7c77fdeaa661..."
clear14_release,signoff,8.9,0.0,0.6,,0,21070.9,1.4 patched RTL 82195 cells,"--release run on the clone of 8b4ecdc (final DEF aa0a7c77...): SIGNOFF FAIL, 28 passed; equiv fails on its pairing of registers by name (93 without partner each side, 400 next states read as different), record has no txd-clear row; goals met: 0 cells added, removed, resized or moved, 485 nets rerouted, 97.145 mW, leakage 2.2284 mW; IR 1.67%, DRC 0, rtl passed with 865 points on random cycles"
outline_frozen_clean,signoff,21.5,0.0,0.6,,0,20949.2,RTL frozen 82338 cells,"outline frozen in the settings (18b2e2c): a new clone with an empty build folder wrote final DEF 21778e8e... again, every stage DEF equal to a clean build of aa151d0; --release run SIGNOFF PASS (29 checks), die area 39994 within 39994 to 39995; outline-fault fails one site wider; frozen_outline.rst"
clear14_equiv_retry,signoff,,,,,,21070.9,1.4 patched RTL 82211 cells,"sign-off 1.6d --only equiv on the rebuilt 1.4 layout (final DEF aa0a7c77... again, clean build of 18b2e2c): FAIL (open, tool row), 4 of 6 items; 33 registers without partner, 40 unmatched, 119 ring copy bits different, 156 lane registers undecided, u_ring.acknowledge clock read as different; counter_clear.rst"
clear14_record,signoff,8.9,0.0,0.6,,,21070.9,1.4 patched RTL 82195 cells,"--record --only with the checks of the main figures on the rebuilt 1.4 layout (final DEF aa0a7c77...): 16 txd-clear rows written to runs/signoff.csv (setup 8.9 ps, power 97.145 mW, wire 874784 um); goals erred on the five frozen figures that the run left out; counter_clear.rst"
clear14_equiv_idle,clear,,,,,,21070.9,1.4 patched RTL 82211 cells,"make clear-equiv on an idle machine, clean build of 18b2e2c (final DEF aa0a7c77...): final netlist against the synthesis INCONCLUSIVE, 24 lane points (g_group[0].g_lane[1].u_lane.stage2_weight) undecided within 3600 s; 61 min; counter_clear.rst"
