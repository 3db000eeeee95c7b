date,commit,build,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-19,working tree,build/pd,route,27.0,0.0,12.7,0,0,,48,layout flow as found: slow corner only; sign-off setup +38.7 ps and hold -19.0 ps at FF on 518 endpoints (run place_to_gds)
2026-12-20,working tree,build/pd,route,39.1,0.0,7.2,0,0,8266.7,50,hold repaired at SS and FF with the SS and FF libraries loaded; scan enable left free (run place_to_gds)
2026-12-20,working tree,build/nfu,signoff,46.6,0.0,6.9,0,0,8266.7,49.8,first whole sign-off: FAIL on IR drop (5.62% VDD and 5.49% VSS at the tag memories) and 65 unbuffered ports; structure and crossings listing (run first_signoff)
2026-12-20,working tree,build/pd,route,30.5,0.0,8.1,0,0,8408.4,50,625 port buffers before placement; sign-off electrical left scan_out[12] and scan_out[13] bare (run first_signoff)
2026-12-20,working tree,build/pd,route,34.3,0.0,0.5,0,0,8303.9,50,grid densified from M5 to M9; routed clean in 38 s; scan outputs buffered at stitching (run power_grid)
2026-12-20,working tree,build/pd,eco,34.3,0.0,10.2,0,0,8396.9,50,"one ECO round on extracted wires for hold under 5 ps at FF: 1161 hold buffers and 271 resized cells, 2705 nets rerouted clean (run power_grid)"
2026-12-20,working tree,build/nfu,signoff,41.1,0.0,10.3,0,0,8396.9,50.3,second whole sign-off with --record: SIGNOFF PASS (28 passed) and the project's checks PASS; IR 1.61% VDD and 1.19% VSS (run signoff_pass)
2026-12-20,0a44113,build/nfu,eco,25.0,0.0,10.4,0,0,8392.7,50,held line after RTL freeze (design review R11 and R13); 3 slew violations left at SS (run held_line)
2026-12-20,d83a2b4,clean clone,signoff,32.5,0.0,10.0,0,0,8392.7,50.3,whole make signoff: FAIL on slew at SS (3 pins on one net; 0.344 ns against 0.32); other 27 checks and make checks PASS (run held_line)
2026-12-20,ed06562,build/nfu,eco,25.0,0.0,10.4,0,0,8392.8,50,ECO stage also repairs slew and capacitance: 1 buffer and 0 violations (run held_line)
2026-12-20,ed06562,clean clone,signoff,32.5,0.0,10.0,0,0,8392.8,50.3,whole make signoff: SIGNOFF PASS (28 passed) and make checks PASS (run held_line)
2026-12-20,c6e5160,clean clone,signoff,32.5,0.0,10.0,0,0,8392.8,50.3,third whole make signoff with --record: SIGNOFF PASS (28 passed) and make checks PASS (run held_line)
2026-12-20,working tree,build/r12,route,24.2,0.0,10.5,0,,,,"first form of the R12 fix, synchronizer cleared asynchronously: flow to GDS, sign-off crossings and structure passed; withdrawn after review findings R18 to R23 (run reset_ports)"
2026-12-20,674d5f9,build/r12,signoff,27.2,0.0,6.5,0,0,8331.5,50.1,"preview whole make signoff of the R12 change: 28 passed, record failed (excepted endpoints 220 against 204); make checks PASS (run reset_ports)"
2026-12-20,491c7f1,clean clone,signoff,27.2,0.0,6.5,0,0,8331.5,50.1,"fourth whole make signoff with --record: SIGNOFF PASS (29 passed, outline goal and 10 faults judged) and make checks PASS (run reset_ports)"
2026-12-20,6036295,clean clone,signoff,,,,,,,,"whole make signoff stopped in its layout checks when review finding R24 was found (run reset_ports)"
2026-12-20,bd02183,clean clone,signoff,27.3,0.0,9.8,0,0,8536.4,50.8,"fifth whole make signoff with --record: SIGNOFF PASS (29 passed, outline goal and 10 faults judged) and make checks PASS (run reset_ports)"
2026-12-20,d5fe566,build/nfu (fifth sign-off layout),handoff,,,,,,,,"make handoff with the abstract and timing model checks: 35 unread input pins without metal in the GDS, models up to 10.7 ps from flat timing; after the GDS merge fix, the model hook and the check boundary, every view check passes (run handoff_views)"
2026-12-20,81aa92c,clean clone,signoff,27.3,0.0,9.8,0,0,8536.4,50.8,"release 1.0: make signoff with --release (--record --release refused by the sign-off command): SIGNOFF PASS (31 passed, rebuilt views and 12 faults judged), make checks and make handoff PASS (run release_1_0)"
2026-12-20,working tree,build/nfu,signoff,22.6,0.0,9.8,0,0,8380.6,50.2,"synthesis infers clock gates on sets of 2 bits or more, none behind RTL gates: 386 gates over 1,166 flops; sign-off slack, clocks, electrical, placement and power PASS (SIGNOFF PARTIAL), power 70.4 mW against 71.5 (run clock_gating)"
2026-12-20,working tree,build/v_chain,groute,20.2,0.0,10.3,0,,8215.7,50,"chains ordered by clock branch after the tree, memories balanced with the flops as in release 1.0: 5,384 hold buffers at global route, 266 of them at scan inputs (8,344 and 3,590 in release 1.0) (run scan_order)"
2026-12-20,working tree,build/v_macro,groute,19.8,0.0,7.0,0,,8384.2,50,"memories on a clock branch of their own behind the root buffer, chains as placed: 6,892 hold buffers at global route, 1,074 of them at memory pins (1,898 in release 1.0); clk skew 63.7 ps at SS by the global route estimate (run scan_order)"
2026-12-20,working tree,build/v_both,route,29.0,0.0,0.9,0,0,8167.4,50,"both changes, first form ordering each branch by its rows: 4,509 hold buffers at global route, 28.5 mm of chain links against 19.0 mm in release 1.0; hold left to the ECO stage (run scan_order)"
2026-12-20,working tree,build/nfu,eco,24.4,0.0,11.4,0,0,8234.8,50,"both changes, nearest-flop order in each branch, clock tree stage to GDS: 5,329 hold buffers and 58,148 placed cells at the end (9,425 and 62,208 in release 1.0); signoff --only slack,clocks,electrical,placement PASS with setup +29.7 ps at SS and hold +12.3 ps at FF; make scan-sim and make clock-report PASS (run scan_order)"
2026-12-20,working tree,build/nfu,eco,9.6,0.0,5.6,0,0,8309.1,50,"RVT timing libraries read from the floorplan on, every RVT cell barred: placement changed (59320 cells, 8.5% SLVT); withdrawn (run leakage_recovery)"
2026-12-20,working tree,build/nfu,eco,22.8,0.0,10.2,0,0,8536.4,51,"RVT LEF and RVT fill in the lists, RVT libraries read only after the ECO: 8_eco.def, 8_eco.v and 8_eco.spef identical to 1.0 (run leakage_recovery)"
2026-12-20,working tree,build/nfu,recover,10.1,0.0,10.1,,,8536.4,51,"leakage recovery with flops held LVT: 44087 swaps, flow leakage of the cells 1.034 to 0.529 mW; 61.8% RVT, 3.4% SLVT (run leakage_recovery)"
2026-12-20,working tree,build/nfu,recover,10.0,0.0,10.3,,,8536.4,51,"leakage recovery with flops free: 50286 swaps, flow leakage of the cells 1.034 to 0.384 mW; 71.8% RVT, 3.4% SLVT, 6485 flops RVT; refilled (run leakage_recovery)"
2026-12-20,working tree,build/nfu,signoff,12.5,0.0,10.0,,0,8536.4,50.8,"sign-off --only slack,clocks,electrical,placement,power and --only drc,lvs on the recovered layout: 7 passed; power 69.56 mW (1.0: 71.48), cells 16.65 mW, leakage of the cells 0.398 mW (1.0: 1.104) (run leakage_recovery)"
2026-12-20,working tree,build/exp/e0,groute,22.1,0.0,10.0,,,8448.0,50,"hold trial from the release placement with the release settings: 8344 hold buffers at global routing, the release's figures again (run hold_repair)"
2026-12-20,working tree,build/exp/e1,groute,24.7,0.0,10.0,,,8212.5,50,"hold trial: LVT delay cells HB1xp67 to HB4xp67 freed: 6544 hold cells, 54 of them on 51 of the 100 worst setup paths (run hold_repair)"
2026-12-20,working tree,build/exp/e2,groute,25.3,0.0,6.9,,,8144.3,49,"hold trial: delay cells, hold margins 0 ps after the tree and 7 ps at global routing: 5060 hold cells (run hold_repair)"
2026-12-20,working tree,build/exp/e3,groute,11.0,0.0,7.0,,,8057.7,49,"hold trial: as e2, only ends under the margin padded: 3501 hold cells, 3 on the 100 worst setup paths (run hold_repair)"
2026-12-20,working tree,build/exp/e4,groute,25.3,0.0,7.0,,,8057.9,49,"hold trial: as e3, 40 ps of setup kept on padded paths: 3505 hold cells, none on the 100 worst setup paths (run hold_repair)"
2026-12-20,working tree,build/exp/e5,groute,23.2,0.0,6.3,,,8079.4,49,"hold trial: as e4 with a 7 ps hold margin after the tree too: 4076 hold cells (run hold_repair)"
2026-12-20,working tree,build/exp/e6,groute,25.3,0.0,7.0,,,8058.1,49,"hold trial: as e4 with 80 ps of setup kept: 3507 hold cells (run hold_repair)"
2026-12-20,working tree,build/exp/e4,eco,31.2,0.0,6.1,0,0,8071.9,49,"hold trial e4 through routing and an ECO at 6 ps: 3745 hold cells, 56845 placed cells (run hold_repair)"
2026-12-20,working tree,build/exp/e6,eco,32.0,0.0,6.1,0,0,8070.6,49,"hold trial e6 through routing and an ECO at 6 ps: 3721 hold cells, 56821 placed cells (run hold_repair)"
2026-12-20,working tree,build/h2,eco,23.3,0.0,6.1,0,0,8024.4,49,"whole flow with the delay cells reserved for hold repair by a trial hook: 56127 placed cells, 19.7% SLVT; not kept (run hold_repair)"
2026-12-20,working tree,build/nfu_h1,signoff,27.4,0.0,4.6,0,0,8044.5,49.1,"first whole flow with the delay cells and the measured margins, ECO at 6 ps: sign-off slack, clocks, electrical and placement PASS; 3368 hold buffers, 57015 placed cells, 70.2 mW; flow's extraction up to 6.4 ps above sign-off's (run hold_repair)"
2026-12-20,working tree,build/nfu,signoff,27.4,0.0,5.7,0,0,8048.6,49.1,"whole flow with the ECO at 7 ps: sign-off slack, clocks, electrical, placement, power and ir PASS; 3438 hold buffers, 57085 placed cells, none on the 100 worst setup paths, 70.2 mW (run hold_repair)"
2026-12-20,fe36d7c (working tree),build/nfu,signoff,14.8,0.0,7.1,0,0,7836.2,48.4,"release 1.1 layout (clock gates of synthesis, chains by clock branch, memory branch padded to a 32 ps lead, hold repair with delay cells, leakage recovery with RVT): whole make signoff with --record: SIGNOFF PASS (30 passed, 12 goals and 13 faults judged), power 68.12 mW, 52,787 placed cells, 1,575 hold buffers; make checks PASS (run release_1_1)"
2026-12-20,255487e,clean clone,signoff,14.8,0.0,7.1,0,0,7836.2,48.4,"release 1.1: make signoff with --release: SIGNOFF PASS (31 passed, rebuilt views, 13 faults, 12 goals and 23 record figures judged), same layout and view checksums as the record run, make checks PASS; make ci PASS on a clean clone with an empty HOME in 12 min 55 s (run release_1_1)"
2026-12-20,21f9dc7 (release 1.1 layout),build/nfu,signoff,-42.6,,,,,7836.2,48.4,"release 1.1 routed layout timed at 833 ps on its sign-off parasitics: 1071 endpoints under 0, gate enables -38.3 ps limited by their early clock, the other classes by cells (run paths_at_833)"
2026-12-20,working tree,build/g_a,groute,0.7,0.0,3.4,0,,7963.6,,"trial A at 833 ps without gate clones: sign-off-style classes at global routing, ports into gate enables -6.8 ps, ports into registers -9.6 ps; SLVT 23.8% (run gate_clones)"
2026-12-20,working tree,build/g_b,route,3.7,0.0,7.1,0,0,8068.5,49,"trial B, clones after global placement: ports into gate enables +2.5 ps at global routing; sign-off slack, electrical and clocks PASS, setup +4.9 ps, hold +5.0 ps at FF; recovery kept no RVT swap, 3231 hold buffers (runs gate_clones, leakage_833)"
2026-12-20,working tree,build/g_c,groute,-2.1,-5.6,5.4,0,,8052.3,,"trial C, setup margins 0 ps after the tree and 13 ps at global routing: ports into registers -2.9 ps at global routing against +1.3 ps in B; margin after the tree kept at 10 ps (run setup_margins)"
2026-12-20,working tree,build/g_d,route,0.7,0.0,7.3,0,0,8066.4,49,"trial D, recovery with ports, reference neighbours and floors per end: leakage 1.058 to 0.516 mW, RVT 60.7%; sign-off slack and electrical PASS, setup +3.8 ps; equiv and rtl PASS on the cloned netlist (run leakage_833)"
2026-12-20,working tree,build/g_e,route,-0.7,-1.4,7.0,0,0,8030.6,49,"trial E, clones moved to the clock tree stage and margins 10 and 13 ps: sign-off slack, electrical and power PASS, setup +3.4 ps, standard cells 17.01 mW (run leakage_833)"
2026-12-20,working tree,build/g_g,route,-5.9,-26.7,7.5,0,0,8017.7,49,"trial G, constraints read again on each stage's wires, scan_en hold bound, reset buffers kept: axi_rid[3] into u_mshr.occupied[1] -5.8 ps in the flow with 39.9 ps in its LVT port buffer; not kept"
2026-12-20,working tree,build/g_h,route,2.1,0.0,7.9,0,0,7996.5,49,"trial H, SLVT input port buffers: sign-off slack, electrical and power PASS, setup +1.3 ps at SS, hold +7.6 ps at FF, standard cells 16.85 mW, 2645 hold buffers, 53739 placed cells; the layout of release 1.2"
2026-12-21,be1e575,clean clone,signoff,1.3,0.0,7.6,0,0,7996.5,48.9,"release 1.2 layout at 833 ps: whole make signoff with --record: SIGNOFF PASS (30 passed, 12 goals and 13 faults judged), standard cells 16.85 mW, power 71.83 mW, 53,739 placed cells, 2,645 hold buffers, SLVT 6.5%; make checks PASS; the first call failed crossings in the shift mode (run release_1_2)"
2026-12-21,807f38e,clean clone,signoff,1.3,0.0,7.6,0,0,7996.5,48.9,"release 1.2: make signoff with --release: SIGNOFF PASS (31 passed, rebuilt views, 13 faults, 12 goals and 23 record figures judged), same layout and view checksums as the record run, make checks PASS; make ci PASS on a clean clone with an empty HOME in 10 min 53 s (run release_1_2)"
2026-12-21,working tree,build/nfu_eco,eco,-16.5,-16.5,7.9,0,0,,48.9,"ECO of CONFIG.SERIAL_MISS, trial 1: the hold term in series at sched_ready's data pin; sched_valid to sched_ready -16.5 ps at SS on the stage's extraction (run eco_serial_miss)"
2026-12-21,working tree,build/nfu_eco,eco,0.8,0.0,7.9,0,0,,48.9,"ECO trial 2: the term on the last gate's input that sched_valid does not reach; the new load on s0_valid's QN left 0.8 ps until a repair buffer, first an RVT delay cell, which the stage then barred (run eco_serial_miss)"
2026-12-21,working tree,build/nfu_eco,eco,2.0,0.0,7.9,0,0,8000.9,48.9,"ECO trial 3, the layout of release 1.3: 34 cells added, none moved or resized, 89 nets routed, no router violation (run eco_serial_miss)"
2026-12-21,f74c36f,clean clone,signoff,3.0,0.0,7.6,0,0,8000.9,48.9,"release 1.3: whole make signoff with --record: SIGNOFF PASS (31 passed, frozen, 14 goals and 13 faults judged), cells added 34, moved 0, nets rerouted 98, standard cells 16.86 mW, make eco-checks PASS (run release_1_3)"
2026-12-21,beec76b,clean clone,signoff,3.0,0.0,7.6,0,0,8000.9,48.9,"release 1.3: make signoff with --release: SIGNOFF PASS (32 passed, lock, rebuilt views, frozen, 14 goals, 13 faults and 23 record figures judged), same layouts and view checksums as the record run, make eco-checks PASS (run release_1_3)"
2026-12-21,beec76b,clean clone,ci,,,,,,,,"make ci with an empty HOME: PASS in 20 min 52 s alone (27 min 36 s beside the release run); the layout runs on through the ECO at 8 threads to the release's final.def and sign-off's equiv proves it in 66 s (run release_1_3)"
2026-12-21,807f38e,clean clone,finish,,,,,,,,"release 1.2 rebuilt from its own commit after release 1.3: make finish NUM_THREADS=8 gives final.def 3b4cdedd... bit for bit in 6 min 25 s (run release_1_3)"
2026-12-21,beec76b,clean clone,eco,,,,,,,,"release 1.3 rebuilt from its own commit after the fold: make eco NUM_THREADS=8 gives the ECO's final.def 8c5c9bf5... bit for bit in 9 min 50 s beside other runs (run nfu_dense)"
2026-12-21,working tree,build/nfu_dense,groute,,,,4081,,7616.6,61.1,"floorplan trial 1 of nfu_dense: the 1.2 arrangement in the 62% core; placement +19.6 ps, 4,081 overflowing edges; global routing failed (GRT-0116, 1,479 nets across the 11.5 um strip east of D3) (run nfu_dense)"
2026-12-21,working tree,build/nfu_dense,groute,6.5,,7.6,1201,,,61.1,"trial 2: data group flush west, channel tops open 14 um, read data over the channels; overflow stays east of D3 (run nfu_dense)"
2026-12-21,working tree,trial build,groute,7.4,0.0,7.0,1292,,,61.1,"trial 3a: trial 2 without channel blockages: 1,238 overflowing edges after placement (run nfu_dense)"
2026-12-21,working tree,trial build,place,,,,,,,61.1,"trial 3b: partial blockage of 35% over each channel: detailed placement failed (DPL-0033, taps under a hard blockage) (run nfu_dense)"
2026-12-21,working tree,build/nfu_dense,groute,-6.4,-39.4,7.0,17,,,61.1,"trial 4: 16 um channels open 24 um, triangle pins south of the box pins, pins by free track (run nfu_dense)"
2026-12-21,working tree,trial build,groute,2.0,0.0,7.1,15,,,61.1,"trial 5a: AXI controls over channel A; same figures at 4 threads as trial 6 at 8 (run nfu_dense)"
2026-12-21,working tree,trial build,groute,-1.7,-1.7,7.0,24,,,61.1,"trial 5b: data macros 8 um under the north edge (run nfu_dense)"
2026-12-21,working tree,build/nfu_dense,finish,3.7,0.0,7.0,15,0,,61.1,"trial 6: trial 5a to the end; sign-off placement, electrical, parasitics and slack PASS (run nfu_dense)"
2026-12-21,working tree,build/nfu_dense,finish,9.1,0.0,7.7,11,0,,61.1,"trial 7: channel tops 40 um, tags 16 um under the data macros, park west; sign-off setup +10.1 ps SS, hold +6.4 ps FF; IR failed VSS 2.47% with 6 bumps a rail, 1.52/1.81% with 12 VDD and 6 VSS bumps; 1,116 hold buffers at memory pins (run nfu_dense)"
2026-12-21,working tree,build/t8,finish,9.5,0.0,7.2,8,0,,61.1,"trial 8: memory clock branch tapped at the port, padded with BUFx12: lead +11.8 ps, 678 hold buffers at memory pins (run nfu_dense)"
2026-12-21,working tree,build/t9,finish,8.5,0.0,7.6,14,0,,61.1,"trial 9: park at the south edge under the tags: lead +23.7 ps, 1,945 hold buffers, 659 at memory pins (run nfu_dense)"
2026-12-21,dafcbe1,trial build,finish,9.5,0.0,8.3,10,0,7997.6,61.5,"trial 10: trial 9 with 725 spare cells in 29 groups; 1,762 hold buffers, 554 at memory pins; the head rebuilds the same final.def with the outline fixed (run nfu_dense)"
2026-12-21,38df341,clean clone,signoff,7.5,0.0,7.6,10,0,7997.6,61.5,"nfu_dense: whole make signoff with --record: SIGNOFF PASS (29 passed; lock not applicable outside the folder of the locked limits), standard cells 16.38 mW, IR 1.49/1.74%, wire 441,271 um, make checks PASS, 55 min 34 s (run nfu_dense)"
2026-12-21,4fafec6,clean clone,ci,,,,,,,,"make ci with an empty HOME: PASS in 12 min 38 s; lock, design, bench, coverage and mutants, the hand-written mutants (14 killed, 1 listed), the layout through placement, the early sign-off, the placed-design check and eqcheck (run nfu_dense)"
2026-12-21,4cccaf2,clean clone,signoff,7.5,0.0,7.6,10,0,7997.6,61.5,"trial 10: whole make signoff with --release: SIGNOFF PASS (31 passed, lock and record included), make checks PASS, 49 min 38 s; final.def and views as in the record run of 38df341; then replaced by trial 11 (run nfu_dense)"
2026-12-21,a7f18f2,trial build,finish,3.2,0.0,7.0,16,0,7993.1,61.4,"trial 11: spare grid laid for 18 um (6 by 7), two groups in each data channel, 14 cells a group: 560 spare cells (1.05%), farthest cell 16.3 um; memory branch three pads, lead 18.5 ps; 2,051 hold buffers, 986 at memory pins (run nfu_dense)"
2026-12-21,a7f18f2,clean clone,signoff,4.9,0.0,5.2,16,0,7993.1,61.4,"nfu_dense trial 11: whole make signoff with --record: SIGNOFF PASS (30 passed, lock included; record not applicable), standard cells 16.18 mW, IR 1.49/1.74%, wire 440,719 um, make checks PASS, 61 min 5 s beside other runs (run nfu_dense)"
2026-12-21,efff314,clean clone,signoff,4.9,0.0,5.2,16,0,7993.1,61.4,"nfu_dense release 2.0: whole make signoff with --release: SIGNOFF PASS (31 passed, lock, rebuilt and record included), make checks PASS inside it and again after it, 64 min 44 s; final.def 758cf3fa... and views as in the record run of a7f18f2 (run nfu_dense)"
2026-12-21,7d9f8fa,clean clone,ci,,,,,,,,"make ci with an empty HOME: PASS in 16 min 9 s, side by side with a clone run with PATH alone in its environment: PASS in 16 min 19 s (run nfu_dense)"
2026-12-21,dad1044,trial build,eco,3.8,0.0,7.3,,0,7993.1,61.4,"metal-only fix, detailed route held to M2 to M4 as well: stopped with DRT-0073, no access to 747 pins of the block's edges on M5 and above (run metal_fix)"
2026-12-21,dad1044,trial build,eco,3.8,0.0,7.3,,0,7993.1,61.4,"metal-only fix, global route held to M2 and M3: eco_serial_ready_term routed up to M6 and M7; not kept (run metal_fix)"
2026-12-21,dad1044,trial build,eco,3.8,0.0,7.3,,0,7993.1,61.4,"metal-only fix, global route held to M2 to M4: 3 spares of G0_1 (AOI21, INV, NOR2), 0 cells added or moved, 9 nets rerouted (net1952 beyond the change), masks M2 to M5 and V1 to V4, final.def 1b62063f... (run metal_fix)"
2026-12-21,cafd1d6,working tree,signoff,4.9,0.0,5.2,,0,7993.1,61.4,"release 2.1 trial: whole make signoff: SIGNOFF PASS (32 passed), frozen 15 of 15, nets_rerouted 9, standard cells 16.18 mW, make eco-checks PASS (run metal_fix)"
2026-12-21,69810c9,clean clone,ci,,,,,,,,"make ci with PATH alone and an empty HOME: PASS in 14 min 41 s, the patched copy of release 2.1 and its mutants included (run metal_fix)"
2026-12-21,f3abf71,clean clone,signoff,4.9,0.0,5.2,,0,7993.1,61.4,"release 2.1: whole make signoff with --record: release 2.0's layout rebuilt (758cf3fa...), the fix (1b62063f...), SIGNOFF PASS (31 passed; record not applicable), frozen 16 of 16, nets_rerouted 9, standard cells 16.1804 mW, make eco-checks PASS, 91 min 26 s (run metal_fix)"
2026-12-21,d8a6838,clean clone,signoff,4.9,0.0,5.2,,0,7993.1,61.4,"release 2.1: whole make signoff with --release under env -i (PATH alone, empty HOME): SIGNOFF PASS (32 passed, lock, rebuilt and record included), release 2.0's layout and the fix rebuilt bit for bit (758cf3fa..., 1b62063f...) with the record run's views, make eco-checks PASS inside it and again after it, 89 min 10 s (run metal_fix)"
2026-12-21,d8a6838,clean clone,ci,,,,,,,,"make ci with PATH alone and an empty HOME, beside the release run: PASS in 16 min 11 s (run metal_fix)"
2026-12-22,4387fb1,trial build,groute,-8.8,-128.4,7.0,11,,7992.3,46.28,"outline of the requirements, trial A: the arrangement of release 2.0 in the 46% core; the AXI ID paths into the miss entries miss (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,-10.2,-79.0,7.8,11,0,7995.4,46.28,"trial A to the end: 6 miss-entry endpoints from axi_rid at -8 to -10 ps; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,groute,-12.0,-383.1,7.0,34,,,46.28,"trial B: trial A with the data group 19.9 um east and the AXI controls at the north-west corner; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,-33.5,-1723.7,7.3,7,0,8004.9,46.28,"trial C: trial A with the tag column 10 um west; slot clock-gate enables run from the miss logic to the channel tops and back; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,-1.5,-4.5,6.9,435,0,8141.4,46.28,"trial E: the floorplan of release 1.3 in the head's flow; 435 edges at global routing along the north edge; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,9.5,0.0,7.3,1221,0,8120.4,46.28,"trial F: trial E with each half of the read data over its channel; 1,221 edges at global routing; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,2.7,0.0,7.8,295,0,8095.6,46.28,"trial G: trial F with the triangle pins below the box pins; sign-off timing +3.7 ps setup, +7.2 ps hold; 295 edges; rejected (run outline_restored)"
2026-12-22,4387fb1,trial build,recover,5.0,0.0,6.8,15,0,8048.3,46.28,"trial H: trial G with the channels open over their top 40 um for the fill buffer; kept (run outline_restored)"
2026-12-22,cda0bce,working tree,recover,7.9,0.0,7.0,53,0,8006.9,46.35,"release 2.2 RTL in the arrangement of trial H: global routing +3.0 ps, 53 edges (run outline_restored)"
2026-12-22,cda0bce,trial build,recover,-14.2,-74.3,7.6,11,0,8051.4,46.35,"trial I: the head with the triangle pins over 0.01 to 0.58 and the box pins over 0.58 to 0.99 of the east edge (design review R69): 11 edges, but axi_rid into the miss entries at -14.2 ps; rejected (run outline_restored)"
2026-12-22,d0b52d3,working tree,signoff,8.3,0.0,3.8,,0,8006.9,46.35,"release 2.2 trial: whole make signoff: SIGNOFF PASS (30 passed), standard cells 16.30 mW, IR 1.67% VDD and 1.22% VSS, make checks PASS, 42 min 12 s (run outline_restored)"
2026-12-22,d0b52d3,clean clone,ci,,,,,,,,"make ci with PATH alone and an empty HOME: PASS in 8 min 19 s (run outline_restored)"
2026-12-22,be3f401,clean clone,signoff,8.3,0.0,3.8,,0,8006.9,46.35,"release 2.2: whole make signoff with --record under env -i (PATH and a scratch HOME): SIGNOFF PASS (30 passed; record not applicable), final.def bcd41bab... and every view as in the working-tree run, make checks PASS, 48 min 11 s (run outline_restored)"
2026-12-22,937283b,clean clone,signoff,8.3,0.0,3.8,,0,8006.9,46.35,"release 2.2: whole make signoff with --release under env -i (PATH alone, empty HOME): SIGNOFF PASS (31 passed, lock, rebuilt and record included), final.def bcd41bab... and every view as in the record run, make checks PASS, 47 min 49 s (run outline_restored)"
2026-12-22,937283b,clean clone,ci,,,,,,,,"make ci with PATH alone and an empty HOME, beside the release run: PASS in 7 min 42 s (run outline_restored)"
