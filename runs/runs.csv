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
