run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
2026-12-24-first-placement,global placement,,,,,,325430,make ci-place; check_floorplan and signoff --early pass
2026-12-24-first-placement,detailed placement,0.578,0.0,0.236,66158,,328161,ss with ideal clocks and placement parasitics (func.sdc); overflow from a global route estimate
2026-12-24-congestion-map,global route estimate,0.578,0.0,0.236,169135,,328161,first placement; 20 rip-up iterations (52050 after 8)
2026-12-24-wide-spine,detailed placement,0.944,0.0,0.277,31734,,322145,spine 170 um; east margin 90 um; write channels 66.46 um; density 0.50; routability mode off; 20 iterations
2026-12-24-wider-channels,detailed placement,0.086,0.0,0.247,30362,,323111,spine 210 um; write channels 80.26 um; density 0.40; dropped
2026-12-24-east-pins,detailed placement,0.145,0.0,0.264,40219,,321143,east pins at write channel 2-3; dropped
2026-12-24-routing-outline,detailed placement,0.939,0.0,0.295,31392,,321786,committed flow (make place); core 1686.36 x 2442.56 um; 20 rip-up iterations; does not converge
2026-12-24-lane-buses,detailed placement,1.886,0.0,0.405,25905,,322673,RTL with lane weights and previous samples (commit 915274a); 20 rip-up iterations; does not converge
2026-12-24-first-clock-tree,clock tree,0.588,0.0,-0.048,,,,ss setup and ff hold with propagated clocks and placement parasitics; hold buffers 3.36 %
2026-12-24-first-clock-tree,clock tree (SRAM clocks on ungated leaves),0.563,0.0,-0.048,,,,rebuilt after the clock_repair.tcl fix; hold buffers 3.21 %
2026-12-24-east-margin,detailed placement,1.688,0.0,0.435,12291,,321931,east margin 180 um; 20 iterations
2026-12-24-east-margin,detailed placement,1.910,0.0,0.318,2700,,321874,east margin 180 um and write channels 80.26 um; 20 iterations (992 after 60)
2026-12-24-east-margin,detailed placement,1.481,0.0,0.416,47,,321825,plus 107.86 um channel north of the tables and 30 um mouth blockages; 20 iterations
2026-12-24-east-margin,clock tree,1.472,0.0,0.046,,,376196,committed flow at commit 133f713 (repair to 1.0 ns); ss setup and ff hold with propagated clocks and placement parasitics; hold buffers 3.07 %
2026-12-24-global-route,global route (clock tree of 133f713),,,,1616,,,60 rounds with the tree's rules off; 0.45/0.35/0.10/0.10
2026-12-24-global-route,global route (clock tree of 133f713),,,,0,,,rules off; 0.30/0.20/0/0; no constraints loaded (clocks routed as signals)
2026-12-24-global-route,global route (flow),,,,99,,,commit bedf3ca; clocks met2-met4; all in the GCell row of the north macros' top edge
2026-12-24-global-route,global route (flow),-0.66,-4.93,-0.58,0,,,commit 5b293fb; north row lifted to 1.74 um; both corners on global-route parasitics
2026-12-24-first-route,detailed route and finish,-0.597,-5.53,-1.097,0,0,398866,commit 7db6cd8; flow final report (both corners; flow SDC); 918 antenna nets unrepaired
2026-12-25-rerouted-a,global route (flow),,,,0,,,commit 2f613d3; clocks met3-met4; 0.25/0.15/0/0; 25.8 % of tracks; antennas 941 to 13 nets with 9433 diodes
2026-12-25-rerouted-a,detailed route and finish,-0.73,-1.28,,0,0,,commit 2f613d3; 20 rounds 34 min at 6 threads; flow final report (flow SDC); 124 antenna nets by the router's check
2026-12-25-rerouted-a,eco-a and sign-off (first),0.472,0.0,-0.098,0,0,407900,commit ac6eda0 ECO; sign-off ss setup; worst hold at tt; structure failed (port buffers); 87 antenna nets
2026-12-25-rerouted-a,eco-a and sign-off (margins),-1.229,-26.12,-0.018,0,0,425876,commit d53058f ECO; margins 50/20/0.05; 866 transition pins at ss; 70 antenna nets
2026-12-25-rerouted-a,eco-a and sign-off (A),0.310,0.0,-0.158,0,0,408151,commit 0dac05b; make signoff from a clean clone; SIGNOFF OPEN 25 pass; hold ss -0.022 ff -0.107; 86 antenna nets; port skew 1.146 ns
2026-12-25-clock-tree,clock tree (flow),,,,,,,commit f8bd9c8; no latency balancing or dummy loads; 2488 sinks; depth 5 to 6; 290 leaf buffers; 72 s
2026-12-25-clock-tree,global route (flow),,,,0,,,25.1 % of tracks; antennas 1381 to 39 violations; 9298 diodes
2026-12-25-clock-tree,detailed route and finish,-0.33,-0.69,,0,0,,17 rounds 24 min at 8 threads; flow final report (flow SDC); 102 antenna nets by the router's check
2026-12-25-clock-tree,eco-a (first try),,,,,,,commit 2359df1; stopped on DRT-0222 (five leaf nets emptied by the balancing)
2026-12-25-clock-tree,eco-a and sign-off (A),0.647,0.0,0.040,0,0,398174,commit 339354a; make signoff; setup and hold met at every corner; 3 antenna nets; port skew 1.221 ns; clock slew 623 ps
2026-12-25-clock-tree,eco (B) and sign-off,0.628,0.0,-0.0007,0,0,399593,scripts of commit ee099d3; incremental route; 0.47 % added or resized and 0.07 % moved; SIGNOFF OPEN 27 pass; 438 transitions over 1.0 ns at ss
2026-12-25-port-clock-schedule,eco-a pass 1 and sign-off subset,0.770,0.0,-0.045,0,,,commit 97dafdd; --only slack electrical clocks; port skew 0.663 ns (2 over); clock slew 161 ps; 211 transitions over 1.5 ns
2026-12-25-port-clock-schedule,eco (B trial on A of 339354a),0.615,0.0,0.035,,,,commit 12f43c6; 0.97 % added or resized 0.18 % moved; 155 transitions over 1.0 ns (worst 2.242 ns)
2026-12-25-port-clock-schedule,eco-a (two passes) and sign-off (A),0.783,0.0,-0.024,0,0,407508,commit b32e444 at 14 threads with flow/unique_names.tcl; SIGNOFF OPEN 26 pass; port skew 0.432 ns; antenna 0; clock slew 289 ps; 2 hold endpoints
2026-12-25-third-pass,eco-a pass 3 try 1 (stopped),,,,,,,commit of the try not kept; groups without a delay cell got clkdlybuf4s15 and came out 0.13 to 0.26 ns late; stopped in the detailed route
2026-12-25-third-pass,eco-a pass 3 try 2 (crashed),,,,,,,six antenna diodes taken off the SRAM output net; repair_antennas crashed (signal 11 in setDiodeLoc) after the detailed route
2026-12-25-third-pass,eco-a pass 3 and sign-off (A),0.802,0.0,0.101,0,0,407817,commit b4e0feb at 12 threads (passes 1 and 2 those of b32e444); 0.13 % added or resized 0.02 % moved; SIGNOFF OPEN 28 pass (pending list of 514b436); clock slew 128 ps; port skew 0.430 ns; lanes[5] dout0[28] 80.4 fF
2026-12-25-third-pass,eco (B on the third-pass A; not finished),,,,,,,commit b4e0feb at 8 threads; 416 changed nets; first detailed route 0 violations after 2 h 05 min; antenna round 1 added 123 diodes; clean-up rounds then stuck at 5 to 6 violations on 10 nets
2026-12-25-sram-output-net,eco-a pass 3 and sign-off (A),0.804,0.0,0.100,0,0,407857,commit 919f2e3 at 14 threads (passes 1 and 2 those of b32e444); SRAM output moved to a new net; 0.16 % added or resized 0.02 % moved; SIGNOFF PASS 29 checks (pending list of e2c3457); worst SRAM output 15.73 fF at tt
2026-12-25-sram-output-net,eco (B on the signed-off A; not finished),,,,,21,,commit 919f2e3 at 11 threads; 410 changed nets; first detailed route 3 violations after 1 h 11 min; widening clean-up rounds 5 then 7 then 21 violations at the north-east corner of delay_table[1]; antenna round 1 27 nets
2026-12-26-b-corner,eco (B first pass; corner re-guided) and sign-off,0.416,0.0,0.047,,0,410902,commit 5d73d0d at 11 threads; 34 changed nets given new guides round the full corner of delay_table[1]; detailed route 10862 to 0 in 22 rounds (25 min); three antenna rounds to 0; 0.83 % added or resized 0.15 % moved; SIGNOFF FAIL 27 pass: slack and clocks only on stale pending rows; electrical 47 pins over 1.0 ns at ss (worst 1.196 ns)
2026-12-26-b-corner,eco B second pass try 1 (crashed),,,,,,,commit 74f1b59 at 10 threads; 25 nets repaired on the first pass's extracted parasitics; din0[21] of lanes[5] left at 187 fF of detour; moving every changed net in the repair session crashed the global route (signal 11)
2026-12-26-b-corner,eco B second pass try 2 (stopped),,,,,1,,commit 2aedd6d at 10 threads; 95 changed nets; detailed route 3411 to 1 by round 22; one met2 short at the corner through round 30 and the first clean-up round
2026-12-26-b-corner,eco B second pass try 3 (stopped),,,,,,,commit ed0b785 at 14 threads; corner kept out of the pass's global route; net7765 kept the first pass's guides through the corner; same counts as try 2
2026-12-26-b-corner,eco B second pass try 4 (sign-off stopped),,,,,0,,commit 2ef564c at 14 threads; all 96 nets moved to new nets; detailed route 0; partial sign-off: 13 pins over 1.0 ns at ss (3.577 ns worst) and 448 fF on delay_table[1].memory.read_data[15]; whose new guides went 500 um north and back
2026-12-26-b-corner,eco B second pass tries 5 and 6 (stopped),,,,,,,commits 973e023 and e9762dc at 11 threads; nets to move chosen among the changed nets by their guides; net7765 lost its wires without being on the change list and was missed
2026-12-26-b-corner,eco B second pass and sign-off (B),0.433,0.0,0.046,,0,411447,commit 6ee876f at 11 threads; 9 nets moved off the full corner by flow/eco_renet.tcl; detailed route 3297 to 0 in 12 rounds; one antenna round; 0.95 % added or resized 0.16 % moved; SIGNOFF OPEN 29 pass: electrical 7 pins over 1.0 ns at ss (1.659 ns worst on net6354 which goes round the corner) and 4 at tt
2026-12-26-b-corner,eco B third pass and sign-off (B),0.409,0.0,0.046,,0,411526,commit b5461b5 at 10 threads (make eco-b3; make eco ends with it from the next commit); 5 nets repaired on the second pass's extracted parasitics; 16 changed nets; detailed route 1017 to 0 in 5 rounds; 0.97 % added or resized 0.16 % moved; SIGNOFF PASS 30 checks (pending row oruro_rdc_b:electrical removed)
2026-12-26-outline-45,detailed placement and global route estimate (plan),-1.090,-2.052,0.447,175522,,336801,commit da0c915 with runs/2026-12-26-outline-45-plan.patch at 7 threads; 45 % outline (43.4 % at synthesis after the grid); 20 rounds; demand 101.4 % of the tracks
2026-12-26-outline-45,detailed placement and global route estimate (flow),1.287,0.0,0.428,179949,,336518,commit da0c915 with runs/2026-12-26-outline-45-flow.patch at 7 threads; same core; 20 rounds; demand 102.3 % of the tracks
2026-12-26-outline-45,global route estimate (all tracks),-1.090,-2.052,0.447,54530,,336801,placement of the plan run with runs/2026-12-26-outline-45-all-tracks.patch at 7 threads; no layer adjustment; 60 rounds; demand 74.8 % of the tracks
2026-12-26-outline-45,global route estimate (flow's outline),2.230,0.0,0.407,0,,332316,same script on 3_place.odb of the A build at 8 threads; 20 rounds; demand 23.5 % of the tracks
2026-12-26-eco-count,B change count on routed A (estimate),0.094,,0.051,,,,A of commit 919f2e3 at 4 threads; tests/physical/eco_count.tcl with B's three rounds on the extracted parasitics; 152 added 98 resized 67 moved (0.55 % and 0.15 %); 4 pins over 1.0 ns left (398 before)
2026-12-26-rebuild,synthesis to finish (clean clone at another path),,,,,,,commit 02bc053; make gds at 6 and 8 threads in 47 min; every database identical to the recorded build (GDS equal by LayoutDiff)
2026-12-26-rebuild,eco (B three passes on the recorded A),,,,,0,,commit 02bc053; make eco at 11 11 and 10 threads in 1 h 59 min; first pass second pass and B databases identical to the recorded ones
2026-12-26-rebuild,eco-a (A three passes on the rebuilt base),,,,,0,,commit 1902b4d; make eco-a at 14 threads in 3 h 29 min; first pass second pass and A databases identical to the recorded ones (GDS equal by LayoutDiff)
2026-12-26-outline-ladder,detailed placement and global route estimate (24.2 %),2.03,0.0,0.45,6109,,319160,commit b210d51 with runs/2026-12-26-outline-24.patch at 7 threads; strips halfway between the routed outline and the 45 % flow run; core 1644.50 x 2390.88 um; 20 rounds; demand 43.9 % of the tracks
2026-12-26-outline-ladder,detailed placement and global route estimate (30.6 %),1.94,0.0,0.40,59091,,314742,commit b210d51 with runs/2026-12-26-outline-31.patch at 7 threads; strips three quarters of the way; core 1578.26 x 2347.36 um; PLACE_DENSITY 0.60; 20 rounds; demand 64.3 % of the tracks
2026-12-26-outline-ladder,detailed placement and global route estimate (19.4 %),2.27,0.0,0.42,7,,353926,commit 5d118c4 with runs/2026-12-26-outline-19.patch at 7 threads; strips a quarter of the way; core 1710.28 x 2456.16 um; 20 rounds; demand 29.0 % of the tracks
2026-12-26-outline-45,global route estimate (plan; met5 what-if),-1.090,-2.052,0.447,173032,,336801,placement of the plan run with runs/2026-12-26-outline-45-met5.tcl at 7 threads; signals also on met5 (outside the specification); 20 rounds; demand 97.9 % of the tracks
2026-12-26-outline-45,global route estimate (flow; met5 what-if),1.287,0.0,0.428,169465,,336518,placement of the flow run with runs/2026-12-26-outline-45-met5.tcl at 7 threads; signals also on met5 (outside the specification); 20 rounds; demand 98.0 % of the tracks
2026-12-26-outline-ladder,clock tree and global route (19.4 %),,,,149,,,build of the 19.4 % run (commit 5d118c4 with runs/2026-12-26-outline-19.patch) taken on with make route at 8 threads; the flow's global route after the clock tree (60 rounds) stopped with GRT-0116; 32.0 % of the tracks; no detailed route
2026-12-26-outline-ladder,detailed placement and global route estimate (17.7 %),2.335,0.0,0.404,1,,332043,commit 242afc4 with runs/2026-12-26-outline-18.patch at 8 threads; strips an eighth of the way; core 1743.40 x 2483.36 um; 20 rounds; demand 25.5 % of the tracks
2026-12-26-outline-ladder,clock tree and global route (17.7 %),,,,114,,,same build taken on with make route at 8 threads; the flow's global route after the clock tree (60 rounds) stopped with GRT-0116; 28.6 % of the tracks; no detailed route
2026-12-26-outline-ladder,detailed placement and global route estimate (18.9 %; table channels kept),2.304,0.0,0.406,62,,332792,commit cbdb298 with runs/2026-12-26-outline-19-tables.patch at 8 threads; quarter-way margins spine and read channels with the channels beside the tables at the routed outline's widths; core 1710.28 x 2475.20 um; 20 rounds; demand 28.0 % of the tracks
2026-12-26-outline-ladder,clock tree and global route (18.9 %; table channels kept),,,,242,,,same build taken on with make route at 8 threads; the flow's global route after the clock tree (60 rounds) stopped with GRT-0116; 31.5 % of the tracks; no detailed route
2026-12-26-rebuild-r3,synthesis (RTL 8b21856),,,,,,263439,clean clone at commit 89f8927; 26146 standard cells and 10 macros
2026-12-26-rebuild-r3,detailed placement,,,,,,333980,commit 34ad7fd at 8 threads; 256 SRAM output buffers before global placement; utilization 20.9 %; floorplan rules hold
2026-12-26-rebuild-r3,clock tree to the 0.2 ns clock-path limit and global route,,,,2056,,,commit 01ee58b at 8 threads; 478 chain buffers and 2905 delay cells; the flow stopped (GRT-0116); constraints cleared by the network change
2026-12-26-rebuild-r3,clock tree and global route (via-stack capacity two GCells; met2 and met3),,,,149,,,commit 34ad7fd at 8 threads; GRT-0116 beside the tables
2026-12-26-rebuild-r3,global route and antenna repair (via-stack capacity on met2 next to the halo),,,,0,,,commit ef24c9a at 8 threads; antenna repair stopped on GRT-0232 after 5774 diodes
2026-12-26-rebuild-r3,clock tree,,,,,,,commit cf59dda at 8 threads; port registers within 0.5 ns of the mean (worst +0.246 ns at ss); 499 hold buffers
2026-12-26-rebuild-r3,global route and antennas,0.37,0.0,0.07,0,,,commit cf59dda at 8 threads; flow SDC at ss and ff on global-route parasitics; 10186 diodes; 17 nets over the antenna ratio left
2026-12-26-rebuild-r3,detailed route and finish,0.032,0.0,-0.111,,0,415420,commit cf59dda at 8 threads; detailed route 22 min 26 s to 0 violations; the flow's final report (flow SDC; 3480 transition misses against its 1.0 ns limit); repairs follow in make eco-a
2026-12-27-clock-tree-options,clock tree,,,,,,,rebuild placement of commit cf59dda at 2 threads; tree builder only on placement estimates; 331 to 985 clock pins over 0.2 ns in seven option sets (flow's 349); none meets the clock-path limit
2026-12-26-rebuild-r3,ECO A pass 1,0.680,0.0,-0.068,,0,,"commit 74ff3f2 scripts at 8 threads; ECO check on flow extraction at three corners (func.sdc); 15 hold endpoints, 62 transition and 5 capacitance pins over, 1 antenna net, 0 unrouted nets; 4.07 % added or resized, 0.53 % moved"
2026-12-27-clock-distribution,clock tree,0.866,0.0,0.101,,,,flow of commit 8ce8173 at 4 threads on the rebuild placement of commit cf59dda; setup at ss and hold the worst of ss tt and ff on placement estimates (flow SDC); 372 clock pins over 0.2 ns at ss (0.915 ns); 499 hold buffers
2026-12-27-clock-distribution,clock tree,0.324,0.0,0.061,,,,commit 89f3013 at 4 threads on the same placement; distribution along the channels (323 cells); setup at ss and hold the worst of ss tt and ff on placement estimates (flow SDC); 0 clock pins over 0.2 ns at ss tt and ff on placement estimates (0.181 ns); 594 hold buffers; 3 port registers 0.53 ns early
2026-12-27-clock-distribution,global route and antennas,0.37,0.0,0.07,0,,,flow of commit 8ce8173 at 4 threads; flow SDC at ss and ff on global-route parasitics; 10186 diodes; 425 clock pins over 0.2 ns at ss
2026-12-27-clock-distribution,global route and antennas,-0.30,-1.69,0.03,0,,,commit 89f3013 at 4 threads; flow SDC at ss and ff on global-route parasitics; 10461 diodes; 15 clock pins over 0.2 ns at every corner on one leaf net that the antenna repair rerouted
2026-12-26-rebuild-r3,ECO A pass 2,0.632,0.0,0.030,,0,,commit dcfaa81 scripts at 8 threads; ECO check on flow extraction at three corners (func.sdc); 55 transition pins over on one upper clock net; 4.66 % added or resized and 0.58 % moved
2026-12-26-rebuild-r3,ECO A pass 3,0.651,0.0,0.029,,0,,commit 802c8a1 scripts at 8 threads; ECO check on flow extraction at three corners (func.sdc); 0 misses; 43 clock nets over 0.2 ns (not counted); 4.75 % added or resized and 0.59 % moved; chosen as A
2026-12-27-clock-distribution,clock tree,0.506,0.0,0.028,,,,commit 0028b59 at 4 threads on the rebuild placement of commit cf59dda; setup at ss and hold the worst of ss tt and ff on placement estimates (flow SDC); SRAM clock pins 0.18 to 0.50 ns ahead of the mean at ss; 0 clock pins over 0.2 ns (0.181 ns); 735 hold buffers; every port register within 0.27 ns of the mean
2026-12-27-clock-distribution,global route and antennas,0.06,0.0,-0.01,0,,,"commit 0028b59 at 4 threads; flow SDC on global-route parasitics (flow report); 10,591 diodes, clock nets repaired first; 0 clock pins over 0.2 ns at ss, tt and ff in both modes (0.187 ns)"
2026-12-27-clock-distribution,detailed route,-0.04,-0.06,-0.13,,0,,"commit 0028b59 at 4 threads; do-5_2_route on trial 14's global route, 0 violations in 46 min 45 s; flow final report (do-6_report, own extraction): 2 setup and 24 hold endpoints, worst setup on an SRAM csb0 from test_mode; 105 antenna nets after routing"
2026-12-26-rebuild-r3,ECO B pass 1,0.651,0.0,0.073,,0,,"commit 802c8a1 scripts at 8 threads; ECO check on flow extraction (func_b.sdc); 12 clock pins over B's 1.0 ns on A's tree; 1 added; second pass no better, first chosen"
2026-12-26-rebuild-r3,sign-off A,0.651,0.0,0.019,,0,402235,commit d9aa70f; SIGNOFF FAIL (27 passed; clocks failed: port skew 0.547 ns at ss and 51 register clock pins at 200.8 ps at tt; goals open); own clock_slew 446 pins over at ss
2026-12-26-rebuild-r3,sign-off B,0.651,0.0,0.071,,0,402245,commit d9aa70f; SIGNOFF FAIL (27 passed; clocks and electrical failed: 12 clock pins over 1.0 ns; goals open); 0.00 % added or resized and 0.00 % moved
2026-12-27-rebuild-distribution,detailed placement,,,,,,333980,"commit a544228 (placement inputs as ebf5cdb) at 8 threads from an empty build folder; 20.9 % of the free core; 8 scan chains; floorplan rules hold"
2026-12-27-rebuild-distribution,clock tree,,,,,,,"commit ebf5cdb at 8 threads; distribution along the channels; 0 clock pins over 0.2 ns on placement estimates (0.181 ns); 791 hold buffers; every port register within 0.27 ns of the mean; two runs byte-equal"
2026-12-27-rebuild-distribution,global route and antennas,0.18,0.0,-0.01,0,,,"commit ebf5cdb at 8 threads; flow SDC on global-route parasitics (flow report); 10314 diodes, 7 on clock nets"
2026-12-27-rebuild-distribution,detailed route and finish,-0.05,-0.14,-0.04,,0,,"commit ebf5cdb at 8 threads; 0 violations in 47 min 34 s; flow final report (own extraction, flow SDC); 3476 transition misses against 1.0 ns; 118 antenna nets; own clock_slew 0 pins over at every corner (0.197 ns at ss); signoff --only clocks pass (114.45 ps at tt, port skew 0.363 ns)"
2026-12-28-crossing-fix,detailed placement,,,,,,333431,"RTL of commit fcacc6a at 8 threads; 20.9 % of the free core; 8 scan chains; floorplan rules hold"
2026-12-28-crossing-fix,clock tree,,,,,,,"commit f02b225 at 8 threads; hclk root twinned; 0 clock pins over 0.2 ns on placement estimates (0.169 ns); 507 hold buffers; every port register within 0.299 ns of the mean"
2026-12-28-crossing-fix,global route and antennas,-4.98,-25.68,0.03,0,,,"commit f02b225 at 8 threads; flow SDC on global-route parasitics (flow report); 44 extra rounds to no overflow; 10994 diodes, 6 on clock nets; detoured pattern inputs"
2026-12-28-crossing-fix,detailed route and finish,-4.88,-32.40,-0.12,,0,,"commit f02b225 at 8 threads; 0 violations in 44 min 31 s; flow final report (own extraction, flow SDC); 4407 transition misses against 1.0 ns; 126 antenna nets; own clock_slew 0 pins over at every corner (0.200 ns at ss); signoff --only clocks pass (123.67 ps at tt, port skew 0.342 ns)"
2026-12-28-crossing-fix,A ECO pass 1 (in progress),0.052,,,,2,,"scripts of commit 5525ff2 at 8 threads; session parasitics after setup repair (68 resized, 1 buffer, 6 clones; 26 hold buffers); 79 nets on fresh guides; route 0 violations; antenna round 1: 155 nets, 763 diodes, reroute at 2 violations when landed"
2026-12-28-chains-in-line,detailed placement,,,,,,333370,"commit cde579f at 8 threads (RTL of fcacc6a); pattern flops in columns under their pins; 20.9 % of the free core; 8 scan chains; floorplan rules hold"
2026-12-28-chains-in-line,clock tree,,,,,,,"commit cde579f at 8 threads; 428 hold buffers; 0 clock pins over 0.2 ns on placement estimates (0.190 ns); every port register within 0.300 ns of the mean"
2026-12-28-chains-in-line,global route and antennas,-0.12,-1.16,0.06,0,,,"commit cde579f at 8 threads; flow SDC on global-route parasitics (5_1_grt.log); 19 extra rounds to no overflow; 2797453 um; 9062 diodes"
2026-12-28-chains-in-line,detailed route and finish,0.38,0.00,,,0,,"commit cde579f at 8 threads; 0 violations in 43 min 6 s; flow final report (flow SDC); 12 hold endpoints below 0; 2878 transition and 67 capacitance misses against the flow SDC; 93 antenna nets"
2026-12-28-chains-in-line,A ECO pass 1 (stopped),,,,,57,,"scripts of commit 4c9ef1f at 8 threads; 189 long-wire repeaters (143 within 10 um of a macro); 44 nets with guides over a macro; detailed route 57 shorts against delay_table[1] after 30 rounds; stopped at 19:53"
2026-12-28-chains-in-line,A ECO repairs without long-wire repeaters (trial),0.65,0.00,-0.24,,,,"eco.tcl and eco_renet.tcl of commit 4c9ef1f with RDC_ECO_MAX_WIRE unset, 8 threads, global-route estimates; 74 wire repeaters; 16 nets with guides over a macro, 1 after fresh guides"
2026-12-28-chains-in-line,A ECO pass 1 (in progress),,,,,0,,"scripts of commit c8728e9 at 8 threads; no long-wire repeaters; 16 nets over a macro given fresh guides, 1 left; detailed route 0 violations in round 7 (23 min 31 s); checkpoint eco_droute.odb; antenna round 1: 99 nets, running at landing"
2026-12-29-clean-rebuild,detailed route and finish,0.38,0.00,,,0,,"commit 105dafb at 8 threads from an empty build folder; every figure equal to 2026-12-28-chains-in-line; 0 violations in 28 min 54 s; 2215470 um; flow final report (flow SDC); 2878 transition misses; 93 antenna nets"
2026-12-29-clean-rebuild,A ECO pass 1,1.590,,-0.027,,0,,"make signoff of commit 540c0bc at 8 threads; check in func and shift: 7 hold, 102 transition, 2 capacitance and 4 clock-net misses, 0 skew, 0 unrouted; 1 antenna net; 223 misses; 3.14 % added or resized, 0.47 % moved; pass 2 followed"
2026-12-29-clean-rebuild,A ECO pass 2 (chosen),1.682,,0.100,,0,,"make signoff of commit 540c0bc at 8 threads; check in func and shift: 0 misses counted; 1 clock net at 0.201 ns over 0.2 ns (not counted by the loop); 0 antenna nets; 3.57 % added or resized, 0.52 % moved; A final GDS at 07:34"
2026-12-29-clean-rebuild,A sign-off,1.687,,0.099,,0,402270,"make signoff of commit 540c0bc; SIGNOFF FAIL: electrical (lanes[7] SRAM dout1[7] 28.28 fF over 27.56 fF at ss); goals open; own clock_slew FAIL (5 buffer pins over 0.2 ns at ss)"
2026-12-29-clean-rebuild,B ECO and sign-off,1.687,,0.079,,0,402390,"B ECO pass 1 chosen (2 misses); 3 added 8 resized 2 moved; SIGNOFF FAIL: electrical (the same SRAM output; lanes[0] SRAM addr0[8] 1.033 ns over 1.0 ns); goals open; own clock_slew FAIL"
2026-12-29-sram-load-eco,A ECO pass 3 (chosen),1.689,,0.101,,0,,"RDC_ECO_FIRST_PASS=3 make eco-a at commit 3f28216, 8 threads; passes 1 and 2 checked again: 229 and 2 misses (capacitance under 1 fF now counted); pass 3 moved 5 SRAM output buffers and 5 diodes to the pins, buf_8 to buf_16 on lanes[0] addr0[8]; 0 misses, 1 clock net at 0.201 ns not counted; 3.67 % added or resized, 0.54 % moved"
2026-12-29-sram-load-eco,B ECO passes 1 and 2 (2 chosen),1.682,,0.080,,0,,"flow/eco_loop.sh with the Makefile's B settings at commit 8178654, then RDC_ECO_FIRST_PASS=3 make eco; pass 1: buf_16 beside delay_table[0] addr0[8], 45 diodes off, addr0[7] left at 1.027 ns; pass 2: 0 misses; 2 added, 45 removed"
2026-12-29-sram-load-eco,A sign-off,1.687,,0.100,,0,402490,"make signoff NUM_CORES=6 at commit 5379f1c; SIGNOFF OPEN (goals: die area); own clock_slew FAIL (5 buffer pins over 0.2 ns at ss, pending); other own checks pass"
2026-12-29-sram-load-eco,B sign-off,1.687,,0.080,,0,402432,"same make; SIGNOFF OPEN (goals: die area), equivalence passes; own change count 0.11 % (removed counted) and 0.00 % moved; own clock_slew FAIL as A"
