run,design,stage,queue_depth,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bringup,stand-in,floorplan,16,,,,,,8010,43166,grid stopped with PDN-0179 then passed with M5 to M8 vias
bringup,stand-in,global_place,16,,,,,,,,supply guard found 18774 open supply pins then none
depth,rtl,synth,12,,,,,,8407,45307,flat synthesis at SS with macros
depth,rtl,synth,16,,,,,,8895,48238,flat synthesis at SS with macros
depth,rtl,synth,20,,,,,,9399,51256,flat synthesis at SS with macros
place1,rtl,global_place,16,-7064.9,-64753163.6,-7.5,,,7972.9,46485,scan_en timed against apb_clk and chained by placement repair
place1,rtl,place,16,-4811.7,-52866453.4,-7.5,,,7956.9,46540,same
place2,rtl,global_place,16,,,,0.099,,,42732,die 196.506 x 98.280 um; floorplan 51.92%; own check 51.18%; chains of 710
place2,rtl,repair_design,16,-15.4,-28.1,-9.2,,,7372.1,43983,scan_en held low for timing; buffer tree under fanout 24
place2,rtl,place,16,6.9,0.0,-9.2,,,7372.1,43983,SS ideal clocks 5% OCV 37 ps uncertainty; SLVT 8.2%
place3,rtl,global_place,16,,,,0.099,,,41420,die 191.322 x 95.580 um; floorplan 51.97%; own check 51.13%; 14 chains of 601
place3,rtl,repair_design,16,-93.7,-4711.8,-7.5,,,6849.7,42554,scan_en held low for timing
place3,rtl,place,16,2.2,0.0,-7.5,,,6849.9,42556,SS ideal clocks 5% OCV 37 ps uncertainty; SLVT 8.6%; early sign-off PARTIAL with 5 of 5 passed
place4,rtl b33c56e,place,16,4.5,0.0,-7.5,,,6777.0,42482,SS ideal clocks 5% OCV 37 ps uncertainty; SLVT 8.7%; 15 chains of at most 585 on clk; die 190.566 x 95.310 um; floorplan 51.91%
tree1,rtl copy,cts,16,15.5,0.0,14.6,,,8092.8,55050,copy of the 42556-cell placement; macro branch fed from the trunk; 8304 hold buffers with scan_en free
tree1,rtl copy,global_route,16,-359.9,-340034.5,-1.2,0,,8092.8,55050,scan_en free in repair gave false paths from scan_en; stopped
tree1,rtl copy,global_route,16,-15.8,-345.1,-1.2,0,,8092.8,55050,scan_en held low; SI hold still checked
tree1,rtl copy,route,16,,,,0,4081,,,detailed route converging (21865 then 4081 after the 2nd pass); stopped to free the threads
head1,rtl,cts,16,,,-16.5,,,,,hold repair stopped with RSZ-0060 after 9430 buffers at 15 ps hold margin
head2,rtl,cts,16,27.7,0.0,9.3,,,7749.7,51914,43415-cell netlist; hold margin 10 ps; 7868 hold buffers; macro lead 97.7 SS 62.1 FF
head2,rtl,global_route,16,-15.0,-27.7,2.5,0,,7749.7,51914,before repair; SS insertion 334 ps
head2,rtl,global_route,16,12.8,0.0,9.9,0,,7776.7,52284,after repair and incremental route
head2,rtl,route,16,,,,0,0,7776.7,52284,7 router passes in 26 min; 422068 um of wire; extraction never reached the two-corner timer (read 157.3 and -77.7)
head2,rtl,eco,16,,,,,,,,incremental reroute of 440 changed nets stopped on 945 broken nets (pin not visited); ECO now reroutes the whole block
head3,rtl,eco,16,-5.6,-5.6,4.1,0,0,7793.2,52509,own STA with SPEF in each corner; 223 hold and 2 port buffers chosen on unannotated timing; whole block rerouted (7 passes to 0)
head3,rtl,final,16,1.8,0.0,4.1,0,24410,7793.2,52509,sign-off run: setup and hold pass; 24410 router markers from dropped patches; IR 8.8%; utilisation 57.6%
head4,rtl 92a6e39 flow bfaa16f,eco,16,-6.4,-6.4,-4.2,0,0,7848.1,53243,own STA with SPEF in each corner; port buffers; 30 leaf nets delayed for port registers; whole block rerouted to 0 violations
head4,rtl 92a6e39 flow bfaa16f,final,16,-5.9,-5.9,-4.4,0,0,7848.1,53243,full sign-off run: 25 checks pass; fails slack (output setup, FF hold), drc M6.W.2 (25), ir 7.5%/8.8%, record; power 33.8 mW
full1,rtl 92a6e39 flow a6e644d,place,16,12.3,0.0,11.0,,,6879.7,43910,ports buffered before repair_design; SLVT 8.4%; grid with M7 straps and M5 at 5.4 um
full1,rtl 92a6e39 flow a6e644d,cts,16,1.7,0.0,9.4,,,7838.3,53097,20 early port-register leaf nets delayed by BUFx12f; 7604 hold buffers; clock slew 70.6 ps
full1,rtl 92a6e39 flow a6e644d,global_route,16,10.6,0.0,9.1,0,,7868.6,53510,after repair; M7 0.63% used; clock slew 76.2 ps estimated
full1,rtl 92a6e39 flow a6e644d,route,16,1.7,0.0,5.2,0,0,7868.6,53510,extracted; 39 min on 12 threads
full1,rtl 92a6e39 flow a6e644d,eco,16,12.9,0.0,1.1,0,0,7882.8,53677,10 leaf nets delayed; whole block rerouted to 0 violations in 31 min
full1,rtl 92a6e39 flow a6e644d,final,16,12.9,0.0,1.1,0,0,7882.8,53677,SIGNOFF PASS on the second whole run; IR 1.46%/1.72%; power 34.0 mW; own correlation fails on 1 of 200 paths
full2,rtl 92a6e39 flow 617b2ea,place,16,110.1,0.0,11.2,,,6884.9,43941,margin 110 ps from full1; layer RC fitted to full1's extraction
full2,rtl 92a6e39 flow 617b2ea,cts,16,25.9,0.0,10.0,,,7469.9,48071,setup repair to +80.3 then 2563 hold buffers (156 on scan links)
full2,rtl 92a6e39 flow 617b2ea,global_route,16,14.4,0.0,9.9,0,,7489.0,48326,no overflow; 251 hold buffers
full2,rtl 92a6e39 flow 617b2ea,route,16,29.8,0.0,-3.6,0,0,7489.0,48326,extracted; hold -10.8 ps at SS before the ECO; 38 min on 12 threads
full2,rtl 92a6e39 flow 617b2ea,eco,16,21.8,0.0,2.9,0,0,7500.1,48472,132 hold buffers; whole block rerouted in 42 min
full2,rtl 92a6e39 flow 617b2ea,final,16,6.2,0.0,7.1,0,0,7500.1,48472,SIGNOFF PASS with --record; own correlation fails on 3 of 200 paths (+5.23% worst)
full3,rtl 92a6e39 flow dd5d3e8,place,16,110.1,0.0,11.2,,,6884.9,43941,pin-aware layer RC fit; placement as full2
full3,rtl 92a6e39 flow dd5d3e8,cts,16,29.3,0.0,10.0,,,7473.4,48104,2585 hold buffers after the tree
full3,rtl 92a6e39 flow dd5d3e8,global_route,16,53.0,0.0,10.0,0,,7479.3,48175,no overflow
full3,rtl 92a6e39 flow dd5d3e8,route,16,37.6,0.0,-6.5,0,0,7479.3,48175,extracted; hold -15.5 ps at SS before the ECO; 38 min on 10 threads
full3,rtl 92a6e39 flow dd5d3e8,eco,16,39.7,0.0,6.0,0,1,7487.0,48276,whole block rerouted in 52 min; one M2 spacing marker to the keep-out obstruction
full3,rtl 92a6e39 flow 513b365,final,16,39.7,0.0,5.8,0,1,7487.0,48276,SIGNOFF FAIL on routing (the one marker; the final stage's reroute kept it); all other checks pass
full4,rtl 92a6e39 flow 49d78a2,place,16,110.1,0.0,11.2,,,6884.9,43941,keep-out routing obstruction off the track traps; 12 threads
full4,rtl 92a6e39 flow 49d78a2,cts,16,29.3,0.0,10.0,,,7473.4,48104,2585 hold buffers after the tree
full4,rtl 92a6e39 flow 49d78a2,global_route,16,46.5,0.0,10.0,0,,7479.9,48182,no overflow
full4,rtl 92a6e39 flow 49d78a2,route,16,31.1,0.0,-6.2,0,0,7479.9,48182,extracted; hold -14.7 ps at SS before the ECO; 35 min on 12 threads
full4,rtl 92a6e39 flow 49d78a2,eco,16,40.6,0.0,4.6,0,0,7487.6,48283,whole block rerouted in 43 min; no marker
full4,rtl 92a6e39 flow 49d78a2,final,16,40.6,0.0,4.6,0,0,7487.6,48283,SIGNOFF PASS with --record (29 passed)
full5,rtl 92a6e39 flow acf18e0,place,16,113.4,0.0,11.2,,,6905.2,43939,drive plan sized 622 drivers; 12 threads
full5,rtl 92a6e39 flow acf18e0,cts,16,77.4,0.0,10.0,,,7495.9,48104,hold repair keeps the 80 ps setup margin; 2587 hold buffers; drive plan 56
full5,rtl 92a6e39 flow acf18e0,global_route,16,61.8,0.0,10.0,0,,7501.5,48178,no overflow
full5,rtl 92a6e39 flow acf18e0,route,16,50.9,0.0,-2.5,0,0,7501.5,48178,extracted; hold -9.7 ps at SS before the ECO; 31 min on 12 threads
full5,rtl 92a6e39 flow acf18e0,eco,16,69.3,0.0,8.9,0,0,7536.4,48635,drive plan 46; 453 hold buffers to a 12 ps margin; whole block rerouted in 33 min; no marker
full5,rtl 92a6e39 flow acf18e0,final,16,69.3,0.0,8.9,0,0,7536.4,48635,SIGNOFF PASS with --record (29 passed)
full6,rtl 92a6e39 flow 5c36002,place,16,140.1,0.0,11.2,,,6911.3,43939,margins 140/55/40 from full5; drive plan sized 764 drivers; 12 threads
full6,rtl 92a6e39 flow 5c36002,cts,16,65.4,0.0,10.0,,,7500.4,48104,hold repair keeps the 55 ps setup margin; drive plan 20
full6,rtl 92a6e39 flow 5c36002,global_route,16,51.1,0.0,10.0,0,,7505.6,48174,no overflow
full6,rtl 92a6e39 flow 5c36002,route,16,58.7,0.0,-11.0,0,0,7505.6,48174,extracted; hold -21.1 ps at SS before the ECO; 25 min on 12 threads
full6,rtl 92a6e39 flow 5c36002,eco,16,63.7,0.0,5.6,0,0,7553.3,48763,drive plan window 199 ps: 70 sized and 127 buffered; 451 hold buffers to 12 ps; whole block rerouted; no marker
full6,rtl 92a6e39 flow 5c36002,final,16,63.7,0.0,3.5,0,0,7553.3,48763,SIGNOFF PASS with --record (28 passed); every own check passes; hold +3.1 ps at SS on scan_in[11]
full7,rtl 92a6e39 flow 1e208fa,final,16,63.7,0.0,11.4,0,0,7563.2,48899,stages to the ECO are full6's; hold mend of 136 cells before fill in three tries (DRT-1231 twice); SIGNOFF PASS with --record (28 passed)
full8,rtl 92a6e39 flow 7d290eb,final,16,63.7,0.0,11.4,0,0,7563.2,48899,release 1.2 from an empty folder; final DEF identical to full7's; hold mend in three tries (DRT-1231 twice); SIGNOFF PASS with --record (28 passed)
full8,eco1 on release 1.2 flow 01596d3,eco1_final,16,64.4,0.0,11.4,0,0,7565.0,48909,ECO 1: 12 cells added 2 removed 0 moved 60 nets rerouted; one route try; SIGNOFF PASS with --record (29 passed); every own check passes
full9,rtl 92a6e39 flow 2c294e1,final,16,63.7,0.0,11.4,0,0,7563.2,48899,one make signoff from an empty folder in 3 h 10 min on 12 threads; hold mend in three tries (DRT-1231 twice); SIGNOFF PASS with --record (28 passed); every own check passes
full9,eco1 on release 1.2 flow 2c294e1,eco1_final,16,64.4,0.0,11.4,0,0,7565.0,48909,same make invocation; ECO 1 identical in figures to full8; SIGNOFF PASS (29 passed); every own check passes
eco2a,eco2 on full9's eco1 flow 2e408de,eco2_final,16,63.6,0.0,11.0,0,0,7566.9,48925,ECO 2: 2 nets driven anew; 67 cells added 51 removed 0 moved 246 nets rerouted; SIGNOFF PASS with --record (30 passed); every own check passes
