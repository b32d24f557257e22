run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth_1,2026-12-23,b80d27b,synthesis,,,,,,2214736,"173,608 cells; 16 normalization multipliers of 22x16; die would exceed 7 mm2"
synth_2,2026-12-23,697d527,synthesis,,,,,,2014716,"154,822 cells; normalization from upper bits (11x9)"
synth_3,2026-12-23,795c556,synthesis,,,,,,1875396,"142,024 cells; signed square, score keeps 12 bits of the square"
place_1,2026-12-23,73c229d,placement,0.107,0.000,,0,,2171000,"ideal clocks, slow corner, scan flops, 5% OCV; 0.7% of the die above 100% routing demand"
cts_1,2026-12-23,863759c,clock tree,-0.491,-3.770,0.100,,,2236302,"test clocks 1.3 ns ahead of clk; scan-mode hold delay broke functional setup"
route_1,2026-12-23,fb5f666,detailed route,-0.039,-0.039,0.038,0,0,,"extracted wires 0.09 ns slower than the global-route estimate"
route_2,2026-12-23,ec2650f,GDS,0.037,0.000,0.034,0,0,2250585,"setup margin 0.1 ns at global route; 162,645 cells, 59.35% utilization, hold buffers 1.28%"
signoff_1,2026-12-23,2e8e156,sign-off,-0.316,-0.677,0.056,0,0,2250585,"SIGNOFF FAIL: setup at slow with 1.12x wire capacitance, 21 unbuffered ports, workload clk_reg at 8 ns, mutants 80%; DRC, LVS, antenna, crossings, equiv met"
route_3,2026-12-24,7cd0ee6,GDS,-0.076,-0.076,0.083,0,0,,"wire capacitance per corner as sign-off (1.12 slow), ports buffered; setup margin 0.1 ns"
route_4,2026-12-24,7cd0ee6,GDS,-0.001,-0.001,0.082,0,0,,"setup margin 0.3 ns at global route"
route_5,2026-12-24,7cd0ee6,GDS,-0.249,-0.249,0.086,0,0,,"no down-sizing at global route: worse, taken back"
route_6,2026-12-24,b58bfb1,GDS,0.327,0.000,0.013,0,0,,"setup margin 0.4 ns; 61.25% utilization, hold buffers 0.98%; sign-off slack, electrical, power and clocks met"
route_7,2026-12-24,2e476aa,GDS,0.005,0.000,0.081,0,0,,"Metal5 straps 2.6 um every 30.24 um per rail join the TopMetal1 straps; static drop 1.30% VDD, 1.34% VSS"
signoff_3,2026-12-24,2e6991c,sign-off (slack, electrical, clocks, ir),0.215,0.000,0.070,0,0,,"layout route_7 with Metal5 core straps and scan_out gates: slack and clocks met in every mode and corner, ir met (1.30% VDD, 1.34% VSS), electrical misses 3 capacitance pins in the scan and tap modes"
route_8,2026-12-24,,global route,,,,,,,"outline 3253.92 x 2033.64 um, 8 um TopMetal1 straps, repairs over four modes, repair_clock_tree: stopped, the clock repair broke the balance of clk_reg and tck and left 0.262 ns of capture-mode hold"
route_9,2026-12-24,,GDS,-0.0004,-0.000,0.020,0,0,,"wire estimates on the extraction rules: clk skew 0.213 ns at slow; one engine path at 0 behind a buf_1 on a 198 fF wire"
route_10,2026-12-24,,GDS,-0.0004,-0.000,0.050,0,0,,"routed repair added; its own extraction read the engine path at +0.164 ns and left it"
signoff_4,2026-12-24,,"sign-off (slack, electrical) on route_10",0.232,0.000,,0,0,,"slack 96 of 96 items and electrical in every mode met; the capacitance row of signoff/pending had nothing under it"
route_11,2026-12-24,1c6b03d,GDS,0.140,0.000,0.080,0,0,,"placer keeps no repairs, routed repair with 12% more wire capacitance: 160,161 cells, 59.70% utilization, clk skew 0.174 ns, equivalence proved in 28 s"
signoff_5,2026-12-24,8e98ab6,sign-off (whole) on route_11,0.009,0.000,0.075,0,0,2229190,"SIGNOFF OPEN: 29 checks passed, record open; static drop 1.07% VDD, 1.04% VSS over the full-rate window (159.9 mW); the table read-back path 0.18 ns slower than in the flow's gate"
route_12,2026-12-24,,GDS,0.092,0.000,0.084,0,0,,"60% slew margin at global route (trial): 158,568 cells; the read-back slews stayed"
signoff_6,2026-12-24,,"sign-off (slack, electrical) on route_12",0.003,0.000,0.075,0,0,,"read-back path at +0.003 ns behind slews of 1.0 to 1.6 ns"
route_13,2026-12-24,6250508,GDS,0.121,0.000,0.059,0,0,,"routed repair holds data slews to 1.0 ns: 7,695 pins found, 1,225 cells sized, 893 buffers; 159,469 cells, clk skew 0.195 ns"
signoff_7,2026-12-24,6250508,"sign-off (slack, electrical) on route_13",0.209,0.000,0.030,0,0,,"slack 96 of 96 items and electrical 46 of 46 met"
signoff_8,2026-12-24,cc028b2,sign-off (whole) on route_13 with --record,0.209,0.000,0.030,0,0,2259062,"29 checks passed in every mode and corner; record failed only on its emptied pending row; static drop 1.062% VDD, 1.035% VSS at 160.2 mW over the full-rate window; own checks and netlist simulations passed"
signoff_9,2026-12-24,e352ff6,"sign-off (power, ir) on route_13, MBIST run",,,,,,,"power 189.9 mW over the MBIST window (3,336 to 58,324 ns); static drop 1.407% VDD, 1.319% VSS, scaled to 1.25 times full-rate power (200.3 mW) 1.484% and 1.391%, limit 2%"
signoff_10,2026-12-24,292b0a1,sign-off (whole) on route_13 with --release,0.209,0.000,0.030,0,0,2259062,"SIGNOFF PASS with the release bars: 30 checks passed, record within 2% of runs/signoff.csv, nothing pending; release 1.0"
drc_extra_1,2026-12-24,76f5971,"sign-off (drc with the kit's extra rules) on route_13",,,,,0,2259062,"make drc-extra: drc passed, 3 of 3 items, 5,036 s on one core; density not checked"
b1,2026-12-24,"6d6c5aa, die from 3,880,000 um2",route with ECO and flow gate,0.182,0.000,0.064,0,0,2268604,"shared ties (2,131), LEF via resistance, global-route setup margin -0.15; utilization 62.63% (over the band); gate passed in every mode; floorplan check, early run and equivalence passed"
signoff_11,2026-12-24,"6d6c5aa, die from 3,880,000 um2","sign-off (slack, electrical) on b1",0.283,0.000,0.101,0,,2268604,"slack 96 of 96, electrical 46 of 46; the gate read setup +0.182 and hold +0.064, below sign-off on both"
b2,2026-12-24,"6d6c5aa without the strap rule, die from 3,921,489 um2",route with ECO and flow gate,-0.094,,0.064,0,2,2250968,"utilization 61.64%; gate failed: setup -0.094 ns at slow and 2 router violations (VSS TopVia1 at the field's east edge)"
b3,2026-12-24,"6d6c5aa without the strap rule, die from 3,905,000 um2",route with ECO,,,,0,19,2257108,"utilization 61.97%; routed repair reached +0.303 ns; 19 router violations on VSS TopVia1 and Metal5 where a TopMetal1 strap stood over the field's east edge"
b4,2026-12-24,6d6c5aa,route with ECO and flow gate,0.091,0.000,0.064,0,0,2241595,"utilization 61.73%; 159,247 cells without fill; ties 2,157; gate passed in every mode; floorplan check, early run and equivalence (exit 0) passed"
signoff_12,2026-12-24,6d6c5aa,"sign-off (slack, electrical) on b4",0.240,0.000,0.079,0,,2241595,"slack 96 of 96, electrical 46 of 46 in 509 s; the gate read setup +0.091 and hold +0.064, below sign-off on both"
signoff_13,2026-12-24,b952f66,sign-off (whole) on b4 with --record,,,,0,0,2241595,"own clock check failed: clk skew 0.308 ns at slow (limit 0.3); every other own check and netlist simulation passed; the sign-off command printed nothing and make ended with exit 2 (cause not found); a sign-off without --record was stopped after 10 min"
b5,2026-12-24,97676b8,route with ECO and flow gate,0.091,0.000,0.064,0,0,2241622,"b4 with the skew ECO: 3 leaf buffers buf_4 to buf_8, 4 nets routed again, clk skew 0.308 to 0.266 ns at slow; gate passed in every mode; equivalence exit 0 in 27 s"
signoff_14,2026-12-24,43c4c53,sign-off (whole) on b5 with --record,0.240,0.000,0.079,0,0,2241622,"SIGNOFF PASS, 29 checks passed; own checks and netlist simulations passed; static drop 1.096% VDD, 1.068% VSS at 163.0 mW; 39 min 55 s for make signoff"
signoff_15,2026-12-24,43c4c53,"sign-off (power, ir) on b5, MBIST run",,,,,,,"power 192.6 mW over the MBIST window; drop 1.456% VDD, 1.355% VSS, scaled to 1.25 x full rate (203.7 mW) 1.540% and 1.434%, limit 2%"
handoff_b5,2026-12-24,43c4c53,make handoff on b5,0.091,0.000,0.064,,,2241622,"every view built and read back in 4 min 40 s; shift and capture models at three corners with arcs on every scan and test pin"
drc_extra_2,2026-12-24,43c4c53,"sign-off (drc with the kit's extra rules) on b5",,,,,0,2241622,"make drc-extra: drc passed, 3 of 3 items, 5,058 s; density not checked"
signoff_16,2026-12-24,6404a43,sign-off (whole) on b5 with --release,0.240,0.000,0.079,0,0,2241622,"SIGNOFF PASS with the release bars: 30 checks passed, record 23 of 23 within 2% of runs/signoff.csv, nothing pending; release 1.1; 27 min"
so_func1,2026-12-24,521f424,"sign-off (bench, mutants, coverage) with the completed bench",,,,,,,"bench 16 of 16 in 31 s; mutants 26 of 30 and 19 of 20, 97 caught by reg_resets; lines 99.104%, branches 97.689%"
signoff_17,2026-12-24,a0c076a,sign-off (whole) on b5 with --record,0.240,0.000,0.079,0,0,2241622,"SIGNOFF PASS, 29 checks; b5 rebuilt bit for bit; every own check and netlist simulation passed, with 11 bench runs in four states and 15 MBIST fault runs; 52 min"
signoff_18,2026-12-25,05fc9f9,sign-off (whole) on b5 with --release,0.240,0.000,0.079,0,0,2241622,"SIGNOFF PASS with the release bars: 30 checks passed, record 27 of 27 within 2% of runs/signoff.csv, nothing pending; b5 rebuilt from a clean clone (final DEF 459111db); release 1.2; 37 min"
b5_rebuild,2026-12-25,dbde8f3,GDS and grt-calibration,0.091,0.000,0.064,0,0,2241622,"release 1.2 rebuilt bit for bit (459111db); global-route estimate against extraction: endpoint slack extracted minus estimated median -0.027 ns, long read-back paths up to +0.38 ns"
grt_exp,2026-12-25,dbde8f3,route with ECO,-1.135,-48.373,0.035,0,,,"b5 with no setup repair on the global routes: routed -1.135 ns, the routed repair's round was undone (DPL-0002 on the decap cells)"
so_rtl1,2026-12-25,a49e727,"sign-off (bench, coverage, mutants) on the gated RTL",,,,,,,"bench 16 of 16 in 41 s; mutants 26 of 30 and 20 of 20, survivor 15 in an engine gate's enable; lines 99.112%, branches 97.448%"
g1,2026-12-25,a49e727,GDS,-1.230,-21.467,0.069,0,,2176014,"gated RTL on release 1.1's outline: 27,380 cells resized at global route, routed repair undone (DPL-0002), utilization 60.69%; own check power 106.8 mW full rate, 177.5 mW self-test"
g2,2026-12-25,6d06f66,GDS,-1.080,-10.812,0.047,0,,,"repair on failing paths at global route (856 resized), die 3168.96 x 1980.72; routed repair undone again (DPL-0002)"
g2b,2026-12-25,6d06f66,route with ECO,0.112,0.000,0.053,0,,,"decap cells fixed as core cells: the routed repair kept two rounds"
g2c,2026-12-25,6d06f66,route with ECO and flow gate,0.085,0.000,0.044,0,0,2177505,"routed repair also in the scan and TAP modes; gate passed, utilization 62.13%, hold buffers 0.90%, clk skew 0.265 ns; equivalence exit 0"
so_g2c,2026-12-25,6d06f66,"sign-off (slack, electrical, clocks, power, ir, sdc, constrained, exceptions, crossings) on g2c",0.184,0.000,0.082,,,2177505,"power 108.7 mW, drop 0.752% VDD and 0.730% VSS; clocks failed: one register clock slew 172 ps at typ (limit 150)"
g2d,2026-12-25,6d06f66,route with ECO and own checks,0.085,0.000,0.044,0,0,,"clock slew ECO after the skew ECO: clk skew 0.305 ns at slow, own clock check failed"
g2e,2026-12-25,7903109,route with ECO and own checks,0.085,0.000,0.044,0,0,2177505,"clock slew ECO ahead of the skew ECO: worst register clock slew 0.147 ns at slow, clk skew 0.270 ns; gate and own checks passed"
so_b5_power,2026-12-25,05fc9f9,sign-off (power) on b5,,,,,,2241622,"163.0 mW: flip-flops 80.64, clock tree 42.06, SRAMs 19.87, other logic 20.42 mW"
signoff_19,2026-12-25,7903109,sign-off (whole) on g2e with --record,0.184,0.000,0.082,0,0,2177505,"SIGNOFF PASS, 29 checks; g2e rebuilt bit for bit from a clean clone (f0460d5e); 108.7 mW over the full-rate window, drop 0.752% VDD and 0.730% VSS; every own check and netlist simulation passed"
signoff_19_peak,2026-12-25,7903109,"sign-off (power, ir) on g2e, MBIST run (make peak-drop)",,,,,,2177505,"self-test window 178.7 mW; drop 1.353% VDD, 1.281% VSS, limit 1.6% (2% at the peak)"
signoff_20,2026-12-25,bc2d0e3,sign-off (whole) on g2e with --release,0.184,0.000,0.082,0,0,2177505,"SIGNOFF PASS with the release bars: 30 checks passed, record 27 of 27 within 2% of runs/signoff.csv, nothing pending; g2e rebuilt from a clean clone (f0460d5e) in 9 min; release 1.3; 28 min"
handoff_g2e,2026-12-25,7903109,make handoff on g2e,0.085,0.000,0.044,,,2177505,"every view built and read back; read-back slack within 0.113 ns of the flow's at slow and fast; about 16 min"
so_rtl14,2026-12-25,2d319da,"sign-off (lock, design, bench, mutants, coverage) on the 1.4 RTL",,,,,,,"5 checks passed; 12 runs; mutants 26 of 30 and 20 of 20; lines 99.117%, branches 97.460%"
g3,2026-12-25,8f9b51a,route with ECO and own checks,0.148,0.000,0.050,0,0,2254196,"spare flip-flops on the core reset: TAP-mode reset recovery -1.401 ns at global route, 13,023 cells resized there; utilization 62.88%"
g3e,2026-12-25,8f9b51a,route with ECO,-0.006,,0.057,0,,,"spares' resets tied high: global-route repair 1,406 cells resized; clk skew 0.383 ns before the skew ECO"
g3f,2026-12-25,8f9b51a,route with ECO and flow gate,-0.091,,0.024,0,0,,"groups off the read-capture rows; 117 early leaves delayed after the timing repair left -0.091 ns at the gate"
g3g,2026-12-25,8f9b51a,route with ECO and own checks,0.083,0.000,0.035,0,0,2201780,"the base: timing repair after the clock ECOs; clk skew 0.299 ns, utilization 62.03%, hold buffers 1.16%, chains 16 x 826, spares 117 groups within 248.1 um"
signoff_base,2026-12-25,8f9b51a,sign-off (whole) on g3,,,,,,,"stopped at 1,416 s when memory ran out beside the ECO runs, after its sdc group passed; not run again"
eco_b,2026-12-25,2d319da,metal-only ECO on g3 and flow gate,0.024,,-0.101,,0,,"gate clock from clknet_7_11_0_clk; count registers 0.27 ns (slow) and 0.14 ns (fast) late; hold fails on their scan inputs"
eco_c,2026-12-25,2d319da,metal-only ECO on g3 and flow gate,-0.063,,-0.119,,0,,"gate clock through spare_84_buf_2_10 from clknet_5_4_0_clk; count registers 0.37 and 0.16 ns late; the rerouted trunk moved its subtree"
eco_all_c,2026-12-25,2d319da,ECO with new cells on g3 and own checks,0.025,0.000,0.071,,0,,"eco_c repaired with new cells, every base cell held; clk skew 0.462 ns and insertion 3.038 ns (own check fails); utilization 62.48%, hold buffers 1.68%; equivalence exit 0"
eco_d,2026-12-25,076d256,metal-only ECO on g3 and flow gate,0.024,,-0.090,,0,,"gate clock 0.15 ns after its old arrival (clknet_7_11_0_clk), first buffer of its tree out of the path; count registers 0.30 and 0.14 ns late"
eco_all,2026-12-25,076d256,ECO with new cells on g3 and own checks,0.067,0.000,0.092,,0,,"eco_d repaired with new cells, every base cell held; clk skew 0.396 ns (own check fails); utilization 62.45%, hold buffers 1.61%"
drc_extra_3,2026-12-25,bc2d0e3,"sign-off (drc) on g2e with the kit's extra rules (make drc-extra)",,,,,,,"3 of 3 items passed in 14,799 s on one core; density not checked"
ci15,2026-12-25,7ea9f02,".ci/run from a clean clone, empty HOME",0.067,0.000,0.092,,0,,"base rebuilt bit for bit (360a2618); ECO left spare_39's buffer out after four rounds and closed on the second mapping; flow gate passed; own checks by hand: utilization 62.45%, hold buffers 1.61%, clk skew 0.396 ns (fails); equiv stopped: make route no longer synthesized (fixed in 9384c3f); 2,663 s"
ci17,2026-12-25,9384c3f,".ci/run from a clean clone, empty HOME",0.067,0.000,0.092,,0,,"passed in 1,953 s: model tests, four-state workload and bench, counter proof, sign-off lock/design/bench/mutants/coverage, base rebuilt bit for bit, ECO (spare_39 left out, second mapping clean), flow gate, early run, floorplan check, four unit benches, equivalence exit 0"
signoff_base2,2026-12-25,8f9b51a,sign-off (whole) on g3,0.312,0.000,0.064,0,0,,"29 checks passed (DRC, LVS, slack 96 of 96, power 108.5 mW, drop 0.761%, equiv, gatesim, crossings); record failed on one item, excepted endpoints 18,486 against the 18,496 of release 1.3; 1,565 s"
signoff_base3,2026-12-25,8f9b51a,sign-off (whole) on g3 with --record,0.312,0.000,0.064,0,0,,"SIGNOFF PASS, 29 passed (DRC, LVS, slack, power 108.5 mW, equiv, gatesim); record written to the base's runs/signoff.csv, kept as runs/signoff_base_g3.csv; 1,882 s"
eco_e,2026-12-25,620a0da,metal-only ECO on g3 and flow gate,0.085,,-0.030,,0,,"gate clock as a branch of clknet_7_11_0_clk (216 um, 2.212 ns), trunk wiring kept; count registers 0.173 and 0.080 ns late; clk skew 0.297 ns; 11 scan inputs of the count miss hold"
eco_f,2026-12-25,620a0da,metal-only ECO on g3 (stopped at its final check),,,,,,,"branch from clknet_7_8_0_clk (334 um, 2.000 ns) with reach 350 um: routed about 800 um round congested columns, one net over an antenna rule"
eco_all2,2026-12-25,620a0da,ECO with new cells on g3 and own checks,0.067,0.000,0.071,,0,,"eco_e repaired with new cells, every base cell held; own checks pass: clk skew 0.297 ns, utilization 62.45%, hold buffers 1.60%, chains 16 x 826, spares"
eco_g,2026-12-25,620a0da,metal-only ECO on g3 and flow gate,0.046,,0.035,,0,,"branch from clknet_leaf_12_clk (389 um, 2.038 ns) with ECO_CLOCK_REACH=400 and no lead; flow gate passed; its folder was then built again with the defaults by a make of the own checks, so they went to eco_g2"
eco_g2,2026-12-25,620a0da,metal-only ECO on g3 and own checks,0.046,,0.035,,0,,"eco_g in a folder of its own: own checks pass (clk skew 0.297 ns, utilization 62.03%, hold buffers 1.16%, chains 16 x 826, spares); sign-off frozen check on its DEF: 0 cells changed, 15 nets rerouted"
signoff_21,2026-12-25,620a0da,make signoff --record from a clean clone (fallback),,,,,,,"killed when memory ran out beside eco_g2 and drc_extra_g3; its sign-off found no synthesis for equivalence (make signoff now builds it)"
signoff_22,2026-12-25,ba140eb,make signoff --record from a clean clone (metal-only ECO),0.312,0.000,0.064,0,0,2201780,"SIGNOFF PASS, 30 checks (frozen: 0 cells added, removed, resized or moved, 15 nets rerouted); power 108.5 mW, drop 0.761%/0.697%; own checks and netlist simulations pass; flow gate setup +0.046, hold +0.035; peak-drop step stopped on a full disk; 3,546 s"
peak_22,2026-12-25,ba140eb,make peak-drop on signoff_22's build,,,,,,,"self-test window 179.4 mW, drop 1.270% VDD, 1.285% VSS (limit 1.6%); 673 s"
drc_extra_g3,2026-12-25,8f9b51a,"sign-off (drc) on g3 with the kit's extra rules (make drc-extra)",,,,,0,,"862 rules, 0 violations, 4,606 s on one core"
signoff_23,2026-12-25,ba140eb,release run (signoff --release) on signoff_22's build,0.312,0.000,0.064,0,0,2201780,"SIGNOFF PASS with the release bars, 31 checks passed, record 27 of 27; 1,546 s"
decap_14,2026-12-25,ba140eb,make decap-model on signoff_22's build,,,,,,,"decap cells 1.255 nF; with quiescent nodes, n-well and grid 3.132 to 4.169 nF; droop 53.6 to 71.3 mV against 36 mV (open); 51 s"
handoff_14,2026-12-25,e1675a9,make handoff on signoff_22's build,,,,,,,"first run stopped at the SPEF read-back on 1,519 unannotated drivers, all unused spare outputs; with the read-back accepting only drivers without a load (it fails on a SPEF without adc_data[0]'s net), every view written and read back; 328 s"
density_14,2026-12-25,ba140eb,make density on signoff_22's build,,,,,,,"Activ 35.45%, GatPoly 22.77% met; Metal1 31.89%, Metal2 17.32%, Metal3 22.46%, Metal4 19.30%, Metal5 27.21%, TopMetal1 21.12%, TopMetal2 0% under their minimum; fill must add 3.11 to 25 points; 2,920 s at 4 threads"
ci18,2026-12-25,e1675a9,".ci/run from a clean clone, empty HOME",0.046,,0.035,,0,,"passed in 1,764 s: base bit for bit, metal-only ECO (branch from clknet_leaf_12_clk), flow gate, equivalence exit 0 and the rest of make ci"
drc_extra_14,2026-12-25,ba140eb,"sign-off (drc) on release 1.4 with the kit's extra rules (make drc-extra)",,,,,0,,"862 rules, 0 violations, 4,163 s; a first start was stopped when memory ran short beside the release run"
swap_15a,2026-12-25,d734220,"decap swap on release 1.4's DEF, the script before its decap_4 options in a fill_8",,,,,,,"77,202 of 120,694 fill_8 and fill_4 swapped, 2.470 nF, 43,492 refused under a wire (30,198 also a via); check_placement passed; router rule check 92 markers before and after"
frozen_15,2026-12-25,d734220,sign-off (frozen) on swap_15a,,,,,,,"except FILLER_* failed (no change matched, fill is not in the netlist); netlist, logic, clock_tree, placement, pins, pin_order, outline kept: 7 of 7 passed, 0 changes"
swap_15,2026-12-25,d734220,make route (the decap stage) on release 1.4's ECO,,,,,,,"83,452 fill cells swapped: 61,804 decap_8 and 21,648 decap_4, 2.582 nF, 0.057 mW leakage; 37,242 refused under a wire; 130,117 decap cells, 3.837 nF in all"
early_15,2026-12-25,7a89339,"sign-off (slack, electrical, clocks, power, ir, frozen, placement, routing) on swap_15, kit Liberty",0.132,,0.033,,0,,"8 of 8 passed; power 109.8 mW; drop 0.805% VDD, 0.701% VSS; frozen 0 changes"
drc_extra_15,2026-12-25,d734220,"sign-off (drc) on swap_15 with the kit's extra rules (make drc-extra)",,,,,0,,"862 rules, 0 violations, 4,671 s"
dyn_14,2026-12-25,937188d,dynamic drop on release 1.4 (before),,,,,,,"worst dip 332.0 / 195.1 / 220.9 / 190.9 mV at search start, self-test start, group change, steady; lowest 0.837 V; limits 36 mV and 1.116 V missed"
dyn_15a,2026-12-25,937188d,dynamic drop on swap_15a,,,,,,,"298.7 / 170.7 / 216.7 / 166.6 mV; lowest 0.870 V; missed"
dyn_15,2026-12-25,937188d,make dynamic-drop on swap_15 with early_15's power and drop,,,,,,,"298.1 / 169.8 / 218.7 / 165.7 mV; lowest 0.871 V; calibration 1.04 and 1.18 of static drop, mean 0.98 of power; missed, listed as pending"
dyn_15x3,2026-12-25,937188d,"dynamic drop on swap_15, decap at three times its capacitance (study)",,,,,,,"257.6 / 140.6 / 201.2 / 136.2 mV; lowest 0.912 V; still missed: the rails, not the capacitance, limit the burst"
decap_15,2026-12-25,937188d,make decap-model on swap_15,,,,,,,"decap cells 3.837 nF; 5.717 to 6.756 nF in all; droop 39.1 mV (half) and 33.1 mV (full) against 36 mV"
ci19,2026-12-26,ead84bf,".ci/run from a clean clone, empty HOME",0.043,,0.036,,0,,"passed in 2,222 s with the decap stage and make dynamic-tests; ran beside signoff_24a"
signoff_24a,2026-12-26,8de9a3f,make signoff --record from a clean clone,,,,,,,"sign-off killed when memory ran out beside ci19 after 20 checks had passed; make signoff run again whole in the same clone (signoff_24)"
density_15,2026-12-26,d734220,make density on swap_15,,,,,,,"Activ 37.20%, GatPoly 22.89%, Metal1 36.98% met; Metal2 17.32%, Metal3 22.46%, Metal4 19.30%, Metal5 27.21%, TopMetal1 21.12%, TopMetal2 0% under their minimum; 3,408 s at 4 threads"
signoff_24,2026-12-26,8de9a3f,"make signoff --record from a clean clone, empty HOME, run again whole",0.132,,0.033,,0,2201780,"SIGNOFF PASS 30 checks; exit 0 after 4,560 s; power 109.8 mW, drop 0.805%/0.701%; peak 179.8 mW, 1.283%/1.278%; dynamic drop passed with the droop listed as pending (298.1 mV at the search start)"
handoff_15,2026-12-26,8de9a3f,make handoff on signoff_24's build,,,,,,,"every view written and read back; slack within 0.116 ns of the flow's; 448 s"
signoff_25,2026-12-26,8de9a3f,"signoff run --release, own --out, on signoff_24's clone",0.132,,0.033,,0,2201780,"SIGNOFF PASS 31 checks, record 27 of 27, 2,472 s"
r1,2026-12-26,4316e04,make route (whole flow) and flow gate on the mended RTL,-0.595,,0.042,,0,,"the clk-to-tck bound of one clk period also took the scan inputs, timed against clk in the functional modes: -0.595 ns at u_jtag_tap.instruction[3]/SCD; trst_n into the power-on clear unconstrained; clk 2.930 to 3.427 ns at slow, skew 0.497 ns, insertion over 3.0 ns: a register behind a clock slew buffer was delayed with its leaf; utilization 62.65%"
base_g3r,2026-12-26,8f9b51a,make route of the base commit for comparison,,,,,,,"clk at slow 2.559 to 2.845 ns before the skew ECO, against r1's 2.834 to 3.272; tree depth 10 to 14 against 12 to 15"
r2,2026-12-26,4316e04,"make route, flow gate and own checks: bound on the result registers, trst_n through a reset synchronizer, slew buffers counted with their leaf",0.074,,0.052,,0,2205565,"flow gate failed on 37 unconstrained scan inputs behind the result registers, whose Q pins the bound made internal startpoints; skew 0.287 ns, utilization 62.09%, hold buffers 1.38%"
r3,2026-12-26,162ca5a,make route with the bound from the result cells,0.055,,0.050,,0,,"0 unconstrained endpoints in a trial on r2; clk skew 0.317 ns after 1,152 leaves delayed once (0.374 before)"
r3b,2026-12-26,253a1d4,"make route (ECO stage again, two rounds of delay buffers), flow gate and own checks",0.115,,0.049,,0,2213436,"clk skew 0.289 ns, insertion 2.987 ns; utilization 62.22%, hold buffers 1.24%; chains 8 x 827 and 8 x 826; spare reach 251.0 um, four cells over 250 um (listed as spare_reach); the release layout"
r4,2026-12-26,253a1d4,"make route from global placement with the spare columns spread evenly, flow gate and own checks",-0.062,,0.043,,0,,"389 cells up to 309.6 um from a group: evenly spread columns put groups on macros; utilization 62.60%, insertion 3.001 ns; dropped"
signoff_26,2026-12-26,feff10b,"make signoff --record from a clean clone (r3b rebuilt bit for bit, final DEF 8331a91c), stopped",,,,,,,"electrical failed: 9 SCE pins of the scan enable's tree over 2.507 ns at slow in every mode (2.798 ns at the datapath gate; buf_1 leaves that no repair saw, since every mode holds scan_en constant) and trst_n meeting the two tdo stages with no buffer; slack 96 of 96, gatesim, equiv, rtl, crossings, power passed; stopped before DRC and LVS to lay the mend out"
gate_r3b_new,2026-12-26,feff10b,route checks with the scan-enable slew and bare-port checks on r3b,,,,,,,"electrical_violations_scan_enable 11, bare_input_ports 1 (trst_n): the new gate checks fail on the layout that sign-off failed"
r3c,2026-12-26,3bdfef5,"make route (ECO stage with the scan enable's leaves and port buffers), flow gate, own checks and sign-off's electrical and crossings (own --out)",0.115,,0.048,,0,2213436,"four scan enable leaves made buf_8 (worst SCE slew 2.819 to 1.414 ns at slow), trst_n buffered; gate passed with the new checks; electrical 46 of 46, crossings 15 of 15; clk skew 0.289 ns, insertion 2.988 ns, utilization 62.22%; the release layout"
equiv_r3c,2026-12-26,3bdfef5,make equiv (two-step proof) on r3c,,,,,,,"exit 0: RTL to synthesis 23 s, synthesis to routed netlist 5 s (budget 900 s)"
signoff_27,2026-12-26,3bdfef5,"make signoff --record from a clean clone, empty HOME (r3c rebuilt bit for bit, final DEF 80164e9b)",0.190,,0.051,,0,2213520,"SIGNOFF PASS 28 checks; exit 0 after 5,502 s; power 113.8 mW, drop 0.953% VDD / 0.729% VSS; peak (self-test) 182.9 mW, 1.385% / 1.312%; mutants 26/30 and 20/20, lines 99.130%, branches 97.517%; own checks passed with spare_reach open; dynamic drop passed with its misses listed (257.3 mV, 0.912 V at the search start)"
handoff_16,2026-12-26,3bdfef5,make handoff on signoff_27's clone,,,,,,,"every view written and read back; read-back slack within 0.118 ns of the flow's; 466 s"
ci20,2026-12-26,cce2b84,".ci/run from a clean clone, empty HOME",0.115,,0.048,,0,,"passed in 1,538 s: model tests, four-state workload and bench, counter proof, sign-off lock/design/bench/mutants/coverage, whole flow, flow gate with the new checks, early run, floorplan check, four unit benches, dynamic tests, equivalence exit 0; ran beside signoff_27's dynamic drop"
r5,2026-12-26,62c05bd,"make route, flow gate and own checks on the mended MBIST controller",0.062,,0.057,,0,2274198,"repair on the global routes buffered from -0.745 to -0.002 ns (6,295 buffers, 12,024 cells upsized, +2.0% area): utilization 63.20%, over 62.5%; skew 0.270 ns, spare reach 248.1 um"
r5a,2026-12-26,62c05bd,"global route and on with a setup margin of -0.25 ns at global route, flow gate and own checks",0.078,,0.050,,0,2206820,"repair by sizing alone to -0.271 ns at global route; utilization 62.11%, skew 0.246 ns, hold buffers 1.45%, spare reach 248.0 um"
r5b,2026-12-26,62c05bd,"global route and on with a setup margin of -0.20 ns at global route, flow gate and own checks",0.096,,0.064,,0,2206412,"repair by sizing alone to -0.245 ns at global route; utilization 62.11%, skew 0.264 ns, insertion 2.849 ns, hold buffers 1.45%, spare reach 248.0 um; the release layout"
equiv_r5b,2026-12-26,4396ce8,make equiv (two-step proof) on r5b,,,,,,,"exit 0 in 21 s"
signoff_28,2026-12-26,4396ce8,"make signoff --record from a clean clone, empty HOME (r5b rebuilt bit for bit, final DEF f4042434)",0.146,,0.058,,0,2206400,"SIGNOFF FAIL on mutants alone: 25 of 30 caught in the draw over all modules (85% needed); the new survivor is the result hold's second stage stuck at 0 (also survivor 94 of the control draw), which no bench run reached with tck stopped in Capture-DR; 27 checks passed, power 110.37 mW"
signoff_29,2026-12-26,f8548a2,"make signoff --record from a clean clone with the hold check in the main bench (r5b rebuilt bit for bit)",0.146,,0.058,,0,2206400,"SIGNOFF PASS with 28 checks (mutants 26 of 30, 20 of 20), but the main bench is a locked file (signoff lock in the project failed on it); stopped in the peak drop, does not count"
signoff_30,2026-12-26,3afdbe1,"make signoff --record from a clean clone with the hold check in a bench of its own (extra bench)",,,,,,,"stopped in its sign-off when ci21 on the same commit failed the floorplan check"
ci21,2026-12-26,3afdbe1,".ci/run from a clean clone, empty HOME",,,,,,,"failed after 1,274 s at the floorplan check on the placed layout: bin 1's channel reached 65.4% at (1660, 722) um against 65% (50 table write-data registers and 71 slew buffers in that bin); every step before it passed, the sign-off's lock, design, bench, mutant and coverage checks and the flow gate included"
r6,2026-12-26,3afdbe1,"global placement at a density of 0.58, then the whole flow, flow gate, floorplan check and own checks",0.035,,0.052,,0,,"floorplan check passed (bin 1's channel 61.4% at its densest); repair on the global routes by sizing to -0.342 ns; skew 0.281 ns, insertion 2.960 ns, utilization 62.18%, hold buffers 1.31%, spare reach 248.1 um; the release layout"
r6b,2026-12-26,3afdbe1,"the same at a placement density of 0.56, side by side",,,,,,,"floorplan check passed (60.7%), but the flow gate failed in the bist mode: setup -0.625 ns, hold -2.047 ns at slow; not looked into further"
equiv_r6,2026-12-26,d0bab7b,make equiv (two-step proof) on r6,,,,,,,"exit 0 in 27 s"
ci22,2026-12-26,d0bab7b,".ci/run from a clean clone, empty HOME",0.035,,0.052,,0,,"passed in 1,640 s beside signoff_31's flow: model tests, four-state workload and bench, counter proof, sign-off lock/design/bench/mutants/coverage with the extra bench, whole flow (final DEF b068e348, as r6), flow gate, early run, floorplan check (bin 1's channel 61.4%), four unit benches, dynamic tests, equivalence exit 0"
signoff_31,2026-12-26,d0bab7b,"make signoff --record from a clean clone, empty HOME (r6 rebuilt bit for bit, final DEF b068e348)",0.074,,0.050,,0,2210730,"SIGNOFF PASS 28 checks; own checks, netlist sims and peak drop (181.4 mW, 1.446% / 1.294%) passed; the own dynamic analysis failed its calibration guard (static VSS 10.46 mV against sign-off's 8.59 mV, 1.217, 20% allowed), so make signoff exited 2 after 6,390 s; power 112.0 mW, drop 0.951% / 0.716%; mutants 26/30 and 20/20 with the extra bench; dips 232.3 mV search start, 169.2/255.2/164.7 mV self-test"
