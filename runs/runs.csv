run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,note
bank-1,2026-12-23,smu_bank,detailed placement,-0.915,-350.3,0.022,,,5940,30300,first bank RTL; ripple carry (36 MAJx2) in the merge fold sums
bank-2,2026-12-23,smu_bank,detailed placement,-0.259,-94.1,0.022,,,,30556,RTL with prefix adders; ABC stock script rebuilt OA211 chains on the read path
bank-3,2026-12-23,smu_bank,detailed placement,0.064,0.0,0.022,0,,6101,32013,one SOP-balancing round in ABC; global route trial without overflow
top-1,2026-12-23,kaolin_smu,detailed placement,-0.008,-0.032,0.008,,,,,estimate bank views; pins in blocks at the channel mouths; no port buffers and port slews to 265 ps
top-2,2026-12-23,kaolin_smu,detailed placement,0.008,0.0,0.027,,,4800,37671,plan outline with the pins spread; port buffers; input registers drifted into the channels; 263 slew misses
top-3,2026-12-23,kaolin_smu,repair (stopped),,,,,,,,spine region kept through legalization fenced every repeater out of the spine; stopped
top-4,2026-12-24,kaolin_smu,global route,0.002,0.0,0.032,0,,4962,38443,spine region in global placement only; estimate bank views; 4 slew misses to 13 ps
top-5,2026-12-24,kaolin_smu,global route,-0.355,-129.6,0.047,0,,5061,39698,placed bank views (125.82 x 84.51 um); scan_en with a 470 ps tester budget
top-6,2026-12-24,kaolin_smu,global route,0.095,0.0,0.040,0,,5074,39834,scan_en budget 0; 9 slew misses to 16 ps on strip wires
top-7,2026-12-24,kaolin_smu,global route,0.095,0.0,0.040,0,,5075,39843,second repair_design after legalization; no slew misses
top-8,2026-12-24,kaolin_smu,global route,-0.355,-129.4,0.047,0,,5062,39705,committed constraints with scan_en at 470 ps; every miss starts at scan_en; function +0.292
top-9,2026-12-24,kaolin_smu,global route,0.095,0.0,0.040,0,,5075,39843,sign-off func mode holds scan_en; the flow gives it no tester share
bank-4,2026-12-24,smu_bank,clock tree,0.0045,0.0,0.008,,,6405,33569,chains stitched by location; macro gates on trunk taps 61 ps early at SS; 4788 hold buffers
bank-5,2026-12-24,smu_bank,detailed route (stopped),,,,0,,,,global route clean; detailed route at 243 markers after 13 passes and 60 min; stopped
bank-6,2026-12-24,smu_bank,detailed route (fill failed),,,,0,260,,,router bounded to 10 passes; 260 markers; fill stopped on DPL-0050 (no SLVT fillers); no database written
bank-7,2026-12-24,smu_bank,detailed route and fill,-0.0042,-0.0067,0.0064,0,0,6439,33996,trunk rule double spacing only; router converged in 8 passes; sign-off fails slew (41 pins) port buffers (25) and setup -4.2 ps
bank-8,2026-12-24,smu_bank,ECO and sign-off,0.0054,0.0,0.0127,0,0,6443,34038,clock pin and macro tap buffers; two ECO rounds and a slew stage on the routed bank; SIGNOFF PASS (hold at FF from sign-off); trunk check fails on 16 M4 steps
top-10,2026-12-24,kaolin_smu,clock tree (stopped),-1.322,-282.7,-0.744,,,,,tree builder alone with the placed bank views; bank pins 912-1186 ps late; 312 delay buffers; stopped in setup repair
top-11,2026-12-24,kaolin_smu,clock tree,0.006,0.0,0.000,,,5110,35994,routed bank views of 04:33; own H trunk to the banks; hub groups delayed to the banks' flops; chains by clock gate; skew 59.7 ps; insertion 553.8 ps
top-12,2026-12-24,kaolin_smu,global route (stopped),,,,,,,,three pipeline wires over u_bank6 in M7 strap columns; stranded repeaters moved to the spine; M6-M7 held back 10%
top-13,2026-12-24,kaolin_smu,detailed route (stopped),0.003,0.0,0.011,0,,5086,,bank views of 06:55; builder's delays kept; skew 99.5 ps; insertion 574.4 ps; stopped for the tree without them
top-14,2026-12-24,kaolin_smu,detailed route (stopped),-0.0419,-0.4078,0.0015,0,13,5090,,tree without the builder's delays; skew 66.9 ps insertion 553.6 ps (tree report); 13 markers at the west banks' pin edges; 427 slew misses; no sign-off run
top-15,2026-12-24,kaolin_smu,route,-0.0308,-0.3134,0.0037,0,6,,,signed-off bank's views; route repair at 20 ps and 20% slew margin; 151 slew misses after extraction; 6 shorts on one net at u_bank4's pin edge
top-15-eco,2026-12-24,kaolin_smu,ECO (two rounds),0.0060,0.0,0.0036,0,1,,37497,markers' nets routed again; 20 slew misses left (hub clock pins 121-127 ps); 1 M2 spacing marker at u_bank2's pin edge
top-15-signoff,2026-12-24,kaolin_smu,sign-off (recorded),0.0060,0.0,0.0053,0,1,5149,37497,"25 checks pass incl. DRC and LVS; fails routing (1 marker), clock and data slew, IR 2.93%; flat timing passes at SS and FF"
top-16,2026-12-24,kaolin_smu,ECO (two rounds),0.0035,0.0,0.0008,0,0,,,M8/M9 a pair every 7.2 um (IR 1.29% on top-15's layout); tree split for slew; ECO upsizing; 5 clock pins over 60 ps (trunk branch rerouted by the ECO); no sign-off
bank-9,2026-12-25,smu_bank,ECO and sign-off (rebuild),0.0054,0.0,0.0127,0,0,6443,34038,clean build folder on a new machine; the same sign-off figures as bank-8; SIGNOFF PASS (recorded again)
top-17,2026-12-25,kaolin_smu,route,-0.0461,-0.6738,0.0004,0,6,,,tree with midway trunk buffers and a delay buffer in every group; skew 69.7 ps insertion 574.2 ps; 107 slew misses; 6 shorts of one net at u_bank2's pin edge
top-17-eco,2026-12-25,kaolin_smu,ECO (two rounds and a slew stage),0.0072,0.0,0.0025,0,0,,38051,slew stage: drivers sized to extracted loads and every net with a wire near a marker routed again; 2 slew misses (88 um of M3 in the west strip)
top-17-signoff,2026-12-25,kaolin_smu,sign-off (recorded),0.0072,0.0,0.0119,0,0,5223,38051,SIGNOFF OPEN: 28 checks pass incl. DRC LVS routing clocks IR; open: 2 data pins over 120 ps; own clock slew passes (54.1 ps); IR sum 1.54%
top-18,2026-12-25,kaolin_smu,route,-0.0456,-0.8106,-0.0026,0,6,,,west strip with rows and a buffer beside every pipeline pin (longest pin wire 80.1 to 0.4 um); 99 slew misses; route stage's reports cut short by an edit of its script while it ran
top-18-eco,2026-12-25,kaolin_smu,ECO (two rounds and a slew stage),0.0067,0.0,0.0100,0,0,,40394,no slew miss after round two; hold 10.0 ps slow and 12.4 ps fast under each corner's own derates; 1256 hold buffers
top-18-signoff,2026-12-25,kaolin_smu,sign-off (recorded),0.0067,0.0,0.0124,0,0,5197,33722,SIGNOFF PASS: 30 checks; own checks pass (clock slew 56.4 ps; IR sum 1.54%; flat setup 0.0 ps hold 12.4 ps; scan 113 chains) except trunk layers (264 on 62 of 499 nets)
bank-10,2026-12-25,smu_bank,route (ECO stopped),-0.0049,-0.0103,0.0075,0,0,6215,30832,chains by clock gate; hold repaired with fresh clock derates at FF and a slow-corner session; 1884 hold buffers against 5141; ECO rounds stopped on DRT-1231 at scan inputs (514 markers); not signed off
trunk-1,2026-12-25,smu_bank,detailed route (scratch sessions on bank-9's tree),,,,,0,,,trunk nets routed alone first then every net: 9 trunk wires and vias off M5 and M6 against 48; router layers set to M5 and M6 stopped on DRT-0255
trunk-2,2026-12-25,kaolin_smu,detailed route of the trunk alone (scratch sessions on top-18),,,,,0,,,trunk routed alone: 31 off M6 and M7 (row nets without the rule unrouted); 199 with the rule on the row nets (router took them for leaves on M4); 33 with a buffer beside each bank pin
bank-11,2026-12-25,smu_bank,sign-off (recorded),0.0059,0.0,0.0084,0,0,3914,30884,SIGNOFF PASS 28 checks; chains by clock gate and hold on each corner's derates (1884 hold buffers against 5141); trunk routed first (3 off M5-M6 after route; 43 after the ECO moves the macro tap buffers); ECO route without the tree builder's spacing rule
top-20-first,2026-12-25,kaolin_smu,global route (stopped),,,,,,,,double spacing on all 599 trunk nets: the global router ran its 50 overflow passes and began dropping the rule net by net; stopped
top-20,2026-12-25,kaolin_smu,ECO round two,0.0090,0.0,-0.0175,,2,,39631,against bank-11; hub flops 33 ps after the banks' on the routed layout: skew 121.6 ps insertion 629.2 ps hold -17.5 ps at aged SS; 756 hold buffers; trunk 108 off M6-M7 after route
hub-1,2026-12-25,kaolin_smu,ECO route (scratch session on top-20),-0.0253,-0.0553,-0.0145,,91,,39603,207 hub delay buffers removed by routed lateness: insertion 629.2 to 587.2 ps; skew 121.6 to 100.2 ps; hub spread 79 to 100 ps; not a clean layout
clean-1,2026-12-25,both,make signoff from an empty build folder,0.0090,0.0,-0.0175,0,1,5128,,bank SIGNOFF PASS (= bank-11); top SIGNOFF FAIL (= top-20: hold -17.5 ps at aged SS; 6 slew pins; one short); own checks fail: trunk both levels; top clock slew SS 67.0 ps; flat SS skew 126.8 insertion 629.2 setup -6.7 hold -29.9
bank-12,2026-12-25,smu_bank,sign-off (recorded),0.0013,0.0,0.0078,0,0,3913,30849,SIGNOFF PASS 28 checks; macro tap buffers placed halfway to their gates in the tree stage: trunk 4 off M5-M6 after route and after the ECO (bank-11: 43); 1826 hold buffers
top-21,2026-12-25,kaolin_smu,sign-off,0.0067,0.0,-0.0022,0,0,5118,39410,against bank-11 with graded views; hub chains set against the routed drift: hub 6.0 ps after the banks' flops; skew 78.4 ps insertion 586.7 ps; SIGNOFF FAIL on one slew pin (129.8 ps) and hold -2.2 ps at aged SS; flat SS hold -13.3 ps; trunk 54 off M6-M7
top-22,2026-12-25,kaolin_smu,sign-off,0.0042,0.0,-0.0016,0,1,,39311,against bank-12 (scratch folders); slow hold repaired to 14 ps in ECO round one; hub 8.1 ps after the banks' flops; skew 84.1 ps insertion 592.8 ps; SIGNOFF FAIL on one slew pin (121.4 ps) one FF hold endpoint (-1.6 ps) and one M2 spacing at u_bank4; flat SS hold -4.2 ps (port path) FF -1.6 ps; trunk 117 off after route and 793 after the ECO stages
top-22e,2026-12-25,kaolin_smu,scratch third ECO round and slew stage on top-22,0.0029,0.0,0.0025,0,1,,,ECO round three with FF hold to 3 ps then the slew stage; sign-off timing group passes (setup +2.9 ps hold +2.5 ps no slew pin over); routing check fails one M2 spacing at u_bank4 (net41670); flat FF passes; flat SS setup -0.3 ps on one endpoint hold +2.5 ps skew 84.0 ps insertion 592.7 ps
top-23a,2026-12-26,kaolin_smu,sign-off (stopped in its DRC and mutant checks),,,,0,,,39365,against bank-12 with keep-outs on M2-M6 tracks within 60 nm of each bank's edge; the slew stage blocked the one marker's layer and wrote the database again after the extraction; lost wire patches failed the sign-off's routing (minimum area and corner spacing) and LVS (7 wires); all else passed
top-23,2026-12-26,kaolin_smu,sign-off,0.0007,0.0,0.0055,0,0,5116,39365,top-23a's slew stage again with the blockage left in the database and no write after the extraction; SIGNOFF FAIL on the record alone (cell area against top-18's); 29 checks pass; hub 11.6 ps after the banks' flops; trunk 172 off M6-M7; figures recorded
release-1.0,2026-12-26,both,make signoff and make views from an empty build folder,0.0007,0.0,0.0055,0,0,5116,39365,bank SIGNOFF PASS (= bank-12) and top SIGNOFF PASS (= top-23) byte for byte; own checks pass except trunk layers (bank 4 top 172) and flat timing at aged SS (setup -0.9 ps on one endpoint); views and views checks pass
order-1,2026-12-26,kaolin_smu,scratch ECO round two and slew stage on top-23's round one,0.0071,0.0,0.0055,,0,,,ECO sessions read the extraction before the SDC so the port reference is chosen with parasitics: round two saw -0.5 ps (top-23: +7.8) and repaired to +5.7; sign-off timing group passes (setup +7.1 ps hold +5.5 ps); flat SS passes (setup +1.3 ps crossing +5.6 ps hold +7.4 ps)
top-24,2026-12-26,kaolin_smu,ECO rounds one and two and slew stage again from top-23 route (flow at 44d6a3c); sign-off timing group,0.0074,0.0,0.0055,,0,,39372,first full run of the SPEF-before-SDC ECO sessions: scan_out miss repaired; sign-off timing group passes (setup +7.4 ps hold +5.5 ps); flat SS fails -2.4 ps at scan_in[7] into u_bank0 (sign-off +7.4): bank view setup taken at ideal pin transition; 3304 bank inputs read 5 to 22.7 ps worse flat (release layout)
top-25,2026-12-26,kaolin_smu,ECO rounds one and two and slew stage again from top-23 route (flow at 0c3ca78); sign-off timing group and flat timing,0.0074,0.0,0.0055,,0,,39372,ECO rounds with 20 ps more setup uncertainty at the bank clock pins: bank inputs at sign-off +26.5 ps worst (top-24: +7.4); sign-off timing group passes (setup +7.4 ps on scan_out[17] hold +5.5 ps); flat SS passes (setup +1.3 ps crossing +6.8 ps hold +7.5 ps) and FF passes (hold +5.5 ps)
release-1.1,2026-12-26,both,make signoff and make views from an empty build folder,0.0074,0.0,0.0055,0,0,5117,39372,bank SIGNOFF PASS 29 checks (= bank-12) and top SIGNOFF PASS 30 checks (= top-25) byte for byte; lock check run at both levels; own checks pass except trunk layers (bank 4 top 172); flat timing passes at aged SS (+1.3 ps crossing +6.8 ps) and FF; views and views checks pass
trunk-3,2026-12-26,both,scratch sessions; route stages with the trunk held (b0a4433) to the bank's sign-off,0.0033,0.0,0.0094,0,,,,trunk held as special wiring after the trunk route: wires kept but misses unchanged (bank 4 after the trunk route; top 169 of 172 on a scratch route stage); bank SIGNOFF FAIL on routing and DRC (32 M4 markers against held trunk nets: the copies lacked the router's patches); flow went back to release 1.1's routes (5f91cc4)
trunk-4,2026-12-26,smu_bank,sign-off groups logic timing layout decks (scratch; 7 routing threads),0.0041,0.0,0.0096,0,0,,,the hold with the router's patches copied (9a53d68) on b0a4433's routes: every group run passes (routing DRC LVS timing); trunk check the same 4 misses
release-1.2,2026-12-26,both,make signoff and make views from an empty build folder (5f91cc4; flow files as release-1.1),0.0074,0.0,0.0055,0,0,5117,39372,bank SIGNOFF PASS 29 checks and top SIGNOFF PASS 30 checks; both layouts equal release-1.1 byte for byte and every sign-off figure equal; own checks pass except trunk layers (bank 4 top 172 the same lines); flat timing passes at aged SS (+1.3 ps crossing +6.8 ps) and FF; views built (Liberty LEF and netlists equal; SPEF and SDC differ in date lines only; GDS not compared) and views checks pass
trunk-5,2026-12-26,both,scratch builds from release 1.2 trees: bank to sign-off (a27d84e); top route stage and ECO round one,0.00034,0.0,0.0086,0,0,,,trunk nets that fail the check routed again inside a layer fence; bank SIGNOFF PASS 29 checks with no trunk miss at any stage (setup +0.3 ps hold +8.6 ps; 7 routing threads); top trunk sessions 175 on 42 nets to 0 in 7 sessions; the signal route moved 1 trunk net; ECO round one resized a hub trunk buffer and left 122 (top sign-off not reached); figures are the bank sign-off
trunk-6,2026-12-27,both,first start of release 1.3 at 60a7ade (bank to sign-off; top stopped in its route stage's trunk sessions); scratch top from its tree stage and scratch bank at 78ae305/480cf26,0.000132,0.0,0.0088,0,0,,,bank SIGNOFF PASS 29 checks with no trunk miss at any stage (the same layout at 60a7ade and 78ae305); first start's top sessions stuck on two nets (M2 run; M5 run outside the region) and eight nets never taken; scratch top at 480cf26 flow: 130 on 34 nets to none in five sessions and none after the signal route and ECO rounds one and two; figures are the bank sign-off
outline-1,2026-12-27,both,"make signoff from an empty build folder at 3a6e8a2, restarted once at the top's ECO round one after a session stop (both sign-offs)",0.0015,0.0,0.0065,0,4,5122,39459,floorplans hold the frozen outlines: bank 125.874 x 84.510 um and top 302.832 x 376.110 um built; bank SIGNOFF PASS 29 checks (setup +0.1 ps hold +8.8 ps) with no trunk miss at any stage; top trunk check passes after every route and on the final layout; top SIGNOFF FAIL 28 passed: electrical (wire31421/A 139.0 ps and place36850/A 121.2 ps over 120 ps) and routing (4 shorts of bank_data[15] at u_bank4 pin edge) as trunk-6; top floorplan check fails on one register three sites over the spine edge; clock-pin slew and summed IR drop pass; make views and views-checks pass; figures are the top sign-off and the slew stage's route markers
tree-1,2026-12-28,both,"make signoff from an empty build folder at 3625d71, stopped in the top's route stage, resumed and routed the top; not yet past ECO round one (bank sign-off)",0.000132,0.0,0.008799,,,,,"upper clock nets split with every load behind a buffer and top logic held in the spine (a2d5a9c); bank equal to outline-1 byte for byte, SIGNOFF PASS 29 checks; top tree stage estimate skew 79.8 ps insertion 581.1 ps (outline-1 110.0 and 581.1), top floorplan check passes on the placed top; top route stage before ECO: flow setup -26.5 ps hold -2.5 ps SS +4.5 ps FF, 4 markers after signal route, flat-timing script by hand skew 73.1 ps insertion 580.7 ps setup -28.0 ps (outline-1 route stage 103.3 and 611.1); figures are the bank sign-off"
