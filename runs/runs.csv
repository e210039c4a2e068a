run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
channel_pdn_hang,bw_channel,floorplan,,,,,,132,1810,port stubs; grid step stopped after 30 min (two pdngen calls)
channel_pin_slots,bw_channel,place_iop,,,,,,132,1810,port stubs; PPL-0111 at default pin spacing
channel_stub_place,bw_channel,place,,,,,,132,1810,port stubs; early sign-off FAIL: 4 crossing exceptions match no path
synthesis_cell_counts,bw_channel,synth,,,,,,7871,62114,BUTTERFLIES 2; SLVT 28.2%
synthesis_cell_counts,bw_top,synth,,,,,,4385,35866,SLVT 13.8%
top_stub_partition_place,bw_top,place,409,0,-11.3,,,4681,34173,stub partition views; hold at FF before CTS
channel_place,bw_channel,place,-307.8,-291104,0.4,,,8456,61805,full RTL snapshot; misses start at reg_gain core_rst_n reg_shift; SLVT 22.0%; check_floorplan 0 failures; early PARTIAL
channel_gp_supply_hook,bw_channel,global_place,,,,,,,,3_3 rerun with supply_connect hook; check_floorplan 0 failures (14402 unconnected supply pins before); 495 s on 3 threads
top_place,bw_top,place,-252.9,-4648,-11.3,,,5020,37307,placed partition views; worst paths u_regs.gain to u_channel3/reg_gain; check_floorplan 0 failures; early PARTIAL on synthesized netlist
channel_place_registered,bw_channel,place,21.0,0,0.3,,,8319,60243,edge pins registered; SLVT 22.1%; 6 threads
top_place_registered,bw_top,place,4.0,0,-11.3,,,5007,37376,registered partition views; worst u_regs to u_channel3 reg_wdata; check_floorplan 0 failures; 5 threads
channel_route,bw_channel,global_route,17.4,0,,1208,,8604,,stopped at extra iteration 11; band x 80-100 um; scan_en unbuffered; clock pins outside die
channel_grt_per_layer,bw_channel,global_route,,,,0,,,,M3/M5 derated 5%; 110 hold buffers after global route; commit 6b6bea1
channel_route,bw_channel,detail_route,0.07,,,0,21545,8792,63810,"stopped after pass 1 of detailed routing (49918 then 21545 violations, about 40 min a pass); hold buffers 1.67%"
top_cts,bw_top,cts,,,-584,,,,,macros on one shared tree net; RSZ-0060 at 15115 hold buffers
top_cts,bw_top,cts,-188.6,,-116.8,,,,38642,own buffer per macro two levels above leaves; RSZ-0060; core_clk insertion 745 ps mean at SS
top_cts,bw_top,global_route,,,,,,,,DRT-0073 no access point for u_channel0/buf1_0_rd[2]
top_trunk,bw_top,cts,-93.6,-225.1,-426.9,,,6444,75446,planned trunk (SLVT tree) as ORFS reports it before the post-tree hook pads the branches; partition register means 589 to 616 ps at SS after padding
top_trunk,bw_top,global_route,,,,,,,,DRT-0073 no access point for u_channel0/core_clk: clock pins 15 nm off the M5 tracks
channel_route,bw_channel,detail_route,0.56,,6.7,0,7332,,,second pass: 49120 / 20957 / 22038 / 9601 / 7332 violations after passes 0-4 (20 to 31 min each on 11 threads); stopped for time
channel_route,bw_channel,global_route,,,,558,,,,scratch: M2 derated 45%; horizontal overflow at x = 80-100 um after 20 extra iterations; stopped
top_trunk,bw_top,cts,-6.6,,-172.9,,,6444,75446,after padding (estimated; hold repair off): branch per tap; core_clk hold -172.9 ps on a register branch leaf
top_trunk,bw_top,cts,-12.5,,-156.2,,,6450,75490,clustered register branches and BUFx2 SLVT pads: partition means 577-591 ps; core_clk hold -32.9 ps; dfe_strobe hold -156.2 ps
channel_route,bw_channel,detail_route,0.60,,10.0,0,5514,,65362,third pass (clock pins on track): 52309 / 24275 / 23638 / 10913 / 7965 / 6660 / 5914 / 5514 violations after passes 0-7; half the markers within 5 um of the pin edges; stopped
channel_route,bw_channel,detail_route,0.09,,10.0,0,43371,,65316,fourth pass: pins two tracks apart (up to 244 per 10 um of edge against 363); 1863 + 107 hold buffers; 43371 violations after pass 0 (third pass 52309); stopped
top_route,bw_top,global_route,,,,18727,,,,pin access passes with the synthesis database written against the current partition views; overflow along the partitions' north edges after 5 extra iterations; stopped
top_route,bw_top,cts,-5.2,,6.6,,,,,hold repair on (2700 hold buffers); partition means 575.7-589.1 ps; 7 of 8 macro tiers in window; core_rst_n recovery -5.2 ps
channel_route,bw_channel,detail_route,,,,0,919,,63820,fourth pass: 7 passes (DETAILED_ROUTE_END_ITERATION=6) 43371 / 15979 / 15124 / 3840 / 1967 / 1279 / 919; antenna clean
channel_route,bw_channel,eco,-37.0,-5656,0.2,,,,,ECO first run: before repair on extracted parasitics; its reroute of 923 nets counted 1279902 violations halfway through pass 0 and was stopped
channel_route,bw_channel,signoff,-37.0,-5656,-100.9,0,919,8799.6,63820,whole signoff run on the fourth pass GDS without ECO: SIGNOFF FAIL (routing open; slack electrical lvs drc crossings rtl mutants record failed); IR 0.389%; scan shift sim 5 chains pass
top_route,bw_top,global_route,,,,628,,,,top7: gaps 8.64 um north and 6.48 um south; 5160 / 3937 / 1967 / 603 / 628 congested gcells after 5 / 10 / 15 / 20 / 25 extra iterations; stopped
top_route,bw_top,cts,-17.7,-35.4,10.0,,,,,top8: tap buffer per partition; means 587.8-594.8 ps; 8 of 8 macro tiers in window; 1235 hold buffers
top_route,bw_top,cts,,,,,,,,top9: rows cut in the gaps; south macro branches late; means 670.7-680.6 ps; not kept
top_route,bw_top,cts,-56.1,-85.8,12.6,,,,,top10: final partition views (insertion 253.0 ps); SRAM grid without the upright M6 walls; means 586.1-592.8 ps; 1598 hold buffers; one corner a session: FF hold -56.3 ps on channel 2 SRAM pins; reset bound counted from the mean arrival (core_rst_n +209.3 ps)
top_route,bw_top,global_route,,,,24,,,,top10: 10184 / 6718 / 1766 / 26 / 24 congested gcells after 5 / 10 / 15 / 20 / 25 extra iterations (top7 603 after 20); stopped
top_route,bw_top,global_route,,,,26,,,,top10b: 20 extra iterations with -allow_congestion; clock rule given up and 20 more; the stock step's recover-power reroute stopped the run with GRT-0116 after 108 min; no database written
top_route,bw_top,global_route,,,,7656,,,,own global-route script with clock rules off (62 nets): 9342 / 5814 / 1663 / 162 congested gcells after 5 / 10 / 15 / 20 extra iterations; final 3D overflow 7656 (M4 2789 M5 2875 M6 1184 M7 792); database kept; scripts 39bc085
top_route,bw_top,detailed_route,,,,7656,15,,,detailed route from the own global route: 18891 / 2435 / 1245 / 33 / 15 / 15 violations in six passes (DETAILED_ROUTE_END_ITERATION 5; 10 threads; 92 min)
top_route,bw_top,signoff,-863.7,-422500,-1508.2,,57,5703,42511,first whole sign-off run (2add264): SIGNOFF FAIL; failed grid ir drc electrical constrained levels; open routing slack clocks; cause: cluster cells on both sides of a partition
channel_route,bw_channel,eco,-36.96,-5656,0.23,,,,,second ECO attempt: guides only on the 1345 rerouted nets (26985 track-assignment wires); 1193821 violations at 30% of the first pass; stopped
channel_route,bw_channel,signoff,-37.0,-5656,-31.0,,11,8800,63820,third whole sign-off run (5e0be2e): SIGNOFF OPEN; open rtl routing drc lvs slack electrical
top_fence,bw_top,place,-41.1,-144.7,,,,,,placement A (2e16f8d): plain pass fenced north of the row then the flow's pass unfenced from there; 9705 cells in the north gap and 23343 in the tier's channels; 12 threads
top_fence,bw_top,global_route,-869.0,,-264.7,8750,,,,placement A: 3519 / 1458 / 935 / 581 / 9 congested gcells after 5 / 10 / 15 / 20 / 25 extra iterations; worst path a u_regs decode in the tier's channels; 1349 hold buffers after the tree (top_route 2700)
top_fence,bw_top,detailed_route,,,,,19,,,placement A: 20868 / 2655 / 1688 / 47 / 19 / 19 violations in six passes; 76 min on 11 threads; not signed off
top_fence,bw_top,global_place,,,,,,,,placement B (fence on the strip used only as a start): 11038 cells drawn back into the north gap and 19573 into the tier's channels; stopped after global placement
top_fence,bw_top,place,28.5,0,,,,,,placement C (89215cd): flow's pass fenced in the strip north of the tiers; 34222 cells in the strip; 4 threads
top_fence,bw_top,global_route,-764.3,,-255.8,11525,,,,placement C: 2110 / 1407 / 1279 / 1187 / 1137 congested gcells after 5 to 25 extra iterations; 709 at the end (588 in the strip); 24 min; 965 hold buffers after the tree
top_fence,bw_top,signoff,-864.1,-527400,-261.6,,,,,placement A routed and finished (flow 9de0766); signoff run --only parasitics slack clocks electrical constrained: func hold -199.9 ps SS; scan-shift hold -261.6 ps; clock slew 124.3 ps at 4 pins; port skew and port buffers and constrained pass; 1606 pins over the slew limit
channel_route,bw_channel,global_route,42.3,0,10.0,0,,8913,64668,fifth pass (RTL of 3016a9e; flow 1c2e048): setup repaired to a 40 ps margin; 2346 hold buffers after the tree and 207 after global routing; 12 threads
channel_route,bw_channel,detailed_route,,,,,0,,,fifth pass: 41838 / 15514 / 13583 / 3258 / 1771 / 1020 / 645 / 475 / 388 / 217 / 119 / 88 / 60 / 32 / 32 / 32 / 0 violations in seventeen passes; 2 h 52 min on 12 threads
top_strip,bw_top,global_route,-773.0,-54900.6,-159.2,10972,,,,placement D (strip 54 um): 850 congested gcells after 25 extra iterations (343 round the ingress macros; about 500 over the partition row); no repair; 3 threads
top_strip,bw_top,global_route,-560.5,,-76.9,0,,,,placement E (macros back to back; repeaters for 11 nets across the row; repair on): no overflow after 22 extra iterations; figures before repair; setup repair stuck near -389 ps after 470 rounds and stopped
top_strip,bw_top,global_route,-143.7,,-57.4,0,,,,placement F (commit c16d194; macros half-way up the strip): no overflow after 6 extra iterations; figures before repair; setup +0.002 ps after the setup repair; hold repair (3108 endpoints) unfinished; fourth partition pass's views
channel_route,bw_channel,signoff,-20.8,-41.8,6.6,0,0,,64668,fifth pass (tree fdd37bf): whole signoff run --record: SIGNOFF OPEN (24 passed; open: slack (6 endpoints) and electrical (163 slew pins at SS)); rtl routing drc lvs pass
channel_route,bw_channel,signoff,11.3,0.0,6.6,0,0,,64668,fifth pass after the threshold-voltage ECO (46 cells to SLVT; tree bd624a9): whole signoff run --record: SIGNOFF OPEN (25 passed; open: electrical (125 slew pins at SS)); slack and lvs pass
top_strip,bw_top,global_route,-90.8,,-55.8,0,,,,placement G (F's flow on the fifth partition pass's views; clock nets on M4-M7): no overflow; figures before repair; setup +0.016 ps after the setup repair; 2884 hold endpoints left to the bulk chains
top_strip,bw_top,global_route,-96.5,-453.5,-16.8,0,,,,placement G after hold_route.tcl (commit 6d4afde): 8369 bulk hold buffers on 3115 endpoints (hold -72.6 ps before them); no overflow
top_strip,bw_top,detailed_route,,,,0,11683,,,placement G: 32084 / 12317 / 11683 violations after three of ten passes (2 h 3 min on 11 threads); stopped in its fourth pass with six more to go at 13 to 42 min each; hold buffers in the macro pin channels
top_strip,bw_top,global_route,-32.6,-1858.9,-4.6,0,,,,placement H: G's database before hold through hold_route.tcl with each macro pin's chain at its net's driver; 8369 buffers on 3115 endpoints; no overflow
top_strip,bw_top,detailed_route,,,,0,33098,,,placement H: first pass alone (14 threads 29 min): 33098 violations as G's 32084; about 24000 of 27197 markers in the north strip round the ingress macros (x 250-500 um y 260-318 um); 980 on hold-chain nets
top_strip,bw_top,detailed_route,,,,0,,,,placement H resumed from its one-pass route as the router's input: DRT-1231 (u_parser.h1_payload[11] D has no access point) 10 min in; H routed again from its global route: 33098 after the first pass (11 threads); stopped in the second pass for I2
top_strip,bw_top,global_route,-1.0,,-80.4,0,,,,placement I (G's floorplan; PLACE_DENSITY 0.40): densest 20 um square 44.3% (G 66.5%); figures before repair -111.8 setup; setup -1.0 after repair; 3056 endpoints and 8759 bulk hold buffers; 4 threads
top_strip,bw_top,global_route,-19.2,,-8.0,0,,,,placement I2 (I with south macro branches from the trunk midpoints and a repeater every 40 um; commit 16a2ee2): 766 hold buffers after the tree (I 1124); before repair -110.2 / -56.8; 1314 endpoints and 2193 bulk hold buffers (I 8759); top hold buffers 3.65% of cell area
top_strip,bw_top,global_route,-14.0,,-4.1,0,,,,placement I3 (I2 with the balance estimating signal wires on M5; commit 12b1eae): partition means 592.1-603.1 ps after the tree (I2 616.2-627.1); 703 hold buffers after the tree; before repair -93.2 / -60.6; setup +0.02 after repair; 598 endpoints and 1060 bulk hold buffers; top hold buffers 2.21%
top_strip,bw_top,detailed_route,12.4,0.0,-0.7,0,4,5905.8,44450,placement I2 (flow of 16a2ee2): 19884 / 3826 / 2502 / 273 / 62 / 33 / 13 / 13 / 4 / 4 violations in ten passes (1 h 34 min on 12 threads; 25.3 GB); vt ECO 525 cells to SLVT (setup -53.4 to +12.4 ps on extracted parasitics; 667 pins over the 300 ps slew target); GDS written
top_strip,bw_top,global_route,-21.1,,-14.2,0,,,,placement I4 (commit 37248a6: twiddle gap; SLEW_MARGIN 25; scan legs padded at global route; clock sink buffers over 75 ps; two rounds of bulk hold chains; scan-shift hold session): 1091 buffers in the placement's repair (I 497); 578 hold buffers after the tree; 1193 bulk hold buffers; 51 func hold misses on four south macros after round 2 (-7.5 after round 1); scan-shift hold -105.2 to -8.1 ps with 926 buffers; 8 threads
top_strip,bw_top,detailed_route,-47.7,-276.0,-36.6,0,1001,,,placement I4 (flow of 37248a6): 20179 / 5138 / 3849 / 1608 / 1377 / 1327 / 1065 / 1065 / 1027 / 1001 violations in ten passes (2 h 39 min on 13 threads; 25.5 GB); all but two round the ingress FIFO macros (x 400-460 / y 280-300 um) where 466 of the 926 scan-shift chain buffers stand; vt ECO 815 cells to SLVT (setup -71.1 to -47.7 ps on extracted parasitics; 307 pins over the 300 ps slew target); GDS written
top_strip,bw_top,global_route,,,,0,,,,"placement I4 rerun from its database before hold with port paths at the within-domain scan-shift margin (flow of the commit after 4076468): 330 endpoints and 651 scan-shift chain buffers (I4 376 and 926), 239 of them round the ingress FIFO macros (I4 466); scan-shift hold -11.9 ps at global route (estimate); not routed; 6 threads"
top_strip,bw_top,global_route,-21.1,,-14.2,0,,,,"placement I5 (I4 floorplan placement and tree; global-route steps of commit d4182b9: scan-shift chains of port paths at the ports' input buffers): 1193 bulk hold buffers as I4; 330 endpoints and 651 scan-shift chain buffers (186 at port input buffers); 100 chain buffers round the ingress FIFO macros (I4 466); scan-shift hold -30.1 ps at global route (gray-code synchronizers, estimate); 8 threads"
top_strip,bw_top,detailed_route,-43.4,-89.7,-15.1,0,238,,,placement I5 (flow of d4182b9): 20000 / 4433 / 3263 / 902 / 477 / 420 / 315 / 245 / 239 / 238 violations in ten passes (2 h 22 min on 12 threads; 25.1 GB); 236 round the ingress FIFO macros; vt ECO 790 cells to SLVT (setup -65.2 to -43.4 ps on the flow's extracted parasitics; 352 pins over the 300 ps slew target); GDS written
top_strip,bw_top,signoff,-43.4,,-36.2,0,238,,,placement I5: sign-off --only timing (6 jobs) and --only routing;ir;lvs (3 jobs) on the tree of 5b2296e: setup -43.4 ps SS; func hold -15.1 FF; scan-shift hold -36.2 FF; 85 slew pins SS; one register clock pin 65.9 ps TT; routing 238 markers and 48 shorts; lvs 26 shorts; ir 3.048% VDD / 2.233% VSS; flat timing the same misses; scan shift simulation 28 chains 38722 flops
relayout,bw_channel,global_route,40.3,,10.0,0,,9001,,"sixth pass (RTL and flow of 35cf8a7, empty build folder, 11 threads): tree repair +43.4 ps setup and 2335 hold buffers; repair after global route 95 resized, 124 hold buffers; usage 41.2% (M2 66.5%)"
relayout,bw_channel,detailed_route,16.8,,3.4,0,200,8957,65249,"sixth pass: 44071 / 17211 / 16109 / 5411 / 3445 / 2493 / 1799 / 1558 / 1145 / 992 / 604 / 385 / 306 / 268 / 249 / 203 / 200 violations in seventeen passes (2 h 27 min on 11 threads; 23.6 GB), all at x 75 to 106 um, y 21 to 34 um; vt ECO 36 cells to SLVT (-9.5 to +16.8 ps); 230 pins over the 300 ps slew target"
relayout,bw_channel,signoff,16.8,,3.4,0,200,8957,65249,"sixth pass, whole signoff run --record (tree of 5163429, 43 min): SIGNOFF FAIL; slack met in both modes (gated registers timed in scan shift); failed routing (200 markers), drc (6 markers), lvs (31 shorts), rtl (56 merged registers; passes alone with them listed under [[retimed]]); electrical open (114 slew pins SS, worst 0.383 ns); ir 0.270% VDD"
relayout,bw_top,global_route,-18.2,,-5.6,0,,135703,,"top against the sixth pass's views (flow of 5163429, 12 threads): 2414 bulk hold buffers; 412 scan-shift endpoints chained with 854 buffers; scan-shift hold -322.7 ps (estimate), lane 3 reset pipeline clocked through a copy of its test clock multiplexer that the tree builder made (the scan legs pad only the original); detailed route stopped in its first pass with DRT-0255 on the scan_clk port over an M5 strap"
relayout2,bw_channel,detailed_route,,,,,,,,"marker-window reroute trial (drc_window.tcl, 4 threads) on a copy of the sixth pass: 3745 nets lost their wires; 22960 violations after pass 0 (about 15 min, 20 GB), 19216 halfway through pass 1; stopped; not in the database"
relayout2,bw_channel,signoff,16.8,,3.4,0,200,8957,65249,"sixth pass, whole signoff run --record repeated (tree of 00978e8, 48 min): SIGNOFF OPEN; rtl passes with the 56 merged registers listed; open routing (200 markers), drc (6), lvs (31 shorts), electrical (114 slew pins SS; scan_en port unbuffered)"
relayout2,bw_top,global_route,-50.6,-540.5,-7.8,0,,,,"third top run against the sixth pass's views (clock ports on M7 tracks, flow of 017c5fe, 11 threads): 2757 bulk hold buffers; 250 scan-shift endpoints chained with 485 buffers; scan-shift hold -11.1 ps after the chains (estimates); second run stopped in its detailed route with DRT-0255 on core_clk, 4 nm off its M7 track"
relayout2,bw_top,detailed_route,-7.2,-43.9,-7.0,0,8,,,"23937 / 3771 / 2499 / 230 / 81 / 34 / 20 / 12 / 8 / 8 violations in ten passes (48 min on 11 threads, 25.1 GB); 8 markers at the partitions' north-edge write-data pins on M3; vt ECO 740 cells to SLVT (flow extraction -63.0 to -7.2 ps setup)"
relayout2,bw_top,signoff,-7.2,,-7.0,0,8,,,"third top run, whole signoff run --record (tree of 8854436, 57 min, 8 jobs): SIGNOFF FAIL; 24 passed (lvs, electrical, clocks among them); drc failed on 11 markers inside u_channel0 and u_channel2 in the partition's marker window (no row then); open routing (8), ir (2.727% VDD, 2.439% VSS), slack (scan-shift hold -31.8 ps SS, -16.7 ps FF), levels; flat func setup -25.3 ps SS; IR sum 20.99 / 18.91 mV against 18.9"
relayout2,bw_top,signoff,,,,,,,,"signoff run --only drc -j 6 with the bw_top:drc row (tree of 18fc687, 48 min): drc OPEN, the same four rules on 564 windows; SIGNOFF PARTIAL"
relayout3,bw_channel,global_route,39.8,0,10.0,0,,,66963,"seventh pass from global placement on the sixth pass's pins, read multiplexers' window (x 70-115, y 15-40 um) held to 50% in global placement; window guides 0.85 / 0.81 / 0.76 nets a track on M2 / M3 / M4 against 1.08 / 1.04 / 0.87 on the sixth pass; repair slew target 0.24 ns, scan_en port buffered"
relayout3,bw_channel,detailed_route,21.8,0,6.2,0,0,8974.8,65455,"39900 / 12782 / 11892 / 2365 / 737 / 433 / 319 / 210 / 145 / 121 / 70 / 48 / 47 / 47 / 8 / 8 / 3 / 3 / 2 / 2 / 2 / 0 violations in 22 passes (1 h 18 min on 11 threads, 23.5 GB); vt ECO 114 cells to SLVT (flow extraction -19.4 to +21.8 ps setup); abstract unchanged"
relayout3,bw_channel,signoff,21.8,,5.5,0,0,8974.8,,"second whole signoff run --record (tree of 852502c, 47 min, 4 jobs): SIGNOFF OPEN; 25 passed (routing, drc, lvs, rtl, slack among them); open electrical (16 pins over the slew limit at SS on two nets, worst 0.368 ns); the first whole run failed routing, drc and lvs only on their stale pending rows"
relayout3,bw_top,global_route,-17.5,-272.7,-1.6,0,,,,"fourth top run from floorplan: SRAM grid halo 0.5 um, hold and setup margins 20 ps, port shift-hold margin 40 ps; 5,167 bulk hold buffers, 609 shift-hold buffers; grt_repair.tcl 52 buffers (setup -105.6 ps before, on a 360 um partition input net)"
relayout3,bw_top,detailed_route,2.2,0,0.4,0,3,,,"25310 / 4881 / 3214 / 609 / 253 / 151 / 76 / 51 / 49 / 49 / 10 / 10 / 5 / 3 / 3 violations in fifteen passes (58 min on 11 threads, 26.5 GB); 3 M3 markers at two partition pins; marker-window reroute of 250 nets stopped in its second pass; vt ECO 729 cells to SLVT (flow extraction -40.6 to +2.2 ps setup)"
relayout3,bw_top,signoff,0,,-15.8,0,3,,,"whole signoff run --record (tree of 1f4a607, 68 min, 8 jobs): SIGNOFF FAIL; 24 passed (drc, lvs, clocks among them; func setup and hold met); electrical failed on 5 slew pins with no row then (--only electrical with the row: OPEN); open routing (3), ir (2.114% VDD, 2.268% VSS), slack (scan-shift hold -3.1 ps SS, -15.8 ps FF), levels; IR sum 16.64 / 17.75 mV against 18.9; flat func setup -12.9 ps SS"
relayout4,bw_channel,detailed_route,25.8,,6.0,,0,,,"slew ECO trial on relayout3's seventh pass (slew_split.tcl, 8 nets, BUFx6f): partial reroutes stopped with DRT-1231 on untouched pins; whole reroute from the guides clean after 22 passes (77.6 min on 14 threads): 40046 / 12751 / 12121 / 2324 / 1282 / 857 / 523 / 382 / 316 / 286 / 110 / 77 / 55 / 17 / 12 / 12 / 4 / 4 / 1 / 1 / 1 / 0; flow extraction after finish: 17 other pins over 0.32 ns (worst 0.444 ns), setup and hold as in the wns columns; not kept"
relayout4,bw_top,eco_plan,,,-15.8,,,,,"route_hold.tcl on relayout3's routed top (flow extraction): 122 chain buffers at 81 endpoints, 475 hold buffers to take out (10.18% to 9.70%); slew_split.tcl: the 5 nets of sign-off's electrical check; route_eco_apply.tcl on a scratch copy stopped at its detailed route (690 nets); not routed"
rebuild,bw_channel,signoff,21.8,,5.5,,0,8974.79,,"make from a clean checkout, 12 threads: detailed route clean after 22 passes with run relayout3's counts; whole signoff run --record SIGNOFF OPEN (electrical), runs/signoff.csv unchanged"
rebuild,bw_top,detailed_route,,,,,211,,,"make from a clean checkout against the seventh pass's views, 12 threads: 25497 / 5202 / 3952 / 1291 / 896 / 563 / 397 / 360 / 355 / 347 / 229 / 225 / 211 after 13 of 15 passes; stopped, no sign-off"
spread,bw_top,global_route,-123.0,-168.3,2.1,0,,,,"make from synthesis (flow d48704d, 12 threads): fence_spread.tcl moved 1635 cells off the ingress FIFO macros into bins under 50%; 36 register clock pins buffered over 50 ps at SS; 5755 bulk hold buffers; estimates after grt_repair.tcl"
spread,bw_top,detailed_route,,,,,5,,,"23863 / 3749 / 2417 / 104 / 25 / 8 / 8 / 5 / 5 / 5 / 5 / 5 after 12 of 15 passes; all 5 on M3 at partition north-edge pins; none at the ingress FIFO"
spread,bw_top,signoff,0.08,,-10.0,,5,6583.1,52489,"whole signoff run --record (tree of d48704d, 75 min, 8 jobs): SIGNOFF FAIL; 21 passed; drc, lvs, clocks (41.1 ps at TT) and record failed only on their pending rows' removal; open routing (5), electrical (2 pins, worst 0.493 ns SS), slack (scan-shift hold -10.0 ps SS, 6 endpoints), ir (2.134% VDD, 2.290% VSS), levels; power 451.18 mW; hold buffers 10.99%"
