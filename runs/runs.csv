run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth_1,2026-12-23,b80d27b,synthesis,,,,,,2214736,"173,608 cells; 16 normalization multipliers of 22x16; die would exceed 7 mm2"
synth_2,2026-12-23,697d527,synthesis,,,,,,2014716,"154,822 cells; normalization from upper bits (11x9)"
synth_3,2026-12-23,795c556,synthesis,,,,,,1875396,"142,024 cells; signed square, score keeps 12 bits of the square"
place_1,2026-12-23,73c229d,placement,0.107,0.000,,0,,2171000,"ideal clocks, slow corner, scan flops, 5% OCV; 0.7% of the die above 100% routing demand"
