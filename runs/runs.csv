date,level,slots,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
2026-12-25,ktr_bank,24,synthesis,,,,,,1493,9296,2026-12-25-bank-first-synthesis
2026-12-25,ktr_bank,32,synthesis,,,,,,1793,11224,2026-12-25-bank-first-synthesis
2026-12-25,ktr_bank,32,floorplan failed,,,,,,,,2026-12-25-bank-first-synthesis
2026-12-25,ktr_bank,40,synthesis,,,,,,2131,13217,2026-12-25-bank-first-synthesis
2026-12-25,ktr_bank,48,synthesis,,,,,,2463,15515,2026-12-25-bank-first-synthesis
2026-12-25,ktr_bank,48,global placement,0.050,0.000,0.017,,,3249,17926,2026-12-25-bank-placement
2026-12-25,ktr_bank,48,detailed placement,0.091,0.000,0.020,0,,3242,17830,2026-12-25-bank-placement
2026-12-25,ktr_bank,48,clock tree,0.035,0.000,0.011,,,3332,17977,2026-12-25-bank-placement
2026-12-25,ktr_top,48,detailed placement,-0.280,-202.683,0.029,655707,,6490,48077,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,-0.273,-186.407,0.020,4352,,6733,50530,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,-0.230,-23.815,0.029,0,,6146,44294,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,-0.071,-17.700,0.029,,,6338,45521,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,0.002,0.000,0.029,0,,6297,45134,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,-0.290,-431.477,0.029,0,,6754,50914,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,0.002,0.000,0.029,0,,6297,45134,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,0.000,0.000,0.026,,,6341,45163,2026-12-25-top-band-and-timing
2026-12-25,ktr_top,48,detailed placement,-0.014,-0.706,0.025,2,,6327,45331,2026-12-25-top-band-and-timing
2026-12-25,ktr_bank,48,clock tree,0.045,0.000,0.009,,,3373,18723,2026-12-25-bank-route-signoff
2026-12-25,ktr_bank,48,detailed route,0.049,0.000,0.011,0,0,3478,19736,2026-12-25-bank-route-signoff
2026-12-25,ktr_bank,48,sign-off first layout,-0.257,-1.759,-0.013,0,,3487,19708,2026-12-25-bank-route-signoff
2026-12-25,ktr_bank,48,sign-off slack only,-0.274,-2.006,0.011,0,,3478,19736,2026-12-25-bank-route-signoff
2026-12-25,ktr_bank,48,synthesis,,,,,,2416,14729,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_bank,48,global placement,0.050,0.000,0.020,,,3161,16871,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_bank,48,detailed placement,0.093,0.000,0.020,1,,3150,16848,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,0.000,0.000,0.003,6,,6292,44955,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,0.000,0.000,0.024,2,,6274,44268,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,-0.011,-0.285,0.004,442,,6386,45546,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,-0.018,-0.111,0.027,1,,6491,46861,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,0.044,0.000,0.026,637,,6371,45697,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_top,48,detailed placement,0.000,0.000,0.010,2,,6448,46540,2026-12-25-top-replay-keyexp-gates
2026-12-25,ktr_bank,48,sign-off whole,-0.274,-2.006,0.011,0,0,3478,19736,2026-12-25-bank-route-signoff
2026-12-25,ktr_top,48,clock tree,-0.112,-83.759,0.010,,,6676,49132,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,global route repaired,-0.096,-48.197,0.002,,,8104,61839,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,clock tree,-0.049,-6.722,0.005,,,6808,49352,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,global route repaired,-0.297,-253.287,0.003,,,8359,62819,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,clock tree,-0.061,-21.609,0.005,,,7802,57999,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,clock tree,-0.152,-103.660,0.004,,,7407,53748,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,global route repaired,-0.356,-375.301,-0.003,,98389,7974,62559,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,global route repaired,-0.328,-323.921,-0.012,13,,8157,65398,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,global route,-0.135,-83.218,-0.001,0,,7407,53748,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,detailed route,,,,0,1465,7407,53748,2026-12-25-top-clock-and-route
2026-12-25,ktr_top,48,sign-off func only,-1.108,-99.877,-0.099,0,1465,7407,53748,2026-12-25-top-clock-and-route
2026-12-26,ktr_bank,48,detailed placement,0.077,0.000,0.020,,,3232,16866,2026-12-26-bank-scan-wire-signoff
2026-12-26,ktr_bank,48,detailed route,0.037,0.000,0.008,0,0,3533,19755,2026-12-26-bank-scan-wire-signoff
2026-12-26,ktr_bank,48,detailed placement,0.078,0.000,0.020,,,3194,16598,2026-12-26-bank-scan-wire-signoff
2026-12-26,ktr_bank,48,detailed route,0.037,0.000,0.007,0,0,3517,19439,2026-12-26-bank-scan-wire-signoff
2026-12-26,ktr_bank,48,sign-off whole,0.071,0.000,0.007,0,0,3517,19439,2026-12-26-bank-scan-wire-signoff
2026-12-26,ktr_top,48,detailed placement,-0.067,-11.386,0.003,,,6654,47461,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,clock tree,-0.390,-510.270,0.003,,,7800,57180,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,global route failed,,,,,,7800,57180,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,detailed placement,-0.399,-229.372,0.024,,,8718,68224,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,detailed placement,-0.013,-0.025,0.026,,,6467,46233,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,clock tree,-0.126,-103.474,0.010,,,7150,51559,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,detailed route,-0.134,-19.690,0.000,0,9,7150,51559,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,ECO unlocked,,,,,32282,,,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,clock tree,-0.161,-154.709,0.007,,,7054,51539,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,clock tree,-0.169,-148.447,0.009,,,7266,53327,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,detailed placement,0.000,0.000,0.026,,,6298,44730,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,clock tree,-0.110,-43.962,0.001,,,7509,55932,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,detailed route,-0.087,-3.817,-0.025,0,2,7509,55932,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,ECO locked,-0.001,-0.001,0.006,0,0,7630,57144,2026-12-26-top-band-clock-route
2026-12-26,ktr_top,48,ECO (run K),-0.069,-2.420,0.009,0,0,7756,57086,2026-12-26-top-chains-modes-grid
2026-12-26,ktr_top,48,ECO rebalanced (run L),-0.001,-0.006,0.004,0,0,7261,51729,2026-12-26-top-chains-modes-grid
2026-12-26,ktr_top,48,clock tree (run M3),-0.445,-455.525,-0.481,,,6880,46434,2026-12-26-top-chains-modes-grid
2026-12-26,ktr_top,48,detailed route (run M3),-0.371,-18.604,-0.079,0,0,6880,46434,2026-12-26-top-chains-modes-grid
2026-12-26,ktr_top,48,ECO (run M3),0.013,0.000,0.004,0,0,7478,53832,2026-12-26-top-chains-modes-grid
2026-12-26,ktr_top,48,ECO on M3's route with sign-off's parasitics (test T1),-0.028,-0.099,0.003,0,0,7579,54219,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,second ECO round of T1 (test T2),-0.013,-0.013,0.003,0,0,7704,55278,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,global route failed (run N1),,,,1435 nets over 777 tracks,,,,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,global route failed (run N2),,,,4% of the die,,,,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,placed (run N3),0.047,0.000,0.029,,,6376,45557,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,clock tree (run N3),-0.229,-294.429,-0.294,,,7041,47150,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,detailed route (run N3),-0.345,,-0.069,0,9,,,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,ECO round 1 (run N3),-0.044,,0.004,0,16,7736,56597,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,ECO round 2 and reroute (run N3),-0.047,-2.623,0.003,0,0,7921,57902,2026-12-26-top-extraction-strip-ir
2026-12-26,ktr_top,48,ECO round 1 (run N4),-0.0137,-0.0285,0.0041,0,12,7933,58378,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,ECO round 2 and reroute (run N4),-0.0030,-0.0030,0.0029,0,0,8161,61192,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,final on sign-off's extraction (run N4),-0.0116,-0.0685,0.0037,,,8161,61192,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,ECO round 1 with delay cells (run N5),-0.0137,-0.0250,0.0044,0,8,7590,55430,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,clock tree without partition pins (run N6),-0.3129,-277.406,-0.1240,,,7192,48435,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,detailed route (run N6),-0.2837,-170.038,-0.0972,0,157,7192,48435,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,ECO round 1 (run N7),-0.0137,-0.0250,0.0044,0,16,7590,55427,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,ECO round 2 and reroute (run N7),-0.3389,-23.827,-0.2077,0,0,8265,64202,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,ECO round 2 and reroute (run N8),-0.0067,-0.0167,-0.0172,0,0,7802,58712,2026-12-26-top-useful-skew-clock-tree
2026-12-26,ktr_top,48,final on sign-off's extraction (run N8),-0.0605,-6.849,-0.0111,,,7802,58712,2026-12-26-top-useful-skew-clock-tree
2026-12-27,ktr_top,48,ECO round 1 (run N9),-0.0040,-0.0154,-0.0643,0,,7389,51858,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,ECO round 2 and reroute (run N9),-0.0036,-0.0036,0.0035,0,0,7463,53038,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,final on sign-off's extraction (run N9),0.0114,0.0000,0.0002,,,7463,53038,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,slew step and final on sign-off's extraction (run N10),0.0114,0.0000,0.0003,,0,7464,53038,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,ECO round 2 and reroute (run N12),-0.0000,0.0000,0.0033,0,0,7201,50414,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,final on sign-off's extraction (run N12),-0.0021,-0.0023,-0.0042,,,7201,50414,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_top,48,whole sign-off run (run N10),0.0000,,0.0024,,0,7464,53038,2026-12-27-top-clock-gates-hold-recovery
2026-12-27,ktr_bank,48,whole sign-off run (partition C),0.0756,,0.0103,,0,3493,19241,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,ECO round 1 (run N13),-0.0442,-7.079,-0.0085,0,,7175,49931,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,ECO round 2 and reroute (run N13),-0.0000,0.0000,0.0100,0,0,7206,50452,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,final on sign-off's extraction (run N13),0.0103,0.0000,0.0102,,,7206,50452,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_bank,48,routed (study: M5 straps at 2.7 um),0.0421,0.000,0.0089,0,,3504,19472,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,detailed placement (study N14: south row east to west),0.0316,0.000,0.0245,,,6239,44474,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,ECO round 2 (study N14: south row east to west),-0.0216,-0.722,-0.1156,,,7468,53387,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,last step on N13 (run N13b),0.0103,0.0000,0.0102,,0,7206,50453,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,whole sign-off run (run N13),0.0108,,0.0124,,0,7206,50452,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_top,48,sign-off electrical and slack (run N13b),0.0108,,0.0124,,,7206,50453,2026-12-27-top-port-skew-last-step
2026-12-27,ktr_bank,48,routed (partition D: M5 straps at 2.7 um),0.0421,0.000,0.0089,0,,3504,19472,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,detailed placement (run N15: south row east to west),0.0316,0.000,0.0245,,,6239,44474,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,clock tree (run N15),-0.1682,-111.364,-0.1549,,,6672,45320,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,routed and extracted (run N15),-0.0946,-2.665,-0.1007,,,6672,45320,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,ECO round 1 (run N15),-0.0053,-0.008,0.0008,,,7085,51043,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,ECO round 2 (run N15),-0.0024,-0.004,0.0018,,0,7105,51342,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,last step on the flow's extraction (run N15),0.0027,0.000,0.0025,,0,7106,51347,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_bank,48,whole sign-off run (partition D),0.0571,,0.0043,,0,3504,19472,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,whole sign-off run (run N13b),0.0108,,0.0124,,0,7206,50453,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,"sign-off electrical, slack and clocks (run N15)",0.0026,,0.0026,,,7106,51347,2026-12-27-top-row-order-partition-straps
2026-12-27,ktr_top,48,clock tree (run N16: injection gate fed earlier),-0.1679,-197.423,-0.1564,,,6709,45604,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,routed and extracted (run N16),-0.2111,-73.203,-0.1005,,,6709,45604,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,ECO round 1 (run N16),-0.0000,0.000,0.0107,,,7164,52097,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,ECO round 2 (run N16),-0.0017,-0.003,0.0102,,0,7199,52613,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,last step on sign-off's extractor (run N16),0.0021,0.000,0.0102,,0,7199,52613,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,clock tree (run N17: test clock mux centred),-0.1087,-32.574,-0.0739,,,6702,45113,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,routed and extracted (run N17),-0.0960,-1.808,-0.0542,,,6702,45113,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,ECO round 1 (run N17),-0.0008,-0.001,0.0100,,,7036,49289,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,ECO round 2 (run N17),-0.0000,0.000,0.0118,,0,7064,49710,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,last step on sign-off's extractor (run N17),0.0113,0.000,0.0116,,0,7064,49714,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,whole sign-off run stopped by the memory limit after 2 h 38 min (run N16),0.0026,,0.0118,,,7199,52613,2026-12-27-top-port-skew-test-mux
2026-12-27,ktr_top,48,"sign-off electrical, slack and clocks (run N17)",0.0114,,0.0118,,,7064,49714,2026-12-27-top-port-skew-test-mux
2026-12-28,ktr_bank,48,routed (partition E: bist_mode timed),0.0428,0.000,0.0090,,,3532,19548,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,clock tree (run N18),-0.1714,-61.576,-0.0698,,,6715,45006,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,routed and extracted (run N18),-0.0978,-17.910,-0.0607,,,6715,45006,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,ECO round 1 (run N18),-0.0507,-3.063,0.0116,,,6989,48778,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,ECO round 2 (run N18),-0.0022,-0.019,0.0122,,0,7010,49163,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,last step on sign-off's extractor (run N18),-0.0020,,0.0122,,0,7010,49163,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,"sign-off electrical, slack and clocks (run N18)",-0.0011,-0.005,,,,7010,49163,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_bank,48,routed (partition F: lkp_ready at 65%),0.0179,0.000,0.0060,,,3551,19990,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,clock tree (run N19),-0.2437,-234.854,-0.1407,,,6871,45906,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,routed and extracted (run N19),-0.1122,-38.405,-0.1080,,,6871,45906,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,ECO round 1 (run N19),-0.0000,0.000,0.0094,,,7162,51080,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,ECO round 2 (run N19; last step stopped),-0.0063,-0.006,0.0086,,,7293,52847,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,last step on sign-off's extractor (run N18b: buffer pair),0.0021,0.000,0.0122,,0,7010,49162,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_bank,48,whole sign-off run (partition E),0.0434,,0.0091,,0,3532,19548,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,"sign-off electrical, slack and clocks (run N18b)",0.0024,,0.0122,,,7010,49162,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,whole sign-off run (run N18b),0.0024,,0.0122,,0,7010,49162,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_top,48,flat timing (run N18b),0.0021,0.000,0.0101,,,7010,49162,2026-12-28-mbist-reset-bist-mode-timing
2026-12-28,ktr_bank,48,whole sign-off run (partition E; RTL fe516ba),0.0434,,0.0091,,0,3532,19548,2026-12-28-bist-toggle-reset-eco
2026-12-28,ktr_top,48,functional ECO and fill (run N18c; flow's extraction),-0.0087,-0.024,0.0124,,0,7011,49164,2026-12-28-bist-toggle-reset-eco
2026-12-28,ktr_top,48,whole sign-off run (run N18c),0.0024,,0.0122,,0,7011,49164,2026-12-28-bist-toggle-reset-eco
2026-12-28,ktr_top,48,flat timing (run N18c),0.0021,0.000,0.0101,,,7011,49164,2026-12-28-bist-toggle-reset-eco
2026-12-29,ktr_bank,48,whole sign-off run (partition E; clean build at e09082a),0.0434,,0.0091,,0,3532,19548,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,clock tree (run N20),-0.1714,-61.576,-0.0698,,,6715,45006,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,routed and extracted (run N20),-0.0978,-17.913,-0.0607,,,6715,45006,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,ECO round 1 (run N20),-0.0507,-3.044,0.0116,,,6990,48782,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,ECO round 2 (run N20),-0.0029,-0.028,0.0122,,,7001,48987,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,functional ECO and fill (run N20c; flow's extraction),-0.0092,-0.016,0.0124,,,7001,48988,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,whole sign-off run (run N20c),0.0035,,0.0122,,0,7001,48988,2026-12-29-clean-build-eco-form
2026-12-29,ktr_top,48,flat timing (run N20c),-0.0006,-0.001,0.0101,,,7001,48988,2026-12-29-clean-build-eco-form
