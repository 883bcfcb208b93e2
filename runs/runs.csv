run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,note
bank-1,2026-12-23,smu_bank,detailed placement,-0.915,-350.3,0.022,,,5940,30300,first bank RTL; ripple carry (36 MAJx2) in the merge fold sums
bank-2,2026-12-23,smu_bank,detailed placement,-0.259,-94.1,0.022,,,,30556,RTL with prefix adders; ABC stock script rebuilt OA211 chains on the read path
bank-3,2026-12-23,smu_bank,detailed placement,0.064,0.0,0.022,0,,6101,32013,one SOP-balancing round in ABC; global route trial without overflow
