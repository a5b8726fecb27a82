run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,note
tile-01,box_tile,placed,-52.5,-1597.7,9.4,0,not run,3023.7,2026-12-19,first tile RTL; 23687 cells; SLVT 23.1%; fp24_mac stage-1 product paths fail
tile-02,box_tile,placed,26.2,0.0,9.5,0,not run,3635.1,2026-12-19,RTL with compound adder; 29184 cells; SLVT 29.0% over the cap
tile-03,box_tile,placed,23.8,0.0,9.4,0,not run,3616.9,2026-12-19,Vt recovery with bare odb swaps: timer out of step; batch taken back; SLVT 28.8%
tile-04,box_tile,placed,8.8,0.0,9.5,0,not run,3580.7,2026-12-19,Vt recovery with replace_cell; 28644 cells; SLVT 11.3%
tile-05,box_tile,placed,1.4,0.0,9.4,0,not run,3694.3,2026-12-19,newer RTL; 29847 cells; SLVT 14.2%; internal WNS 108.0; worst path scan_en at 600 ps
tile-06,box_tile,placed,34.8,0.0,9.5,0,not run,3689.4,2026-12-20,scan_en two cycles; 29820 cells; SLVT 14.9%; internal WNS 99.5; worst path hold port
top-01,bullhead_rtu,global place,-385,-1236103,10.2,not run,not run,,2026-12-20,scan_en one cycle; detailed placement stalled on partial blockages
top-02,bullhead_rtu,placed,-299.3,,,not run,not run,,2026-12-20,scan_en to ring flops under the crossing bound; report stopped in global routing
top-03,bullhead_rtu,placed,-212.7,-17203.4,10.3,6810,not run,8893.4,2026-12-20,port strip under the column; 58810 cells; SLVT 19.8%; core reset fan-out; read bank select; transform difference stage
tile-route-01,box_tile,scan stitched,not run,not run,not run,not run,not run,3689.4,2026-12-20,four chains of 414 and 415 flops by band; scan_shift_check PASS; FAIL shown on a copy with one link cut
tile-route-02,box_tile,clock tree,11.5,0.0,0.6,not run,not run,3813.0,2026-12-20,insertion 224 to 248 ps; spread 24 ps; 196 clock buffers; 741 hold buffers; slow corner only
tile-route-03,box_tile,global route,11.0,0.0,1.9,0,not run,3814.0,2026-12-20,M2-M5; overflow 0; M2 59% used; 14 more hold buffers
top-04,bullhead_rtu,placed,-156.2,-2837.5,11.4,0,not run,8766.2,2026-12-20,tile views without clock driver; 57986 cells; SLVT 17.3%; transform difference -156.2; readies from core reset
top-05,bullhead_rtu,placed,-146.6,-294.0,10.5,9135,not run,8702.0,2026-12-20,RTL with region reset and bank select copies; 57567 cells; SLVT 16.7%; internal WNS -6.3; readies -146.6 and -141.0
tile-route-03,box_tile,detailed route,57.9,0.0,-35.0,0,0,3814.0,2026-12-20,router 0 violations after 5 iterations; extracted SS; hold fails into hold_q (late ungated branch) and ports; FF hold -33.9 ps TNS -299.3 ps
tile-route-04,box_tile,hold repair on routes,not run,not run,-7.1,not run,not run,not run,2026-12-20,stopped: hold of -7.1 ps estimated by the repair before rerouting; router 323834 violations at 30% of iteration 0 after 329 nets lost wires; not kept
tile-route-05,box_tile,partial sign-off,21.7,0.0,-16.8,0,0,3784.4,2026-12-20,signoff --only timing placement routing antenna: hold SS -6.6 FF -16.8 ps into hold_q; 42 to 45 slew misses; other fails are stale pending rows
top-06,bullhead_rtu,placed,19.7,0.0,11.3,0,not run,8740.4,2026-12-20,registered readies; 57940 cells; SLVT 17.3%; internal WNS 19.7
tile-route-06,box_tile,clock tree,6.1,0.0,5.0,not run,not run,not run,2026-12-20,slow and fast corners loaded for repair; hold_q delay chain rebuilt from BUFx2 RVT (5 stages); 1969 hold buffers; insertion 221.7/234.9/245.9 ps spread 24.2
tile-route-06,box_tile,global route,9.1,0.0,2.0,0,not run,not run,2026-12-20,M2-M5; overflow 0; 17 hold buffers
tile-route-06,box_tile,detailed route,18.5,0.0,-2.9,0,0,not run,2026-12-20,0 violations after 7 iterations in 40 min (8 threads); extracted SS; hold -2.9 ps at hold_q from the hold port
tile-route-07,box_tile,routed ECO and final,1.4,0.0,12.7,0,168,3871.9,2026-12-20,hold buffer at hold_q; router stopped twice on DRT-1231 then rerouted every signal net; 168 clock NDR spacing markers left; sign-off routing passes
top-07,bullhead_rtu,placed,-77.0,-915.2,11.2,0,not run,8760.1,2026-12-20,first-beat bit RTL; core_clk pin at the west end of the tile rows; 57998 cells; SLVT 18.0%; transform product-tree selects
top-route-01,bullhead_rtu,clock tree,-136.8,-399.8,12.3,not run,not run,not run,2026-12-20,SLVT tree; SRAM gates hung 50 ps ahead; insertion mean 602 ps at the top flops; tile pins 320-369 ps; 13572 hold buffers; fill port gate enables -136.8 ps
top-route-01,bullhead_rtu,global route,-85.0,-425.4,10.6,0,not run,not run,2026-12-20,M2-M7; overflow 0 before and after repair; 435 slew buffers; 1203 hold buffers; fill port gate enables -85.0 ps; 35 min
tile-route-08,box_tile,threshold ECO and final,8.4,0.0,6.2,0,168,3871.9,2026-12-20,vt_eco.tcl: _1405_ AND2x2 RVT to LVT on the hold port path; setup 1.8 to 8.7 ps at hold_q; no routing change
tile-07,box_tile,placed,34.0,0.0,9.5,0,not run,3691.1,2026-12-20,M5 straps from the west to the east core edge every 7.824 um (11 pairs); 29851 cells; SLVT 14.9%; internal WNS 96.6
tile-route-09,box_tile,clock tree,6.7,0.0,4.9,not run,not run,not run,2026-12-20,insertion 223.8/237.7/281.6 ps spread 57.8; 1912 hold buffers
tile-route-09,box_tile,global route,8.1,0.0,-3.5,0,not run,not run,2026-12-20,M2-M5; overflow 0; 9 hold buffers; early views for the top written here
tile-route-09,box_tile,detailed route,-11.0,-33.0,-10.4,0,0,not run,2026-12-20,0 violations; 43 min (8 threads); extracted SS before the ECO
tile-route-09,box_tile,routed ECO and final,8.4,0.0,5.0,0,198,not run,2026-12-20,hold buffer at hold_q; DRT-1231 then every signal net routed again (73 min); 198 clock NDR spacing markers; no threshold swap; insertion 208.5/221.0/260.0 ps
top-08,bullhead_rtu,placed,5.4,0.0,11.3,0,not run,8720.7,2026-12-20,fill port gate for each 32-bit group (f88dabf); 57881 cells; SLVT 17.1%; six trial trees on its scan database (runs/top-route-02.rst)
top-09,bullhead_rtu,placed,-95.3,-50086.2,10.2,0,not run,8866.0,2026-12-20,fill beats through a data enable (b4d4ff3); 59167 cells; SLVT 17.5%; internal WNS 27.1; port paths from node_fill_valid fail before the tree
top-route-02,bullhead_rtu,clock tree,-6.1,-98.1,13.4,not run,not run,not run,2026-12-20,gates split (42 into 212 more); tiles tapped at 236-293 ps; SRAM branch 396-424 ps; flops mean 469 ps; 9015 hold buffers; early tile views
top-route-02,bullhead_rtu,global route,-10.8,-170.0,11.6,0,not run,not run,2026-12-20,M2-M7; overflow 0; 942859 um; 99 slew buffers; 568 hold buffers
top-route-02,bullhead_rtu,detailed route,-7.8,-30.2,-8.6,0,1,not run,2026-12-20,M2-M7; 60 iterations in 2 h 42 min (11 threads); 1 M2 spacing marker; extracted SS/FF with the routed tile views and escaped flat names (4c14a87); 121 hold endpoints at SRAM inputs at FF; first read without the escapes (+30.2/-32.0) withdrawn
top-signoff-01,bullhead_rtu,routed ECO,-8.9,-59.4,-5.1,0,1,not run,2026-12-20,escaped flat names (4c14a87); 136 threshold swaps for hold (129 LVT to RVT; afe0cdc); no buffer and no routing; 121 hold endpoints to 1; extracted SS/FF
top-signoff-01,bullhead_rtu,final and sign-off,-14.8,-119.6,-1.7,0,0,79316.0,2026-12-20,7 setup swaps; signoff run whole (-j 11): setup at 15 endpoints (node_fill_valid ports); hold scan_in[5] at FF; IR 4.20% VDD / 69.56% VSS; slew 8-18 pins; skew across hierarchy 140.0 ps SS
tile-signoff-04,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-21,tile of tile-route-09 on the bench vectors of bc90930; signoff run whole (-j 3): SIGNOFF PASS 26 passed; 13.654 mW; 3 control survivors as before
top-route-03,bullhead_rtu,clock tree,3.1,0.0,13.5,not run,not run,not run,2026-12-20,b291d20: tiles tapped through the channel and brought to the latest (274-293 ps); 972 register groups trimmed by 1123 stages to 20 ps below the tiles' mean of 504.3 ps; SRAM 440-467 ps; 10185 hold buffers; early tile views
top-route-03,bullhead_rtu,global route,-24.0,-840.4,12.3,0,not run,not run,2026-12-20,M2-M7; overflow 0; 947951 um; 695 hold buffers; skew across the hierarchy by the global-routing estimate 105.9 ps (top-route-02: 129.0)
top-route-03,bullhead_rtu,detailed route,-22.2,-286.2,-18.8,0,1,not run,2026-12-21,M2-M7; 64 iterations in 2 h 41 min (11 threads); 1 M2 spacing marker (VSS to a clock delay net); extracted SS/FF with the routed tile views; 561 endpoints below the ECO's hold margin; mostly SRAM data inputs
top-signoff-02,bullhead_rtu,routed ECO,-33.8,-545.5,-9.6,0,1,not run,2026-12-21,730 threshold swaps for hold (LVT to RVT); 33 endpoints still below 0 ps; no buffer and no routing; extracted SS/FF
top-signoff-02,bullhead_rtu,final and sign-off,-27.0,-695.2,-9.6,0,0,79531.0,2026-12-21,51 setup swaps; signoff run whole (-j 9): SIGNOFF OPEN 24 passed; open rtl ir slack clocks electrical; IR 4.01% VDD / 7.89% VSS; skew across hierarchy 108.6 ps SS (83.0 TT; 67.4 FF); port skew passes; 223.4 mW
make-signoff-01,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-21,make -k -j4 signoff TILE_THREADS=5 TOP_THREADS=10 from a clean clone of e147da4 (build files of a58b47b); byte for byte the tile of tile-route-09; SIGNOFF PASS 27 passed; own checks and view arcs pass
make-signoff-01,bullhead_rtu,sign-off,-27.0,-695.2,-9.6,0,0,79531.0,2026-12-21,same clone; byte for byte the block of top-signoff-02; detailed route 10201 s at 10 threads; SIGNOFF OPEN 25 passed; open rtl ir slack clocks electrical; checks-top and compare-views-top fail
top-route-04,bullhead_rtu,global route,-24.0,-840.4,12.3,0,not run,79531.0,2026-12-21,baseline rebuilt from 5ea910d on a new machine: tree and global route equal top-route-03; guides give tile pins 272.6-303.9 ps and SRAM pins 453.3-480.1 ps at SS; chain sizing on the guides tried and dropped
top-route-04,bullhead_rtu,route repair,-3.4,-3.4,15.0,0,not run,79564.0,2026-12-21,3780205: SRAM pin trim (1 stage; SRAM pins 459.4-467.7 ps at the tree and 478.0-483.8 ps on the guides) and a second repair on the legalized global routes (baseline -24.0 to +5.4 ps); tree and global route at 4 threads; global route -3.4 ps before the repair stage
top-signoff-03,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-21,tile rebuilt from 5ea910d on a new machine (make -k -j4 at 5 threads); stage figures equal tile-route-09; signoff run whole (-j 5; 1842 s): SIGNOFF PASS 27 passed; 13.65 mW; IR 0.32%; checks-tile pass (skew 51.5 ps SS)
top-signoff-03,bullhead_rtu,routed ECO and final,-17.0,-403.6,-15.4,0,1,79564.0,2026-12-21,3780205 routed from top-route-04 (12907 s at 10 threads; 1 M2 marker); 276 hold swaps (5 endpoints below 0 ps); threshold ECO -0.1 ps with two corners; final stage -25.5 ps with SS alone (port budgets from a later mean)
top-signoff-03,bullhead_rtu,sign-off (timing and rtl only),-11.1,-21.3,-5.6,0,1,79564.0,2026-12-21,signoff --only timing rtl: slack open (setup 4 endpoints; hold 1 to 5); electrical open (9 pins SS; 395.3 ps); rtl open (tool: row); flat SS setup -18.9 ps hold +2.8 ps
top-floorplan-01,bullhead_rtu,placed,-43.0,-21705.9,10.2,0,not run,8894.8,2026-12-21,three SRAM rows (C0 C1 R / A0 B0 / A1 B1); die 480.33 x 278.37 um (1.726:1; 133709 um2); 59252 cells; SLVT 17.0%; internal WNS 25.9; fill port paths before the tree; result drivers and registers within 2.9 and 3.8 um of their pins
top-floorplan-01,bullhead_rtu,clock tree,-88.4,-9023.7,-38.8,not run,not run,not run,2026-12-21,clock hooks unchanged; tiles tapped at 404-425 ps (top-route-04: 274-293); 4687 trim stages with 9522 registers still below the floor; insertion mean 574.8 ps and max 629.7 ps; 7056 hold buffers; hold not repaired within margin
top-floorplan-01,bullhead_rtu,global route,-134.9,-21388.7,-27.1,0,not run,not run,2026-12-21,before repair: repair_timing stopped with GRT-0228 (edge usage 65533) at 6 and 5 threads; M2-M7; overflow 0; 929460 um; worst tile 7 to scan_out and tile 4 hits to its sorter stage in the band
top-grid-01,bullhead_rtu,grid (5_pdn),not run,not run,not run,not run,not run,not run,2026-12-21,commits aeb0b3c f4fac86 9ac3c68: SRAM grid M5+M7 own with whole M6; M8/M9 at 5.4 um; common bump columns; ngspice on the PDN network: SRAMs 2.1-3.7 mV both rails and floorplans (first pass 9.0-36.4 mV); std-cell rows 26-38 mV (estimate; not sign-off)
top-eco-01,bullhead_rtu,final stage on the top-signoff-03 database,-11.1,-21.3,-4.0,0,1,79564.0,2026-12-21,port budgets read after the SPEF: fill port launch 465.4 ps as at sign-off (454.3 ps in the threshold ECO and 479.7 ps in the final stage before); signoff --only timing on that database: setup -11.1 ps; hold -4.0/-4.9/-5.6 ps at SS/TT/FF
top-eco-01,bullhead_rtu,routed ECO with buffers,-31.2,-848.7,-19.1,0,13,79587.0,2026-12-21,32 slew buffers and 270 hold buffers on wire-load estimates (EST-0027); 599 nets routed with 79892 held (33 min in 10 passes; 2869 s at 4 threads); 13 M2 shorts against held nets; slew 7 pins worst 448.8 ps
top-eco-01,bullhead_rtu,sign-off (timing and electrical only),4.1,0.0,-19.1,0,13,79587.0,2026-12-21,threshold ECO 52 swaps; setup +4.1/+77.0/+111.2 ps at SS/TT/FF; hold +10.8 ps SS and -7.9/-19.1 ps TT/FF at wd_in[86] of g_bank[0].u_macro_b; slew 7/4/2 pins worst 448.8 ps; flow figures equal the command's
tile-signoff-05,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-21,tile of tile-route-09 with its own testbench (tb/box_tile_tb.sv); three whole runs (-j 3/4); first two failed record on moved bench figures; third SIGNOFF PASS 28 passed; 17.185 mW; IR 0.38%; mutants 30/30 and 19/20; die-area goal passes
top-route-05,bullhead_rtu,placed,0.9,not run,not run,0,not run,78664.0,2026-12-21,e56f822 from synthesis: read-back and capture RTL (63293 cells with macros and tiles); three-row floorplan; column grid; check_floorplan passes; SLVT 16.5%; port strip 76% full
top-route-05,bullhead_rtu,clock tree,-54.3,-397.5,9.8,not run,not run,not run,2026-12-21,spine with equal tile taps (333.7-338.4 ps); no delay stage; 13238 hold buffers; groups 524.5-600.5 ps and SRAM pins 427.3-502.8 ps at SS on the stage estimate; branches within 71.8 ps of target
top-route-05,bullhead_rtu,global route,-63.6,-1421.0,7.6,0,not run,80395.0,2026-12-21,2130 s; M2-M7 usage 24.8% at most; 1041272 um; no GRT-0228
top-route-05,bullhead_rtu,route repair,-58.0,-266.3,15.0,0,not run,80395.0,2026-12-21,207 s; left: tile 7 to scan_out[0-2] and result_ready to result buffer clock gates
top-clock-01,bullhead_rtu,clock tree,-53.1,not recorded,14.4,not run,not run,not run,2026-12-21,present RTL on the three-row floorplan; spine with one tap node per tile column; tile pins 331.4-333.6 ps; skew 89.7/70.1/70.4 ps SS/TT/FF across the hierarchy on the tile's routed view; insertion 585.0 ps; no delay cell on core_clk; 10472 hold buffers (4364 register to scan input)
top-clock-01,bullhead_rtu,global route (separate session),-88.4,not recorded,not recorded,0,not run,not run,2026-12-21,before repair; skew 93.5/75.2/74.0 ps; insertion 602.9 ps; the flow's 13_global_route stopped in its repair with GRT-0228
top-route-06,bullhead_rtu,clock tree,-56.2,-432.8,14.0,not run,not run,not run,2026-12-21,46ec2ea hooks on the placed block of top-route-05 (6 threads); tile pins 333.3-338.6 ps; SRAM pins 503.6-510.3 ps; groups up to 619.1 ps; 13287 hold buffers; a cloned clock gate leaves 3 registers of g_tile[2].u_sorter_stage unclocked
top-route-06,bullhead_rtu,route repair,-74.0,-322.9,14.9,0,not run,not run,2026-12-21,global route 1488 s without GRT-0228 (-80.0/+10.5 after its repair); left: tile 7 to scan_out[0-2] and result_ready to the result buffer clock gates
top-eco-02,bullhead_rtu,sign-off (timing and electrical only),4.1,0.0,5.2,0,17,79589.0,2026-12-21,routed ECO repaired again on the extracted wires of the top-eco-01 ECO: 11 slew and 8 hold buffers; 35 nets routed with 80475 held (1449 s at 3 threads; 12.5 GB); hold +27.4/+15.6/+5.2 ps at SS/TT/FF; slew 3 pins at SS worst 334.5 ps; router run on released held nets stopped on DRT-0218 and a second round on EST-0104; 13 M2 shorts of the input and 4 new
top-route-07,bullhead_rtu,clock tree (first attempt),-13.1,-169.4,12.0,not run,not run,not run,2026-12-22,eaf754a: result buffer gates off result_ready; scan stage flops; core straps 5.4/5.4/10.8 um; clock slew repair 35 pins to 1 at 52 ps SS; gates held as don't-touch; 7984 hold buffers; global routing's repair then stopped on RSZ-3006 (dont_touch enable pin)
top-route-07,bullhead_rtu,clock tree,3.4,0.0,12.0,not run,not run,not run,2026-12-22,720f126: every repair skips gate cloning instead; 1312 hold buffers; SRAM pins 504.9-509.0 ps; tile pins 332.3-337.8 ps; latest register 600.6 ps; global routing then stopped on GRT-0116 after its repair (initial overflow 8069 in the memory column)
top-route-07,bullhead_rtu,route repair,4.0,0.0,15.0,0,not run,not run,2026-12-22,ab15ba9: M5-M7 adjustment 0.10; global route and route repair from the same tree at 6 threads; overflow cleared in 2 passes; 489+8 hold buffers; 84588 cells; detailed route started at 12 threads
top-eco-03,bullhead_rtu,routed ECO with release rounds,-31.2,-847.7,-19.1,0,1,79587.0,2026-12-22,fde7c05 on the routed block of top-signoff-03 (3 threads); repair as top-eco-01 on wire-load estimates (32 slew and 270 hold buffers); 599 nets routed with 79892 held left 13 M2 shorts against held nets; release round in a session of its own routed 613 nets with 79878 held to 1 marker (the block's own M2 spacing between VSS and delaynet_122_core_clk); 6419 s; 21.3 GB; slew 7 pins at SS worst 448.8 ps
top-clock-02,bullhead_rtu,clock tree and route repair (trial),5.3,0.0,15.0,0,not run,not run,2026-12-22,share span 40 um and least share 3 (no tree builder gate copy) and SRAM lead 35 ps on the scan-stitched block of top-route-07; tree stage 1 thread: latest top register 573.9 ps; global routes 4 threads: top registers 541.7-592.4 ps and SRAM pins 524.8-536.2 ps (spread 67.6 ps against 117.8 ps)
top-route-07,bullhead_rtu,detailed route,-50.2,-1715.1,-6.7,0,0,not run,2026-12-22,12 threads; 7 passes; 0 markers; 10971 s; peak 35.3 GB; timing on the extracted SPEF as the ECO stage reads it (names escaped; SS and FF loaded; run top-eco-04): setup -50.2 ps at the SRAM write data behind fill_waiting; hold -6.7 ps; 24 slew misses; the figures first recorded (+48.2 ps setup; -39.8 ps hold) came from a timing that left 2002 nets unannotated
tile-signoff-06,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-22,a51e391 on a new machine from an empty build (make -k -j2 signoff; tile at 8 threads); stage figures equal tile-route-09; views one corner per session; signoff run whole (-j 8; 414 s beside the block's detailed route): SIGNOFF PASS 28 passed; 17.185 mW; checks-tile; compare-views-tile and scan-check-tile pass
top-route-08,bullhead_rtu,clock tree,4.3,0.0,10.0,not run,not run,not run,2026-12-22,a51e391 from synthesis on a new machine (12 threads): gate shares within 40 um and down to 3 registers and SRAM lead 35 ps; figures equal top-clock-02 trial 2; latest clock pin 573.9 ps; clock slew repair to 0 pins over 52 ps at SS in 3 passes; no delay stage; 9099 hold buffers
top-route-08,bullhead_rtu,route repair,5.3,0.0,15.0,0,not run,not run,2026-12-22,global route 836 s (1347 hold buffers; latest clock pin 592.4 ps) and route repair 107 s (29 hold buffers); synthesis to route repair in 40 min
top-eco-04,bullhead_rtu,routed ECO (stopped),11.6,not recorded,not recorded,0,0,not run,2026-12-22,12ffc84 on the routed block of top-route-07 (12 threads): setup repair before hold on the extracted wires from -50.2 to +11.6 ps (75 resized and 9 buffers); 196 hold buffers; 556 nets routed; first router run 527 to 19 markers in 6 passes; release round to 0; then the machine ran out of memory (stage session 34.9 GB beside the round 13.5 GB) after 2728 s; first try stopped on DPL-0033; logs lost with the machine
top-route-08,bullhead_rtu,detailed route (stopped),not run,not run,not run,0,1,not run,2026-12-22,12 threads; pass 0 27229 markers in 25.4 min; 1 M3 spacing marker from pass 14 on; stopped in pass 43 (about 2 h 20 min); peak 35.4 GB; no routed database
tile-signoff-07,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-22,4c05d78 on a new machine from an empty build (make -k -j2 signoff; tile at 8 threads); figures equal tile-signoff-06; signoff run whole (-j 8; 436 s): SIGNOFF PASS 28 passed; checks-tile; compare-views-tile and scan-check-tile pass
top-route-09,bullhead_rtu,route repair,5.3,0.0,15.0,0,not run,not run,2026-12-22,4c05d78 from synthesis (12 threads); every stage figure equal to top-route-08
top-route-09,bullhead_rtu,detailed route,-40.6,-853.7,-20.7,0,1,not run,2026-12-22,12 threads; ends at pass 24 (limit of 4c05d78); 7632 s; peak 34.0 GB; marker counts equal top-route-08 pass by pass; 1 M3 spacing marker VDD against a ray-load capture gate clock; timing on the extracted wires as the ECO stage reads them; 14294 hold buffers of which 7329 below y = 40 um (port inputs the largest class)
top-eco-05,bullhead_rtu,routed ECO round 1,-3.6,-22.0,1.9,0,34,not run,2026-12-22,setup repair -40.6 to +8.2 ps (39 resized); 229 hold buffers; 6 resized and 3 buffers for slew; 1641 nets routed in a child session (83 markers); 3 release rounds 30/28/34 markers; all 34 in x 60-90 um y 0-10 um (ray-load capture strip); 5634 s; stage peak 21.4 GB
top-hold-01,bullhead_rtu,clock tree,4.3,0.0,10.0,not run,not run,not run,2026-12-22,trial on the scan-stitched database of top-route-09 (4 threads): hold repair may use HB1xp67 to HB4xp67; 5312 hold cells against 9099; design area 80226 against 80457 um2
top-hold-01,bullhead_rtu,global route,-3.2,-5.5,11.6,0,not run,not run,2026-12-22,6 threads; 233 hold cells against 1347; 80816 routed nets against 86767; wire length 1015769 against 1035923 um
top-eco-05,bullhead_rtu,routed ECO round 2,9.0,0.0,4.5,0,21,not run,2026-12-22,setup repair -2.3 to +9.7 ps; 13 hold buffers; 40 changed nets routed (1 marker); 2 release rounds 28/21 markers; 2522 s; peak 12.8 GB; threshold ECO after it: 0 swaps
top-hold-01,bullhead_rtu,route repair,5.5,0.0,15.0,0,not run,not run,2026-12-22,4 threads with the settings of ef10074 (repair_timing wrapper frees the delay cells); 7 hold cells against 29
top-hold-02,bullhead_rtu,clock tree,4.1,0.0,10.5,not run,not run,not run,2026-12-22,trial (6 threads; flow copy not committed): delay cells and a 40 ps clock lead for the port capture registers (598 pins at 497.5 to 509.1 ps); 2551 hold cells against 5312; ray-load window 643 against 703 hold cells; not taken (skew margin)
top-eco-05,bullhead_rtu,own checks (final),7.9,0.0,-4.4,0,21,not run,2026-12-22,final database of round 2: flat timing SS +7.9/+16.6 ps and TT +125.2/+6.1 ps pass and FF hold -4.4 ps (TNS -41.0; 8 ray-load capture and 2 result registers) fails; clock tree passes at SS/TT/FF (skew 80.7/69.2/69.4 ps; latest 583.6/471.0/410.4 ps; 23672 sinks)
top-signoff-04,bullhead_rtu,sign-off (timing clocks electrical),9.0,0.0,4.5,0,21,not run,2026-12-23,signoff run --only timing,clocks,electrical (-j 3) on the final database of top-eco-05 (commit 4c05d78 settings; 21 markers): every item passes (setup +9.0 ps SS; hold +4.5 ps FF; port skew 38.5 ps; clock slew 42.5 ps TT; slew 310.1 ps); groups fail only on the pending rows with nothing under them
top-route-10,bullhead_rtu,route repair,5.5,0.0,15.0,0,not run,not run,2026-12-23,ef10074 with delay cells for hold (make -k -j2 signoff; top at 12 threads): figures equal top-hold-01; 5312/233/7 hold cells at tree/global route/route repair
top-route-10,bullhead_rtu,detailed route,-29.4,-661.0,-30.0,0,0,not run,2026-12-23,5027 s at 12 threads (peak 34.6 GB); 0 markers at pass 6 (14853/1937/1032/43/1/1/0); 7468 hold cells (all HB4xp67; 3378 below y = 40 um; 596 in the old marker window); timing on extracted wires before the ECO
top-eco-06,bullhead_rtu,routed ECO round 1,-3.8,-4.0,-12.7,0,0,not run,2026-12-23,0032b3f (port -min budgets 12 ps tighter in hold repair): setup -29.4 to +5.8 ps; 108 hold buffers; 473 nets; 5 markers then 0 after 1 release round; 1917 s; peak 18.7 GB
top-eco-06,bullhead_rtu,routed ECO round 2,6.9,0.0,0.8,0,0,not run,2026-12-23,setup -3.9 to +6.9 ps; 14 hold buffers; 58 nets routed with 0 markers; 463 s; threshold ECO 0 swaps; final stage (SS alone) +6.9/+27.6 ps
top-eco-06,bullhead_rtu,own checks (final),-1.1,-1.1,-5.0,0,0,not run,2026-12-23,flat timing SS setup -1.1 ps (g_tile[3] hit_distance to sorter stage) and FF hold -5.0 ps (TNS -8.2; scan_in[4..6]) fail; TT passes; clock tree passes SS/TT/FF (skew 87.9/81.6/84.1 ps; latest 580.7/473.5/413.7 ps); four-state; pins; SLVT 19.0%; macros 7 of 7 pass
top-signoff-05,bullhead_rtu,sign-off,6.9,0.0,0.8,0,73,not run,2026-12-23,whole signoff run (-j 3) on a copy of the final database of top-eco-06; stopped after 87 min before drc ended; structure (4 undriven tree-stage buffers) crossings (read-back entry under RTL names) and routing (73 corner spacing markers) fail; every other check that ended passes (slack clocks electrical ir rtl lvs mutants)
top-eco-07,bullhead_rtu,routed ECO round 2,7.6,0.0,0.7,0,0,not run,2026-12-23,a96ba37: 4 dangling buffers removed; 8 ps crossing setup margin at 277 then 214 registers; scan ports in the port hold budgets; 111 + 14 hold buffers; 0 markers after both rounds; 1949 / 549 s
top-eco-07,bullhead_rtu,own checks (final),-0.4,-0.4,0.7,0,0,not run,2026-12-23,flat timing SS setup -0.4 ps (one tile crossing) fails; TT and FF pass (FF hold +0.7 ps); clock tree passes SS/TT/FF (skew 87.9/81.6/84.1 ps); four-state; pins; SLVT 19.0%; macros; scan shift of 9 chains passes; compare-views-top fails (15/9/2 scan_in arcs outside 10 ps)
top-eco-07,bullhead_rtu,sign-off,7.6,0.0,0.7,0,75,not run,2026-12-23,whole signoff run (-j 12; 2397 s): SIGNOFF FAIL 27 passed; routing (75 corner spacing) drc (23 M2.S.6 and 22 M3.S.6) and record (old block's figures) fail; IR 1.52/2.10%; 251.3 mW; port skew 45.2 ps; clock slew 42.1 ps
top-drc-01,bullhead_rtu,routed (trial),7.6,0.0,0.7,0,44,not run,2026-12-23,trial on the second-round database of top-eco-07: the router's checker finds no corner spacing in its own 0.57 um cells and 75 to 86 in 2.28 to 3.42 um windows; 149 marker nets routed again in 2.85 um cells cleared all 87 pairs and left 44 new pairs against held nets; a second round left 44 other new pairs
top-route-11,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-23,e63a4c9 on a new machine from an empty build (make -k -j2; tile at 8 threads): figures equal tile-signoff-07; SIGNOFF PASS 28 passed (692 s); checks-tile compare-views-tile scan-check-tile pass
top-route-11,bullhead_rtu,detailed route,-29.4,-661.0,-30.0,0,0,not run,2026-12-23,e63a4c9 from an empty build (top at 12 threads): stage figures equal top-route-10; 0 markers at pass 6 (22415/2549/1324/51/1/1/0); 10087 s (first 90 min beside the tile's routed ECO at 8 threads)
top-route-11,bullhead_rtu,routed ECO round 2,7.6,0.0,0.7,0,0,not run,2026-12-23,routed ECO of the rebuilt block: figures equal top-eco-07 (500 then 65 nets routed; 0 markers); stage 15_eco_drc first search at 4x cells: 212 markers (85 corner spacing: 37 M2 44 M3 3 M4 1 M5; 94 EOL keep-out; 20 metal spacing; 9 EOL spacing; 4 min width); its rounds not ended in this session
top-route-12,box_tile,sign-off,6.6,0.0,6.5,0,0,3865.8,2026-12-24,a358c6d (supply check and chain-end fix of da9cf4f) from an empty build (tile at 8 threads): figures equal tile-signoff-07; SIGNOFF PASS 28 passed (903 s); checks-tile compare-views-tile scan-check-tile pass
top-route-12,bullhead_rtu,sign-off,7.6,0.0,0.7,0,75,133709,2026-12-24,a358c6d (chain-end fix of da9cf4f) from an empty build (top at 12 threads): 11_scan_stitch.odb byte-identical to the old script on the same input; every stage equals top-route-11 / top-eco-07; SIGNOFF OPEN 27 passed (routing drc record open as pending); flat SS -0.4 ps; scan_in arcs 15/9/2; scan shift pass
