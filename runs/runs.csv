run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
01a,207aa50,place,-3.7,-5.7,-11.5,0,,,plan outline 319.68 x 159.84 um at 53% utilization; trial global route 0 overflow
01b,207aa50,place,-41.9,-5137,,,,,placement density 0.45 spreads the tree logic and loses 35 ps; not kept
01c,d881fa4,place,-6.9,-12.2,-13.1,,,12370,outline 336.96 x 168.48 um re-derived at 48%; density 0.60
02,d881fa4,cts,-276.9,-380945,-152.5,,,12634,clock tree trial on the placed database before repair; scan_en to clock gate SE checks dominate
03,158d70e,cts,1.6,,-8419.9,,,,stopped in hold repair; flow-mode hold multicycle from scan_en counted in clk cycles
04,6a0faa9,cts,1.6,0,-46.2,,,,after repair on placement parasitics; 11 hold buffers and 124 resized cells in that step
04,6a0faa9,grt,0.15,0,6.6,0,,,after repair on global route parasitics
04,6a0faa9,final,-22.1,-52.4,-3.3,0,3,13597,sign-off figures (setup SS; hold FF); 9725 hold cells with 301 on SRAM inputs; 3 V7.M7.EN.1 markers; SIGNOFF FAIL
05,fbce0db,cts,0.0,0,8.4,,,,clock gate and SRAM taps; 8004 hold buffers; own clock check on the tree database: clk skew 56.5 ps
05,fbce0db,grt,0.04,0,7.8,0,,13726,after repair on global route parasitics; 407 hold buffers added; 52.7% utilization
05,fbce0db,route,-9.0,,4.2,0,0,,extracted at WC and BC with the flow constraints before the repair stage; 60 slew pins; detailed route 0 violations in 94 min
05,fbce0db,final,-9.0,-25.8,4.2,0,0,13461,sign-off on the routed database without repair after routing (SS setup; FF hold); DRC clean; clock slew 61.6 ps at TT; 10 to 56 slew pins; SIGNOFF FAIL
06,8530934,cts,0.0,0,6.1,,,,BUFx12 SRAM taps in timed rounds; 3 clock nets split for slew; 7989 hold buffers; setup margin 15 ps
06,8530934,grt,12.0,0,6.4,0,,13736,after repair on global route parasitics; 425 hold buffers added; 52.7% utilization
06,8530934,route,-5.8,,4.2,0,0,,extracted at WC and BC with the flow constraints; 27 slew pins; detailed route 0 violations in 95 min; repair after routing stopped before its full reroute
06,8530934,final,-5.8,-9.0,2.9,0,0,13472,sign-off on the routed database without repair after routing (SS setup; SS hold); clock slew 43.3 ps at TT; 14 slew pins at TT and 27 at FF; SIGNOFF FAIL on a stale pending row
07,8dafad4,route,-39.3,,3.7,,0,,repair after routing to its end: 3 SRAM clock buffers moved; 6 slew buffers; 139 resized; 1 hold buffer; full reroute 0 violations; 95 min
07,8dafad4,final,17.0,0,-2.9,,37264,13473,sign-off after 67 SLVT swaps (SS setup; FF hold at scan_in[9]); patch shapes lost to extraction before the database was written; 16 slew pins; SIGNOFF FAIL
08,582b927,route,-35.9,,3.4,,0,,repair after routing with patches kept: 4 SRAM clock buffers moved; 6 slew buffers; 95 resized; 1 hold buffer; full reroute 0 violations
08,582b927,final,4.4,0,3.4,,0,13473,sign-off after 52 SLVT swaps (SS setup; FF hold); DRC LVS and routing pass; 11 slew pins at FF; SIGNOFF FAIL on a stale pending row
09,0e47d39,cts,0.0,0,7.7,,,,clean build on a new machine; 815 hold buffers and 62 setup buffers in the tree stage's repair; 1 clock net split for slew
09,0e47d39,grt,14.8,0,9.1,0,,13803,after repair on global route parasitics; 338 hold buffers added; 52.8% utilization
09,0e47d39,route,2.7,,-13.5,,0,,repair after routing: 8 SRAM clock buffers moved (7 onto nets that fed other SRAMs); 124 buffers split 24 load columns; 81 hold buffers; 0 slew pins; full reroute 0 violations
09,0e47d39,final,2.7,0,-13.5,,0,13568,sign-off (SS setup; FF hold at 81 SRAM inputs); data slew passes at every corner; DRC LVS and routing pass; own clock check fails (3 SRAMs late; clk reaches 364.5 ps); SIGNOFF FAIL
10,7d96439,route,8.0,,-2.0,,0,,repair after routing with one SRAM per tap net on run 09's routed block: 4 SRAM clock buffers moved and 4 left; every SRAM 10.6 ps or more before its drivers after the reroute; 88 hold buffers; 0 slew pins; 0 violations
10,7d96439,final,8.0,0,-2.0,,0,13569,sign-off (SS setup; FF hold at 2 scan inputs behind a tap net that a move loaded); every other check passes; own clock check fails (clk reaches 369.6 ps; skew 102.2 ps; no SRAM late); SIGNOFF FAIL
11,56c6f60,route,6.3,,2.1,,0,,repair after routing with hold repaired to +10 ps on run 09's routed block: the 4 SRAM moves of run 10; 134 hold buffers; 0 slew pins; full reroute 0 violations
11,56c6f60,final,6.3,0,2.1,,0,13608,sign-off (SS setup; FF hold); SIGNOFF PASS after the stale pending rows were removed; own clock check fails (clk reaches 366.6 ps; skew 99.6 ps; no SRAM late)
12,6d521c6,cts,0.0,0,7.2,,,,clock gates clustered in twos within 40 um and BUFx16f in the tree (4 threads); own clock check on the estimate: clk 276.3 to 345.4 ps; skew 69.1 ps; 51 hold buffers
12,6d521c6,grt,15.1,0,9.2,0,,,after repair on global route parasitics; 90 hold buffers added; 53% utilization
12,6d521c6,route,-8.6,,2.8,,0,,detailed route 0 violations in 73 min (8 threads); repair after routing: 7 SRAM clock buffers moved; 33 slew and 92 split buffers; 57 hold buffers; reroute 0 violations; 31 slew pins left
12,6d521c6,final,2.9,0,2.8,,0,13678,sign-off (SS setup; FF hold); 15 cells to SLVT in the final stage; electrical fails: 22 pins at FF over 320 ps (all on net16555; worst 337.0 ps); every other check passes; own checks pass (clk 264.1 to 341.7 ps; skew 77.6 ps; SRAMs 0.7 to 44.1 ps before their drivers); SIGNOFF FAIL
13,b40aa8b,route,10.3,,2.2,,0,,repair after routing on run 12's routed block with slew repaired 30% under the limit and setup to +12 ps: 7 SRAM clock buffers moved; 147 slew and 189 split buffers; 51 setup and 57 hold buffers; reroute 0 violations; 0 slew pins
13,b40aa8b,final,10.3,0,2.2,,0,13706,sign-off (SS setup; FF hold); no cell swapped to SLVT; data slew worst 250.8 ps at FF; SIGNOFF PASS; own checks pass (clk 264.2 to 343.9 ps; skew 79.7 ps; SRAMs 0.9 to 44.1 ps before their drivers); make signoff passed
14,1b726b4,place,,,,,,,empty build folder; a first start at 0fa2f7b stopped after placement gave every instance the master; location and orientation of run 09's placement
14,1b726b4,cts,,,,,,,chains ordered on the clock tree: 7137 hold cells at the tree stage (run 13: 9608); chains 38.6 mm (24.7 mm)
14,1b726b4,route,3.5,,-0.6,,0,,detailed route 0 violations in 71.0 min (8 threads; peak 36.3 GB); 153 hold cells at global route; routed block before the repair: 40 slew pins
14,1b726b4,eco,-24.7,,-13.1,,0,,repair after routing: 6 SRAM buffers moved (landed -7.5 to +12.5 ps from prediction); 4 left; sram_a and tree[0].lo came out 36 and 32 ps later through a rerouted 132 um clock branch; 190 hold cells; reroute 0 violations in 73.8 min
14,1b726b4,final,5.1,,-13.1,,0,13459,sign-off (SS setup; FF hold): 14 cells to SLVT; hold fails on 64 SRAM inputs; port skew 55.6 ps on clk; SIGNOFF FAIL; check_clocks fails (sram_a +30.4 ps; tree[0].lo +22.3 ps after their drivers); other own checks pass; 7480 hold cells
15,5cf3a32,cts,0,0,8.2,,,,start from run 14's placed block; SRAM taps as nets with one SRAM buffer a net; slew split by a copy of the driver before the gate moves; 6825 hold cells; SRAMs 4.3 ps after to 58.2 ps before their drivers on the placement estimate
15,5cf3a32,route,-26.5,,4.5,0,0,,global route overflow 0 and setup +14.8 ps on its estimate; detailed route 0 violations in 81.6 min (8 threads; peak 37.2 GB); routed block: 4 setup endpoints at the tree[0] SRAMs; 95 slew pins
15,5cf3a32,eco,8.8,,8.1,,0,,repair after routing: 4 SRAM buffers moved (landed -6.0 to +11.3 ps from prediction); 215 split buffers; 106 hold cells; reroute 0 violations in 73.6 min (peak 39.2 GB)
15,15310f8,final,8.8,0,8.1,,0,13418,sign-off (SS setup; FF hold): no cell swapped to SLVT; port skew 24.4 ps; SIGNOFF PASS; own checks pass (clk 262.0 to 315.5 ps; skew 53.5 ps; SRAMs 11.2 to 45.7 ps before their drivers); make signoff passed; 7082 hold cells
16a,68ccb9b,place,,,,,,,port cells moved onto their pins when one lay beyond the 30 um reach (161 ports; 521 cells); check-floorplan failed: s_axi_rdata[5] register nudged from 29.0 to 30.3 um by legalization; stopped
16b,a10e0f5,place,,,,,,,ports moved at half the reach; check-floorplan failed: the register shared by s_axi_awready and s_axi_wready went to one pin and ended 37.8 um from the other; stopped
16c,f7ac7ee,cts,0,0,8.1,,,,shared cells to the mean of their pins; all 667 registered ports within 27.0 um; tree stage left the hdr_ready register alone on a 132 um net behind two wire buffers (clock slew 144.6 ps on the estimate); stopped in global route
16,75cf804,cts,0,0,8.7,,,,start from run 16c's placed block; lone register on 5 BUFx8 below delaynet_14_clk (303.1 ps against a median of 307.9 ps); worst register clock slew 54.3 ps on the estimate; 6543 hold cells
16,75cf804,route,-3.2,,2.1,0,0,,global route overflow 0 and setup +15.1 ps on its estimate; detailed route 0 violations in 79.2 min (8 threads; peak 37.6 GB); routed block: 1 setup endpoint; 14 slew pins
16,75cf804,eco,11.4,,7.3,,0,,repair after routing: 6 SRAM buffers moved (landed -3.0 to +15.4 ps from prediction); action_table.bank1 left 77.3 ps early (no free tap within 100 um); 199 split buffers; reroute 0 violations in 80.7 min (peak 39.1 GB)
16,75cf804,final,11.4,0,7.3,,0,13393,sign-off (SS setup; FF hold): port skew 40.4 ps; clock slew 71.7 ps at TT on 9 registers of key_builder.store[9] (limit 60); SIGNOFF FAIL (clocks); check_clocks fails (bank1 73.6 ps before its driver; limit 60); other own checks pass; 6773 hold cells; check-liberty passes on its views
17,6521354,eco,18.1,,8.9,,0,,start from run 16's routed block; 6 SRAM buffers moved (landed -0.6 to +7.1 ps from prediction); action_table.bank1 behind a chain of 4 BUFx8 (predicted 14.1 ps early; landed 4.5 ps late); 5 register clock nets split (48.1 to 77.8 ps at SS); worst register clock slew 43.1 ps after the reroute; reroute 0 violations in 70.0 min (peak 39.3 GB)
17a,6521354,final,18.1,0,8.9,,0,13395,sign-off (SS setup; FF hold): clock slew 40.3 ps at TT; port skew 43.1 ps; SIGNOFF FAIL only on the two clock slew rows left in signoff/pending; check_clocks fails (bank1 4.3 ps after its driver); other own checks pass
17b,9a8b50c,trim,,,,,,,last of bank1's 4 chain buffers removed (predicted 16.2 ps early); only the joined net routed again with every other wire kept: 1516320 violations at 30% of the first pass; stopped
17c,2623550,trim,19.1,,8.0,,0,,last of bank1's 4 chain buffers removed (predicted 16.2 ps early; landed 16.4 ps early); every signal net routed again on the guides: 0 violations in 73.0 min (peak 38.7 GB)
17,2623550,final,19.1,0,8.0,,0,13395,sign-off (SS setup; FF hold): clock slew 40.3 ps at TT; SIGNOFF PASS; own checks pass (clk 259.2 to 319.6 ps; skew 60.4 ps; SRAMs 6.0 to 47.3 ps before their drivers); 6778 hold cells; views: check-abstract and check-liberty pass (within 1.5 ps)
18a,b2f15c0,cts,0,0,8.5,,,,tree stage alone on run 16's placement with the chains ordered along the clock tree: 1607 links between leaves (504 not siblings) against 6416; 2441 hold cells (262 on scan inputs) against 6543 (4328)
18,b2f15c0,cts,0,0,8.5,,,,make signoff from an empty build folder in a fresh clone; synthesis 2.2 min (82118 cells); placement 11.7 min; tree stage 10.9 min; 2441 hold cells as in 18a
18,b2f15c0,route,15.2,0,9.7,0,0,,global route 10.5 min: no overflow; setup and hold on its estimate; 147 hold buffers; detailed route 99.7 min (0 violations after 5 passes; peak 37.4 GB; a CI run beside it for about 30 min)
18,b2f15c0,eco,15.6,,4.7,,0,,repair after routing 114 min: 7 SRAM taps moved (landed +1.3 to +12.3 ps from prediction); action_table.bank1 behind 3 BUFx8 (predicted 20.2 ps early; landed 15.2 ps early); 5 register clock nets split; reroute 101.2 min (peak 39.5 GB)
18,b2f15c0,trim,15.6,,4.7,,0,,no chain to trim; the repaired database kept (3 min)
18,b2f15c0,final,15.6,0,4.7,,0,12975,sign-off (SS setup; FF hold): SIGNOFF PASS; own checks pass (clk 258.4 to 322.2 ps; skew 63.7 ps; SRAMs 7.5 to 50.0 ps before their drivers); port skew 46.6 ps at FF; 2657 hold cells (359 on scan inputs); make signoff 4 h 56 min; views: check-abstract and check-liberty pass (within 1.6 ps)
19a,8a62ce9,eco,,,,,5575,,trial on run 18's routed block: the repair (775 nets changed) then detailed_route with every kept net a routed regular net; first pass 23.0 min at 38.4 GB left 5575 violations; second pass at 40% after 9.3 min with 4185; stopped
19b,8a62ce9,eco,,,,,90,,trial: kept nets held as special nets; one joined net routed in 59 s with every other wire kept; the repair's 775 nets: repair session 8.6 min (pin access 4.3 min); first routing session 5 passes 22.8 min (peak 29.5 GB) left 90 violations on 130 nets; second session stuck at 3 violations to pass 46 (stopped); 62 kept nets freed
19c,805df04,eco,,,,,1,,trial from 19b's second-session input with guides restored: session 2 10.1 min 14 violations on 20 nets; session 3 4.3 min 3 on 6; session 4 at 1 violation from pass 5 to pass 19 (stopped)
19d,d2997d2,eco,,,,,1,,19c again: sessions of 12.2 5.7 and 12.6 min; session 4 ran 64 passes and left 1 violation (M2 short beat_data[365] and net22476); its partial database keeps 99.91% of the untouched nets' wires (83794 of 83865); the flow would then route every net again
19e,d2997d2,eco,18.0,,3.9,,0,,trial from 19d's fourth-session input with the 96 signal nets within 1 um of the standing M2 short also freed: 101 nets routed in 6 passes (475 54 47 9 9 0) in 3.8 min at 13.9 GB; session 7.5 min with fill and report; 0 antenna violations; 99.81% of untouched nets keep their wires (83707 of 83865); setup and hold are the flow's own report after the repair
19f,5efb217,trim,18.0,,3.9,,0,,trial on 19e's repaired block with the trim's thresholds opened for the trial: one buffer of action_table.bank1's chain removed (predicted -36.6 ps; landed -36.3 ps); 1 net routed in one session with 0 violations (3.7 min); 100% of the other nets keep their wires; 4 threads beside run 20
20,5efb217,eco,18.1,,3.8,,0,,make signoff from an empty build folder: repair after routing changes 775 nets; routing in four sessions (14.0 8.2 3.3 1.6 min of routing; 34.6 min in all; peak 29.9 GB); 0 violations reported; standing-violation rule fired after sessions 2 and 3
20,5efb217,final,18.1,0,3.8,,1,12975,sign-off: SIGNOFF FAIL on routing and lvs: one M2 short between clknet_0_key_builder.store[9].entry_clk and clknet_leaf_7_tree[0].tree_level.walk_clk (named after session 1 but not freed: escaped names read as Tcl lists); 25 checks pass; own scripts pass; 99.74% of untouched nets keep their wires; port skew 44.7 ps at FF; 2657 hold cells (359 on scan inputs); make signoff 2 h 59 min
21,598eaf9,eco,18.0,,3.9,,0,,make signoff in run 20's build folder (stages through route current by their input hashes): 775 nets changed; routing in two sessions (13.4 and 8.5 min of routing; 26.1 min in all; peak 29.2 GB); 0 violations; 0 antenna violations; trim kept the repaired block
21,598eaf9,final,18.0,0,3.9,,0,12975,sign-off (SS setup; FF hold at tree[3].hi write data): SIGNOFF PASS; own scripts pass (clk 259.7 to 322.1 ps; skew 62.4 ps; SRAMs 4.0 to 51.2 ps before their drivers); 99.91% of untouched nets keep their wires (83797 of 83865); port skew 44.7 ps at FF; 2657 hold cells (359 on scan inputs); 57 min from the repair after routing; release 1.2
22,2a4f2c6,route,,,,,0,,make final from an empty build folder in a fresh clone (release 1.2's flow); stopped once route was stamped; synth 2.0 floorplan 1.0 place 10.7 cts 10.1 global route 10.4 detailed route 92.4 min (peak 36.4 GB); 2 h 7 min; nothing else ran during the detailed route
22,2a4f2c6,eco,18.0,,3.9,,0,,make eco in the same folder after run 23: 775 nets changed as in run 21; timed under the 20 ps pin skew (scripts/crossing_timing.tcl on its repaired block): hold at FF -16.1 ps axi_clk to clk (16 endpoints at tree[3].hi write data) and -8.6 ps clk to axi_clk (4 endpoints of the AXI handshake); -0.9 ps at TT
23,492cc7c,final,18.1,,-10.2,,0,12979,make signoff in a copy of run 22's build folder with the pin skew from the repair on: repair fixed 8 setup and 117 hold endpoints (48 hold buffers; 847 nets; routing 19.4 + 12.9 min; peak 29.3 GB); SIGNOFF FAIL on hold at FF: 9 write data pins of tree[3].hi from the staging words at -10.2 ps (its moved clock tap landed 17.1 ps later than predicted); every other check and own script passed
24,9372cdf,final,18.1,0,8.5,,0,12983,make signoff in run 23's build folder: trim repairs hold again on the extracted block (40 hold cells; 79 nets; routing 2.9 + 1.2 min); a first try at 0f2aaca stopped in the trim on a freed held net without guides; SIGNOFF PASS; own scripts pass; paths between the clocks under the pin skew: hold +9.8 and +10.9 ps at FF; 99.91% of untouched nets keep their wires; 2735 hold cells (368 on scan inputs); port skew 45.0 ps at FF; 57 min; release 1.3
