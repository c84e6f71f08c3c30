run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
unit-01,2026-12-25,fme_unit,place,-48.2,-683.3,0.3,,,7738,959.5,spine stand-in and engine stand-in views; engine registers drawn to their pins after global placement only
unit-02,2026-12-25,fme_unit,place,24.7,0.0,0.6,,,7224,913.4,as unit-01 with the spine placed again around the locked engine registers; SLVT 24.2%
unit-03,2026-12-25,fme_unit,place,50.1,0.0,6.4,,,7298,912.4,as unit-02 with SLVT barred from layout repair; SLVT 0.0%
unit-04,2026-12-25,fme_unit,place,13.6,0.0,6.1,,,9953,1242.0,spine RTL with engine stand-in views (136.08 x 190.08 um); die 316.278 x 392.580 um
unit-05,2026-12-25,fme_unit,place,96.5,0.0,6.8,,,9953,1252.0,as unit-04 with an abstract of the engine's placed database (146.88 x 204.408 um) and stand-in timing; die 337.878 x 421.200 um
unit-06,2026-12-25,fme_unit,place,-1.4,-1.4,6.1,,,10028,1259.8,spine RTL of a later revision with the engine stand-in views of unit-04
eng-01,2026-12-25,fme_engine,synth,-453,,,,,43216,15088.4,flow stand-in RTL with the real ports and SRAM instance names; slack is the synthesis estimate
eng-01,2026-12-25,fme_engine,place,-410.9,-89704.4,-6.8,0.0991,,45913,15946.4,flow stand-in RTL; checks and equivalence pass; timing says nothing of the design
eng-02,2026-12-25,fme_engine,synth,4,,,,,44490,15959.6,first engine RTL; SLVT priced at 0.1; SLVT 8.7%
eng-02,2026-12-25,fme_engine,place,-12.6,-23.9,-7.2,0.0992,,46193,17127.6,die 148.608 x 207.096 um; worst paths u_satd s3_max to s4_sum; SLVT 8.5%
eng-03,2026-12-25,fme_engine,synth,3,,,,,44970,16005.6,as eng-02 with a late derate of 1.10 in synthesis
eng-03,2026-12-25,fme_engine,place,-23.6,-25.9,-6.3,0.0990,,46596,17167.7,no gain on the same paths; derate dropped; SLVT 5.4%
eng-04,2026-12-25,fme_engine,synth,5,,,,,44099,15950.0,as eng-02 with SLVT at the default price 0.04; SLVT 16.0%
eng-04,2026-12-25,fme_engine,place,-25.1,-56.3,-7.0,0.0989,,45924,17122.5,placement repair takes SLVT back to 6.5%; same paths
eng-05,2026-12-25,fme_engine,synth,1,,,,,49969,16682.4,as eng-04 with FAx1 barred in synthesis; SLVT 9.2%
eng-05,2026-12-25,fme_engine,place,15.6,0.0,-6.9,0.0985,,51637,17889.4,die 152.064 x 211.704 um; hold misses are input ports at -min 0; SLVT 6.0%
eng-06,2026-12-25,fme_engine,synth,2,,,,,48480,16612.9,engine RTL of a later revision with the eng-05 settings; 9788 registers; SLVT 5.7%
eng-06,2026-12-25,fme_engine,place,13.2,0.0,-7.0,0.0999,,49999,17855.8,die 152.064 x 211.224 um; worst path u_vfilter sum_side_y to pred_y; SLVT 4.8%; equivalence passes
eng-07,2026-12-25,fme_engine,synth,1,,,,,49034,16660.2,engine RTL of a later revision; 9878 registers; slack is the synthesis estimate
eng-07,2026-12-25,fme_engine,cts,19.7,0.0,5.4,,,54915,,SRAM clock pins on own buffers at the pins; -max_skew 15; 3440 hold buffers; placement estimates at SS and FF
eng-07,2026-12-25,fme_engine,grt,9.7,0.0,5.4,0,,,,33.6 ps before repair at global route; 1266 more hold buffers
eng-07,2026-12-25,fme_engine,route,11.4,0.0,5.0,0,0,56181,18321.9,extracted at SS and FF; clock insertion 183.1 ps and skew 20.9 ps at SS; sign-off port_buffers fails on 13 inputs
eng-08,2026-12-25,fme_engine,place,28.7,0.0,6.1,0.0996,,50950,17944.9,as eng-07 with a buffer on every input port; SLVT 5.4%
eng-08,2026-12-25,fme_engine,cts,21.0,0.0,6.6,,,54841,,SRAM clock buffers fed from the tree level nearest the register mean; placement estimates at SS and FF
eng-08,2026-12-25,fme_engine,grt,15.0,0.0,7.4,0,,56055,,no overflow before or after repair
eng-08,2026-12-25,fme_engine,route,23.6,0.0,6.1,0,0,56055,18331.8,extracted at SS and FF; clock insertion 195.6 ps and skew 19.1 ps at SS; SLVT 4.1%
eng-09,2026-12-25,fme_engine,synth,7,,,,,48592,16642.5,engine RTL of a later revision; SLVT 6.7%; slack is the synthesis estimate
eng-09,2026-12-25,fme_engine,place,35.4,0.0,6.6,0.0992,,50438,17924.3,25 OA222 consensus gates rebuilt as OA22; source SRAM straps at 1.728 um; equivalence passes
eng-09,2026-12-25,fme_engine,cts,27.8,0.0,5.2,,,53945,,placement estimates at SS and FF
eng-09,2026-12-25,fme_engine,grt,8.2,0.0,8.1,0,,55192,,27.9 ps and hold -0.7 ps before repair
eng-09,2026-12-25,fme_engine,route,9.8,0.0,5.3,0,0,55192,18256.5,extracted at SS and FF; clock insertion 191.5 ps and skew 18.9 ps at SS; SLVT 3.2%
eng-10,2026-12-25,fme_engine,synth,2,,,,,48611,16648.5,ring node RTL of a later revision with the eng-09 flow; SLVT 7.0%
eng-10,2026-12-25,fme_engine,place,-19.4,-19.4,6.0,0.0999,,50517,17930.6,ideal clocks; one endpoint misses and is repaired after the tree; equivalence passes
eng-10,2026-12-25,fme_engine,cts,21.3,0.0,5.8,,,53979,,placement estimates at SS and FF
eng-10,2026-12-25,fme_engine,grt,9.5,0.0,8.2,0,,55296,,17.1 ps and hold 3.5 ps before repair
eng-10,2026-12-25,fme_engine,route,10.6,0.0,5.2,0,0,55296,18273.9,extracted at SS and FF; clock insertion 189.1 ps and skew 23.5 ps at SS; SLVT 3.5%
unit-07,2026-12-25,fme_unit,place,69.6,0.0,12.3,,,9320,,spine RTL with 2512 registers between routed engine views; chains 32 to 35 stitched; M7 to M9 mesh with 2 um M8 and M9 straps; die 348.246 x 435.240 um
unit-07,2026-12-25,fme_unit,cts,48.9,0.0,6.8,,,,,own clk trunk from the corner port to the spine centre and branches to the engine pins; spine root delayed by 3 buffers; hold is FF
unit-07,2026-12-25,fme_unit,groute,61.7,0.0,7.7,0,,,,signals M2 to M7; hold is FF
unit-07,2026-12-25,fme_unit,route,,,,,0,,,router markers after detailed routing
unit-07,2026-12-25,fme_unit,final,66.6,0.0,6.7,0,,11944,,extracted; flat insertion 511.9 ps and skew 28.4 ps nominal and 64.8 ps derated at SS; hold is FF
eng-11,2026-12-25,fme_engine,synth,,,,,,48986,16660.9,first rebudgeted link budgets (four groups under half of the period)
eng-11,2026-12-25,fme_engine,route,11.3,0.0,6.3,0,0,55674,18285.2,extracted at SS and FF; leaf skew trim in the ECO stage took 23 leaves and the skew from 25.0 to 20.9 ps at SS; sign-off failed sdc
eng-12,2026-12-25,fme_engine,synth,,,,,,48959,,final link budgets; the result outputs at 605 ps and the rest at 444.4 ps
eng-12,2026-12-25,fme_engine,route,28.1,0.0,7.4,0,0,56118,,extracted at SS and FF; insertion 206.9 ps and skew 23.5 ps at SS; sign-off failed the drop on VSS (1.034%) at the source SRAM's clock buffers
eng-13,2026-12-25,fme_engine,cts,29.1,0.0,6.1,,,,,SRAM clock buffers on the nearest M5 strap outside the macro halos
eng-13,2026-12-25,fme_engine,grt,9.2,0.0,8.2,3,,,,3 tracks on 2 gcell edges after repair
eng-13,2026-12-25,fme_engine,route,8.5,0.0,7.3,0,0,56090,18331.6,extracted at SS and FF; 90 leaves trimmed; insertion 206.3 ps and skew 23.6 ps at SS; SLVT 3.0%; SIGNOFF PASS
unit-08,2026-12-25,fme_unit,final,47.2,0.0,8.4,0,0,12238,,bump grid centred on the die (63 VDD and 56 VSS bumps); eng-11 views; drop 1.81% VSS and 1.47% VDD
unit-09,2026-12-25,fme_unit,final,42.4,0.0,8.9,0,0,12078,,eng-12 views; the balance loop stopped at half a delay step
unit-10,2026-12-25,fme_unit,final,85.3,0.0,8.1,0,0,12113,,eng-13 views; flat insertion 560.4 ps and skew 26.5 ps nominal and 65.2 ps derated at SS; SIGNOFF PASS
eng-14,2026-12-25,fme_engine,route,12.5,0.0,7.6,0,0,51484,17841.5,clock gating throughout (334 gates; 98.6% of flops); chains restitched by leaf; skew 27.7 ps failed the clock measure until the trim took gates as leaves (20.8 ps); sign-off failed gate simulation test held (inferred gates open in test mode)
eng-15,2026-12-25,fme_engine,cts,27.1,0.0,6.2,,,,,inferred gates on scan_en; 56 sibling groups regrouped by place; 799 scan hops between leaves
eng-15,2026-12-25,fme_engine,grt,23.2,0.0,-7.8,0,,,,before repair at global route; 1.6% of the die above 100% of routing capacity
eng-15,2026-12-25,fme_engine,route,9.0,0.0,8.7,0,0,51491,17817.4,extracted at SS and FF; insertion 198.8 ps and skew 22.4 ps at SS; 3247 hold buffers; sign-off passed all but record (figures of eng-13)
unit-11,2026-12-25,fme_unit,cts,,,,,,,,first build with the spine's gates: gated nets left unbuffered by a listed tree build (1140 ps slew); spine 841.8 ps against engines 658.8 ps
unit-11,2026-12-25,fme_unit,final,42.1,0.0,7.3,0,0,13771,,tree built from the port with the engines off the net; eng-15 views; flat insertion 456.1 ps and skew 22.9 ps nominal and 82.1 ps derated at SS; a trial with SLVT clock buffers gave 147.9 ps derated and was dropped; sign-off passed all but levels and record
release-1.0,2026-12-25,fme_engine,final,9.0,0.0,8.7,0,0,51491,17817.4,make signoff from a clean clone of 2b364c9 with empty build and HOME; same figures as eng-15; SIGNOFF PASS
release-1.0,2026-12-25,fme_unit,final,42.1,0.0,7.3,0,0,13771,,same clean run; same figures as unit-11; SIGNOFF PASS; make handoff in the same clone passed
eco-01,2026-12-25,fme_engine,final,9.0,0.0,8.7,0,0,51496,17817.8,release 1.1 reset weights as an ECO on the routed release 1.0 engine: 5 cells added in filler sites; 0 removed; resized or moved; 10 nets rerouted; SIGNOFF PASS
eco-02,2026-12-25,fme_unit,final,42.1,0.0,7.3,0,0,13777,,release 1.1 ID as an ECO on the routed release 1.0 top with the eco-01 engine: 6 cells added; 16 nets rerouted; a first sign-off failed on gate and net names alike; SIGNOFF PASS after renaming
release-1.1,2026-12-25,fme_engine,final,9.0,0.0,8.7,0,0,51496,17817.8,make signoff from a clean clone of 0ca4b8d with empty build and HOME; release 1.0 rebuilt and signed off with the new benches; ECO as eco-01; SIGNOFF PASS at both
release-1.1,2026-12-25,fme_unit,final,42.1,0.0,7.3,0,0,13777,,same clean run; release 1.0 top as unit-11 and ECO as eco-02; SIGNOFF PASS at both; make handoff and make handoff-1.0 in the same clone passed
eng-16,2026-12-25,fme_engine,final,8.9,0.0,7.2,0,0,51693,17866.6,release 2.0 sources; 42 spare groups (589 cells); transfers without logic under one gate; chains restitched by gate; hold buffers 2601
eng-17,2026-12-25,fme_engine,final,30.2,0.0,5.2,0,0,52025,17947.8,as eng-16 with store-row gate pairs on one clock net; hold buffers 2948; step dropped
eng-18,2026-12-25,fme_engine,final,10.6,0.0,5.1,0,0,50330,17742.3,siblings found by source; hold repair pads only misses; hold buffers 1425 (scan 64 ports 1006 functional 355); SIGNOFF PASS; abstract equals release 1.1
unit-12,2026-12-25,fme_unit,final,63.7,0.0,8.4,0,0,,,first top with 36 spare groups (eng-16 views); pin placer moved the pins and the abstract differed from release 1.1
unit-13,2026-12-25,fme_unit,final,45.2,0.0,6.2,0,0,13388,,pins from the release 1.1 abstract (equal); balance added one delay buffer; scan_out[32] -10.2 ps hold flat in shift at FF
unit-14,2026-12-25,fme_unit,final,44.7,0.0,6.2,0,0,12598,,balance tolerance 20 ps (no delay buffer); derated skew 85.0 ps SS and 76.7 FF; hold buffers 1327; flat port hold met
unit-15,2026-12-25,fme_unit,final,44.5,0.0,2.6,0,0,12708,,trial of the top's chains restitched by gate: scan buffers 147 to 50 but total 1381 and scan_out -7.1 ps hold flat in shift; dropped
release-2.0,2026-12-25,fme_engine,final,10.6,0.0,5.1,0,0,50330,17742.3,make signoff from a clean clone of 1113d92 with empty build and HOME; same figures as eng-18; SIGNOFF PASS; abstract equals release 1.1
release-2.0,2026-12-25,fme_unit,final,44.7,0.0,6.2,0,0,12598,,same clean run; same figures as unit-14; SIGNOFF PASS; abstract equals release 1.1; make handoff in the same clone passed
eco-21,2026-12-26,fme_engine,eco,10.6,0.0,5.0,0,0,50330,17742.3,release 2.1 from 14 spare cells in 4 groups on the eng-18 database; 30 nets rerouted on M2-M4; frozen base layers clock tree pins and M5 up; SIGNOFF PASS (fme_engine-eco)
eco-21,2026-12-26,fme_unit,eco,44.7,0.0,6.2,0,0,12598,,release 2.1 from 9 spare cells in 2 groups on the unit-14 database with the eco-21 engine; 20 nets rerouted on M2-M4; flat port slack within 0.5 ps of unit-14; SIGNOFF PASS (fme_unit-eco)
release-2.1,2026-12-26,fme_engine,eco,10.6,0.0,5.0,0,0,50330,17742.3,make signoff from a clean clone of 283c91b with empty build and HOME; release 2.0 rebuilt with its figures then the ECO; same figures as eco-21; SIGNOFF PASS (fme_engine and fme_engine-eco)
release-2.1,2026-12-26,fme_unit,eco,44.7,0.0,6.2,0,0,12598,,same clean run; same figures as eco-21; SIGNOFF PASS (fme_unit and fme_unit-eco); make handoff wrote release-2.0 and release-2.1 views in the same clone
eng-19,2026-12-26,fme_engine,place,-13.1,-110.3,7.5,,,48356,17613.8,release 2.1 netlist synthesized at 888.8 ps placed at 800 ps (GRADE 1250); all 19 failing endpoints in the SATD; SLVT 13.7%
eng-19,2026-12-26,fme_engine,cts,21.5,0.0,5.2,,,51191,,same netlist after the tree and its repair at 800 ps; SLVT 11.5%; no failing endpoint
unit-16,2026-12-26,fme_unit,place,-25.7,-109.8,18.8,,,9758,1495.3,release 2.1 spine netlist synthesized at 888.8 ps placed at 800 ps with placed eng-19 views; fill compare through FAx1 -25.7 ps; scan_out in func -18.3 ps
eng-20,2026-12-26,fme_engine,final,11.2,0.0,5.8,0,0,51132,17817.7,synthesized and closed at 800 ps against the first 1.25 GHz budgets; SLVT 9.0%; sign-off at 1.25 GHz +13.0 ps setup and +2.1 ps hold; 78.08 mW
unit-17,2026-12-26,fme_unit,final,58.1,0.0,3.3,0,0,12325,,top at 800 ps with eng-20; FAx1 barred and SLVT by slack at the top; flat run read for the 1.25 GHz rebudget; 1338 hold buffers
eng-21,2026-12-26,fme_engine,final,17.0,0.0,5.2,0,0,51483,,1.25 GHz rebudgeted set; skew trim speeds up the gate above a late buffer leaf (24.1 ps nominal skew at SS); SLVT 9.7%; 1494 hold buffers; sign-off +111.0 ps at 1.125 GHz and +22.2 ps at 1.25 GHz
unit-18,2026-12-26,fme_unit,final,62.6,0.0,4.1,0,0,13001,,top with eng-21; static drop at 1.25 GHz 1.93% VSS with the M8 mesh of release 2.0
unit-19,2026-12-26,fme_unit,final,55.3,0.0,4.7,0,0,13155,,M8 straps 0.48 um every 1.2 um per rail; drop 1.68% VSS at 1.25 GHz; derated skew 106.6 ps at SS (balance read an unplaced delay buffer); flat output hold at FF -22.6 ps in shift
unit-20,2026-12-26,fme_unit,final,51.9,0.0,5.4,0,0,13338,,delay buffers legalized before the gap is read; 2 buffers; skew 88.7 ps SS and 85.3 ps FF; spine 40 ps early at FF; 2293 hold buffers; flat shift output hold -13.1 ps at FF
unit-21,2026-12-26,fme_unit,final,51.1,0.0,5.0,0,0,13272,,scan port hold guard 40 ps; 2240 hold buffers
unit-22,2026-12-26,fme_unit,final,50.7,0.0,2.0,0,0,13160,,spine tree moved up the engines' trunk in place of delay buffers; skew 82.3 ps SS and 80.5 ps FF; 2110 hold buffers; flat shift output hold -14.3 ps at FF
unit-23,2026-12-26,fme_unit,final,42.1,0.0,4.5,0,0,11903,,spine trees from SLVT clock buffers; spine two trunk buffers up and one delay buffer; skew 75.9 ps SS and 52.4 ps FF; 1026 hold buffers; every flat figure met at both grades
release-3.0,2026-12-26,fme_engine,final,17.0,0.0,5.2,0,0,51483,,make signoff from a clean clone of 54f038e with empty build and HOME; same layouts as eng-21; SIGNOFF PASS at 1.125 GHz (+111.0 ps); SIGNOFF OPEN at 1.25 GHz (+22.2 ps) only on the tb/pending rows of the 32-cycle rst_n runs
release-3.0,2026-12-26,fme_unit,final,42.1,0.0,4.5,0,0,11903,,same clean run; same layouts as unit-23; SIGNOFF PASS at 1.125 GHz (+130.6 ps); SIGNOFF OPEN at 1.25 GHz (+41.8 ps) on the tb/pending rows and levels; make handoff wrote release-3.0 with both grades
bench-grade,2026-12-26,fme_engine,function,,,,,,,,release 3.0 layouts; benches patched to each grade's rst_n minimum (tests/bench_grade/reset_minimum.patch) on a copy; design bench coverage mutants gatesim pass at 888.8 and 800 ps; 108 logs at 888.8 ps equal the unpatched; forced to 32 cycles fails test=reset_both seed 11 as before
bench-grade,2026-12-26,fme_unit,function,,,,,,,,same copy; design bench coverage mutants gatesim pass at 888.8 and 800 ps; 108 logs at 888.8 ps equal the unpatched; forced to 32 cycles fails test=reset_weights seed 10 on E0 and E1 as before
reset-both,2026-12-26,fme_engine,function,,,,,,,,project reset bench at each grade's minimum (36 cycles at 800 ps; 32 at 888.8 ps run as 888 ps) with both-resets checks: pass; pre-reset word taken at falls up to 1.55 / 2.65 ns after a ring edge; resend 41-42 / 37-39 clk cycles later; first job on clk edge 107; ring_rst_n held 11 / 12 ring cycles: jobs on the pre-reset word (design review E3)
reset-both,2026-12-26,fme_unit,function,,,,,,,,same bench at the unit: pass at both minimums; first job on clk edge 109; with ring_rst_n held 11 ring cycles at 800 ps 80 jobs on the pre-reset word
release-3.0.1,2026-12-26,fme_engine,final,17.0,0.0,5.2,0,0,51483,,make signoff from a clean clone of a82b88b with empty build and HOME (100 min 42 s); same layout as eng-21; benches at each grade's rst_n minimum; SIGNOFF PASS at 1.125 GHz and 1.25 GHz
release-3.0.1,2026-12-26,fme_unit,final,42.1,0.0,4.5,0,0,11903,,same clean run; same layouts as unit-23; SIGNOFF PASS at both grades; power at 1.25 GHz 314.622 mW (314.612 in 3.0: the benches' activity); make handoff wrote release-3.0.1: 37 of 40 files equal to 3.0's and the GDS differ in dates only
reset-31,2026-12-26,fme_engine,function,,,,,,,,project reset bench on the release 3.1 copy (RELEASE_3_1 probes): both resets with ring_rst_n 4 to 64 ring cycles and ring_rst_n alone pass at both grades; stall from the gate's clear 51 / 46-47 clk cycles (4 ring cycles) and 171 / 154-155 (16); three mutants of the gate caught; 3.0 final netlist judged at the ports fails as expected (16 and 20 results on the old weights)
reset-31,2026-12-26,fme_unit,function,,,,,,,,same bench at the unit: pass at both grades; ID mutant (0xF3E3) caught; 3.0 final netlists judged at the ports fail as expected (59 and 84 results on the old weights); 3.1 stepped netlists judged at the ports pass at both grades (release-3.1)
eco-31,2026-12-26,fme_engine,eco,17.0,0.0,5.2,0,0,51483,,release 3.1 job gate from 11 spare gates and 3 spare flops in 3 groups on the eng-21 database; 23 nets rerouted on M2-M4 with the round start's M5-M6 net kept and its inverter moved onto the gate; hop hold +44.3 ps at FF; round start +205.2 ps at 800 ps (3.0: +267.3)
eco-31,2026-12-26,fme_unit,eco,42.1,0.0,4.5,0,0,11903,,release 3.1 ID 0xF3E7 from 5 spare gates in spare_08 on the unit-23 database with the eco-31 engine; 11 nets rerouted on M2-M4 with ring_out[2]'s M5 net kept; flat slack per instance within 0.1 ps of release 3.0's at both grades
release-3.1,2026-12-26,fme_engine,eco,17.0,0.0,5.2,0,0,51483,,make signoff from a clean clone of da81043 with empty build and HOME (203 min 38 s); release 3.0.1 as before then the eco-31 ECO; SIGNOFF PASS fme_engine fme_engine_1250 fme_engine-eco and fme_engine_1250-eco; 0 cells added removed resized or moved; 23 nets rerouted
release-3.1,2026-12-26,fme_unit,eco,42.1,0.0,4.5,0,0,11903,,same clean run; SIGNOFF PASS fme_unit fme_unit_1250 fme_unit-eco and fme_unit_1250-eco; 11 nets rerouted; stepped netlists judged at the ports pass both resets; make handoff wrote release-3.0.1 and release-3.1 (34 of 38 files differ: layouts netlists parasitics views and constraint reference pins)
checks-31,2026-12-27,fme_unit,check,42.1,0.0,5.4,,,11903,,flat timing fails on any negative slack (seen failing with the 1.125 GHz period cut to 768.8 ps: four engines -14.2 ps); reset hops of the rst_n minimum at SS worst u_engine3 681.5 ps (3.0.1) and 691.1 ps (3.1) against margins of 886.4 / 1600 ps; layouts rebuilt from 42a5f35 equal to the release run
signoff-31,2026-12-27,fme_engine,eco,17.0,0.0,5.2,0,0,51483,,make signoff from a clean clone of 8539a04 with empty build and HOME (252 min 16 s); SIGNOFF PASS fme_engine fme_engine_1250 fme_engine-eco and fme_engine_1250-eco; runs/signoff.csv equal to release-3.1's
signoff-31,2026-12-27,fme_unit,eco,42.1,0.0,4.5,0,0,11903,,same clean run; SIGNOFF PASS fme_unit fme_unit_1250 fme_unit-eco and fme_unit_1250-eco; 16 flat reports with no negative slack; reset hops 195.3 / 908.9 ps of margin left (3.1); flat-negative and make handoff pass
